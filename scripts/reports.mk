# IR AND CHECKLIST REPORTS
# Both documents are written from one sign-off run, named with the commit that built it.
# The IR report goes first, because the checklist reads its open items.
REPORT_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN_NAME)
REPORT_STAGE ?= $(STAGE_DIR)
REPORT_RUN ?= local run
REPORT_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)

.PHONY: reports

# Each script fails while any target is open, so both run before the target fails.
reports:
	status=0; \
	python3 scripts/ir_report.py $(REPORT_SIGNOFF) $(REPORT_STAGE) "$(REPORT_RUN)" $(REPORT_COMMIT) || status=1; \
	python3 scripts/checklist.py $(REPORT_SIGNOFF) $(REPORT_STAGE) "$(REPORT_RUN)" $(REPORT_COMMIT) || status=1; \
	exit $$status

# AVERAGE POWER
# The sign-off command's power check over the whole workload run instead of its peak slot,
# on the same final database: a copy of the configuration without the window, run for power
# alone. Its name stays divest_isl, so it reads the same build and the same limits.
AVERAGE_DIR = $(BUILD)/average

.PHONY: average-power

average-power:
	mkdir -p $(AVERAGE_DIR)
	sed '/^from_ns = /d; /^to_ns = /d' signoff/divest_isl.toml > $(AVERAGE_DIR)/divest_isl.toml
	! grep -q '^from_ns\|^to_ns' $(AVERAGE_DIR)/divest_isl.toml
	signoff run $(AVERAGE_DIR)/divest_isl.toml --only power --out $(BUILD)/signoff/average 2>&1 | tee $(AVERAGE_DIR)/power.log
	grep -q "^figures: power_mw=" $(AVERAGE_DIR)/power.log
