# GOLD: the clean wrapper
read_verilog mutant94_macro.v
read_slang --top mutant94_wrapper -DWRAPPER=sram_512x32 --compat vcs mutant94_wrapper.sv mutant94_reads.sv sram_512x32.sv mbist_collar.sv
hierarchy -top mutant94_wrapper
proc
flatten
setundef -undriven -expose
rename mutant94_wrapper gold
design -stash gold

# GATE: the wrapper with A_BIST_REN stuck at 1
read_verilog mutant94_macro.v
read_slang --top mutant94_wrapper -DWRAPPER=sram_512x32_mutant --compat vcs mutant94_wrapper.sv mutant94_reads.sv sram_512x32_mutant.sv mbist_collar.sv
hierarchy -top mutant94_wrapper
proc
flatten
setundef -undriven -expose
rename mutant94_wrapper gate
design -stash gate

# MITER
# The array word is an input of the same name in both copies, so both read the same array.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
async2sync
dffunmap
setundef -zero -init
