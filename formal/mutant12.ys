read_slang --top mutant12_miter --compat vcs mutant12_miter.sv mbist.sv mbist_mutant.sv sync_2ff.sv
hierarchy -top mutant12_miter
prep -top mutant12_miter
