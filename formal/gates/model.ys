read_rtlil design.il
read_verilog -formal -sv top.sv
prep -top gates_top
flatten

# Clocks become inputs sampled every step, so the latch of each clock gate and the clocks it
# gates are modelled as they are. Every register starts at zero on both sides.
clk2fflogic
setundef -zero -init

# AIGER
memory_nordff
opt_clean
formalff -setundef -clk2ff -ff2anyinit
chformal -cover -remove
setundef -undriven -anyseq
formalff -assume
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset design.aig
