# REVISION 1.2 (ECO 1)
# The RTL and bench changes are patches, applied to a copy of the project in the ECO's
# build folder. The layout change is a metal-only edit of the 1.1 final database.
ECO1_DIR = $(BUILD)/divest_isl_eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_COPY = design.json Makefile constraints doc eco flow formal model rtl scripts tb tests
ECO1_LOGS = $(ECO1_DIR)/logs
ECO1_OUT = $(BUILD)/signoff/divest_isl_eco1

.PHONY: eco1 eco1-src eco1-synth eco1-gds eco1-handoff eco1-check-own eco1-check-own-faults eco1-signoff

$(ECO1_DIR)/src.sum: FORCE
	$(call stamp,$(ECO1_PATCHES) $(shell find $(ECO1_COPY) -type f | LC_ALL=C sort))

# The copy's design.json names its files from the copy's root; sign-off runs from the
# project's root, so the ECO's own design.json names them from there.
$(ECO1_DIR)/design.json: $(ECO1_DIR)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPY) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do [ -s $$patch ] || continue; patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["spec"] = prefix + design["spec"]; design["model"] = prefix + design["model"]; \
	  design["flow"]["config"] = prefix + design["flow"]["config"]; \
	  design["flow"]["sdc"] = [prefix + name for name in design["flow"]["sdc"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO1_SRC)/design.json $(ECO1_SRC) $@

eco1-src: $(ECO1_DIR)/design.json

# SYNTHESIS OF THE PATCHED RTL
# Only equiv and gatesim read this netlist. The layout keeps the 1.1 cells.
ECO1_SYNTH = $(ECO1_SRC)/build/divest_isl/1_synth.v

$(ECO1_SYNTH): $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO1_SRC) synth THREADS=$(THREADS)

eco1-synth: $(ECO1_SYNTH)

# LAYOUT
$(ECO1_DIR)/eco1.sum: FORCE
	$(call stamp,$(STAGE_DIR)/final.odb flow/eco1.tcl flow/eco1_timing.tcl flow/settings.tcl $(SDC_FILE))

# The stage ends on extracted timing at the touched endpoints, before and after the edit.
$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.def &: $(ECO1_DIR)/eco1.sum $(STAGE_DIR)/final.odb
	@mkdir -p $(ECO1_LOGS)
	ECO1_DIR=$(ECO1_DIR) $(OPENROAD) flow/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/eco1.log | grep -E "^(eco1|changed|spare)"
	for label in before after; do \
	  ECO1_DIR=$(ECO1_DIR) ECO1_TIMING=$$label $(OPENROAD) flow/eco1_timing.tcl > $(ECO1_LOGS)/eco1_timing_$$label.log 2>&1 & \
	done; \
	status=0; for job in 1 2; do wait -n || status=1; done; \
	grep -hE "^(endpoint|worst|Error)" $(ECO1_LOGS)/eco1_timing_before.log $(ECO1_LOGS)/eco1_timing_after.log; \
	exit $$status

eco1: $(ECO1_DIR)/final.odb

# GDS AND VIEWS
# The 1.1 rules serve, pointed at the ECO's folder and kept from remaking its database.
ECO1_MAKE = $(MAKE) --no-print-directory STAGE_DIR=$(ECO1_DIR) ECO1_INNER=1 -o $(ECO1_DIR)/final.odb -o $(ECO1_DIR)/final.def

eco1-gds: $(ECO1_DIR)/final.odb
	$(ECO1_MAKE) gds

eco1-handoff: eco1-gds
	$(ECO1_MAKE) handoff

# make handoff builds the views of both revisions, except inside the ECO's own calls.
ifndef ECO1_INNER
handoff: eco1-handoff
endif

