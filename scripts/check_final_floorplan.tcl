# Usage: openroad -exit scripts/check_final_floorplan.tcl, with CHECK_DB naming the final database
# and CHECK_START_DB the globally placed one that scripts/check_floorplan.tcl judged.
# CHECK_EDIT names a Tcl file applied to the final database first, for the failing test case.

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set final [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_START_DB)
set start [[$start_db getChip] getBlock]

set failures 0
proc check {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc box_text {box} {
  format "(%.3f %.3f) (%.3f %.3f)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# DIE AND CORE
set die [$final getDieArea]
check [expr {[$die dx] == [$die dy]}] [format "square die %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
check [expr {[box_text $die] eq [box_text [$start getDieArea]]}] "die [box_text $die] as at global placement"
check [expr {[box_text [$final getCoreArea]] eq [box_text [$start getCoreArea]]}] "core [box_text [$final getCoreArea]] as at global placement"

# PADS AND SRAMS
# Each must keep the master, place and orientation that the floorplan check passed.
proc fixed_objects {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_IOPad* [$master getName]] || [$master isBlock]} {
      dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $found
}
set before [fixed_objects $start]
set after [fixed_objects $final]
set moved {}
dict for {name place} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    lappend moved $name
  }
}
set added {}
foreach name [dict keys $after] {
  if {![dict exists $before $name]} {
    lappend added $name
  }
}
set pads [llength [lsearch -all -glob [lmap place [dict values $after] {lindex $place 0}] sg13g2_IOPad*]]
set srams [expr {[dict size $after] - $pads}]
check [expr {$pads == 78 && $srams == 10}] "78 pads and ten SRAMs ($pads and $srams found)"
check [expr {[llength $moved] == 0}] "pads and SRAMs unchanged since global placement ([llength $moved] moved, swapped or lost [lrange $moved 0 4])"
check [expr {[llength $added] == 0}] "no pad or SRAM added since global placement ([llength $added] added [lrange $added 0 4])"

# SUPPLY PADS
# Five of each core supply, each side holding one of both.
set supply {}
foreach inst [$final getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$inst getBBox]
  set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  dict lappend supply $side $master
}
set all_supply [concat {*}[dict values $supply]]
set vdd [llength [lsearch -all $all_supply sg13g2_IOPadVdd]]
set vss [llength [lsearch -all $all_supply sg13g2_IOPadVss]]
check [expr {$vdd == 5 && $vss == 5}] "five VDD and five VSS core pads ($vdd and $vss)"
foreach side {west east north south} {
  set masters [expr {[dict exists $supply $side] ? [dict get $supply $side] : {}}]
  check [expr {"sg13g2_IOPadVdd" in $masters && "sg13g2_IOPadVss" in $masters}] "core supply pads on the $side side ($masters)"
}

# SUPPLY JOINS
# The pad ring's vdd and vss must be the core's nets, and the core ring must reach the
# pads on every side through pad connection wires.
set stray {}
foreach inst [$final getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  foreach {pin net_name} {vdd VDD vss VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name)} {
      lappend stray [$inst getName]/$pin
    }
  }
}
check [expr {[llength $stray] == 0}] "core supply pads joined to VDD and VSS ([llength $stray] pad pins elsewhere [lrange $stray 0 3])"
set inner [dict create west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]]
foreach inst [$final getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict set inner west [expr {max([dict get $inner west], [$box xMax] < [$die xMin] + [$die dx] / 4 ? [$box xMax] : [$die xMin])}]
  dict set inner east [expr {min([dict get $inner east], [$box xMin] > [$die xMax] - [$die dx] / 4 ? [$box xMin] : [$die xMax])}]
  dict set inner south [expr {max([dict get $inner south], [$box yMax] < [$die yMin] + [$die dy] / 4 ? [$box yMax] : [$die yMin])}]
  dict set inner north [expr {min([dict get $inner north], [$box yMin] > [$die yMax] - [$die dy] / 4 ? [$box yMin] : [$die yMax])}]
}
foreach net_name {VDD VSS} {
  set reached {}
  foreach swire [[$final findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      foreach {side outside} [list west [expr {[$wire xMin] < [dict get $inner west]}] east [expr {[$wire xMax] > [dict get $inner east]}] \
          south [expr {[$wire yMin] < [dict get $inner south]}] north [expr {[$wire yMax] > [dict get $inner north]}]] {
        if {$outside && $side ni $reached} {
          lappend reached $side
        }
      }
    }
  }
  check [expr {[llength $reached] == 4}] "$net_name core ring wired to the pad ring on every side ([lsort $reached])"
}

if {$failures > 0} {
  puts "check_final_floorplan: $failures failed"
  exit 1
}
puts "check_final_floorplan: all passed"
