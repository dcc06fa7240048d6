# ============================================================================
# checks.mk  --  Flat timing, clock tree and layout target checks
# ============================================================================

PYTHON          ?= python3
CHECKS_DIR      ?= build/checks
CHECKS_JOBS     ?= 2
CHECKS_THREADS  ?= 2

# ----------------------------------------------------------------------------
# Databases, netlists and parasitics
# ----------------------------------------------------------------------------
# Until the top is routed, its placed database stands in, its netlist is
# written into the checks folder and its nets have no parasitics.
CHECK_PARTITION_DB      ?= build/pim_partition/final/final.odb
CHECK_TOP_DB            ?= $(firstword $(wildcard build/nilgiri_pim/final/final.odb) \
                                       build/nilgiri_pim/results/3_place.odb)

FLAT_PARTITION_NETLIST  ?= build/pim_partition/final/final.v
FLAT_PARTITION_SPEF     ?= build/pim_partition/final/final.spef
FLAT_TOP_NETLIST        ?= $(firstword $(wildcard build/nilgiri_pim/final/final.v) \
                                       $(CHECKS_DIR)/top/nilgiri_pim.v)
FLAT_TOP_SPEF           ?= $(wildcard build/nilgiri_pim/final/final.spef)
FLAT_SDC_DIR            ?= sdc
FLAT_MODES              ?= func shift capture mbist
FLAT_CORNERS            ?= slow fast

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The sign-off's views of each corner: every Vt flavor, the sequential cells
# with unconditional clock-gate arcs, and the register file's typical view
# as power and sign-off read it.
CHECKS_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_VIEW_DIR   := $(CHECKS_DIR)/libs
REGISTER_FILE_LIB ?= build/views/fakeregfile_64x64_no_energy.lib

checks_libs      = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECKS_LIB_DIR)/asap7sc7p5t_, \
                     AO_$(vt)_$(1)_nldm_211120.lib.gz \
                     INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     OA_$(vt)_$(1)_nldm_211120.lib.gz \
                     SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
                     $(CHECKS_VIEW_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                   $(REGISTER_FILE_LIB)

CHECKS_LIBS_slow := $(call checks_libs,SS)
CHECKS_LIBS_fast := $(call checks_libs,FF)

$(CHECKS_VIEW_DIR)/asap7sc7p5t_SEQ_%.lib: $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_%.lib scripts/icg_arc_lib.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/icg_arc_lib.py $< $@

# ----------------------------------------------------------------------------
# Top netlist from the database
# ----------------------------------------------------------------------------
$(CHECKS_DIR)/top/nilgiri_pim.v: $(CHECK_TOP_DB) scripts/export_netlist.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_NETLIST=$@ \
	  openroad -exit -no_init -no_splash -threads 1 scripts/export_netlist.tcl \
	  > $(@D)/export_netlist.log 2>&1 \
	  || { tail -5 $(@D)/export_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Flat sessions, one for each mode and corner
# ----------------------------------------------------------------------------
# A session writes figures.txt only once it has run to the end. The judge
# reads every expected session, so one that failed fails the check.
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
                   $(CHECKS_DIR)/flat/$(mode)_$(corner)/figures.txt))
FLAT_INPUTS   := $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
                 $(wildcard $(FLAT_SDC_DIR)/nilgiri_pim_*.sdc) scripts/flat_load.tcl scripts/flat_session.tcl \
                 $(CHECKS_LIBS_slow) $(CHECKS_LIBS_fast)

flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(CHECKS_DIR)/flat/%/figures.txt: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@echo "flat session: $*"
	@FLAT_MODE=$(call flat_mode,$*) \
	  FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_LIBS="$(CHECKS_LIBS_$(call flat_corner,$*))" \
	  FLAT_SDC=$(FLAT_SDC_DIR)/nilgiri_pim_$(call flat_mode,$*).sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  FLAT_OUT=$(@D) \
	  /usr/bin/time -f '$* %e s %M kB' -o $(@D)/time.txt \
	  sta -threads $(CHECKS_THREADS) -no_splash -exit scripts/flat_session.tcl \
	  > $(@D)/session.log 2>&1 \
	  || { tail -5 $(@D)/session.log; exit 1; }
	@test -s $@

