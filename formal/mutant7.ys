# GOLD: the relay with its own wrappers
read_verilog -sv sram_boxes.v cells.v
read_slang --top relay --ignore-assertions --compat vcs relay.sv rly_framer.sv clk_gate.sv sram_512x32.sv mbist_collar.sv
hierarchy -top relay
proc
flatten
chformal -remove
expose -cut w:rq_sram0.dout w:rq_sram1.dout w:rq_sram2.dout w:rq_sram3.dout
# Every register but the changed one is compared, and so is the changed one (seen_dout) while a
# read is pending in the relay or a check in the collar. This makes the comparison inductive.
expose -dff w:* w:rq_sram0.dout_q %d
expose w:rq_sram0.seen_dout
delete t:RM_IHPSG13_1P_512x32_c2_bm_bist
rename relay gold
design -stash gold

# GATE: rq_sram0 with the read register of mutant 7
read_verilog -sv sram_boxes.v cells.v
read_slang --top relay_mutant --ignore-assertions --compat vcs relay_mutant.sv rly_framer.sv clk_gate.sv sram_512x32.sv sram_512x32_mutant.sv mbist_collar.sv
hierarchy -top relay_mutant
proc
flatten
chformal -remove
expose -cut w:rq_sram0.dout w:rq_sram1.dout w:rq_sram2.dout w:rq_sram3.dout
expose -dff w:* w:rq_sram0.dout_q %d
expose w:rq_sram0.seen_dout
delete t:RM_IHPSG13_1P_512x32_c2_bm_bist
rename relay_mutant gate
design -stash gate

# MITER
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter

# Both copies start from zeros, as the mutant proofs of the sign-off command do. The
# sampled clock and latch values that clk2fflogic adds start from zeros as well.
flatten
clk2fflogic
formalff -anyinit2ff
setundef -zero -init
