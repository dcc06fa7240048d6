# ============================================================================
# backend.mk  --  Top-level build from placement to GDS
# ============================================================================

NILGIRI_FINAL   := $(NILGIRI_DIR)/final
NILGIRI_OBJECTS := $(NILGIRI_DIR)/objects
NILGIRI_COMMON  := $(NILGIRI_FLOW)/corners.tcl $(NILGIRI_FLOW)/stage_report.tcl

# ----------------------------------------------------------------------------
# Fast corner
# ----------------------------------------------------------------------------
export NILGIRI_FAST_LIBS  := $(call nilgiri_libs,FF)
export PARTITION_FAST_LIB := $(PARTITION_VIEWS)/pim_partition_fast.lib

NILGIRI_VIEWS := $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB)

# ----------------------------------------------------------------------------
# Reports of one corner and mode a session
# ----------------------------------------------------------------------------
NILGIRI_MODES := func shift capture mbist

define nilgiri_corner_reports
	@for corner in slow fast; do \
	  for mode in $(NILGIRI_MODES); do \
	    NILGIRI_STAGE=$(1) NILGIRI_CORNER=$$corner NILGIRI_MODE=$$mode \
	      openroad -exit -no_init -no_splash -threads 1 $(NILGIRI_FLOW)/corner_report.tcl \
	      > $(NILGIRI_LOGS)/$(1)_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(NILGIRI_LOGS)/$(1)_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
endef

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree balances the top's registers with the insertion delay that the
# partition's views give, so new views rebuild it.
$(NILGIRI_HASHES)/cts.sha256: $(NILGIRI_RESULTS)/3_place.odb $(NILGIRI_FLOW)/cts.tcl \
                              $(NILGIRI_COMMON) $(NILGIRI_SDC) $(NILGIRI_VIEWS)

$(NILGIRI_RESULTS)/4_1_cts.odb: $(NILGIRI_HASHES)/cts.sha256
	$(call nilgiri_openroad,cts,cts)
	$(call nilgiri_corner_reports,4_1_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(NILGIRI_HASHES)/grt.sha256:   $(NILGIRI_RESULTS)/4_1_cts.odb $(NILGIRI_FLOW)/global_route.tcl \
                                $(NILGIRI_COMMON) $(NILGIRI_SDC) $(NILGIRI_VIEWS)
$(NILGIRI_HASHES)/route.sha256: $(NILGIRI_RESULTS)/5_1_grt.odb $(NILGIRI_FLOW)/route.tcl \
                                $(NILGIRI_COMMON) $(NILGIRI_SDC) $(NILGIRI_VIEWS)

$(NILGIRI_RESULTS)/5_1_grt.odb: $(NILGIRI_HASHES)/grt.sha256
	$(call nilgiri_openroad,grt,global_route)
	$(call nilgiri_corner_reports,5_1_grt)

$(NILGIRI_RESULTS)/5_2_route.odb: $(NILGIRI_HASHES)/route.sha256
	$(call nilgiri_openroad,route,route)

# ----------------------------------------------------------------------------
# Fill, netlist, parasitics and database
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
$(NILGIRI_HASHES)/eco.sha256: $(NILGIRI_RESULTS)/5_2_route.odb $(NILGIRI_FLOW)/eco.tcl \
                              $(NILGIRI_COMMON) $(NILGIRI_SDC) $(NILGIRI_VIEWS)

$(NILGIRI_RESULTS)/5_3_eco.odb: $(NILGIRI_HASHES)/eco.sha256
	$(call nilgiri_openroad,eco,eco)
	$(call nilgiri_corner_reports,5_3_eco)

$(NILGIRI_HASHES)/final.sha256: $(NILGIRI_RESULTS)/5_3_eco.odb $(NILGIRI_FLOW)/finish.tcl \
                                $(NILGIRI_COMMON) $(NILGIRI_SDC) $(NILGIRI_VIEWS)

$(NILGIRI_RESULTS)/6_final.odb: $(NILGIRI_HASHES)/final.sha256
	$(call nilgiri_openroad,final,finish)

$(NILGIRI_FINAL)/final.odb $(NILGIRI_FINAL)/final.v $(NILGIRI_FINAL)/final.def $(NILGIRI_FINAL)/final.spef: \
  $(NILGIRI_RESULTS)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The partitions come from the partition's own GDS, the top's cells from the
# kit's. The technology file's LEF paths count from the DEF's folder; streamed
# from anywhere else, the GDS loses its vias with only a warning. The
# register files inside the partition have no layout, so their cell may stay
# empty.
NILGIRI_GDS_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                     $(ASAP7_DIR)/lef/fakeregfile_64x64.lef \
                     $(PARTITION_LEF)
NILGIRI_GDS_CELLS := $(PARTITION_FINAL)/final.gds \
                     $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                     $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(NILGIRI_OBJECTS)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt $(PARTITION_LEF)
	@mkdir -p $(@D) $(NILGIRI_FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ \
	  --lef-files $(NILGIRI_GDS_LEFS) \
	  --reference-dir $(NILGIRI_FINAL)

# The final stage writes the DEF beside the database, so the GDS follows the
# database's date.
$(NILGIRI_FINAL)/final.gds: $(NILGIRI_RESULTS)/6_final.odb $(NILGIRI_OBJECTS)/klayout.lyt \
                            $(PARTITION_FINAL)/final.gds
	@echo "nilgiri_pim: gds"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=nilgiri_pim \
	  -rd in_def=$(NILGIRI_FINAL)/final.def \
	  -rd in_files="$(NILGIRI_GDS_CELLS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(NILGIRI_OBJECTS)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py \
	  > $(NILGIRI_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(NILGIRI_LOGS)/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: nilgiri-cts nilgiri-route nilgiri-final

nilgiri-cts:   $(NILGIRI_RESULTS)/4_1_cts.odb
nilgiri-route: $(NILGIRI_RESULTS)/5_2_route.odb

nilgiri-final: $(NILGIRI_FINAL)/final.gds $(NILGIRI_FINAL)/final.v $(NILGIRI_FINAL)/final.spef
	@cat $(wildcard $(addprefix $(NILGIRI_LOGS)/,$(addsuffix .time,cts grt route eco final))) \
	  > $(NILGIRI_REPORTS)/backend_times.txt
