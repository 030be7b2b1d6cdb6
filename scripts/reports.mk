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
