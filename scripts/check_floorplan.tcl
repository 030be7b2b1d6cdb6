# Usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_DB naming the placed database.
# CHECK_EDIT names a Tcl file applied to the database first, for the failing test case.

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/divest_isl/3_1_global.odb"}]
read_db $database
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
source flow/settings.tcl

set failures 0
proc check {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# Standard cells and SRAMs over the core, before any repair buffer.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set share [expr {($cell_area + $macro_area) / $core_area}]
check [expr {abs($share - 0.52) <= 0.01}] [format "starting utilization %.2f%% (52%% within a point)" [expr {100 * $share}]]
check [expr {abs([$die dx] - [$die dy]) == 0}] [format "square die %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]

# MACROS
set wanted {
  rec_sram0 R0 north   rec_sram1 R0 north
  sched_sram0 MX south sched_sram1 MX south
  srch_sram0 MX west   srch_sram1 R0 west
  rq_sram0 R0 east     rq_sram1 R0 east
  rq_sram2 MX east     rq_sram3 MX east
}
set halo 40.0
set standoff [expr {$halo + 2 * 3.78}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 10}] "ten SRAM macros ([llength $macros] found)"

foreach {name orientation edge} $wanted {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\])${name}\[./\]u_macro$" [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    check 0 "$name is in the design"
    continue
  }
  set box [$found getBBox]
  check [expr {[$found getOrient] eq $orientation}] "$name orientation [$found getOrient] (plan $orientation)"
  check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
  check [expr {[$found getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$found getPlacementStatus])"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set across [expr {($centre_x - [$core xMin]) / [$core dx]}]
  set upwards [expr {($centre_y - [$core yMin]) / [$core dy]}]
  set region [dict get {north {$upwards > 0.75} south {$upwards < 0.25} west {$across < 0.25} east {$across > 0.5}} $edge]
  check [expr $region] [format "%s in the %s of the core (centre at %.2f across, %.2f up)" $name $edge $across $upwards]
  set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  set nearest [microns [tcl::mathfunc::min {*}$gaps]]
  check [expr {$nearest >= $standoff - 0.001}] [format "%s %.2f um from the core edge (at least %.2f)" $name $nearest $standoff]
}

# KEEP-OUTS
# No row may enter a halo, and no two macros may share one.
foreach inst $macros {
  set box [$inst getBBox]
  set grow [ord::microns_to_dbu $halo]
  set x0 [expr {[$box xMin] - $grow}]
  set y0 [expr {[$box yMin] - $grow}]
  set x1 [expr {[$box xMax] + $grow}]
  set y1 [expr {[$box yMax] + $grow}]
  set entered 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr entered
    }
  }
  set touched 0
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$o xMin] < $x1 && [$o xMax] > $x0 && [$o yMin] < $y1 && [$o yMax] > $y0} {
      incr touched
    }
  }
  check [expr {$entered == 0 && $touched == 0}] "[$inst getName] halo clear ($entered rows, $touched macros inside)"
}

# PADS
# Sides and order from the plan, with clk the westmost pad of the south edge.
proc side_of {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}
set pad_rules {
  {^pad_adc_}                        west
  {^pad_mod_}                        east
  {^pad_host_tx_data_}               east
  {^pad_host_}                       north
  {^pad_slot_pulse$}                 north
  {^pad_(clk|rst_n|tck|tms|tdi|tdo|trst_n|test_mode|scan_en|scan_in_\d|scan_out_\d)$} south
  {^pad_iov(dd|ss)_}                 {north south}
}
set pad_count 0
set supply {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  incr pad_count
  set name [$inst getName]
  set side [side_of $inst]
  if {[regexp {^pad_(vdd|vss)_} $name -> net]} {
    dict lappend supply $side $net
    continue
  }
  set placed 0
  foreach {pattern sides} $pad_rules {
    if {[regexp $pattern $name]} {
      check [expr {$side in $sides}] "$name on the $side side (plan $sides)"
      set placed 1
      break
    }
  }
  if {!$placed} {
    check 0 "$name has a side in the plan"
  }
}
check [expr {$pad_count == 78}] "78 pads ($pad_count found)"
foreach side {west east north south} {
  set nets [expr {[dict exists $supply $side] ? [dict get $supply $side] : {}}]
  check [expr {"vdd" in $nets && "vss" in $nets}] "core supply pads on the $side side ($nets)"
}
set all_supply [concat {*}[dict values $supply]]
check [expr {[llength [lsearch -all $all_supply vdd]] == 5 && [llength [lsearch -all $all_supply vss]] == 5}] "five VDD and five VSS core pads"

# The pad ring's core supply pins must be on the core's nets, or no supply pad feeds the core.
set stray {}
foreach inst [$block getInsts] {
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

# Half of the east edge: modulator south, host transmit data north.
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^pad_mod_} $name]} {
    check [expr {[[$inst getBBox] yMax] <= $middle}] "$name in the south half of the east edge"
  } elseif {[regexp {^pad_host_tx_data_} $name]} {
    check [expr {[[$inst getBBox] yMin] >= $middle}] "$name in the north half of the east edge"
  }
}

set clock_x [[[$block findInst pad_clk] getBBox] xMin]
set westmost 1
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [side_of $inst] eq "south" && [[$inst getBBox] xMin] < $clock_x} {
    set westmost 0
  }
}
check $westmost "clk is the westmost pad of the south edge"

# LAYERS
# Signals on Metal1 to Metal5, supply ring and grid on TopMetal1 and TopMetal2.
set metal_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
lassign [split $signal_layers -] lowest highest
check [expr {[lsearch $metal_order $lowest] >= 0 && [lsearch $metal_order $highest] >= 0 && [lsearch $metal_order $highest] <= 4}] "signal layers $signal_layers within Metal1 to Metal5"
set top_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict incr top_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
check [expr {[dict exists $top_layers TopMetal1] && [dict exists $top_layers TopMetal2]}] "supply ring and grid on TopMetal1 and TopMetal2 ([dict keys $top_layers])"

# SCAN CHAINS
# The stitching stage lists each chain as chain, position and flop, head first.
set chain_file [file join [file dirname $::env(CHECK_DB)] scan_chains.txt]
if {[info exists ::env(CHECK_CHAINS)]} {
  set chain_file $::env(CHECK_CHAINS)
}
if {![file exists $chain_file]} {
  puts "NOTE scan chains not stitched yet"
} else {
  set lengths [dict create]
  set ends [dict create]
  set stray {}
  set missing {}
  set stream [open $chain_file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      check 0 "chain list line read: $line"
      continue
    }
    dict incr lengths $chain
    dict set ends $chain $name
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      set flop [$block findInst [string map {\\ {}} $name]]
    }
    if {$flop eq "NULL"} {
      lappend missing $name
    } elseif {[string match u_tap.* $name] || [string match u_bsr.* $name] || [string match spare_* $name]} {
      lappend stray $name
    }
  }
  close $stream
  set counts [dict values $lengths]
  check [expr {[llength $counts] == 2}] "two scan chains ([llength $counts] found)"
  set sorted [lsort -integer $counts]
  check [expr {[lindex $sorted end] - [lindex $sorted 0] <= 1}] "chains balanced ([join $counts {, }] flops)"
  check [expr {[llength $missing] == 0}] "every chain flop in the database ([llength $missing] missing, [lrange $missing 0 2])"
  check [expr {[llength $stray] == 0}] "TAP, boundary scan and spares off the chains ([llength $stray] on them, [lrange $stray 0 2])"
  dict for {chain name} $ends {
    check [expr {![string match *stage1* $name]}] "chain $chain ends on $name, not on a synchronizer's first stage"
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
