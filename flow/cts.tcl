source flow/common.tcl
load_stage 3_place.odb

# CLOCK INVERTERS
# The TAP's falling-edge registers share one inverter on tck, which the tree
# builder takes for a sink and leaves unbuffered (29 loads). It is cloned next
# to each register, so that the tck tree reaches every clone.
repair_clock_inverters

set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# TRUNK AND H-TREE
source flow/trunk.tcl

# TREES BELOW THE TAPS
# Below the taps, behind every clock gate, and for tck and the sample clock. The
# tap buffer is left out of the tree builder's list, because the builder skips a
# net that one of its own buffers drives.
set gates [get_cells -hier -filter "ref_name =~ sg13g2_slgcp*"]
set clock_roots [concat $tap_nets \
  [get_nets -of_objects [get_pins -of_objects $gates -filter "direction == output"]] \
  [get_nets -of_objects [get_pins pad_tck/p2c]] \
  [get_nets -of_objects [get_pins -hier *_clk_mux.u_cell/X]]]

# Branch points get buffers, because without them the builder merges short top
# levels and its first buffers drive 16 to 32 loads, over the kit's fanout limit.
# The SRAMs are balanced as plain sinks. With their insertion delay counted, the
# relay queues were clocked 0.7 ns ahead of their capture registers. No
# non-default rule is applied, because repair after a tree that carries one can
# stop on ODB-0445 in this OpenROAD.
clock_tree_synthesis -clk_nets [join [lmap net $clock_roots {[sta::sta_to_db_net $net] getName}]] \
  -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -branching_point_buffers_distance $cts_branch_distance \
  -no_insertion_delay -apply_ndr none -repair_clock_nets

# LONG WIRES
# The tree builder deals scattered sinks out evenly over its leaves, so a leaf
# buffer can end up far from some of its sinks. On tck, the TAP and boundary-scan
# leaves reached 1.1 mm, and the 1.3 mm from the tck pad to the root was left
# unbuffered, which gave up to 185 ps of clock slew at the typical corner against
# 150 ps. The relay queue clocks had sinks 300 um out, near the limit. Each load
# farther than the reach from its driver gets trunk buffers at the trunk's
# spacing, and a cluster of sinks counts as one load, with a buffer at its
# centroid. A lone sink gets none of its own where a repeater already comes
# within a step of it. On tck the tree's arms count as loads too, but from 400 um
# only, because every buffer on the way to the TAP's falling-edge tdo register
# comes off the tdo output budget. On clk only sinks are moved, ahead of the
# balance.
proc long_wire_groups {root} {
  set groups {}
  set pending [list $root]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set child {}
      if {[string match sg13g2_buf* [get_property $cell ref_name]]} {
        set child [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
      if {$child ni {"" NULL} && [get_pins -quiet -of_objects $child -filter "direction == input"] ne {}} {
        lappend groups [list $net [list $pin] buffer]
        lappend pending $child
      } else {
        lappend sinks $pin
      }
    }
    if {$sinks ne {}} {
      foreach rows [split_by_gap $sinks y $::cts_cluster_diameter] {
        foreach cluster [split_by_gap $rows x $::cts_cluster_diameter] {
          lappend groups [list $net $cluster sinks]
        }
      }
    }
  }
  return $groups
}