# OWN CHECKS
# The 1.1 start database and scan chains stand, since the ECO moves no cell and leaves the
# chains as they were.
ECO1_CHECK_VARS = START_DB=$(STAGE_DIR)/3_1_global.odb SCAN_CHAINS=$(STAGE_DIR)/scan_chains.txt \
  SIGNOFF_PARASITICS=$(ECO1_OUT)/parasitics FLOORPLAN_CHECK= KNOWN_NETLIST=$(ECO1_DIR)/checks/final.v

eco1-check-own: $(ECO1_DIR)/final.odb
	$(ECO1_MAKE) -k check-own $(ECO1_CHECK_VARS)

eco1-check-own-faults: $(ECO1_DIR)/final.odb
	$(ECO1_MAKE) -k check-own-faults $(ECO1_CHECK_VARS)

# SIGN-OFF
# ECO1_SIGNOFF_ARGS lets the ECO record its rows while 1.1 runs under the release bars.
ECO1_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

eco1-signoff: eco1-gds eco1-handoff $(ECO1_SYNTH)
	status=0; \
	signoff run signoff/divest_isl_eco1.toml $(ECO1_SIGNOFF_ARGS) 2>&1 | tee $(ECO1_LOGS)/signoff.log || status=1; \
	$(MAKE) -k eco1-check-own -o $(STAGE_DIR)/final.odb 2>&1 | tee $(ECO1_LOGS)/check_own.log || status=1; \
	$(MAKE) -k eco1-check-own-faults -o $(STAGE_DIR)/final.odb 2>&1 | tee $(ECO1_LOGS)/check_own_faults.log || status=1; \
	exit $$status

# FORMAL
# The tail, the start and end rules and the board reset, proved on the patched framer for
# the cases that the chip's pins can't produce, and the tail properties seen to fail on 1.1.
ECO1_FORMAL = $(ECO1_DIR)/formal

.PHONY: eco1-formal
eco1-formal: $(ECO1_DIR)/design.json
	rm -rf $(ECO1_FORMAL)
	mkdir -p $(ECO1_FORMAL)
	cp eco/eco1/formal/framer_tail.sby eco/eco1/formal/framer_tail.sv eco/eco1/formal/framer_probe.sv formal/cells.v \
	  $(ECO1_SRC)/rtl/clk_gate.sv $(ECO1_SRC)/rtl/rly_framer.sv $(ECO1_FORMAL)/
	cp rtl/rly_framer.sv $(ECO1_FORMAL)/rly_framer_1v1.sv
	grep -q mod_tx_tail $(ECO1_FORMAL)/rly_framer.sv
	! grep -q mod_tx_tail $(ECO1_FORMAL)/rly_framer_1v1.sv
	cd $(ECO1_FORMAL) && sby -f -j 4 framer_tail.sby tail rules symbols cover rev11_fail > framer_tail.log 2>&1; \
	  for task in tail rules symbols cover; do grep "\[framer_tail_$$task\] DONE (PASS, rc=0)" framer_tail.log || exit 1; done; \
	  grep "\[framer_tail_rev11_fail\] DONE (FAIL, rc=0)" framer_tail.log && \
	  grep -q "failed assertion framer_tail.tail_high" framer_tail.log && grep -q "failed assertion framer_tail.tail_only" framer_tail.log

# REPORTS
# The IR report and the tapeout checklist of revision 1.2, from its sign-off run. The
# floorplan rows read the 1.1 check of the placed database, since the ECO moves nothing.
.PHONY: eco1-reports
eco1-reports:
	status=0; \
	python3 scripts/ir_report.py $(ECO1_OUT) $(ECO1_DIR) "$(REPORT_RUN)" $(REPORT_COMMIT) \
	  --out doc/eco1_ir.rst --images doc/img/eco1 || status=1; \
	python3 scripts/checklist.py $(ECO1_OUT) $(ECO1_DIR) "$(REPORT_RUN)" $(REPORT_COMMIT) \
	  --out doc/eco1_checklist.rst --ir doc/eco1_ir.rst --name divest_isl_eco1 --floorplan-stage $(STAGE_DIR) || status=1; \
	exit $$status
