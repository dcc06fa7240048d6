# ============================================================================
# fourstate.mk  --  Four-state Icarus simulation of both levels
# ============================================================================

.PHONY: fourstate fourstate-top fourstate-partition fourstate-broken

FOURSTATE_DIR     := build/fourstate
FOURSTATE_TESTS   := tests/fourstate
FOURSTATE_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_MODELS  := tb/pim_vrf_trace_pkg.sv sim/fakeregfile_64x64.sv
FOURSTATE_CELLS   := $(FOURSTATE_DIR)/cells.v
FOURSTATE_ICARUS  := iverilog -g2012

# RTL lists come from the design files, so that they follow the sign-off runs.
fourstate_rtl = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

FOURSTATE_TOP_RTL       := $(call fourstate_rtl,nilgiri_pim)
FOURSTATE_PARTITION_RTL := $(call fourstate_rtl,pim_partition)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(FOURSTATE_CELLS): $(FOURSTATE_TESTS)/cell_models.sh $(wildcard rtl/*.sv)
	mkdir -p $(FOURSTATE_DIR)
	$(FOURSTATE_TESTS)/cell_models.sh $(FOURSTATE_KIT) $@ rtl/*.sv

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------
# A run passes on a FOURSTATE PASS line with no error line. Icarus prints
# "sorry" lines for constant selects in always_comb, which only widen the
# sensitivity, so the compile log is kept and not read.
define fourstate_run
	test -n "$(2)"
	mkdir -p $(FOURSTATE_DIR)/$(1)
	$(FOURSTATE_ICARUS) -s $(3) -o $(FOURSTATE_DIR)/$(1)/sim.vvp $(FOURSTATE_CELLS) $(FOURSTATE_MODELS) $(2) \
	  $(FOURSTATE_TESTS)/$(3).sv >$(FOURSTATE_DIR)/$(1)/compile.log 2>&1
	vvp -n $(FOURSTATE_DIR)/$(1)/sim.vvp >$(FOURSTATE_DIR)/$(1)/run.log 2>&1
endef

fourstate-top: $(FOURSTATE_CELLS)
	$(call fourstate_run,top,$(FOURSTATE_TOP_RTL),nilgiri_pim_fourstate_tb)
	grep -q '^FOURSTATE PASS$$' $(FOURSTATE_DIR)/top/run.log
	! grep -qiE 'error|FOURSTATE FAIL' $(FOURSTATE_DIR)/top/run.log
	grep -E '^[0-9]+ clk cycles checked' $(FOURSTATE_DIR)/top/run.log

fourstate-partition: $(FOURSTATE_CELLS)
	$(call fourstate_run,partition,$(FOURSTATE_PARTITION_RTL),pim_partition_fourstate_tb)
	grep -q '^FOURSTATE PASS$$' $(FOURSTATE_DIR)/partition/run.log
	! grep -qiE 'error|FOURSTATE FAIL' $(FOURSTATE_DIR)/partition/run.log
	grep -E '^[0-9]+ clk cycles checked' $(FOURSTATE_DIR)/partition/run.log

# ----------------------------------------------------------------------------
# Broken copies, which must fail
# ----------------------------------------------------------------------------
# Each copy loses the reset of one control register: b_pending behind BVALID
# at the top, bist_done in the partition. The edit must remove exactly one
# line, and the run must report unknown outputs, not time out.
FOURSTATE_BROKEN := $(FOURSTATE_DIR)/broken/rtl

define fourstate_break
	rm -rf $(FOURSTATE_BROKEN)
	mkdir -p $(FOURSTATE_BROKEN)
	cp rtl/*.sv $(FOURSTATE_BROKEN)/
	sed -i '/$(2)/d' $(FOURSTATE_BROKEN)/$(1)
	test "$$(diff rtl/$(1) $(FOURSTATE_BROKEN)/$(1) | grep -c '^<')" -eq 1
endef

fourstate-broken: $(FOURSTATE_CELLS)
	$(call fourstate_break,pim_axi_slave.sv,^      b_pending <= 1.b0;)
	$(call fourstate_run,broken_top,$(patsubst rtl/%,$(FOURSTATE_BROKEN)/%,$(FOURSTATE_TOP_RTL)),nilgiri_pim_fourstate_tb)
	grep -qE '^FOURSTATE FAIL: [0-9]+ errors$$' $(FOURSTATE_DIR)/broken_top/run.log
	grep -q 'bvalid x' $(FOURSTATE_DIR)/broken_top/run.log
	$(call fourstate_break,pim_partition_control.sv,^      bist_done        <= 1.b0;)
	$(call fourstate_run,broken_partition,$(patsubst rtl/%,$(FOURSTATE_BROKEN)/%,$(FOURSTATE_PARTITION_RTL)),pim_partition_fourstate_tb)
	grep -qE '^FOURSTATE FAIL: [0-9]+ errors$$' $(FOURSTATE_DIR)/broken_partition/run.log
	grep -q 'bist_done x' $(FOURSTATE_DIR)/broken_partition/run.log
	@echo "fourstate: both broken copies fail, as they must"

fourstate: fourstate-top fourstate-partition fourstate-broken
	@echo "fourstate: PASS at both levels"
