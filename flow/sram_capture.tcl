# READ DATA CAPTURE
# Global placement pulls each read-data capture register towards the logic that reads
# it, which left up to 92 fF on an A_DOUT pin against the macro's 64 fF limit. Every
# register loading an A_DOUT pin is moved to the pin's column, one row outside the halo
# on the pin edge, and the detailed placer then spreads each group along its rows.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_box [$inst getBBox]
  set middle_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set offset [ord::microns_to_dbu [expr {$macro_halo + $row_height}]]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] < $middle_y} {
      set y [expr {[$macro_box yMin] - $offset}]
    } else {
      set y [expr {[$macro_box yMax] + $offset - [ord::microns_to_dbu $row_height]}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $inst || [[$register getMaster] findMTerm CLK] eq "NULL"} {
        continue
      }
      $register setLocation $x $y
      $register setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "read data registers moved to their SRAM pins: $moved"
