# ============================================================================
# Makefile  --  Nilgiri-PIM build, test and sign-off
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
NUM_CORES  ?= 4
export NUM_CORES

.PHONY: all test function vectors model-check lane-test alt-lanes-copy bench-alt-lanes synth-alt-lanes early mutants ci ci-flow images images-place images-final signoff clean

all: test

include flow/pim_partition/partition.mk
include flow/nilgiri_pim/nilgiri.mk
include flow/pim_partition/backend.mk
include tests/coverage.mk
include tests/fourstate/fourstate.mk
include tests/scan/scan.mk
include tests/bist/bist.mk
include tests/faults/faults.mk
include scripts/checks.mk
include flow/nilgiri_pim/backend.mk

# ----------------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------------
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model-check:
	$(PYTHON) model/check_model.py
	@if $(PYTHON) model/check_model.py --broken >build/model_broken.log 2>&1; then \
	  echo "model check passed a broken model"; exit 1; \
	else echo "model check fails the broken model, as it must"; fi

# ----------------------------------------------------------------------------
# Function: design, bench at both levels
# ----------------------------------------------------------------------------
function:
	signoff run signoff/pim_partition.toml --only lock,design,bench --out build/signoff/test_partition
	signoff run signoff/nilgiri_pim.toml --only lock,design,bench --out build/signoff/test_top

test: model-check lane-test function coverage fourstate mutants bench-alt-lanes faults