proc buffer_long_wires {prefix root reach kinds} {
  foreach group [long_wire_groups $root] {
    lassign $group net loads kind
    if {$kind ni $kinds} {
      continue
    }
    lassign [pin_location [get_pins -of_objects $net -filter "direction == output"]] driver_x driver_y
    set farthest 0.0
    foreach pin $loads {
      lassign [pin_location $pin] x y
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$farthest <= $reach} {
      continue
    }
    lassign [centroid $loads] end_x end_y
    set length [expr {abs($end_x - $driver_x) + abs($end_y - $driver_y)}]
    set segments [expr {max(1, int(ceil($length / $::trunk_step)))}]
    set lone [expr {[llength $loads] == 1 && $segments > 1}]
    set count [expr {$kind eq "sinks" && !$lone ? $segments : $segments - 1}]
    set number [incr ::long_wire_count]
    for {set stage $count} {$stage > 0} {incr stage -1} {
      set along [expr {$length * $stage / $segments}]
      set run_x [expr {min($along, abs($end_x - $driver_x))}]
      set run_y [expr {$along - $run_x}]
      set x [expr {$driver_x + ($end_x > $driver_x ? $run_x : -$run_x)}]
      set y [expr {$driver_y + ($end_y > $driver_y ? $run_y : -$run_y)}]
      set x [expr {min(max($x, $::core_x0 + $::row_height), $::core_x1 - $::row_height)}]
      set y [expr {min(max($y, $::core_y0 + $::row_height), $::core_y1 - $::row_height)}]
      set name ${prefix}${number}_$stage
      clock_buffer $name $net $x $y $loads
      set loads [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    }
    puts [format "long wire from %s: %d loads %.0f um away, %d buffers" [get_full_name $net] \
      [llength [lindex $group 1]] $length $count]
  }
}

set long_wire_count 0
set tck_root [get_nets -of_objects [get_pins pad_tck/p2c]]
buffer_long_wires tck_repeater $tck_root 400.0 {buffer sinks}
foreach net $clock_roots {
  if {[get_full_name $net] ne [get_full_name $tck_root]} {
    buffer_long_wires clk_repeater $net 250.0 sinks
  }
}

# The gates that hang on the trunk sit among their registers, up to 1.2 mm from
# their trunk buffer. Unbuffered, that wire had 0.45 ns of clock slew on the
# placement estimate, which put the lane bank's first two groups 0.3 ns later than
# routing did, so the balance left them early. The walk from the pad repeats the trunk on
# those wires, and finds nothing left to do below the taps.
buffer_long_wires clk_repeater [get_nets -of_objects [get_pins pad_clk/p2c]] 250.0 sinks
global_connect

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement

# CLOCK SLEW
# The tree is held to the SDC's clock-path limit here, because OpenSTA does not
# apply that limit to propagated clocks. The target leaves a fifth of the limit
# for routing, which gave up to 0.09 ns more slew than the placement estimate on
# long clock wires. A weak buffer takes the trunk's cell, and a net that still
# misses gets a repeater halfway to its slow loads, so every later stage is built
# on slews in range before the balance reads its arrivals.
set channel [open $::env(SDC_FILE)]
set sdc_text [read $channel]
close $channel
if {![regexp {set_max_transition -clock_path ([0-9.]+)} $sdc_text -> clock_slew_limit]} {
  error "no clock-path transition limit in $::env(SDC_FILE)"
}
set clock_slew_target [expr {0.8 * $clock_slew_limit}]
set clock_slew_rounds 4

# Input pins of the clock trees, SRAM clock pins included. Pads are left out, since
# the board drives their inputs.
proc clock_tree_inputs {} {
  set pins {}
  foreach cell [get_cells -hier *] {
    set master [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $master] || [string match bondpad* $master]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin clocks] ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set slew_count 0
for {set round 0} {$round < $clock_slew_rounds} {incr round} {
  set slow_loads {}
  set worst 0.0
  foreach pin [clock_tree_inputs] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_target} {
      dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  puts [format "clock slew round %d: worst %.3f ns, %d nets over %.3f" $round $worst \
    [dict size $slow_loads] $clock_slew_target]
  if {[dict size $slow_loads] == 0} {
    break
  }
  dict for {name loads} $slow_loads {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master] && $master ne $clock_buffer} {
      replace_cell $cell $clock_buffer
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    lassign [centroid $loads] end_x end_y
    clock_buffer clk_slew_[incr slew_count] $net [expr {($driver_x + $end_x) / 2}] \
      [expr {($driver_y + $end_y) / 2}] $loads
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# CLOCK BALANCE
# The subtrees below the taps and gates end up to six buffers apart in depth, and
# the rising-edge sinks spread over 0.9 ns. Working down from the pad, each net of
# clk gets as many buffers ahead of its loads as fit before its latest sink reaches
# the latest arrival of the tree, and where a net drives sinks of two kinds beside
# other loads, each kind is delayed on its own. Arrivals are the late ones at the
# slow corner, with the falling-edge registers counted from the falling edge.
# Two kinds of sink aim early. The SRAM clock pins lead their registers, inside the
# 0.4 ns that their read path allows. The falling-edge registers aim early because
# the pad's extra delay of the falling edge shrinks less at the fast corner than
# the buffers that make up for it.
set balance_buffer sg13g2_buf_8
set balance_delay 0.12              ;# one buffer at the slow corner
set balance_rounds 3
set balance_ceiling 3.2             ;# leaves room below the 3.5 ns insertion limit
set balance_sram_lead 0.2
set balance_falling_lead 0.25
set half_period [expr {[get_property [get_clocks clk] period] / 2}]
set sram_pins [lmap pin [get_pins -hier -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"] \
  {get_full_name $pin}]

# The arrival of a sink with its lead added, and its kind.
proc sink_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || $rise > 1e9} {
    return {}
  }
  if {[get_full_name $pin] in $::sram_pins} {
    return [list [expr {$rise + $::balance_sram_lead}] sram]
  }
  if {$fall < $rise} {
    return [list [expr {$rise - $::half_period + $::balance_falling_lead}] falling]
  }
  return [list $rise register]
}

# The latest sink below each net, the nets that its buffers, inverters and gates
# drive, and its own sinks by kind. Other cells end the walk (the sample clock mux
# passes adc_clk in this mode).
proc walk_tree {net} {
  set latest {}
  set children {}
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin is_register_clock] || [get_full_name $pin] in $::sram_pins} {
      set sink [sink_arrival $pin]
      if {$sink eq {}} {
        continue
      }
      lassign $sink arrival kind
      dict lappend sinks $kind [list $pin $arrival]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] \
        || ([string match sg13g2_slgcp* $master] && [get_property $pin lib_pin_name] eq "CLK")} {
      set child [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$child in {"" NULL}} {
        continue
      }
      lappend children $child
      set arrival [walk_tree $child]
    } else {
      continue
    }
    if {$arrival ne {} && ($latest eq {} || $arrival > $latest)} {
      set latest $arrival
    }
  }
  set ::tree_latest($net) $latest
  set ::tree_children($net) $children
  set ::tree_sinks($net) $sinks
  return $latest
}

