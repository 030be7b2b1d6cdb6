[tasks]
tail rev12 proof
symbols rev12 proof
rules rev12 proof
cover rev12
rev11_fail rev11
rev11_shared rev11

[options]
proof: mode prove
rev11_shared: mode prove
cover: mode cover
cover: depth 100
rev11_fail: mode bmc
rev11_fail: depth 40
rev11_fail: expect fail
multiclock on
~symbols: timeout 900
symbols: timeout 2700

[engines]
proof: abc pdr
rev11_shared: abc pdr
cover: smtbmc z3
rev11_fail: smtbmc --keep-going z3

[script]
read_verilog -sv cells.v
rev12: read_slang --top framer_probe --compat vcs --ignore-assertions framer_probe.sv rly_framer.sv clk_gate.sv
rev11: read_slang --top framer_probe --compat vcs --ignore-assertions framer_probe.sv rly_framer_1v1.sv clk_gate.sv
read_verilog -formal -sv framer_tail.sv
tail: chformal -assert -remove c:valid_after_start c:symbol_zero c:*_rule c:*_ends c:running_holds c:reset_clears
symbols: chformal -assert -remove c:tail_* c:gapless_high c:*_rule c:*_ends c:running_holds c:reset_clears
rules: chformal -assert -remove c:tail_* c:gapless_high c:valid_after_start c:symbol_zero
rev11_shared: chformal -assert -remove c:tail_* c:gapless_high
prep -top framer_tail

[files]
cells.v
clk_gate.sv
framer_probe.sv
framer_tail.sv
rly_framer.sv
rly_framer_1v1.sv
