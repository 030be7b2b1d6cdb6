# MUTANT PROOFS
# Each proof compares a unit with a copy that carries one surviving mutant of the sign-off
# draw. The copies are made here from the RTL, so a proof always runs on the current sources.
# SBY takes its file list relative to the folder it is started in, so every proof runs in its
# own folder under FORMAL_DIR, and a BUILD given on the command line is honoured.
FORMAL_DIR = $(BUILD)/formal

.PHONY: formal

formal: $(FORMAL_DIR)/mutant7.log $(FORMAL_DIR)/mutant12.log $(FORMAL_DIR)/mutant94.log $(FORMAL_DIR)/mutant94_wrapper.log \
  $(FORMAL_DIR)/srch_idle.log

# Mutant 7: the read register of rq_sram0 without its reset. The relay runs on func_rst_n,
# which is low whenever core_rst_n is, so the relay copies take rst_n & clk_rst_n. Both wrapper
# copies also show their read register as seen_dout while formal_flags (a pending tail or byte
# read of the relay) or a collar check is set, which the proof compares.
MUTANT7_EDIT ?= s/always_ff \@\(posedge clk or negedge rst_n\) begin\n    if \(!rst_n\) begin\n      dout_q <= .0;\n    end else begin\n      dout_q <= dout;\n    end\n  end/always_ff \@(posedge clk) begin\n    dout_q <= dout;\n  end/

$(FORMAL_DIR)/mutant7.log: formal/mutant7.sby formal/mutant7.ys formal/sram_boxes.v formal/cells.v \
  rtl/relay.sv rtl/rly_framer.sv rtl/clk_gate.sv rtl/sram_512x32.sv rtl/mbist_collar.sv
	@mkdir -p $(FORMAL_DIR)/mutant7
	perl -0pe 's/input  logic        rst_n,/input  logic        rst_free,/; s/\n\);\n/\n);\n\n  logic rst_n;\n  assign rst_n = rst_free & clk_rst_n;\n/' \
	  rtl/relay.sv | perl -pe 's/^(  sram_512x32 rq_sram\d \()$$/$$1\n    .formal_flags (|{tail_pending, byte_pending}),/' \
	  > $(FORMAL_DIR)/mutant7/relay.sv
	perl -pe 's/^module relay \(/module relay_mutant (/; s/^  sram_512x32 rq_sram0 \(/  sram_512x32_mutant rq_sram0 (/' \
	  $(FORMAL_DIR)/mutant7/relay.sv > $(FORMAL_DIR)/mutant7/relay_mutant.sv
	perl -0pe 's/\(\n  input  logic          clk,/(\n  input  logic          formal_flags,\n  input  logic          clk,/; s/\nendmodule\s*$$/\n\n  logic [31:0] seen_dout;\n  assign seen_dout = (bist_check_q || formal_flags) ? dout_q : 32\x27d0;\n\nendmodule\n/' \
	  rtl/sram_512x32.sv > $(FORMAL_DIR)/mutant7/sram_512x32.sv
	perl -0pe 's/^module sram_512x32 \(/module sram_512x32_mutant (/m; $(MUTANT7_EDIT)' \
	  $(FORMAL_DIR)/mutant7/sram_512x32.sv > $(FORMAL_DIR)/mutant7/sram_512x32_mutant.sv
	! cmp -s $(FORMAL_DIR)/mutant7/sram_512x32.sv $(FORMAL_DIR)/mutant7/sram_512x32_mutant.sv
	grep -q "sram_512x32_mutant rq_sram0" $(FORMAL_DIR)/mutant7/relay_mutant.sv
	grep -q "assign rst_n = rst_free & clk_rst_n" $(FORMAL_DIR)/mutant7/relay.sv
	test $$(grep -c "formal_flags (" $(FORMAL_DIR)/mutant7/relay_mutant.sv) -eq 4
	grep -q "assign seen_dout" $(FORMAL_DIR)/mutant7/sram_512x32_mutant.sv
	cp formal/mutant7.sby formal/mutant7.ys formal/sram_boxes.v formal/cells.v rtl/clk_gate.sv rtl/rly_framer.sv \
	  rtl/mbist_collar.sv $(FORMAL_DIR)/mutant7/
	cd $(FORMAL_DIR)/mutant7 && sby -f -d sby mutant7.sby 2>&1 | tee $(abspath $@).new > /dev/null
	grep -q "DONE (PASS" $@.new
	mv $@.new $@

