# ============================================================================
# partition.mk  --  Partition build from synthesis to placement
# ============================================================================

PARTITION_FLOW    := flow/pim_partition
PARTITION_DIR     := build/pim_partition
PARTITION_RESULTS := $(PARTITION_DIR)/results
PARTITION_LOGS    := $(PARTITION_DIR)/logs
PARTITION_REPORTS := $(PARTITION_DIR)/reports
PARTITION_HASHES  := $(PARTITION_DIR)/hashes
# The top reads views of the routed partition. CI places the top on views of
# the placed partition (PARTITION_ABSTRACT = place), kept in a folder apart.
PARTITION_ABSTRACT ?= final
PARTITION_VIEWS    := $(PARTITION_DIR)/abstract$(if $(filter place,$(PARTITION_ABSTRACT)),_place)
export PARTITION_ABSTRACT PARTITION_VIEWS

NUM_CORES         ?= 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
ASAP7_LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM

partition_libs     = $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
                       AO_$(vt)_$(1)_nldm_211120.lib.gz \
                       INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                       OA_$(vt)_$(1)_nldm_211120.lib.gz \
                       SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                       SEQ_$(vt)_$(1)_nldm_220123.lib)) \
                     $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

export PARTITION_SLOW_LIBS    := $(call partition_libs,SS)
export PARTITION_TYPICAL_LIBS := $(call partition_libs,TT)
export PARTITION_FAST_LIBS    := $(call partition_libs,FF)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# A stage's hash covers the content of its inputs and is rewritten only when
# that changes, so a stage reruns on new content and never on a newer date.
$(PARTITION_HASHES)/%.sha256: partition-force
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out partition-force,$^); echo '$(partition_settings_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: partition-force
partition-force:

