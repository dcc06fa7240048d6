# ============================================================================
# scan.mk  --  Scan shift simulation of the final netlists
# ============================================================================

SCAN_DIR      := build/scan
SCAN_JOBS     := 4
SCAN_TIMEOUT  := 600
PYTHON        ?= python3

# ----------------------------------------------------------------------------
# Netlists and chain descriptions
# ----------------------------------------------------------------------------
SCAN_PARTITION_NETLIST     ?= build/pim_partition/final/final.v
SCAN_PARTITION_DESCRIPTION ?= build/pim_partition/final/scan_chains.txt

# The top's placed database stands in until its routed netlist exists
SCAN_TOP_FINAL    := build/nilgiri_pim/final/final.v
SCAN_TOP_DATABASE := build/nilgiri_pim/results/3_place.odb
SCAN_TOP_NETLIST  ?= $(if $(wildcard $(SCAN_TOP_FINAL)),$(SCAN_TOP_FINAL),$(SCAN_DIR)/nilgiri_pim/3_place.v)

# Inputs that other flows build are followed by their content hashes, never
# as prerequisites, so that these targets never start a layout run. A
# missing input fails the hash.
.PHONY: scan-force
scan-force:

define scan_hash
	@mkdir -p $(@D)
	@sha256sum $(1) >$@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS    := $(foreach vt,LVT SLVT,$(addprefix $(SCAN_LIB_DIR)/asap7sc7p5t_, \
                  AO_$(vt)_TT_nldm_211120.lib.gz \
                  INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                  OA_$(vt)_TT_nldm_211120.lib.gz \
                  SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                  SEQ_$(vt)_TT_nldm_220123.lib))
SCAN_MODELS  := $(SCAN_DIR)/models/asap7_cells.v

