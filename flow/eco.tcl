set ::clock_tree_built 1
set out $::env(STAGE_DIR)
source flow/settings.tcl

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $out/5_3_route.odb
set block [ord::get_db_block]

# PARASITICS
# Extraction rewrites every routed wire, and the router then can't read some of them
# back (DRT-1010). flow/eco_extract.tcl extracts in a session of its own, and this
# one reads its SPEF files onto the routed database as it was written.
foreach corner {slow fast} {
  read_spef -name $corner $out/5_4_eco_$corner.spef
}

# MODES AND CORNERS
# Each mode gets its own constraints, so that repair sees every mode at both corners.
set modes {func shift mbist}
foreach mode $modes {
  set ::MODE $mode
  read_sdc -mode $mode $::env(SDC_FILE)
}
set scenes {}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast
  lappend scenes ${mode}_slow ${mode}_fast
}

# Nets that repair adds or changes are estimated from the platform's layer values.
source $::env(PLATFORM_DIR)/setRC.tcl

proc report_scenes {title} {
  puts $title
  foreach name $::scenes {
    set scene [sta::find_scene $name]
    puts [format "%-12s setup %8.3f ns  hold %8.3f ns" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Every pin of a signal net, with its cell, master and place.
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set signature {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend signature [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $signature]
  }
  return $pins
}

report_scenes "EXTRACTED BEFORE REPAIR"

# REPAIR
# Only the fill is taken out. The decap cells are spacers too, and must stay.
set masters_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
  } else {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
}
set pins_before [net_pins]

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_scenes "ESTIMATED AFTER REPAIR"

# LEGALIZE
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# TOUCHED NETS
# A net whose pins changed, or whose cells moved or were resized, loses its wires
# and is routed again.
set touched 0
dict for {name signature} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $signature} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "nets routed again: $touched"
global_route -end_incremental -congestion_report_file $out/logs/5_4_eco_congestion.rpt

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231), on a net that
# was not touched, and it can't read some wires of the first route back from the
# database (DRT-1010, a non-orthogonal segment where a via meets a jog). Every
# signal wire is then removed, the guides are kept, and the design is routed again.
set started [clock seconds]
set route_options [list -output_drc $out/logs/5_4_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
  if {![regexp {DRT-(1231|1010)} $message]} {
    error $message
  }
  puts "detailed route stopped with $message, routing every signal net again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_options
}
puts [format "detailed route %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

# ANTENNAS
set round 0
while {[check_antennas] > 0 && $round < $antenna_rounds} {
  incr round
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_options
}

# FILL
filler_placement $fill_masters
global_connect
check_placement

# REPORTS
puts [format "routing time %.1f min, antenna rounds %d" [expr {([clock seconds] - $started) / 60.0}] $round]
check_antennas -report_file $out/logs/5_4_eco_antennas.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}
set drc_count 0
set report [open $out/logs/5_4_eco_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr drc_count
  }
}
close $report
puts "routing violations $drc_count"
puts "cells [llength [get_cells *]]"
report_design_area

# PORT PINS
# place_bondpad draws each port on its bond pad's TopMetal2. The bond pad carries
# every metal, so a signal port is drawn on the bond pad's Metal5 instead, within the
# routing layers. Supply ports stay on TopMetal2. No wire is routed to a port, so the
# move comes after routing.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $port_layer {*}$box
    }
    $moved setPlacementStatus $status
  }
}

write_db $out/5_4_eco.odb
write_db $out/final.odb
write_def $out/final.def