clean:
	rm -rf build/*

# ----------------------------------------------------------------------------
# FP16 lane unit bench
# ----------------------------------------------------------------------------
LANE_SOURCES := rtl/pim_pkg.sv rtl/pim_clock_gate.sv rtl/pim_leading_zeros.sv \
                rtl/pim_fp16_multiply.sv rtl/pim_fp16_align_add.sv \
                rtl/pim_fp16_normalize_round.sv rtl/pim_lane.sv

lane-test:
	mkdir -p build/lane_test
	verilator --binary --timing -Wno-fatal -j $(NUM_CORES) --top-module pim_lane_tb \
	  -Mdir build/lane_test/obj tb/unit/pim_lane_tb.sv $(LANE_SOURCES) tb/unit/pim_unit_cells.sv \
	  >build/lane_test/build.log 2>&1
	build/lane_test/obj/Vpim_lane_tb | tee build/lane_test/run.log | tail -3
	grep -q "^BENCH PASS" build/lane_test/run.log && ! grep -q "BENCH FAIL" build/lane_test/run.log

# ----------------------------------------------------------------------------
# Bench and synthesis at the other lane count, on a copy of the sources
# ----------------------------------------------------------------------------
ALT_LANES := 8
ALT_DIR   := build/lanes$(ALT_LANES)

alt-lanes-copy:
	rm -rf $(ALT_DIR)
	mkdir -p $(ALT_DIR)/build
	cp -r rtl sim tb tests designs signoff doc model sdc flow scripts Makefile $(ALT_DIR)/
	sed -i 's/parameter int LANES *= [0-9]*;/parameter int LANES      = $(ALT_LANES);/' $(ALT_DIR)/rtl/pim_pkg.sv
	grep -q "LANES      = $(ALT_LANES);" $(ALT_DIR)/rtl/pim_pkg.sv

bench-alt-lanes: alt-lanes-copy
	cd $(ALT_DIR) && signoff run signoff/nilgiri_pim.toml --only design,bench --out build/signoff/bench
	grep -q '"verdict": "PARTIAL"' $(ALT_DIR)/build/signoff/bench/report.json

synth-alt-lanes: alt-lanes-copy
	$(MAKE) -C $(ALT_DIR) partition-synth NUM_CORES=$(NUM_CORES)
	grep -E "^ +[0-9]+ +[0-9.E+]+ +pim_partition$$" $(ALT_DIR)/build/pim_partition/orfs/reports/asap7/pim_partition/base/synth_stat.txt

# ----------------------------------------------------------------------------
# Register-file view for power
# ----------------------------------------------------------------------------
NO_ENERGY_LIB := build/views/fakeregfile_64x64_no_energy.lib

$(NO_ENERGY_LIB): flow/pim_partition/no_energy_lib.py
	@mkdir -p $(@D)
	$(PYTHON) $< $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $@

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps on the placed databases
# ----------------------------------------------------------------------------
# The partition is judged once its chains are stitched, since the scan_out
# exception has no path before that.
early: partition-stitch partition-abstract nilgiri-place $(NO_ENERGY_LIB)
	signoff run signoff/pim_partition.toml --early build/pim_partition/results/4_1_stitch.odb \
	  --out build/signoff/early_partition
	signoff run signoff/nilgiri_pim.toml --early build/nilgiri_pim/results/3_place.odb \
	  -D views=$(PARTITION_VIEWS) --out build/signoff/early_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
mutants:
	signoff run signoff/pim_partition.toml --only mutants -j $(NUM_CORES) --out build/signoff/mutants_partition
	signoff run signoff/nilgiri_pim.toml --only mutants -j $(NUM_CORES) --out build/signoff/mutants_top

# CI places the top on the placed partition's views and routes nothing.
ci-flow:
	$(MAKE) partition-place partition-check early nilgiri-check synth-alt-lanes PARTITION_ABSTRACT=place

ci: test ci-flow

# ----------------------------------------------------------------------------
# Layout pictures for runs/ and the README
# ----------------------------------------------------------------------------
images: images-place images-final

images-place:
	IMAGE_DB=build/pim_partition/results/3_place.odb IMAGE_RESOLUTION=0.25 IMAGE_FILE=build/partition_place_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/layout_image.tcl >build/image_partition.log 2>&1
	IMAGE_DB=build/nilgiri_pim/results/3_place.odb IMAGE_RESOLUTION=0.5 IMAGE_FILE=runs/top_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/layout_image.tcl >build/image_top.log 2>&1
	convert build/partition_place_full.png -colors 16 runs/partition_place.png
	test -s runs/partition_place.png
	test -s runs/top_place.png

# Routed pictures: the partition's macro boxes are written first and drawn
# into each partition of the top.
PICTURE_DIR := build/pictures

images-final: build/pim_partition/final/final.odb build/nilgiri_pim/final/final.odb flow/layout_picture.tcl
	@mkdir -p $(PICTURE_DIR)
	PICTURE_DB=build/pim_partition/final/final.odb PICTURE_PIXELS_PER_UM=4 PICTURE_FILE=$(PICTURE_DIR)/partition.svg \
	  PICTURE_MACROS_OUT=$(PICTURE_DIR)/partition_macros.txt \
	  openroad -exit -no_init -no_splash -threads 1 flow/layout_picture.tcl >$(PICTURE_DIR)/partition.log 2>&1
	PICTURE_DB=build/nilgiri_pim/final/final.odb PICTURE_PIXELS_PER_UM=2 PICTURE_FILE=$(PICTURE_DIR)/top.svg \
	  PICTURE_MACROS=$(PICTURE_DIR)/partition_macros.txt \
	  openroad -exit -no_init -no_splash -threads 1 flow/layout_picture.tcl >$(PICTURE_DIR)/top.log 2>&1
	grep -q macro $(PICTURE_DIR)/partition_macros.txt
	convert $(PICTURE_DIR)/partition.svg -colors 32 runs/partition_final.png
	convert $(PICTURE_DIR)/top.svg -colors 32 runs/top_final.png
	test -s runs/partition_final.png
	test -s runs/top_final.png

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# Each step runs even when an earlier one fails, so that one run gives every
# verdict. Once the partition's views exist its checks run beside the top's
# flow. The stacked IR drop needs both levels' sign-off reports, so it runs
# last. The target fails at the end if any step failed.
SIGNOFF_PARTITION_STEPS  := partition-final partition-abstract
SIGNOFF_PARTITION_CHECKS := scan-shift-partition signoff-partition
SIGNOFF_TOP_STEPS        := nilgiri-final scan-shift-top bist-final-top flat-timing clock-skew targets fourstate coverage signoff-top
SIGNOFF_FINAL_STEPS      := ir-peak
SIGNOFF_FAILED           := build/signoff_failed.txt

signoff: $(NO_ENERGY_LIB)
	@mkdir -p build; rm -f $(SIGNOFF_FAILED); touch $(SIGNOFF_FAILED); \
	run_steps() { \
	  for step in "$$@"; do \
	    echo "== $$step started $$(date +%H:%M:%S)"; \
	    if $(MAKE) --no-print-directory $$step; then echo "== $$step passed $$(date +%H:%M:%S)"; \
	    else echo "== $$step FAILED $$(date +%H:%M:%S)"; echo $$step >>$(SIGNOFF_FAILED); fi; \
	  done; \
	}; \
	run_steps $(SIGNOFF_PARTITION_STEPS); \
	run_steps $(SIGNOFF_PARTITION_CHECKS) & \
	run_steps $(SIGNOFF_TOP_STEPS); \
	wait; \
	run_steps $(SIGNOFF_FINAL_STEPS); \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed: $$(tr '\n' ' ' <$(SIGNOFF_FAILED))"; exit 1; fi; \
	echo "make signoff: every step passed"

.PHONY: signoff-partition signoff-top

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

signoff-partition: $(NO_ENERGY_LIB)
	signoff run signoff/pim_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/pim_partition

signoff-top: $(NO_ENERGY_LIB)
	signoff run signoff/nilgiri_pim.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/nilgiri_pim

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The top's own views are written one corner a session, from the same SDC
# without port drivers as the partition's.
NILGIRI_VIEWS_DIR := build/nilgiri_pim/abstract
HANDOFF           := build/handoff

CORNER_slow    := SS
CORNER_typical := TT
CORNER_fast    := FF

$(NILGIRI_VIEWS_DIR)/nilgiri_pim_%.lib: build/nilgiri_pim/final/final.odb build/nilgiri_pim/final/final.spef \
                                        $(PARTITION_VIEWS)/pim_partition_%.lib flow/nilgiri_pim/abstract.tcl \
                                        sdc/nilgiri_pim_func.sdc sdc/nilgiri_pim_common.sdc
	@mkdir -p $(@D) build/nilgiri_pim/logs
	@echo "nilgiri_pim: abstract_$*"
	@NILGIRI_CORNER=$* NILGIRI_LIBS="$(call nilgiri_libs,$(CORNER_$*)) $(PARTITION_VIEWS)/pim_partition_$*.lib" \
	  /usr/bin/time -f 'abstract_$* %e s' -o build/nilgiri_pim/logs/abstract_$*.time \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/nilgiri_pim/abstract.tcl \
	  > build/nilgiri_pim/logs/abstract_$*.log 2>&1 || { tail -20 build/nilgiri_pim/logs/abstract_$*.log; exit 1; }

$(NILGIRI_VIEWS_DIR)/nilgiri_pim.lef: $(NILGIRI_VIEWS_DIR)/nilgiri_pim_slow.lib

# Every view is copied from the final databases and the views beside them,
# checked for content and listed with its size and source. ASAP7 has one
# extraction rule set, so each level has one SPEF for all three corners. The
# SDCs keep the repository's layout, since they source their shared file by
# its path from the project root.
HANDOFF_PARTITION := build/pim_partition/final
HANDOFF_TOP       := build/nilgiri_pim/final
HANDOFF_SPEF      := extracted with rcx_patterns.rules, the kit's one rule set, for SS, TT and FF

.PHONY: handoff
handoff: partition-final partition-abstract nilgiri-final scan-shift-top \
         $(SCAN_PARTITION_DIR)/scan_chains.txt $(SCAN_TOP_DIR)/scan_chains.txt \
         $(addprefix $(NILGIRI_VIEWS_DIR)/nilgiri_pim,.lef _slow.lib _typical.lib _fast.lib)
	@echo "handoff: partition views against those the top was built on"
	grep -E ' $(PARTITION_VIEWS)/pim_partition\.lef$$' $(NILGIRI_DIR)/hashes/scan.sha256 | sha256sum -c --quiet
	grep -E ' $(PARTITION_VIEWS)/pim_partition_(slow|fast)\.lib$$' $(NILGIRI_DIR)/hashes/final.sha256 | sha256sum -c --quiet
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/pim_partition $(HANDOFF)/nilgiri_pim $(HANDOFF)/sdc
	cp build/pim_partition/final/final.gds  $(HANDOFF)/pim_partition/pim_partition.gds
	cp build/pim_partition/final/final.v    $(HANDOFF)/pim_partition/pim_partition.v
	cp build/pim_partition/final/final.spef $(HANDOFF)/pim_partition/pim_partition.spef
	cp $(PARTITION_VIEWS)/pim_partition.lef $(PARTITION_VIEWS)/pim_partition_*.lib $(HANDOFF)/pim_partition/
	cp $(SCAN_PARTITION_DIR)/scan_chains.txt $(HANDOFF)/pim_partition/pim_partition_scan_chains.txt
	cp build/nilgiri_pim/final/final.gds  $(HANDOFF)/nilgiri_pim/nilgiri_pim.gds
	cp build/nilgiri_pim/final/final.v    $(HANDOFF)/nilgiri_pim/nilgiri_pim.v
	cp build/nilgiri_pim/final/final.spef $(HANDOFF)/nilgiri_pim/nilgiri_pim.spef
	cp $(NILGIRI_VIEWS_DIR)/nilgiri_pim.lef $(NILGIRI_VIEWS_DIR)/nilgiri_pim_*.lib $(HANDOFF)/nilgiri_pim/
	cp $(SCAN_TOP_DIR)/scan_chains.txt $(HANDOFF)/nilgiri_pim/nilgiri_pim_scan_chains.txt
	cp sdc/*.sdc $(HANDOFF)/sdc/
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) \
	  "pim_partition/pim_partition.gds=$(HANDOFF_PARTITION)/final.def of final.odb, with the kit's cells" \
	  "pim_partition/pim_partition.lef=$(HANDOFF_PARTITION)/final.odb, abstract" \
	  "pim_partition/pim_partition_slow.lib=$(HANDOFF_PARTITION)/final.odb and final.spef, SS 0.63 V 100 C" \
	  "pim_partition/pim_partition_typical.lib=$(HANDOFF_PARTITION)/final.odb and final.spef, TT 0.70 V 25 C" \
	  "pim_partition/pim_partition_fast.lib=$(HANDOFF_PARTITION)/final.odb and final.spef, FF 0.77 V 0 C" \
	  "pim_partition/pim_partition.v=$(HANDOFF_PARTITION)/final.odb, without taps and fill" \
	  "pim_partition/pim_partition.spef=$(HANDOFF_PARTITION)/final.odb, $(HANDOFF_SPEF)" \
	  "pim_partition/pim_partition_scan_chains.txt=$(HANDOFF_PARTITION)/final.v, traced" \
	  "nilgiri_pim/nilgiri_pim.gds=$(HANDOFF_TOP)/final.def of final.odb, with pim_partition.gds and the kit's cells" \
	  "nilgiri_pim/nilgiri_pim.lef=$(HANDOFF_TOP)/final.odb, abstract" \
	  "nilgiri_pim/nilgiri_pim_slow.lib=$(HANDOFF_TOP)/final.odb and final.spef, SS 0.63 V 100 C" \
	  "nilgiri_pim/nilgiri_pim_typical.lib=$(HANDOFF_TOP)/final.odb and final.spef, TT 0.70 V 25 C" \
	  "nilgiri_pim/nilgiri_pim_fast.lib=$(HANDOFF_TOP)/final.odb and final.spef, FF 0.77 V 0 C" \
	  "nilgiri_pim/nilgiri_pim.v=$(HANDOFF_TOP)/final.odb, without taps and fill" \
	  "nilgiri_pim/nilgiri_pim.spef=$(HANDOFF_TOP)/final.odb, $(HANDOFF_SPEF)" \
	  "nilgiri_pim/nilgiri_pim_scan_chains.txt=$(HANDOFF_TOP)/final.v and $(HANDOFF_PARTITION)/final.v, traced" \
	  $(foreach sdc,$(wildcard sdc/*.sdc),"$(sdc)=repository, read from the hand-off folder")
	@rm -rf $(HANDOFF)_empty; mkdir -p $(HANDOFF)_empty/pim_partition; touch $(HANDOFF)_empty/pim_partition/pim_partition_fast.lib
	@if $(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF)_empty --check-only pim_partition/pim_partition_fast.lib=- 2>/dev/null; \
	  then echo "handoff: an empty view passed the check"; exit 1; \
	  else echo "handoff: an empty view fails the check, as it must"; fi
	@rm -rf $(HANDOFF)_empty
	cat $(HANDOFF)/MANIFEST
