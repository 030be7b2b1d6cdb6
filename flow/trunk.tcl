set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

# SRAM KEEP-OUTS
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$macro_halo + $row_height}]
    lappend keepouts [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
  }
}

proc inside_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# A point on an SRAM or its halo moves to the nearest free edge of that keep-out.
proc free_point {x y} {
  set box [inside_keepout $x $y]
  if {$box eq {}} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set candidates [lsort -real -index 0 [list \
    [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
  foreach candidate $candidates {
    lassign $candidate distance cx cy
    if {$cx > $::core_x0 && $cx < $::core_x1 && $cy > $::core_y0 && $cy < $::core_y1
        && [inside_keepout $cx $cy] eq {}} {
      return [list $cx $cy]
    }
  }
  error "no free place for a clock buffer near $x $y"
}

# A buffer, the trunk's own unless another cell is named, takes over the given
# loads of a net, or all of them, and its output net is returned. insert_buffer
# appends a number to the names it is given, so the buffer and its net are
# renamed after it. The net takes a suffix because a Verilog netlist can't
# declare a net and an instance of one name.
proc clock_buffer {name net x y {loads {}} {cell {}}} {
  if {$loads eq {}} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
  }
  if {$cell eq {}} {
    set cell $::clock_buffer
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [free_point $x $y] -buffer_name $name -net_name ${name}_out]
  set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  [sta::sta_to_db_inst $buffer] rename $name
  [sta::sta_to_db_net $output] rename ${name}_out
  return [get_nets ${name}_out]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Repeaters every step along a path of waypoints, the first at the given distance
# from its start. The first takes the given loads of the net, each later one all
# loads of the one before, and their output nets are returned in order.
proc repeaters {prefix net waypoints step {loads {}} {first 0.0}} {
  set nets {}
  set index 0
  set position $first
  foreach {x0 y0} [lrange $waypoints 0 end-2] {x1 y1} [lrange $waypoints 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$position <= $length} {
      set share [expr {$length > 0 ? $position / $length : 0.0}]
      set net [clock_buffer ${prefix}_$index $net [expr {$x0 + $share * ($x1 - $x0)}] \
        [expr {$y0 + $share * ($y1 - $y0)}] $loads]
      set loads {}
      lappend nets $net
      incr index
      set position [expr {$position + $step}]
    }
    set position [expr {$position - $length}]
  }
  return $nets
}

# TRUNK
# Repeaters along the path north from the pad, east above the south strip, north
# in the free column between the search pair and the relay queues, and east along
# the middle row to the core centre.
set pad_pin [get_pins pad_clk/p2c]
set clock_net [get_nets -of_objects $pad_pin]
lassign [pin_location $pad_pin] start_x start_y
set start_y [expr {$core_y0 + $row_height}]
set turn_y [expr {$core_y0 + $trunk_turn * ($core_y1 - $core_y0)}]
set column_x [expr {$core_x0 + $trunk_column * ($core_x1 - $core_x0)}]
set waypoints [list $start_x $start_y $start_x $turn_y $column_x $turn_y $column_x $centre_y \
  $centre_x $centre_y]
set trunk_nets [repeaters clk_trunk $clock_net $waypoints $trunk_step]
set net [lindex $trunk_nets end]

# CLOCK GATES
# A gate hangs one level above its registers to make up for its own delay. Large
# gates drive registers in several tiles, so they hang on the trunk ahead of the
# H-tree root, where the gate and its deeper tree take the place of the H-tree
# levels. The wider its registers spread, the deeper its own tree, so a gate
# hangs one trunk stage earlier for every wide_gate_span of spread. A gate with
# few registers spread that wide (the tracking channel's, once its banks took
# gates of their own) counts as large too: on an H-tree node its 1.7 mm tree put
# its registers 0.9 ns after the rest. Small gates stay on the last H-tree node
# above the tap of their tile.
set early_pins {}
set late_pins {}
foreach gate [get_cells -hier -filter "ref_name =~ sg13g2_slgcp*"] {
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set registers [get_pins -of_objects $gated -filter "direction == input"]
  set xs {}
  set ys {}
  foreach pin $registers {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if {[llength $registers] <= $early_gate_sinks && $span <= $wide_gate_span} {
    lappend late_pins [get_full_name $clock_pin]
    continue
  }
  lappend early_pins [get_full_name $clock_pin]
  set stages [expr {int($span / $wide_gate_span)}]

  # Up to that stage, the gate takes the trunk buffer that reaches it in the fewest
  # stages, counting a repeater for every trunk step of wire. The first lane groups
  # sit beside the trunk's first leg, 1.2 mm from its end.
  lassign [pin_location $clock_pin] gate_x gate_y
  set best {}
  for {set index 0} {$index < [llength $trunk_nets] - $stages} {incr index} {
    set driver [get_pins -of_objects [lindex $trunk_nets $index] -filter "direction == output"]
    lassign [pin_location $driver] x y
    set cost [expr {$index + ceil((abs($x - $gate_x) + abs($y - $gate_y)) / $trunk_step)}]
    if {$best eq {} || $cost <= [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  set index [lindex $best 1]
  if {$index < [llength $trunk_nets] - 1} {
    disconnect_pin $net $clock_pin
    connect_pin [lindex $trunk_nets $index] $clock_pin
  }
  puts [format "gate %s on trunk stage %d, %.0f um spread" [get_full_name $gate] $index $span]
}

# FALLING-EDGE REGISTERS
# The clk pad passes a falling edge about 1.2 ns later than a rising one at the
# slow corner (0.14 ns rise, 1.32 ns fall at the 1.0 ns input transition of the
# SDC), and the port registers that launch on it must still see clk with the
# rest. Their inverters therefore skip the H-tree and the tree builder. Each
# cluster of them gets its own branch from the first trunk buffer, along whichever
# Manhattan path crosses the fewest keep-outs, and a buffer for every eight
# inverters at most. The branch repeaters are the trunk's cell, 400 um apart. With
# the trunk's 300 um the branches reach the host and modulator registers 0.3 ns
# later than the balance aims at the slow corner, and 0.4 ns after the mean at the
# fast one. With 600 um, long stages are routed on Metal4 and Metal5, and the
# branches came out 0.4 ns faster after routing than the placement estimate on
# which they were balanced. The clock balance of the tree stage then delays the
# branch to the rest.
proc split_by_gap {pins axis gap} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [pin_location $pin] $index]}]]
  set groups {}
  set group {}
  set last {}
  foreach entry $sorted {
    lassign $entry pin position
    if {$last ne {} && $position - $last > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
    set last $position
  }
  lappend groups $group
  return $groups
}

proc keepout_hits {waypoints} {
  set hits 0
  foreach {x0 y0} [lrange $waypoints 0 end-2] {x1 y1} [lrange $waypoints 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set position 0.0} {$position < $length} {set position [expr {$position + 20.0}]} {
      set share [expr {$position / $length}]
      if {[inside_keepout [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] ne {}} {
        incr hits
      }
    }
  }
  return $hits
}

set falling_gap 100.0               ;# distance that separates two clusters
set falling_step 400.0
set falling_pins {}
foreach pin [get_pins -of_objects $net -filter "direction == input"] {
  if {[get_cells -quiet -of_objects $pin -filter "ref_name =~ sg13g2_inv*"] ne {}} {
    lappend falling_pins $pin
  }
}
set clusters {}
if {$falling_pins ne {}} {
  foreach rows [split_by_gap $falling_pins y $falling_gap] {
    lappend clusters {*}[split_by_gap $rows x $falling_gap]
  }
}
set branch_net [lindex $trunk_nets 0]
lassign [pin_location [get_pins -of_objects $branch_net -filter "direction == output"]] branch_x branch_y
set number 0
foreach cluster $clusters {
  lassign [centroid $cluster] end_x end_y
  set candidates {}
  foreach middle [list $branch_y $turn_y $centre_y $end_y] {
    lappend candidates [list $branch_x $branch_y $branch_x $middle $end_x $middle $end_x $end_y]
  }
  foreach middle [list $branch_x $column_x $centre_x $end_x] {
    lappend candidates [list $branch_x $branch_y $middle $branch_y $middle $end_y $end_x $end_y]
  }
  set path {}
  set fewest {}
  foreach candidate $candidates {
    set hits [keepout_hits $candidate]
    if {$fewest eq {} || $hits < $fewest} {
      set fewest $hits
      set path $candidate
    }
  }
  foreach pin $cluster {
    disconnect_pin $net $pin
    connect_pin $branch_net $pin
  }
  set prefix clk_fall$number
  incr number
  set branch [lindex [repeaters $prefix $branch_net $path $falling_step $cluster $falling_step] end]
  set count [expr {int(ceil([llength $cluster] / double($cts_cluster_size)))}]
  set size [expr {int(ceil([llength $cluster] / double($count)))}]
  set sorted [lsort -real -index 1 [lmap pin $cluster {list $pin [lindex [pin_location $pin] 0]}]]
  for {set group 0} {$group < $count} {incr group} {
    set pins [lmap entry [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 0}]
    lassign [centroid $pins] x y
    clock_buffer ${prefix}_group$group $branch $x $y $pins
  }
}

# H-TREE
# Four binary levels, across, up, across and up, give sixteen taps at the centres
# of a four by four grid of tiles. Each level splits the loads of its node by the
# node's own line, so every sink ends on the tap of its tile. Where the tile
# centre lies on an SRAM, the macro splits the tile, so the tile gets one tap for
# the sinks on each side of it, each at the centroid of its own sinks.
set loads {}
foreach pin [get_pins -of_objects $net -filter "direction == input"] {
  if {[get_full_name $pin] ni $early_pins} {
    lappend loads $pin
  }
}
set root [clock_buffer clk_htree_root $net $centre_x $centre_y $loads]
set nodes [list [list $root $centre_x $centre_y]]
set level 0
set gate_group_count 0
foreach {axis share} {x 0.25 y 0.25 x 0.125 y 0.125} {
  incr level
  set step_x [expr {$axis eq "x" ? $share * ($core_x1 - $core_x0) : 0.0}]
  set step_y [expr {$axis eq "y" ? $share * ($core_y1 - $core_y0) : 0.0}]
  set children {}
  foreach node $nodes {
    lassign $node node_net node_x node_y
    set low {}
    set high {}
    set gate_pins {}
    set first_child [llength $children]
    foreach pin [get_pins -of_objects $node_net -filter "direction == input"] {
      if {$level == 4 && [get_full_name $pin] in $late_pins} {
        lappend gate_pins $pin
        continue
      }
      lassign [pin_location $pin] x y
      if {($axis eq "x" && $x < $node_x) || ($axis eq "y" && $y < $node_y)} {
        lappend low $pin
      } else {
        lappend high $pin
      }
    }
    foreach side {-1 1} loads [list $low $high] {
      if {$loads eq {}} {
        continue
      }
      set x [expr {$node_x + $side * $step_x}]
      set y [expr {$node_y + $side * $step_y}]
      set groups [list $loads]
      set box [inside_keepout $x $y]
      if {$level == 4 && $box ne {}} {
        set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
        set below {}
        set above {}
        foreach pin $loads {
          if {[lindex [pin_location $pin] 1] < $middle} {
            lappend below $pin
          } else {
            lappend above $pin
          }
        }
        set groups [list $below $above]
      }
      foreach group $groups {
        if {$group eq {}} {
          continue
        }
        if {[llength $groups] > 1} {
          lassign [centroid $group] x y
        }
        set name clk_h${level}_[llength $children]
        lappend children [list [clock_buffer $name $node_net $x $y $group] $x $y]
      }
    }

    # Small gates of a busy tile pair would take the node over the kit's fanout
    # limit, so they get a buffer for every eight, at the centroid of its gates.
    # Those gates then come one buffer later than the taps, which the clock
    # balance makes up on the other branches.
    set fanout [expr {[llength $children] - $first_child + [llength $gate_pins]}]
    if {$fanout > $cts_cluster_size} {
      set count [expr {int(ceil([llength $gate_pins] / double($cts_cluster_size)))}]
      if {[llength $children] - $first_child + $count > $cts_cluster_size} {
        error "[llength $gate_pins] clock gates on [get_full_name $node_net] need more than one level of gate buffers"
      }
      set size [expr {int(ceil([llength $gate_pins] / double($count)))}]
      set sorted [lsort -real -index 1 [lmap pin $gate_pins {list $pin [lindex [pin_location $pin] 0]}]]
      for {set group 0} {$group < $count} {incr group} {
        set pins [lmap entry [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 0}]
        lassign [centroid $pins] x y
        clock_buffer clk_gates[incr gate_group_count] $node_net $x $y $pins
      }
    }
  }
  set nodes $children
}

set tap_nets {}
foreach node $nodes {
  lappend tap_nets [lindex $node 0]
}