.PHONY: flat-sessions
flat-sessions:
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(CHECKS_JOBS) $(FLAT_SESSIONS)

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------
define layout_figures
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_FIGURES=$@ \
	  openroad -exit -no_init -no_splash -threads 1 scripts/layout_figures.tcl \
	  > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; exit 1; }
endef

$(CHECKS_DIR)/layout/pim_partition.txt: $(CHECK_PARTITION_DB) scripts/layout_figures.tcl
	$(layout_figures)

$(CHECKS_DIR)/layout/nilgiri_pim.txt: $(CHECK_TOP_DB) scripts/layout_figures.tcl
	$(layout_figures)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
CHECKS_JUDGE := $(PYTHON) scripts/check_results.py --dir $(CHECKS_DIR)/flat \
                  --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)"

.PHONY: flat-timing clock-skew targets checks

flat-timing: flat-sessions
	$(CHECKS_JUDGE) flat-timing

clock-skew: flat-sessions
	$(CHECKS_JUDGE) clock-skew --sdc-dir $(FLAT_SDC_DIR)

targets: flat-sessions
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k \
	  $(CHECKS_DIR)/layout/pim_partition.txt $(CHECKS_DIR)/layout/nilgiri_pim.txt
	$(CHECKS_JUDGE) targets \
	  --partition $(CHECKS_DIR)/layout/pim_partition.txt --top $(CHECKS_DIR)/layout/nilgiri_pim.txt

# ----------------------------------------------------------------------------
# Broken input, which must fail
# ----------------------------------------------------------------------------
# A copy of the SDCs clocks shift at 1 ns. Its session must run to the end
# and the judge must fail it on setup, not on a missing figure.
FLAT_BROKEN_DIR := $(CHECKS_DIR)/broken

.PHONY: flat-timing-broken

flat-timing-broken: $(CHECKS_LIBS_slow)
	@rm -rf $(FLAT_BROKEN_DIR); mkdir -p $(FLAT_BROKEN_DIR)/sdc
	@cp $(FLAT_SDC_DIR)/nilgiri_pim_*.sdc $(FLAT_BROKEN_DIR)/sdc/
	@sed -i 's/^create_clock -name clk -period 10000 /create_clock -name clk -period 1000  /' \
	  $(FLAT_BROKEN_DIR)/sdc/nilgiri_pim_shift.sdc
	@test "$$(diff $(FLAT_SDC_DIR)/nilgiri_pim_shift.sdc $(FLAT_BROKEN_DIR)/sdc/nilgiri_pim_shift.sdc | grep -c '^<')" -eq 1
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing \
	  CHECKS_DIR=$(FLAT_BROKEN_DIR) CHECKS_VIEW_DIR=$(CHECKS_VIEW_DIR) FLAT_SDC_DIR=$(FLAT_BROKEN_DIR)/sdc \
	  FLAT_MODES=shift FLAT_CORNERS=slow >$(FLAT_BROKEN_DIR)/judge.log 2>&1; \
	  status=$$?; grep -E "^flat |^ +worst|^flat-timing:" $(FLAT_BROKEN_DIR)/judge.log; \
	  if [ $$status -ne 0 ] && grep -qE "^flat shift slow setup .*FAIL$$" $(FLAT_BROKEN_DIR)/judge.log \
	     && ! grep -q unreadable $(FLAT_BROKEN_DIR)/judge.log; then \
	    echo "flat-timing-broken: shift at 1 ns fails on setup, as it must"; \
	  else \
	    echo "flat-timing-broken: the broken run did not fail on setup, see $(FLAT_BROKEN_DIR)/judge.log"; \
	    exit 1; \
	  fi

checks: flat-timing flat-timing-broken clock-skew targets

# ----------------------------------------------------------------------------
# Static IR drop at 1.25 times peak power
# ----------------------------------------------------------------------------
# Reads both levels' sign-off folders, whose power is taken over the
# workload's loop, scales each rail's drop by 1.25 and adds the two levels.
IR_PEAK_PARTITION ?= build/signoff/pim_partition
IR_PEAK_TOP       ?= build/signoff/nilgiri_pim
IR_PEAK_BAD       := $(CHECKS_DIR)/ir_peak
IR_PEAK           := $(PYTHON) scripts/ir_peak.py