# Mutant 12: element[2] of mbist cleared on the abort path of MARCH (mutant 14 of the 2.0 draw).
MUTANT12_EDIT ?= s/(        MARCH: begin\n          if \(!request\) begin\n)/$$1            element <= {1\x27b0, element[1:0]};\n/

$(FORMAL_DIR)/mutant12.log: formal/mutant12.sby formal/mutant12.ys formal/mutant12_miter.sv \
  rtl/mbist.sv rtl/sync_2ff.sv
	@mkdir -p $(FORMAL_DIR)/mutant12
	cp formal/mutant12.sby formal/mutant12.ys formal/mutant12_miter.sv rtl/mbist.sv rtl/sync_2ff.sv $(FORMAL_DIR)/mutant12/
	perl -0pe 's/^module mbist \(/module mbist_mutant (/m; $(MUTANT12_EDIT)' \
	  rtl/mbist.sv > $(FORMAL_DIR)/mutant12/mbist_mutant.sv
	grep -q "^module mbist_mutant (" $(FORMAL_DIR)/mutant12/mbist_mutant.sv
	test $$(diff rtl/mbist.sv $(FORMAL_DIR)/mutant12/mbist_mutant.sv | grep -c '^>') -eq 2
	cd $(FORMAL_DIR)/mutant12 && sby -f -d sby mutant12.sby 2>&1 | tee $(abspath $@).new > /dev/null
	grep -q "DONE (PASS" $@.new
	mv $@.new $@

# Mutant 94 (mutant 95 of the 2.0 draw): A_BIST_REN of the srch_sram0 macro stuck at 1, so a
# BIST write also reads. The proof runs at srch_accum, because the written word reaches addend,
# total and the write data of both wrappers while the search is idle. The rule ties test_mode
# low, and mutant94_wrapper below covers test mode. The environment must build srch_accum with
# the lane count of divest_isl, because the drain invariants follow it, so the rule compares the
# two.
MUTANT94_EDIT ?= s/\.A_BIST_REN  \(bist_ren_q\)/.A_BIST_REN  (1\x27b1)/
MUTANT94_MODE ?= s/assume \(test_mode == level\);/assume (test_mode == 1\x27b0);/

MUTANT94_INPUTS = formal/mutant94.sby formal/mutant94.ys formal/mutant94_env.sv formal/mutant94_macro.v \
  formal/mutant94_clock.v formal/mutant94_mode.v formal/cells.v rtl/srch_accum.sv rtl/srch_code.sv rtl/srch_energy.sv \
  rtl/sram_512x32.sv rtl/mbist_collar.sv rtl/clk_gate.sv rtl/divest_isl.sv

# $(call mutant94_proof,FOLDER,INSTANCE): mutant94.sby in $(FORMAL_DIR)/FOLDER, with the mutant
# wrapper in place of the SRAM INSTANCE of srch_accum.
define mutant94_proof
@mkdir -p $(FORMAL_DIR)/$(1)
test "$$(grep -o 'parameter int LANES = [0-9]*' rtl/divest_isl.sv)" = \
  "$$(grep -o 'parameter int LANES = [0-9]*' formal/mutant94_env.sv)"
cp formal/mutant94.sby formal/mutant94.ys formal/mutant94_env.sv formal/mutant94_macro.v formal/mutant94_clock.v \
  formal/cells.v rtl/srch_accum.sv rtl/srch_code.sv rtl/srch_energy.sv rtl/sram_512x32.sv rtl/mbist_collar.sv \
  rtl/clk_gate.sv $(FORMAL_DIR)/$(1)/