# The clock gates have no function in Liberty and are modelled in
# tests/scan/scan_cells.sv, so a missing function is not an error here.
$(SCAN_MODELS): $(SCAN_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log \
	  -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------
SCAN_BENCH   := tests/scan/scan_shift_tb.sv tests/scan/scan_cells.sv
SCAN_MACRO   := tb/pim_vrf_trace_pkg.sv sim/fakeregfile_64x64.sv
SCAN_HOLD    := $(foreach port,clk rst_n trst_n test_mode scan_en scan_in,--hold $(port)=$(port))

# $(1) build folder, $(2) top module, $(3) netlists
define scan_taps
	@mkdir -p $(1)
	$(PYTHON) tests/scan/scan_netlist.py taps --top $(2) $(addprefix --netlist ,$(3)) \
	  --out-dir $(1) $(SCAN_HOLD)
endef

# $(1) build folder, $(2) folder of the generated bench files, $(3) netlists,
# $(4) extra Verilator files
define scan_verilate
	@echo "scan: verilating $(3)"
	@/usr/bin/time -f 'build %e s' -o $(1)/build.time \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -j $(SCAN_JOBS) --top-module scan_shift_tb -I$(2) -Mdir $(1)/obj \
	    $(4) $(SCAN_MODELS) $(SCAN_MACRO) $(3) $(SCAN_BENCH) \
	  >$(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@cat $(1)/build.time
endef

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(1) build folder, $(2) units, $(3) log
define scan_pass
	@/usr/bin/time -f 'shift run %e s' -o $(3:.log=.time) \
	  timeout $(SCAN_TIMEOUT) $(1)/obj/Vscan_shift_tb +elements=$(1)/elements.txt +units=$(2) \
	  >$(3) 2>&1 || true
	@grep -E "^scan_shift: |^SCAN SHIFT" $(3) | tail -n 90
	@cat $(3:.log=.time)
	@grep -q "^SCAN SHIFT PASS" $(3) || { echo "scan shift failed, see $(3)"; exit 1; }
endef

# A run on a broken input must fail on mismatches, not on anything else
# $(1) bench, $(2) elements, $(3) units, $(4) log, $(5) what is broken
define scan_fail
	@timeout $(SCAN_TIMEOUT) $(1) +elements=$(2) +units=$(3) >$(4) 2>&1; \
	  if grep -q "^SCAN SHIFT FAIL: [1-9][0-9]* mismatches" $(4); then \
	    echo "$(5): $$(grep -m1 '^scan_shift: mismatch' $(4))"; \
	    echo "$(5): $$(grep '^SCAN SHIFT' $(4)), as it must"; \
	  else \
	    echo "$(5): the run did not fail on mismatches, see $(4)"; \
	    exit 1; \
	  fi
endef

.PHONY: scan-shift-partition scan-shift-top

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
SCAN_PARTITION_DIR   := $(SCAN_DIR)/pim_partition
SCAN_PARTITION_FAULT := $(SCAN_PARTITION_DIR)/si_fault

$(SCAN_PARTITION_DIR)/inputs.sha256: scan-force
	$(call scan_hash,$(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_DESCRIPTION))

$(SCAN_PARTITION_DIR)/obj/Vscan_shift_tb: $(SCAN_PARTITION_DIR)/inputs.sha256 $(SCAN_MODELS) $(SCAN_BENCH) \
                                          $(SCAN_MACRO) tests/scan/scan_netlist.py
	$(call scan_taps,$(SCAN_PARTITION_DIR),pim_partition,$(SCAN_PARTITION_NETLIST))
	$(call scan_verilate,$(SCAN_PARTITION_DIR),$(SCAN_PARTITION_DIR),$(SCAN_PARTITION_NETLIST))

# A copy of the netlist with one SI moved, on the same bench files
$(SCAN_PARTITION_FAULT)/final.v: $(SCAN_PARTITION_DIR)/inputs.sha256 tests/scan/scan_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/scan_netlist.py reconnect --chain 5 --netlist $(SCAN_PARTITION_NETLIST) \
	  --description $(SCAN_PARTITION_DESCRIPTION) --copy $@

$(SCAN_PARTITION_FAULT)/obj/Vscan_shift_tb: $(SCAN_PARTITION_FAULT)/final.v $(SCAN_PARTITION_DIR)/obj/Vscan_shift_tb
	$(call scan_verilate,$(SCAN_PARTITION_FAULT),$(SCAN_PARTITION_DIR),$<)

# The hand-off description is traced from the final netlist, with each chain's
# pins and length, and must list the stitched description's elements in its
# order.
$(SCAN_PARTITION_DIR)/scan_chains.txt: $(SCAN_PARTITION_DIR)/inputs.sha256 tests/scan/scan_netlist.py
	$(PYTHON) tests/scan/scan_netlist.py trace --top pim_partition --chains 9 --output-base 0 \
	  --netlist $(SCAN_PARTITION_NETLIST) --description $@.new
	cmp -s <(grep -v '^#' $@.new | awk '{print $$1, $$2, $$3, $$4}') \
	       <(grep -v '^#' $(SCAN_PARTITION_DESCRIPTION) | awk '{print $$1, $$2, $$3, $$4}') \
	  || { echo "scan: the traced chains differ from $(SCAN_PARTITION_DESCRIPTION)"; rm -f $@.new; exit 1; }
	mv $@.new $@

scan-shift-partition: $(SCAN_PARTITION_DIR)/obj/Vscan_shift_tb $(SCAN_PARTITION_FAULT)/obj/Vscan_shift_tb
	@echo "scan: $(SCAN_PARTITION_NETLIST) against $(SCAN_PARTITION_DESCRIPTION)"
	echo "- $(SCAN_PARTITION_DESCRIPTION) 0 9" >$(SCAN_PARTITION_DIR)/units.txt
	$(PYTHON) tests/scan/scan_netlist.py swap --chain 4 --description $(SCAN_PARTITION_DESCRIPTION) \
	  --copy $(SCAN_PARTITION_DIR)/scan_chains_swapped.txt
	echo "- $(SCAN_PARTITION_DIR)/scan_chains_swapped.txt 0 9" >$(SCAN_PARTITION_DIR)/units_swapped.txt
	$(call scan_pass,$(SCAN_PARTITION_DIR),$(SCAN_PARTITION_DIR)/units.txt,$(SCAN_PARTITION_DIR)/run.log)
	$(call scan_fail,$(SCAN_PARTITION_DIR)/obj/Vscan_shift_tb,$(SCAN_PARTITION_DIR)/elements.txt,$(SCAN_PARTITION_DIR)/units_swapped.txt,$(SCAN_PARTITION_DIR)/run_swapped.log,swapped description)
	$(call scan_fail,$(SCAN_PARTITION_FAULT)/obj/Vscan_shift_tb,$(SCAN_PARTITION_DIR)/elements.txt,$(SCAN_PARTITION_DIR)/units.txt,$(SCAN_PARTITION_FAULT)/run.log,netlist with one SI moved)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The eight partitions are simulated from the partition's final netlist. The
# top's own chains are traced from its netlist into a description of the
# same format as the partition's, which is also a hand-off file.
SCAN_TOP_DIR := $(SCAN_DIR)/nilgiri_pim
SCAN_TOP_VLT := $(SCAN_TOP_DIR)/scan.vlt

$(SCAN_TOP_DIR)/database.sha256: scan-force
	$(call scan_hash,$(SCAN_TOP_DATABASE))

$(SCAN_TOP_DIR)/3_place.v: $(SCAN_TOP_DIR)/database.sha256 tests/scan/write_netlist.tcl
	SCAN_DATABASE=$(SCAN_TOP_DATABASE) SCAN_NETLIST=$@ openroad -exit -no_init -no_splash -threads $(SCAN_JOBS) \
	  tests/scan/write_netlist.tcl >$(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(SCAN_TOP_DIR)/inputs.sha256: scan-force $(filter $(SCAN_DIR)/%,$(SCAN_TOP_NETLIST))
	$(call scan_hash,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST))

$(SCAN_TOP_DIR)/scan_chains.txt: $(SCAN_TOP_DIR)/inputs.sha256 tests/scan/scan_netlist.py
	$(PYTHON) tests/scan/scan_netlist.py trace --top nilgiri_pim --chains 4 --output-base 72 \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PARTITION_NETLIST) --description $@

# The eight partitions are compiled once, not inlined
$(SCAN_TOP_VLT):
	@mkdir -p $(@D)
	printf '`verilator_config\nno_inline -module "pim_partition"\n' >$@

$(SCAN_TOP_DIR)/obj/Vscan_shift_tb: $(SCAN_TOP_DIR)/inputs.sha256 $(SCAN_MODELS) $(SCAN_BENCH) $(SCAN_MACRO) \
                                    $(SCAN_TOP_VLT) tests/scan/scan_netlist.py
	$(call scan_taps,$(SCAN_TOP_DIR),nilgiri_pim,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST))
	$(call scan_verilate,$(SCAN_TOP_DIR),$(SCAN_TOP_DIR),$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST),$(SCAN_TOP_VLT))

