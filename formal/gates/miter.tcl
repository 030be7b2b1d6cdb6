set unit $::env(UNIT)
set top_params {}
foreach param [split [string trim $::env(PARAMS)]] {
  if {$param ne ""} {
    lappend top_params -G $param
  }
}

# The unit is read twice, as gold from the 1.2 sources and as gate from the current ones. Each
# side is flattened on its own before the two are joined, since both use the same module names.
foreach side {gold gate} {
  set sources [lsort [glob $::env([string toupper $side]_RTL)/*.sv]]
  yosys read_verilog -sv {*}$::env(CELLS) $::env(MACROS)
  yosys read_slang --top $unit {*}$top_params --compat vcs --ignore-assertions {*}$sources
  yosys hierarchy -top $unit
  yosys proc
  yosys flatten
  yosys opt_clean

  # SRAM MACROS
  # The macros leave the model. Their read data become inputs that both sides share and their
  # pins become outputs that are compared, which is sound while the pins agree.
  set macros {t:RM_IHPSG13_1P_*}
  yosys expose -input {*}$macros %co:+\[A_DOUT\] w:* %i
  yosys expose {*}$macros %ci:+\[A_CLK,A_MEN,A_WEN,A_REN,A_ADDR,A_DIN,A_BM,A_BIST_CLK,A_BIST_EN,A_BIST_MEN,A_BIST_WEN,A_BIST_REN,A_BIST_ADDR,A_BIST_DIN,A_BIST_BM\] w:* %i
  yosys delete {*}$macros

  yosys setundef -undriven -zero
  yosys rename $unit $side
  yosys design -stash $side
}

# JOIN
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys check -assert
yosys write_rtlil design.il
yosys write_json ports.json
