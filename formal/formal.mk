# MUTANT PROOFS
# Each proof compares a unit with a copy that carries one surviving mutant of the sign-off
# draw. The copies are made here from the RTL, so a proof always runs on the current sources.
FORMAL_DIR = $(BUILD)/formal

.PHONY: formal

formal: $(FORMAL_DIR)/mutant7.log

# Mutant 7: the read register of rq_sram0 without its reset. The relay runs on func_rst_n,
# which is low whenever core_rst_n is, so the relay copies take rst_n & clk_rst_n.
$(FORMAL_DIR)/mutant7.log: formal/mutant7.sby formal/mutant7.ys formal/sram_boxes.v formal/cells.v \
  rtl/relay.sv rtl/rly_framer.sv rtl/clk_gate.sv rtl/sram_512x32.sv rtl/mbist_collar.sv
	@mkdir -p $(FORMAL_DIR)/mutant7
	perl -0pe 's/input  logic        rst_n,/input  logic        rst_free,/; s/\n\);\n/\n);\n\n  logic rst_n;\n  assign rst_n = rst_free & clk_rst_n;\n/' \
	  rtl/relay.sv > $(FORMAL_DIR)/mutant7/relay.sv
	perl -pe 's/^module relay \(/module relay_mutant (/; s/^  sram_512x32 rq_sram0 \(/  sram_512x32_mutant rq_sram0 (/' \
	  $(FORMAL_DIR)/mutant7/relay.sv > $(FORMAL_DIR)/mutant7/relay_mutant.sv
	perl -0pe 's/^module sram_512x32 \(/module sram_512x32_mutant (/m; s/always_ff \@\(posedge clk or negedge rst_n\) begin\n    if \(!rst_n\) begin\n      dout_q <= .0;\n    end else begin\n      dout_q <= dout;\n    end\n  end/always_ff \@(posedge clk) begin\n    dout_q <= dout;\n  end/' \
	  rtl/sram_512x32.sv > $(FORMAL_DIR)/mutant7/sram_512x32_mutant.sv
	! cmp -s rtl/sram_512x32.sv $(FORMAL_DIR)/mutant7/sram_512x32_mutant.sv
	grep -q "rq_sram0 (" $(FORMAL_DIR)/mutant7/relay_mutant.sv
	grep -q "sram_512x32_mutant rq_sram0" $(FORMAL_DIR)/mutant7/relay_mutant.sv
	grep -q "assign rst_n = rst_free & clk_rst_n" $(FORMAL_DIR)/mutant7/relay.sv
	sby -f -d $(FORMAL_DIR)/mutant7/sby formal/mutant7.sby 2>&1 | tee $@.new > /dev/null
	grep -q "DONE (PASS" $@.new
	mv $@.new $@
