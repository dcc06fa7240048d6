# ============================================================================
# bist.mk  --  MBIST from the TAP on the final netlists
# ============================================================================

BIST_DIR               ?= build/bist
BIST_JOBS              := 2
BIST_TIMEOUT           ?= 900
BIST_CYCLE_LIMIT       ?= 5000
BIST_TOP_NETLIST       ?= build/nilgiri_pim/final/final.v
BIST_PARTITION_NETLIST ?= build/pim_partition/final/final.v

# Each fault run sticks one read data bit of one macro at 1, in two
# partitions and two slices, and must name exactly that macro.
BIST_FAULT_MACRO_1 ?= u_partition5.u_slice2
BIST_FAULT_BIT_1   ?= 37
BIST_FAULT_MACRO_2 ?= u_partition1.u_slice0
BIST_FAULT_BIT_2   ?= 6

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The netlists are followed by their hashes, never as prerequisites, so that
# this target never starts a layout run. A missing netlist fails the hash.
.PHONY: bist-force
bist-force:

$(BIST_DIR)/inputs.sha256: bist-force
	@mkdir -p $(@D)
	@sha256sum $(BIST_TOP_NETLIST) $(BIST_PARTITION_NETLIST) >$@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------
# Cell models come from the scan shift simulation. The eight partitions are
# compiled once, not inlined.
BIST_VLT   := $(BIST_DIR)/bist.vlt
BIST_BENCH := rtl/pim_pkg.sv tb/pim_tb_pkg.sv tb/pim_vrf_trace_pkg.sv sim/fakeregfile_64x64.sv \
              tests/scan/scan_cells.sv tb/pim_axi_master.sv tb/pim_jtag_master.sv \
              tests/bist/bist_final_tb.sv

$(BIST_VLT):
	@mkdir -p $(@D)
	printf '`verilator_config\nno_inline -module "pim_partition"\n' >$@

$(BIST_DIR)/obj/Vbist_final_tb: $(BIST_DIR)/inputs.sha256 $(SCAN_MODELS) $(BIST_BENCH) $(BIST_VLT)
	@echo "bist: verilating $(BIST_TOP_NETLIST) with $(BIST_PARTITION_NETLIST)"
	@rm -rf $(BIST_DIR)/obj
	@/usr/bin/time -f 'build %e s' -o $(BIST_DIR)/build.time \
	  timeout $(BIST_TIMEOUT) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --x-initial unique -j $(BIST_JOBS) --top-module bist_final_tb \
	    -Mdir $(BIST_DIR)/obj $(BIST_VLT) $(SCAN_MODELS) $(BIST_TOP_NETLIST) $(BIST_PARTITION_NETLIST) \
	    $(BIST_BENCH) \
	  >$(BIST_DIR)/build.log 2>&1 || { tail -20 $(BIST_DIR)/build.log; rm -rf $(BIST_DIR)/obj; exit 1; }
	@cat $(BIST_DIR)/build.time

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every run starts from a random state of all flip-flops, latches and macro
# words. $(1) log, $(2) seed, $(3) plusargs
define bist_run
	@/usr/bin/time -f 'run %e s' -o $(1:.log=.time) \
	  timeout $(BIST_TIMEOUT) $(BIST_DIR)/obj/Vbist_final_tb +verilator+rand+reset+2 +verilator+seed+$(2) \
	  $(3) >$(1) 2>&1 || true
	@grep -E "^bist_final: |^FIGURE |^ERROR|^BIST FINAL" $(1) || tail -5 $(1)
	@cat $(1:.log=.time)
endef

# The clean run passes every macro within the limit
define bist_check_clean
	@grep -q "^BIST FINAL PASS" $(1) || { echo "bist: clean run failed, see $(1)"; exit 1; }
	@grep -q "^bist_final: failing macros: none$$" $(1) || { echo "bist: clean run names failing macros"; exit 1; }
	@cycles=$$(sed -n 's/^FIGURE mbist_cycles \([0-9][0-9]*\)$$/\1/p' $(1)); \
	  if [ -z "$$cycles" ] || [ $$cycles -gt $(BIST_CYCLE_LIMIT) ]; then \
	    echo "bist: run length '$$cycles' cycles is missing or over $(BIST_CYCLE_LIMIT)"; exit 1; \
	  fi; \
	  echo "bist: all macros pass in $$cycles cycles (limit $(BIST_CYCLE_LIMIT))"
endef

# A fault run must fail exactly the macro with the fault. $(1) log, $(2) macro
define bist_check_fault
	@if grep -q "^bist_final: failing macros: $(2)$$" $(1); then \
	  echo "bist: fault in $(2): MBIST fails $(2) alone, as it must"; \
	else \
	  echo "bist: fault in $(2): $$(grep '^bist_final: failing macros' $(1) || echo 'no result')"; exit 1; \
	fi
	@grep -q "^BIST FINAL PASS" $(1) || { echo "bist: fault run in $(2) failed, see $(1)"; exit 1; }
endef

.PHONY: bist-final-top

bist-final-top: $(BIST_DIR)/obj/Vbist_final_tb
	@echo "bist: $(BIST_TOP_NETLIST) with $(BIST_PARTITION_NETLIST)"
	$(call bist_run,$(BIST_DIR)/clean.log,1,)
	$(call bist_check_clean,$(BIST_DIR)/clean.log)
	$(call bist_run,$(BIST_DIR)/fault_1.log,2,+fault_macro=$(BIST_FAULT_MACRO_1) +fault_bit=$(BIST_FAULT_BIT_1))
	$(call bist_check_fault,$(BIST_DIR)/fault_1.log,$(BIST_FAULT_MACRO_1))
	$(call bist_run,$(BIST_DIR)/fault_2.log,3,+fault_macro=$(BIST_FAULT_MACRO_2) +fault_bit=$(BIST_FAULT_BIT_2))
	$(call bist_check_fault,$(BIST_DIR)/fault_2.log,$(BIST_FAULT_MACRO_2))