# Buffers in series ahead of the given loads of a net, all of them if none are given.
proc delay_loads {net count {loads {}}} {
  lassign [pin_location [get_pins -of_objects $net -filter "direction == output"]] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [clock_buffer clk_balance_[incr ::balance_count] $net $x $y $loads $::balance_buffer]
    set loads {}
  }
}

proc balance_net {net added} {
  set latest $::tree_latest($net)
  if {$latest eq {}} {
    return
  }
  set count [expr {int(($::balance_target - $latest - $added) / $::balance_delay)}]
  if {$count > 0} {
    delay_loads $net $count
    set added [expr {$added + $count * $::balance_delay}]
  }
  set kinds [dict keys $::tree_sinks($net)]
  if {[llength $kinds] + [llength $::tree_children($net)] > 1} {
    foreach kind $kinds {
      set sinks [dict get $::tree_sinks($net) $kind]
      set arrivals [lsort -real [lmap sink $sinks {lindex $sink 1}]]
      set count [expr {int(($::balance_target - [lindex $arrivals end] - $added) / $::balance_delay)}]
      if {$count > 0} {
        delay_loads [get_nets -of_objects [lindex $sinks 0 0]] $count [lmap sink $sinks {lindex $sink 0}]
      }
    }
  }
  foreach child $::tree_children($net) {
    balance_net $child $added
  }
}

set balance_count 0
set root_net [get_nets -of_objects [get_pins pad_clk/p2c]]
for {set round 0} {$round < $balance_rounds} {incr round} {
  array unset tree_latest
  array unset tree_children
  array unset tree_sinks
  set latest [walk_tree $root_net]
  if {$round == 0} {
    set balance_target [expr {min($latest, $balance_ceiling)}]
  }
  set before $balance_count
  balance_net $root_net 0.0
  puts [format "clock balance round %d: latest %.3f ns, %d buffers added" $round $latest \
    [expr {$balance_count - $before}]]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

puts "TREE BEFORE REPAIR"
report_clock_latency -clocks clk -scenes slow
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# SETUP AND HOLD REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
puts "TREE AFTER REPAIR"
report_clock_latency -clocks clk -scenes slow
report_clock_latency -clocks clk -scenes fast
foreach pin [get_pins -hier -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"] {
  puts [format "sram clock %-50s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# CLOCK ARRIVAL
# Late arrival of clk at the slow corner, with its derate, at every register and
# SRAM clock pin. The sample registers are left out, because in this mode their
# mux passes adc_clk. The port registers on the falling edge are clocked half a
# period later, which is taken off.
set sample_pins [lmap pin [all_registers -clock adc_clk -clock_pins] {get_full_name $pin}]
set falling_pins [lmap pin [all_registers -fall_clock clk -clock_pins] {get_full_name $pin}]
set half_period [expr {[get_property [get_clocks clk] period] / 2}]
set arrivals {}
foreach pin [concat [all_registers -clock clk -clock_pins] \
    [get_pins -hier -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"]] {
  if {[get_full_name $pin] in $sample_pins} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && [get_full_name $pin] in $falling_pins} {
    set arrival [expr {$arrival - $half_period}]
  }
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
puts [format "clk arrival over %d pins: min %.3f max %.3f spread %.3f" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
set clock_slews [lsort -real -decreasing -index 0 \
  [lmap pin [clock_tree_inputs] {list [get_property $pin slew_max] [get_full_name $pin]}]]
foreach entry [lrange $clock_slews 0 4] {
  puts [format "clock slew %.3f ns at %s (target %.3f)" {*}$entry $clock_slew_target]
}
puts "cells [llength [get_cells -hier *]]"
report_design_area

save_stage 4_cts.odb
