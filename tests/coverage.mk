# ============================================================================
# coverage.mk  --  Line and branch coverage of both levels
# ============================================================================

.PHONY: coverage coverage-partition coverage-top

# signoff exits 0 when a failed check is on the pending list, so the report
# itself must show the coverage check passed.
coverage_passed = $(PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["coverage"]["status"] != "pass")'

coverage-partition:
	signoff run signoff/pim_partition.toml --only coverage --out build/signoff/cov_partition
	$(coverage_passed) build/signoff/cov_partition/report.json

coverage-top:
	signoff run signoff/nilgiri_pim.toml --only coverage --out build/signoff/cov_top
	$(coverage_passed) build/signoff/cov_top/report.json

coverage: coverage-partition coverage-top
