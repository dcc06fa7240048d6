# ============================================================================
# faults.mk  --  Seeded one-line RTL faults that the top-level bench must catch
# ============================================================================
#
# Each fault is one line of one RTL file, replaced in a copy of the project
# under build/faults/NAME. The copy's bench is run by signoff's design and
# bench checks, which must fail, and every bench run must print the error
# line that the fault was added for. The original line must read exactly as
# given, so that a fault that no longer applies fails instead of running the
# unchanged RTL.

.PHONY: faults

FAULTS_DIR      := build/faults
FAULTS_SOURCES  := rtl sim tb tests designs signoff doc model sdc flow scripts Makefile
FAULTS_RUNS     := 12

# fault_run NAME, FILE, LINE, OLD TEXT, NEW TEXT, EXPECTED ERROR TEXT
# The texts are fixed strings; the line is compared whole.
define fault_run
	rm -rf $(FAULTS_DIR)/$(1)
	mkdir -p $(FAULTS_DIR)/$(1)/build
	cp -r $(FAULTS_SOURCES) $(FAULTS_DIR)/$(1)/
	test "$$(sed -n '$(3)p' $(FAULTS_DIR)/$(1)/$(2))" = '$(4)'
	FAULT_LINE='$(5)' awk 'NR == $(3) { print ENVIRON["FAULT_LINE"]; next } { print }' $(2) >$(FAULTS_DIR)/$(1)/$(2)
	test "$$(sed -n '$(3)p' $(FAULTS_DIR)/$(1)/$(2))" = '$(5)'
	test "$$(diff $(2) $(FAULTS_DIR)/$(1)/$(2) | grep -c '^[<>]')" = 2
	cd $(FAULTS_DIR)/$(1) && { signoff run signoff/nilgiri_pim.toml --only design,bench \
	  --out build/signoff/bench >signoff.log 2>&1; test $$? -eq 1; }
	grep -q '"verdict": "FAIL"' $(FAULTS_DIR)/$(1)/build/signoff/bench/report.json
	test "$$(ls $(FAULTS_DIR)/$(1)/build/signoff/bench/bench/run.*.log | wc -l)" = $(FAULTS_RUNS)
	for log in $(FAULTS_DIR)/$(1)/build/signoff/bench/bench/run.*.log; do \
	  grep -q '^BENCH FAIL' "$$log" && grep -qF '$(6)' "$$log" || { echo "faults: $(1) not caught in $$log"; exit 1; }; \
	done
	@echo "faults: $(1) caught in all $(FAULTS_RUNS) bench runs"
endef

# TAP document, "Reset values": tdo is 0 while trst_n is low.
faults:
	$(call fault_run,tap_tdo_reset,rtl/pim_tap.sv,187,      tdo <= 1'"'"'b0;,      tdo <= 1'"'"'b1;,TAP: tdo 1 at the end of a trst_n low level)
	@echo "faults: every seeded fault is caught"
