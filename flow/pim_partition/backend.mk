# ============================================================================
# backend.mk  --  Partition build from placement to GDS
# ============================================================================

PARTITION_FINAL   := $(PARTITION_DIR)/final
PARTITION_OBJECTS := $(PARTITION_DIR)/objects
PARTITION_COMMON  := $(PARTITION_FLOW)/corners.tcl $(PARTITION_FLOW)/stage_report.tcl
PARTITION_BALANCE := $(PARTITION_FLOW)/clock_balance.tcl

# ----------------------------------------------------------------------------
# Scan chains and clock tree
# ----------------------------------------------------------------------------
$(PARTITION_HASHES)/stitch.sha256: $(PARTITION_RESULTS)/3_place.odb $(PARTITION_FLOW)/scan_stitch.tcl \
                                   $(PARTITION_COMMON) $(PARTITION_SDC)
$(PARTITION_HASHES)/cts.sha256:    $(PARTITION_RESULTS)/4_1_stitch.odb $(PARTITION_FLOW)/cts.tcl \
                                   $(PARTITION_COMMON) $(PARTITION_BALANCE) $(PARTITION_SDC)

$(PARTITION_RESULTS)/4_1_stitch.odb: $(PARTITION_HASHES)/stitch.sha256
	$(call partition_openroad,stitch,scan_stitch)

$(PARTITION_RESULTS)/4_2_cts.odb: $(PARTITION_HASHES)/cts.sha256
	$(call partition_openroad,cts,cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(PARTITION_HASHES)/grt.sha256:   $(PARTITION_RESULTS)/4_2_cts.odb $(PARTITION_FLOW)/global_route.tcl \
                                  $(PARTITION_COMMON) $(PARTITION_BALANCE) $(PARTITION_SDC)
$(PARTITION_HASHES)/route.sha256: $(PARTITION_RESULTS)/5_1_grt.odb $(PARTITION_FLOW)/route.tcl \
                                  $(PARTITION_COMMON) $(PARTITION_SDC)

$(PARTITION_RESULTS)/5_1_grt.odb: $(PARTITION_HASHES)/grt.sha256
	$(call partition_openroad,grt,global_route)

$(PARTITION_RESULTS)/5_2_route.odb: $(PARTITION_HASHES)/route.sha256
	$(call partition_openroad,route,route)

# ----------------------------------------------------------------------------
# Fill, netlist and database
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
$(PARTITION_HASHES)/eco.sha256: $(PARTITION_RESULTS)/5_2_route.odb $(PARTITION_FLOW)/eco.tcl \
                                $(PARTITION_COMMON) $(PARTITION_SDC)

$(PARTITION_RESULTS)/5_3_eco.odb: $(PARTITION_HASHES)/eco.sha256
	$(call partition_openroad,eco,eco)

$(PARTITION_HASHES)/final.sha256: $(PARTITION_RESULTS)/5_3_eco.odb $(PARTITION_FLOW)/finish.tcl \
                                  $(PARTITION_COMMON) $(PARTITION_SDC)

$(PARTITION_RESULTS)/6_final.odb: $(PARTITION_HASHES)/final.sha256
	$(call partition_openroad,final,finish)

$(PARTITION_FINAL)/final.odb $(PARTITION_FINAL)/final.v $(PARTITION_FINAL)/final.def: \
  $(PARTITION_RESULTS)/6_final.odb

$(PARTITION_REPORTS)/scan_chains_check.rpt: $(PARTITION_FINAL)/final.odb $(PARTITION_FLOW)/check_scan_chains.tcl
	$(call partition_openroad,check_scan_chains,check_scan_chains)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The technology file's LEF paths count from the DEF's folder; streamed from
# anywhere else, the GDS loses its vias with only a warning. The register
# file has no layout, so its cell may stay empty.
ASAP7_DIR          := $(FLOW_HOME)/platforms/asap7
PARTITION_GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
PARTITION_GDS_CELLS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                       $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(PARTITION_OBJECTS)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D) $(PARTITION_FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ \
	  --lef-files $(PARTITION_GDS_LEFS) \
	  --reference-dir $(PARTITION_FINAL)

# The final stage writes the DEF beside the database, so the GDS follows the
# database's date.
$(PARTITION_FINAL)/final.gds: $(PARTITION_RESULTS)/6_final.odb $(PARTITION_OBJECTS)/klayout.lyt
	@echo "pim_partition: gds"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz \
	  -rd design_name=pim_partition \
	  -rd in_def=$(PARTITION_FINAL)/final.def \
	  -rd in_files="$(PARTITION_GDS_CELLS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(PARTITION_OBJECTS)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py \
	  > $(PARTITION_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(PARTITION_LOGS)/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: partition-stitch partition-cts partition-route partition-eco partition-final

partition-stitch: $(PARTITION_RESULTS)/4_1_stitch.odb
partition-cts:    $(PARTITION_RESULTS)/4_2_cts.odb
partition-route:  $(PARTITION_RESULTS)/5_2_route.odb
partition-eco:    $(PARTITION_RESULTS)/5_3_eco.odb

partition-final: $(PARTITION_FINAL)/final.gds $(PARTITION_FINAL)/final.v \
                 $(PARTITION_REPORTS)/scan_chains_check.rpt
	@cat $(wildcard $(addprefix $(PARTITION_LOGS)/,$(addsuffix .time,stitch cts grt route eco final))) \
	  > $(PARTITION_REPORTS)/backend_times.txt
