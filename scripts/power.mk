# POWER BY GROUP
# The sign-off power check's instance table, summed by group into a table of
# the documents, with the macro estimates that sign-off adds to it.
POWER_REPORT_OUT ?= $(BUILD)/signoff/$(LEVEL)
POWER_REPORT_DOC = doc/power_groups$(LEVEL_DOC_SUFFIX).rst

.PHONY: power-report power-report-selftest

power-report:
	python3 scripts/power_groups.py --instances $(POWER_REPORT_OUT)/power/instances.tsv \
	  --report $(POWER_REPORT_OUT)/report.json --out $(POWER_REPORT_DOC) --macros $(LEVEL_MACROS)

# A tap cell that draws power stands for a table the script has misread.
power-report-selftest:
	mkdir -p $(BUILD)/checks/power_report
	{ head -1 $(POWER_REPORT_OUT)/power/instances.tsv; printf 'TAPCELL_damaged\tTAPCELL_ASAP7_75t_R\t0.001\t0\t0\t0.001\n'; } \
	  > $(BUILD)/checks/power_report/instances.tsv
	@if python3 scripts/power_groups.py --instances $(BUILD)/checks/power_report/instances.tsv \
	  --report $(POWER_REPORT_OUT)/report.json --out $(BUILD)/checks/power_report/power_groups.rst; then \
	  echo "POWER REPORT SELFTEST FAIL: a tap cell with power was taken"; exit 1; \
	else \
	  echo "POWER REPORT SELFTEST PASS: a tap cell with power stops the report"; \
	fi
