# Every clock buffer that drives a register clock pin swapped for the kit's weakest
# buffer, applied by scripts/check_clock_slew.tcl through CHECK_EDIT. Over a thousand
# pins of the trees then go over the limit at the slow corner.
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster sg13g2_buf_1]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach term [$output getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [$term isInputSignal]} {
      incr registers
    }
  }
  if {$registers > 0} {
    $inst swapMaster $weak
    incr swapped
  }
}
puts "clock_slew_faults: $swapped clock buffers swapped to sg13g2_buf_1"