# $(1) copy of both levels' reports
define ir_peak_copy
	rm -rf $(1)
	for level in $(IR_PEAK_PARTITION) $(IR_PEAK_TOP); do \
	  mkdir -p $(1)/$$(basename $$level)/ir; \
	  cp $$level/report.json $(1)/$$(basename $$level)/; \
	  cp $$level/ir/VDD.log $$level/ir/VSS.log $(1)/$$(basename $$level)/ir/; \
	done
endef

.PHONY: ir-peak

# The check must fail on a top VDD drop eight times the real one, on a
# missing VSS report and on a partition power averaged over more than the loop.
ir-peak:
	$(IR_PEAK) --partition $(IR_PEAK_PARTITION) --top $(IR_PEAK_TOP)
	@$(call ir_peak_copy,$(IR_PEAK_BAD)/high)
	@awk '/^Supply voltage/ { supply = $$4 } \
	      /^Worstcase IR drop/ { drop = 8 * $$4; printf "Worstcase IR drop: %.2e V\n", drop; next } \
	      /^Percentage drop/ { printf "Percentage drop  : %.2f %%\n", 100 * drop / supply; next } { print }' \
	  $(IR_PEAK_TOP)/ir/VDD.log >$(IR_PEAK_BAD)/high/$(notdir $(IR_PEAK_TOP))/ir/VDD.log
	@$(IR_PEAK) --partition $(IR_PEAK_BAD)/high/$(notdir $(IR_PEAK_PARTITION)) \
	  --top $(IR_PEAK_BAD)/high/$(notdir $(IR_PEAK_TOP)) >$(IR_PEAK_BAD)/high.log 2>&1; \
	  if grep -q "^VDD .* FAIL$$" $(IR_PEAK_BAD)/high.log; then \
	    echo "ir-peak: top VDD drop times 8: $$(grep '^VDD ' $(IR_PEAK_BAD)/high.log | tr -s ' '), as it must"; \
	  else cat $(IR_PEAK_BAD)/high.log; echo "ir-peak: a top VDD drop times 8 was not failed"; exit 1; fi
	@$(call ir_peak_copy,$(IR_PEAK_BAD)/missing)
	@rm $(IR_PEAK_BAD)/missing/$(notdir $(IR_PEAK_TOP))/ir/VSS.log
	@$(IR_PEAK) --partition $(IR_PEAK_BAD)/missing/$(notdir $(IR_PEAK_PARTITION)) \
	  --top $(IR_PEAK_BAD)/missing/$(notdir $(IR_PEAK_TOP)) >$(IR_PEAK_BAD)/missing.log 2>&1; \
	  if grep -q "^ir_peak: FAIL, unreadable: .*VSS.log is missing" $(IR_PEAK_BAD)/missing.log; then \
	    echo "ir-peak: without the top's VSS report: $$(cat $(IR_PEAK_BAD)/missing.log), as it must"; \
	  else cat $(IR_PEAK_BAD)/missing.log; echo "ir-peak: a missing VSS report was not failed"; exit 1; fi
	@$(call ir_peak_copy,$(IR_PEAK_BAD)/window)
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["workload_ns"] *= 1.5; json.dump(report, open(sys.argv[1], "w"))' \
	  $(IR_PEAK_BAD)/window/$(notdir $(IR_PEAK_PARTITION))/report.json
	@$(IR_PEAK) --partition $(IR_PEAK_BAD)/window/$(notdir $(IR_PEAK_PARTITION)) \
	  --top $(IR_PEAK_BAD)/window/$(notdir $(IR_PEAK_TOP)) >$(IR_PEAK_BAD)/window.log 2>&1; \
	  if grep -q "^ir_peak: FAIL, unreadable: .*not over the loop's window" $(IR_PEAK_BAD)/window.log; then \
	    echo "ir-peak: with the partition's power over 1.5 times the window: $$(cat $(IR_PEAK_BAD)/window.log), as it must"; \
	  else cat $(IR_PEAK_BAD)/window.log; echo "ir-peak: a power outside the loop's window was not failed"; exit 1; fi