perl -pe '$(MUTANT94_MODE)' formal/mutant94_mode.v > $(FORMAL_DIR)/$(1)/mutant94_mode.v
grep -q "assume (test_mode ==" $(FORMAL_DIR)/$(1)/mutant94_mode.v
perl -0pe 's/^module sram_512x32 \(/module sram_512x32_mutant (/m; $(MUTANT94_EDIT)' \
  rtl/sram_512x32.sv > $(FORMAL_DIR)/$(1)/sram_512x32_mutant.sv
test $$(diff rtl/sram_512x32.sv $(FORMAL_DIR)/$(1)/sram_512x32_mutant.sv | grep -c '^>') -eq 2
perl -pe 's/^module srch_accum #\(/module srch_accum_mutant #(/; s/^  sram_512x32 $(2) \(/  sram_512x32_mutant $(2) (/' \
  rtl/srch_accum.sv > $(FORMAL_DIR)/$(1)/srch_accum_mutant.sv
test $$(diff rtl/srch_accum.sv $(FORMAL_DIR)/$(1)/srch_accum_mutant.sv | grep -c '^>') -eq 2
cd $(FORMAL_DIR)/$(1) && sby -f -d sby mutant94.sby 2>&1 | tee $(abspath $@).new > /dev/null
grep -q "DONE (PASS" $@.new
mv $@.new $@
endef

$(FORMAL_DIR)/mutant94.log: $(MUTANT94_INPUTS)
	$(call mutant94_proof,mutant94,srch_sram0)

# Mutant 94 in test mode. There the wrapper returns the registered write data, so the macro
# reaches only the collar. The wrapper is compared at its ports with test_mode at 1 and every
# other input free, except that a check comes two cycles after a BIST read. mbist_reads proves
# that rule on mbist, and the same rule stands as an assumption in mutant94_env. Each proof must
# first fail on a bad input: the mutant wrapper with its test-mode read data inverted, and mbist
# with its check one cycle after the read.
MBIST_READS_FAULT ?= s/bist_check <= read_d1;/bist_check <= bist_ren;/
WRAPPER_FAULT ?= s/assign rdata = test_mode \? wdata_q : dout_q;/assign rdata = test_mode ? ~wdata_q : dout_q;/

$(FORMAL_DIR)/mbist_reads.log: formal/mbist_reads.sby formal/mbist_reads.sv formal/mutant94_reads.sv rtl/mbist.sv \
  rtl/sync_2ff.sv
	@mkdir -p $(FORMAL_DIR)/mbist_reads $(FORMAL_DIR)/mbist_reads_fault
	cp formal/mbist_reads.sby formal/mbist_reads.sv formal/mutant94_reads.sv rtl/mbist.sv rtl/sync_2ff.sv $(FORMAL_DIR)/mbist_reads/
	cp formal/mbist_reads.sby formal/mbist_reads.sv formal/mutant94_reads.sv rtl/sync_2ff.sv $(FORMAL_DIR)/mbist_reads_fault/
	perl -pe '$(MBIST_READS_FAULT)' rtl/mbist.sv > $(FORMAL_DIR)/mbist_reads_fault/mbist.sv
	test $$(diff rtl/mbist.sv $(FORMAL_DIR)/mbist_reads_fault/mbist.sv | grep -c '^>') -eq 1
	cd $(FORMAL_DIR)/mbist_reads_fault && sby -f -d sby mbist_reads.sby > ../mbist_reads_fault.log 2>&1 || true
	grep -q "DONE (FAIL" $(FORMAL_DIR)/mbist_reads_fault.log
	cd $(FORMAL_DIR)/mbist_reads && sby -f -d sby mbist_reads.sby 2>&1 | tee $(abspath $@).new > /dev/null
	grep -q "DONE (PASS" $@.new
	mv $@.new $@