define partition_openroad
	@mkdir -p $(PARTITION_RESULTS) $(PARTITION_LOGS) $(PARTITION_REPORTS) $(PARTITION_VIEWS)
	@echo "pim_partition: $(1)"
	@/usr/bin/time -f '$(1) %e s' -o $(PARTITION_LOGS)/$(1).time \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(PARTITION_FLOW)/$(2).tcl \
	  > $(PARTITION_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(PARTITION_LOGS)/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 is barred because it has no scan twin.
PARTITION_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PARTITION_ORFS_RESULTS   := $(PARTITION_DIR)/orfs/results/asap7/pim_partition/base
PARTITION_RTL            := $(filter rtl/%.sv,$(file < $(PARTITION_FLOW)/config.mk))
partition_settings_synth := $(PARTITION_DONT_USE)

$(PARTITION_HASHES)/synth.sha256: $(PARTITION_FLOW)/config.mk $(PARTITION_RTL) \
                                  sdc/pim_partition_func.sdc sdc/pim_partition_common.sdc

$(PARTITION_RESULTS)/1_synth.odb: $(PARTITION_HASHES)/synth.sha256
	@mkdir -p $(PARTITION_RESULTS) $(PARTITION_LOGS)
	@echo "pim_partition: synth"
	@rm -rf $(PARTITION_DIR)/orfs
	@/usr/bin/time -f 'synth %e s' -o $(PARTITION_LOGS)/synth.time \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile synth \
	    DESIGN_CONFIG=$(PARTITION_FLOW)/config.mk \
	    WORK_HOME=$(PARTITION_DIR)/orfs \
	    NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
	  > $(PARTITION_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(PARTITION_LOGS)/synth.log; exit 1; }
	@cp $(PARTITION_ORFS_RESULTS)/1_2_yosys.v $(PARTITION_RESULTS)/1_synth.v
	@cp $(PARTITION_ORFS_RESULTS)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Scan, floorplan, taps and power grid
# ----------------------------------------------------------------------------
$(PARTITION_HASHES)/scan.sha256:      $(PARTITION_RESULTS)/1_synth.odb       $(PARTITION_FLOW)/scan_swap.tcl rtl/pim_pkg.sv
$(PARTITION_HASHES)/floorplan.sha256: $(PARTITION_RESULTS)/2_1_scan.odb      $(PARTITION_FLOW)/floorplan.tcl
$(PARTITION_HASHES)/tapcell.sha256:   $(PARTITION_RESULTS)/2_2_floorplan.odb $(PARTITION_FLOW)/tapcell.tcl
$(PARTITION_HASHES)/pdn.sha256:       $(PARTITION_RESULTS)/2_3_tapcell.odb   $(PARTITION_FLOW)/pdn.tcl

$(PARTITION_RESULTS)/2_1_scan.odb: $(PARTITION_HASHES)/scan.sha256
	$(call partition_openroad,scan,scan_swap)

$(PARTITION_RESULTS)/2_2_floorplan.odb: $(PARTITION_HASHES)/floorplan.sha256
	$(call partition_openroad,floorplan,floorplan)

$(PARTITION_RESULTS)/2_3_tapcell.odb: $(PARTITION_HASHES)/tapcell.sha256
	$(call partition_openroad,tapcell,tapcell)

$(PARTITION_RESULTS)/2_4_pdn.odb: $(PARTITION_HASHES)/pdn.sha256
	$(call partition_openroad,pdn,pdn)

# ----------------------------------------------------------------------------
# Placement and its report
# ----------------------------------------------------------------------------
PARTITION_SDC := $(wildcard sdc/pim_partition_*.sdc)

$(PARTITION_HASHES)/place.sha256:  $(PARTITION_RESULTS)/2_4_pdn.odb $(PARTITION_FLOW)/place.tcl $(PARTITION_SDC)
$(PARTITION_HASHES)/report.sha256: $(PARTITION_RESULTS)/3_place.odb $(PARTITION_FLOW)/report.tcl $(PARTITION_SDC)

$(PARTITION_RESULTS)/3_place.odb: $(PARTITION_HASHES)/place.sha256
	$(call partition_openroad,place,place)

$(PARTITION_REPORTS)/3_place.rpt: $(PARTITION_HASHES)/report.sha256
	$(call partition_openroad,report,report)

# ----------------------------------------------------------------------------
# Static IR estimate
# ----------------------------------------------------------------------------
# The estimate fails over the partition's 0.4% share of the drop. A failed
# run keeps its report and drops its hash, so that the next make repeats it.
$(PARTITION_HASHES)/ir.sha256: $(PARTITION_RESULTS)/3_place.odb $(PARTITION_FLOW)/ir_estimate.tcl

$(PARTITION_REPORTS)/ir_estimate.rpt: $(PARTITION_HASHES)/ir.sha256
	@mkdir -p $(PARTITION_REPORTS) $(PARTITION_LOGS)
	@echo "pim_partition: ir_estimate"
	@/usr/bin/time -f 'ir_estimate %e s' -o $(PARTITION_LOGS)/ir_estimate.time \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(PARTITION_FLOW)/ir_estimate.tcl \
	  > $(PARTITION_LOGS)/ir_estimate.log 2>&1 \
	  || { rm -f $<; tail -14 $(PARTITION_LOGS)/ir_estimate.log; exit 1; }
	@tail -4 $@

# ----------------------------------------------------------------------------
# Abstract for the top, from the routed partition
# ----------------------------------------------------------------------------
PARTITION_ABSTRACT_DB := $(if $(filter place,$(PARTITION_ABSTRACT)),$(PARTITION_RESULTS)/3_place.odb, \
                           $(PARTITION_DIR)/final/final.odb $(PARTITION_DIR)/final/final.spef)

$(PARTITION_HASHES)/abstract_$(PARTITION_ABSTRACT).sha256: $(PARTITION_ABSTRACT_DB) $(PARTITION_FLOW)/abstract.tcl \
                                                           $(PARTITION_SDC)

# Each corner is written in its own session, since a session with several
# corners gives every view the slow corner's clock-to-output.
$(PARTITION_VIEWS)/pim_partition_%.lib: $(PARTITION_HASHES)/abstract_$(PARTITION_ABSTRACT).sha256
	$(call partition_openroad,abstract_$*,abstract)

$(PARTITION_VIEWS)/pim_partition_slow.lib:    export PARTITION_CORNER = slow
$(PARTITION_VIEWS)/pim_partition_slow.lib:    export PARTITION_LIBS   = $(PARTITION_SLOW_LIBS)
$(PARTITION_VIEWS)/pim_partition_typical.lib: export PARTITION_CORNER = typical
$(PARTITION_VIEWS)/pim_partition_typical.lib: export PARTITION_LIBS   = $(PARTITION_TYPICAL_LIBS)
$(PARTITION_VIEWS)/pim_partition_fast.lib:    export PARTITION_CORNER = fast
$(PARTITION_VIEWS)/pim_partition_fast.lib:    export PARTITION_LIBS   = $(PARTITION_FAST_LIBS)

$(PARTITION_VIEWS)/pim_partition.lef: $(PARTITION_VIEWS)/pim_partition_slow.lib

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: partition-synth partition-floorplan partition-place partition-report \
        partition-check partition-ir partition-abstract

partition-synth:     $(PARTITION_RESULTS)/1_synth.odb
partition-floorplan: $(PARTITION_RESULTS)/2_4_pdn.odb
partition-report:    $(PARTITION_REPORTS)/3_place.rpt
partition-ir:        $(PARTITION_REPORTS)/ir_estimate.rpt

partition-place: $(PARTITION_RESULTS)/3_place.odb $(PARTITION_REPORTS)/3_place.rpt
	@cat $(wildcard $(addprefix $(PARTITION_LOGS)/,$(addsuffix .time,synth scan floorplan tapcell pdn place))) \
	  > $(PARTITION_REPORTS)/stage_times.txt

partition-check: $(PARTITION_RESULTS)/3_place.odb
	openroad -exit -no_init -no_splash $(PARTITION_FLOW)/check_floorplan.tcl

partition-abstract: $(addprefix $(PARTITION_VIEWS)/pim_partition,.lef _slow.lib _typical.lib _fast.lib)
