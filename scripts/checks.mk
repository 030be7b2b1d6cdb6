# OWN SIGN-OFF CHECKS
FINAL_DB ?= $(STAGE_DIR)/final.odb
START_DB = $(STAGE_DIR)/3_1_global.odb
SCAN_CHAINS = $(STAGE_DIR)/scan_chains.txt
CHECK_DIR = $(STAGE_DIR)/checks
FINAL_NETLIST ?= $(CHECK_DIR)/final.v
SPARE_PREFIX ?= spare_
SIGNOFF_PARASITICS ?= build/signoff/divest_isl/parasitics
CLOCK_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
OWN_CHECKS = check-clock-tree check-clock-slew check-final-floorplan check-decap check-spares check-scan-shift check-known-after-reset \
  check-bist-replay check-antenna-gds

.PHONY: check-own check-own-faults $(OWN_CHECKS)

# Each check fails on its own miss, so 'make -k check-own' runs them all.
check-own: $(OWN_CHECKS)

# NETLIST
$(CHECK_DIR)/final.v: $(FINAL_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(OPENROAD) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# CLOCK TREE
# One session a corner, on the parasitics that signoff extracted for it, or on our own
# extraction where signoff has not run.
check-clock-tree: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	status=0; \
	for pair in $(CLOCK_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(SIGNOFF_PARASITICS)/$${pair#*:}.spef; \
	  [ -f $$spef ] || spef=; \
	  CHECK_DB=$(FINAL_DB) CHECK_CORNER=$$corner CHECK_SPEF=$$spef SIGNOFF_MODE=func \
	    $(OPENROAD) scripts/check_clock_tree.tcl > $(CHECK_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FAIL|check_clock_tree|registers|sram_pins)" $(CHECK_DIR)/clock_tree_$$corner.log || status=1; \
	done; \
	exit $$status

# CLOCK SLEW
# Every corner in every mode, since the modes switch the sample clock mux and so the tree.
CLOCK_MODES = func shift mbist

check-clock-slew: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	status=0; \
	for pair in $(CLOCK_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(SIGNOFF_PARASITICS)/$${pair#*:}.spef; \
	  [ -f $$spef ] || spef=; \
	  for mode in $(CLOCK_MODES); do \
	    CHECK_DB=$(FINAL_DB) CHECK_CORNER=$$corner CHECK_SPEF=$$spef SIGNOFF_MODE=$$mode \
	      $(OPENROAD) scripts/check_clock_slew.tcl > $(CHECK_DIR)/clock_slew_$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -E "^(FAIL|PASS clock slew|check_clock_slew)" $(CHECK_DIR)/clock_slew_$${corner}_$$mode.log || status=1; \
	  done; \
	done; \
	exit $$status

# FLOORPLAN
# The starting utilization is defined before repair, so it is judged on the globally
# placed database, and the final one must keep that floorplan.
FLOORPLAN_CHECK ?= check

check-final-floorplan: $(FINAL_DB) $(FLOORPLAN_CHECK)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) CHECK_START_DB=$(START_DB) $(OPENROAD) scripts/check_final_floorplan.tcl \
	  2>&1 | tee $(CHECK_DIR)/final_floorplan.log | grep -E "^(FAIL|check_final_floorplan)"

# DECAP AND SPARES
check-decap: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_decap.tcl 2>&1 | tee $(CHECK_DIR)/decap.log | grep -E "^(PASS decap|FAIL|check_decap)"

check-spares: $(FINAL_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) SPARE_PREFIX=$(SPARE_PREFIX) $(OPENROAD) scripts/check_spares.tcl \
	  2>&1 | tee $(CHECK_DIR)/spares.log | grep -E "^(PASS farthest|NOTE|FAIL|check_spares)"

# SIMULATION
check-scan-shift: $(FINAL_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/scan_shift | tee $(CHECK_DIR)/scan_shift.log

# The four-state run reads the RTL that KNOWN_DESIGN names, or the gate netlist
# KNOWN_NETLIST where that is set (for example $(FINAL_NETLIST)).
KNOWN_DESIGN ?= design.json
KNOWN_NETLIST ?=
KNOWN_SOURCE = $(if $(KNOWN_NETLIST),--netlist $(KNOWN_NETLIST),--design $(KNOWN_DESIGN))

check-known-after-reset: $(KNOWN_NETLIST)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/known_after_reset.py $(CHECK_DIR)/known_after_reset $(KNOWN_SOURCE) | tee $(CHECK_DIR)/known_after_reset.log

# MEMORY BIST
# The second replay runs on the bench's SRAM models with the last word of rq_sram0 holding
# bit 20 at 1, and passes only if rq_sram0 alone reads as failed.
BIST_FAULT = rq_sram0:511:20:1

check-bist-replay: $(FINAL_NETLIST) tests/cases/mbist.vec
	@mkdir -p $(CHECK_DIR)
	python3 scripts/bist_replay.py $(FINAL_NETLIST) $(CHECK_DIR)/bist_replay | tee $(CHECK_DIR)/bist_replay.log
	python3 scripts/bist_replay.py $(FINAL_NETLIST) $(CHECK_DIR)/bist_replay_fault --fault $(BIST_FAULT) \
	  | tee $(CHECK_DIR)/bist_replay_fault.log

# ANTENNAS ON THE GDS
# check_antennas reads the SRAMs from their LEF views and credits a driver that only a
# higher metal joins, so the merged GDS is checked again with the metal and gates inside
# the SRAMs and a driver or diode counted only from the layer that joins it. It takes
# about 17 minutes on the whole die.
ANTENNA_GDS ?= $(STAGE_DIR)/final.gds

check-antenna-gds: $(ANTENNA_GDS)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/check_antenna_gds.py $(ANTENNA_GDS) $(DESIGN_NAME) $(CHECK_DIR)/antenna_gds --threads $(THREADS) \
	  | tee $(CHECK_DIR)/antenna_gds.log

# FAULTS
# Each own check runs once on a known bad input and must fail on it for the named reason.
FAULT_DIR = $(CHECK_DIR)/faults

check-own-faults: $(FINAL_DB) $(START_DB) $(FINAL_NETLIST) $(SCAN_CHAINS) $(KNOWN_NETLIST)
	@mkdir -p $(FAULT_DIR)
	spef=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef; [ -f $$spef ] || spef=; \
	! CHECK_DB=$(FINAL_DB) CHECK_CORNER=slow CHECK_SPEF=$$spef CHECK_EDIT=tests/cases/clock_tree_faults.tcl \
	  $(OPENROAD) scripts/check_clock_tree.tcl > $(FAULT_DIR)/clock_tree.log 2>&1
	grep "^FAIL clk insertion delay" $(FAULT_DIR)/clock_tree.log
	spef=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef; [ -f $$spef ] || spef=; \
	! CHECK_DB=$(FINAL_DB) CHECK_CORNER=slow CHECK_SPEF=$$spef SIGNOFF_MODE=func \
	  CHECK_EDIT=tests/cases/clock_slew_faults.tcl \
	  $(OPENROAD) scripts/check_clock_slew.tcl > $(FAULT_DIR)/clock_slew.log 2>&1
	grep -E "^FAIL clock slew .*, [0-9]{4,} over the limit" $(FAULT_DIR)/clock_slew.log
	! CHECK_DB=$(FINAL_DB) CHECK_START_DB=$(START_DB) CHECK_EDIT=tests/cases/final_floorplan_faults.tcl \
	  $(OPENROAD) scripts/check_final_floorplan.tcl > $(FAULT_DIR)/final_floorplan.log 2>&1
	grep "^FAIL pads and SRAMs unchanged" $(FAULT_DIR)/final_floorplan.log
	grep "^FAIL core supply pads on the north side" $(FAULT_DIR)/final_floorplan.log
	grep "^FAIL core supply pads joined to VDD and VSS" $(FAULT_DIR)/final_floorplan.log
	! CHECK_DB=$(FINAL_DB) CHECK_EDIT=tests/cases/decap_faults.tcl \
	  $(OPENROAD) scripts/check_decap.tcl > $(FAULT_DIR)/decap.log 2>&1
	grep "^FAIL decap" $(FAULT_DIR)/decap.log
	grep "^FAIL no decap in an SRAM halo" $(FAULT_DIR)/decap.log
	! CHECK_DB=$(FINAL_DB) SPARE_PREFIX=$(SPARE_PREFIX) CHECK_EDIT=tests/cases/spare_faults.tcl \
	  $(OPENROAD) scripts/check_spares.tcl > $(FAULT_DIR)/spares.log 2>&1
	grep "^FAIL farthest core point" $(FAULT_DIR)/spares.log
	grep "^FAIL every spare input tied off" $(FAULT_DIR)/spares.log
	python3 tests/cases/scan_break.py $(FINAL_NETLIST) $(SCAN_CHAINS) $(FAULT_DIR)/broken_chain.v
	! python3 scripts/scan_shift.py $(FAULT_DIR)/broken_chain.v $(SCAN_CHAINS) $(FAULT_DIR)/scan_shift \
	  > $(FAULT_DIR)/scan_shift.log 2>&1
	grep -E "^FAIL chain [0-9]+: .* [1-9][0-9]* wrong" $(FAULT_DIR)/scan_shift.log
	! python3 scripts/known_after_reset.py $(FAULT_DIR)/known_after_reset $(KNOWN_SOURCE) --unknown rst_n \
	  > $(FAULT_DIR)/known_after_reset.log 2>&1
	grep "^FAIL mod_valid unknown" $(FAULT_DIR)/known_after_reset.log
	! python3 scripts/bist_replay.py $(FINAL_NETLIST) $(FAULT_DIR)/bist_replay --stuck rq_sram3:5 \
	  > $(FAULT_DIR)/bist_replay.log 2>&1
	grep "^  FAIL rq_sram3: fail bit 11 is 1" $(FAULT_DIR)/bist_replay.log
	grep "^FAIL SRAMs failed: rq_sram3$$" $(FAULT_DIR)/bist_replay.log
	! python3 scripts/bist_replay.py $(FINAL_NETLIST) $(FAULT_DIR)/bist_replay_fault --fault $(BIST_FAULT) \
	  --stuck rq_sram3:5 > $(FAULT_DIR)/bist_replay_fault.log 2>&1
	grep "^FAIL SRAMs failed: rq_sram0, rq_sram3, expected rq_sram0$$" $(FAULT_DIR)/bist_replay_fault.log
	$(PYTHON_EXE) tests/cases/antenna_fault.py $(FAULT_DIR)/antenna_fault.gds
	! python3 scripts/check_antenna_gds.py $(FAULT_DIR)/antenna_fault.gds antenna_fault $(FAULT_DIR)/antenna_gds \
	  > $(FAULT_DIR)/antenna_gds.log 2>&1
	grep "^  gate at (0.72, 0.96): Ant.b_Metal2 ratio 1654.7" $(FAULT_DIR)/antenna_gds.log
	grep "^FAIL antenna on the GDS: 12 violations on 2 gates" $(FAULT_DIR)/antenna_gds.log
	$(PYTHON_EXE) tests/cases/antenna_fault.py $(FAULT_DIR)/antenna_diode.gds --diode
	python3 scripts/check_antenna_gds.py $(FAULT_DIR)/antenna_diode.gds antenna_fault $(FAULT_DIR)/antenna_diode \
	  > $(FAULT_DIR)/antenna_diode.log 2>&1
	$(PYTHON_EXE) tests/cases/topmetal2_space_fault.py $(FAULT_DIR)/topmetal2_fault.gds
	klayout -b -r rules/topmetal2_wide_space.drc -rd input=$(CURDIR)/$(FAULT_DIR)/topmetal2_fault.gds \
	  -rd top_cell=topmetal2_fault -rd report=$(CURDIR)/$(FAULT_DIR)/topmetal2_fault.lyrdb \
	  > $(FAULT_DIR)/topmetal2_fault.log 2>&1
	test "$$(grep -c "<category>'TM2.bR'</category>" $(FAULT_DIR)/topmetal2_fault.lyrdb)" -gt 0
	for case in "--spacing 5" "--width 5"; do \
	  $(PYTHON_EXE) tests/cases/topmetal2_space_fault.py $(FAULT_DIR)/topmetal2_pass.gds $$case && \
	  klayout -b -r rules/topmetal2_wide_space.drc -rd input=$(CURDIR)/$(FAULT_DIR)/topmetal2_pass.gds \
	    -rd top_cell=topmetal2_fault -rd report=$(CURDIR)/$(FAULT_DIR)/topmetal2_pass.lyrdb \
	    > $(FAULT_DIR)/topmetal2_pass.log 2>&1 && \
	  grep -q "<categories>" $(FAULT_DIR)/topmetal2_pass.lyrdb && \
	  ! grep -q "<category>'TM2.bR'</category>" $(FAULT_DIR)/topmetal2_pass.lyrdb || exit 1; \
	done