$(FORMAL_DIR)/mutant94_wrapper.log: $(FORMAL_DIR)/mbist_reads.log formal/mutant94_wrapper.sby formal/mutant94_wrapper.ys \
  formal/mutant94_wrapper.sv formal/mutant94_reads.sv formal/mutant94_macro.v rtl/sram_512x32.sv rtl/mbist_collar.sv
	@mkdir -p $(FORMAL_DIR)/mutant94_wrapper $(FORMAL_DIR)/mutant94_wrapper_fault
	cp formal/mutant94_wrapper.sby formal/mutant94_wrapper.ys formal/mutant94_wrapper.sv formal/mutant94_reads.sv \
	  formal/mutant94_macro.v rtl/sram_512x32.sv rtl/mbist_collar.sv $(FORMAL_DIR)/mutant94_wrapper/
	cp formal/mutant94_wrapper.sby formal/mutant94_wrapper.ys formal/mutant94_wrapper.sv formal/mutant94_reads.sv \
	  formal/mutant94_macro.v rtl/sram_512x32.sv rtl/mbist_collar.sv $(FORMAL_DIR)/mutant94_wrapper_fault/
	perl -0pe 's/^module sram_512x32 \(/module sram_512x32_mutant (/m; $(MUTANT94_EDIT)' \
	  rtl/sram_512x32.sv > $(FORMAL_DIR)/mutant94_wrapper/sram_512x32_mutant.sv
	test $$(diff rtl/sram_512x32.sv $(FORMAL_DIR)/mutant94_wrapper/sram_512x32_mutant.sv | grep -c '^>') -eq 2
	perl -pe '$(WRAPPER_FAULT)' $(FORMAL_DIR)/mutant94_wrapper/sram_512x32_mutant.sv \
	  > $(FORMAL_DIR)/mutant94_wrapper_fault/sram_512x32_mutant.sv
	test $$(diff rtl/sram_512x32.sv $(FORMAL_DIR)/mutant94_wrapper_fault/sram_512x32_mutant.sv | grep -c '^>') -eq 3
	cd $(FORMAL_DIR)/mutant94_wrapper_fault && sby -f -d sby mutant94_wrapper.sby > ../mutant94_wrapper_fault.log 2>&1 || true
	grep -q "DONE (FAIL" $(FORMAL_DIR)/mutant94_wrapper_fault.log
	cd $(FORMAL_DIR)/mutant94_wrapper && sby -f -d sby mutant94_wrapper.sby 2>&1 | tee $(abspath $@).new > /dev/null
	grep -q "DONE (PASS" $@.new
	mv $@.new $@

# srch_sram1 with A_BIST_REN stuck at 1, survivor 93 of the draw with seed 21. It runs on the
# set-up of mutant 94, with the mutant wrapper in place of srch_sram1.
.PHONY: formal-probe

formal-probe: $(FORMAL_DIR)/srch_sram1_ren.log

$(FORMAL_DIR)/srch_sram1_ren.log: $(MUTANT94_INPUTS)
	$(call mutant94_proof,srch_sram1_ren,srch_sram1)

# SEARCH CODE READS BETWEEN SEARCHES
# The search raises no code request from a stop or reset to the next start. The rule is proved
# on srch_code and must fail on mutant 103 of the 2.0 draw, which keeps the feed reader toggling
# between searches. That mutant changes only code port traffic, which no bench run can see.
MUTANT103_EDIT ?= s/(    end else if \(stop\) begin\n      feed_on <= 1\x27b)0;\n(      feed_word_ok <= 1\x27b0;\n)(    end else if \(feed_on\) begin\n)/$${1}1;\n$${2}    end else if (!feed_on) begin\n      feed_on <= 1\x27b1;\n$${3}      feed_on <= 1\x27b0;\n/

$(FORMAL_DIR)/srch_idle.log: formal/srch_idle.sby formal/srch_idle.sv formal/clk_open.v rtl/srch_code.sv rtl/divest_isl.sv
	@mkdir -p $(FORMAL_DIR)/srch_idle $(FORMAL_DIR)/srch_idle_mutant
	test "$$(grep -o 'parameter int LANES = [0-9]*' rtl/divest_isl.sv)" = "parameter int LANES = 16"
	cp formal/srch_idle.sby formal/srch_idle.sv formal/clk_open.v rtl/srch_code.sv $(FORMAL_DIR)/srch_idle/
	cp formal/srch_idle.sby formal/srch_idle.sv formal/clk_open.v $(FORMAL_DIR)/srch_idle_mutant/
	perl -0pe '$(MUTANT103_EDIT)' rtl/srch_code.sv > $(FORMAL_DIR)/srch_idle_mutant/srch_code.sv
	test $$(diff rtl/srch_code.sv $(FORMAL_DIR)/srch_idle_mutant/srch_code.sv | grep -c '^>') -eq 4
	cd $(FORMAL_DIR)/srch_idle_mutant && sby -f -d sby srch_idle.sby > ../srch_idle_mutant.log 2>&1 || true
	grep -q "DONE (FAIL" $(FORMAL_DIR)/srch_idle_mutant.log
	cd $(FORMAL_DIR)/srch_idle && sby -f -d sby srch_idle.sby 2>&1 | tee $(abspath $@).new > /dev/null
	grep -q "DONE (PASS" $@.new
	mv $@.new $@