scan-shift-top: $(SCAN_TOP_DIR)/obj/Vscan_shift_tb $(SCAN_TOP_DIR)/scan_chains.txt
	@echo "scan: $(SCAN_TOP_NETLIST) with $(SCAN_PARTITION_NETLIST)"
	@echo "scan: chains of $(SCAN_PARTITION_DESCRIPTION) and $(SCAN_TOP_DIR)/scan_chains.txt"
	for partition in 0 1 2 3 4 5 6 7; do \
	  echo "u_partition$$partition $(SCAN_PARTITION_DESCRIPTION) $$((9 * partition)) 9"; \
	done >$(SCAN_TOP_DIR)/units_partitions.txt
	cp $(SCAN_TOP_DIR)/units_partitions.txt $(SCAN_TOP_DIR)/units.txt
	echo "- $(SCAN_TOP_DIR)/scan_chains.txt 72 4" >>$(SCAN_TOP_DIR)/units.txt
	$(PYTHON) tests/scan/scan_netlist.py swap --chain 2 --description $(SCAN_TOP_DIR)/scan_chains.txt \
	  --copy $(SCAN_TOP_DIR)/scan_chains_swapped.txt
	cp $(SCAN_TOP_DIR)/units_partitions.txt $(SCAN_TOP_DIR)/units_swapped.txt
	echo "- $(SCAN_TOP_DIR)/scan_chains_swapped.txt 72 4" >>$(SCAN_TOP_DIR)/units_swapped.txt
	$(call scan_pass,$(SCAN_TOP_DIR),$(SCAN_TOP_DIR)/units.txt,$(SCAN_TOP_DIR)/run.log)
	$(call scan_fail,$(SCAN_TOP_DIR)/obj/Vscan_shift_tb,$(SCAN_TOP_DIR)/elements.txt,$(SCAN_TOP_DIR)/units_swapped.txt,$(SCAN_TOP_DIR)/run_swapped.log,swapped description)
