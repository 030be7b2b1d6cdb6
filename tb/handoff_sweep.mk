# HAND-OFF SWEEP
# The tracking channel with the code port and a model of the active frame SRAM, handed off at
# every prompt position. The kit's model of the clock gate cell is read as a library.
SWEEP_DIR = $(BUILD)/handoff_sweep
SWEEP_SOURCES = rtl/trk_corr.sv rtl/trk_loop.sv rtl/clk_gate.sv rtl/code_port.sv
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SWEEP_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module trk_handoff_tb -v $(KIT_CELL_MODELS)/sg13g2_stdcell.v -v $(KIT_CELL_MODELS)/sg13g2_udp.v

.PHONY: handoff-sweep handoff-sweep-fault

handoff-sweep:
	@mkdir -p $(SWEEP_DIR)
	$(SWEEP_VERILATOR) -Mdir $(SWEEP_DIR)/obj tb/trk_handoff_tb.sv rtl/trk_chan.sv $(SWEEP_SOURCES) \
	  > $(SWEEP_DIR)/build.log 2>&1
	$(SWEEP_DIR)/obj/Vtrk_handoff_tb 2>&1 | tee $(SWEEP_DIR)/sweep.log
	grep -q "^HANDOFF SWEEP PASS" $(SWEEP_DIR)/sweep.log

# The bad input asks at the hand-off for the word that holds the prompt chip in the strobe
# cycle, so the sweep must fail on the hand-offs from an idle channel.
SWEEP_FAULT = s/(else if \(handoff\) begin\s+code_req <= 1.b1;\s+code_addr <= \{ho_code_sel, )[^}]+\};\s+fetch_index <= [^;]+;/$$1ho_phase[10:7]};\n        fetch_index <= ho_phase[10:7];/

handoff-sweep-fault:
	@mkdir -p $(SWEEP_DIR)/fault
	perl -0pe '$(SWEEP_FAULT)' rtl/trk_chan.sv > $(SWEEP_DIR)/fault/trk_chan.sv
	! cmp -s rtl/trk_chan.sv $(SWEEP_DIR)/fault/trk_chan.sv
	$(SWEEP_VERILATOR) -Mdir $(SWEEP_DIR)/fault/obj tb/trk_handoff_tb.sv $(SWEEP_DIR)/fault/trk_chan.sv $(SWEEP_SOURCES) \
	  > $(SWEEP_DIR)/fault/build.log 2>&1
	! $(SWEEP_DIR)/fault/obj/Vtrk_handoff_tb > $(SWEEP_DIR)/fault/sweep.log 2>&1
	grep "^HANDOFF SWEEP FAIL" $(SWEEP_DIR)/fault/sweep.log
	grep -m 1 "^ERROR .*idle after reset, ho_phase" $(SWEEP_DIR)/fault/sweep.log