# CLOCK GATE PROOFS
# Each unit that holds a clock gate is proved sequentially equal at its ports to its 1.2 RTL,
# with every gate on the kit cell's latch model and the clocks free. The 1.2 RTL is commit
# 848eb4c (tag v1.2) with the ECO 1 patch applied, and then the revision 2.1 patch, which gives
# smp_port and trk_chan their 2.1 function, so that the proof of those two still compares only
# their clock gates. GATES_RTL may name other sources to prove.
GATES_DIR = $(BUILD)/formal/gates
GATES_REF ?= 848eb4c
GATES_RTL ?= $(CURDIR)/rtl
GATES_SECONDS ?= 1800

.PHONY: formal-gates formal-gates-faults $(GATES_DIR)/rtl12

$(GATES_DIR)/rtl12:
	git rev-parse -q --verify "$(GATES_REF)^{commit}" > /dev/null || { echo "$(GATES_REF) is missing"; exit 1; }
	rm -rf $@ $@.tmp
	mkdir -p $@.tmp
	git archive $(GATES_REF) rtl eco/eco1/rtl.patch | tar -x -C $@.tmp
	cd $@.tmp && patch -p1 -s < eco/eco1/rtl.patch
	cd $@.tmp && patch -p1 -s < $(CURDIR)/formal/gates/rev21.patch
	grep -q mod_tx_tail $@.tmp/rtl/rly_framer.sv
	grep -q u_write_gray_fall_sync $@.tmp/rtl/smp_port.sv
	grep -q handoff_chip_ahead $@.tmp/rtl/trk_chan.sv
	mv $@.tmp/rtl $@
	rm -rf $@.tmp

formal-gates: $(GATES_DIR)/rtl12
	rm -f $(GATES_DIR)/results.txt
	while read name unit args; do \
	  formal/gates/prove.sh $$unit $(abspath $(GATES_DIR))/$$name $(abspath $(GATES_DIR))/rtl12 $(GATES_RTL) \
	    $(GATES_SECONDS) $$args < /dev/null 2> /dev/null | sed "s/^/$$name /" | tee -a $(GATES_DIR)/results.txt; \
	done < formal/gates/proofs.txt; \
	test $$(grep -c . formal/gates/proofs.txt) -eq $$(grep -c ": PASS in" $(GATES_DIR)/results.txt)

# The srch_nco phase gate loses the clear from its enable, so a clear without a sample is
# missed behind the gate. The miter must find the difference.
formal-gates-faults: $(GATES_DIR)/rtl12
	rm -rf $(GATES_DIR)/fault_rtl
	cp -r $(GATES_RTL) $(GATES_DIR)/fault_rtl
	perl -0pi -e 's/\.enable  \(clear \|\| smp_valid\)/.enable  (smp_valid)/' $(GATES_DIR)/fault_rtl/srch_nco.sv
	! cmp -s $(GATES_RTL)/srch_nco.sv $(GATES_DIR)/fault_rtl/srch_nco.sv
	! formal/gates/prove.sh srch_nco $(abspath $(GATES_DIR))/fault_srch_nco $(abspath $(GATES_DIR))/rtl12 \
	  $(abspath $(GATES_DIR))/fault_rtl $(GATES_SECONDS) > $(GATES_DIR)/fault.txt 2> /dev/null
	cat $(GATES_DIR)/fault.txt
	grep -q "srch_nco: FAIL, outputs differ" $(GATES_DIR)/fault.txt
