# GOLD: the search accumulator with its own wrappers
read_verilog mutant94_macro.v cells.v
read_verilog -formal mutant94_clock.v mutant94_mode.v
read_slang --top mutant94_env -DACCUM=srch_accum --compat vcs mutant94_env.sv srch_accum.sv srch_code.sv srch_energy.sv sram_512x32.sv mbist_collar.sv clk_gate.sv
hierarchy -top mutant94_env
proc
# The checks inside the units rest on inputs that this environment leaves free, such as the
# wipe_valid rate and the range of the dump data, so only the checks of mutant94_env are kept.
chformal -assert -remove t:$check a:src=mutant94_env.sv:* %d
flatten
setundef -undriven -expose
# The stale word of an aborted BIST write can sit in these registers while the search is idle.
# They are compared where they are used: write data in a functional write, the sum in a commit
# and the read data under a collar check (seen_write0, seen_write1, seen_commit, seen_check0,
# seen_check1). Both wrappers are treated alike, so the proof serves a mutant in either.
expose -dff w:* w:u_accum.srch_sram*.dout_q w:u_accum.srch_sram*.u_macro.dr_r %u w:u_accum.addend %u w:u_accum.total %u w:u_accum.commit_sum %u w:u_accum.srch_sram*.wdata_q %u %d
rename mutant94_env gold
design -stash gold

# GATE: the same unit with one wrapper carrying the mutant
read_verilog mutant94_macro.v cells.v
read_verilog -formal mutant94_clock.v mutant94_mode.v
read_slang --top mutant94_env -DACCUM=srch_accum_mutant --compat vcs mutant94_env.sv srch_accum_mutant.sv srch_code.sv srch_energy.sv sram_512x32.sv sram_512x32_mutant.sv mbist_collar.sv clk_gate.sv
hierarchy -top mutant94_env
proc
chformal -assert -remove t:$check a:src=mutant94_env.sv:* %d
flatten
setundef -undriven -expose
expose -dff w:* w:u_accum.srch_sram*.dout_q w:u_accum.srch_sram*.u_macro.dr_r %u w:u_accum.addend %u w:u_accum.total %u w:u_accum.commit_sum %u w:u_accum.srch_sram*.wdata_q %u %d
rename mutant94_env gate
design -stash gate

# MITER
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter

# Both copies start from zeros, as the mutant proofs of the sign-off command do. The clock gate
# latches and the sampled clock that clk2fflogic adds start from zeros as well.
flatten
clk2fflogic
formalff -anyinit2ff
setundef -zero -init
