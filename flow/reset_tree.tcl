set block [ord::get_db_block]

# SRAM KEEP-OUTS
set reset_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$macro_halo + $row_height}]
    lappend reset_keepouts [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
  }
}

# A point on an SRAM or its halo moves to the nearest edge of that keep-out.
proc reset_free_point {x y} {
  foreach box $::reset_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set edges [lsort -real -index 0 [list \
        [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
      return [lrange [lindex $edges 0] 1 2]
    }
  }
  return [list $x $y]
}

proc reset_location {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

# A node of a tree is a load pin or a tree buffer's input: {iterm x y reset_loads}.
proc reset_centroid {nodes} {
  set sum_x 0.0
  set sum_y 0.0
  foreach node $nodes {
    set sum_x [expr {$sum_x + [lindex $node 1]}]
    set sum_y [expr {$sum_y + [lindex $node 2]}]
  }
  list [expr {$sum_x / [llength $nodes]}] [expr {$sum_y / [llength $nodes]}]
}

# Groups of at most fanout nodes, none wider than span in x or y, by cutting the
# nodes across their longer side in proportion to the groups each half needs.
proc reset_partition {nodes fanout span} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $nodes]
  if {$count == 1 || ($count <= $fanout && max($width, $height) <= $span)} {
    return [list $nodes]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $nodes]
  set parts [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set cut [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
  concat [reset_partition [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
    [reset_partition [lrange $sorted $cut end] $fanout $span]
}

# A tree buffer at x y takes over the given load pins. The database is edited
# directly, because insert_buffer had not finished the leaves of a 6,300-load net
# after 25 minutes, with parasitics and timing updated after every buffer.
proc reset_buffer {name iterms x y} {
  set master [[ord::get_db] findMaster [lindex $::reset_buffers 0]]
  set buffer [odb::dbInst_create $::block $master $name]
  lassign [reset_free_point $x $y] x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set input_net [[lindex $iterms 0] getNet]
  set output_net [odb::dbNet_create $::block ${name}_out]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  lappend ::reset_tree_buffers $name
  $buffer findITerm A
}

# Levels of buffers over the nodes until one node is left. Leaves are held to the
# leaf diameter and the first level to the branch span, which doubles at each level
# above up to the span limit. Where the nodes left are too far apart to share a
# buffer, the span doubles for that level alone. Each level's buffers and the reset
# loads below each of them are kept for the report.
proc reset_levels {prefix nodes} {
  set level 0
  while {$level == 0 || [llength $nodes] > 1} {
    set span [expr {$level == 0 ? $::reset_leaf_diameter
      : min($::reset_branch_span * 2 ** ($level - 1), $::reset_span_limit)}]
    set groups [reset_partition $nodes $::reset_fanout $span]
    while {$level > 0 && [llength $groups] == [llength $nodes]} {
      set span [expr {2 * $span}]
      set groups [reset_partition $nodes $::reset_fanout $span]
    }
    set next {}
    set index 0
    foreach group $groups {
      lassign [reset_centroid $group] x y
      set name ${prefix}_level${level}_$index
      set input [reset_buffer $name [lmap node $group {lindex $node 0}] $x $y]
      set below 0
      foreach node $group {
        incr below [lindex $node 3]
      }
      lappend next [list $input {*}[reset_location $input] $below]
      dict lappend ::reset_level_loads "$prefix $level" [list [llength $group] $below]
      incr index
    }
    set nodes $next
    incr level
  }
  lindex $nodes 0
}

# Repeaters from the node back towards x y, one every repeater distance, and the
# input node of the last.
proc reset_repeaters {prefix node x y} {
  lassign $node pin node_x node_y loads
  set length [expr {abs($node_x - $x) + abs($node_y - $y)}]
  set count [expr {int($length / $::reset_repeater_distance)}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set pin [reset_buffer ${prefix}_repeater$index $pin \
      [expr {$node_x + $share * ($x - $node_x)}] [expr {$node_y + $share * ($y - $node_y)}]]
  }
  list $pin {*}[reset_location $pin] $loads
}

# Nets reached from a synchronizer's output through logic, up to the registers.
proc reset_cone {net} {
  set nets [list $net]
  set cone {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend cone $net
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[llength [get_pins -of_objects $cell -filter "is_register_clock == 1"]] > 0
          || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
          || [string match sg13g2_IOPad* [get_property $cell ref_name]]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set load_net [get_nets -of_objects $output]
        if {$load_net ne "" && $load_net ni $cone && $load_net ni $nets} {
          lappend nets $load_net
        }
      }
    }
  }
  return $cone
}

# RESET NETS
# Each synchronizer's output passes its test-mode bypass and, for the SRAM owners,
# the BIST hold before it reaches the registers, so every net of that logic that
# drives more than one cluster of reset pins gets a tree of its own.
set reset_tree_buffers {}
set reset_level_loads {}
set reset_roots {}
set reset_tree_drivers {}
foreach sync [get_cells -hierarchical $reset_synchronizers] {
  set output [get_nets -of_objects [get_pins -of_objects $sync -filter "direction == output"]]
  set buffers [get_cells -of_objects [get_pins -of_objects [reset_cone $output] -filter "direction == output"] \
    -filter "ref_name =~ sg13g2_buf_*"]
  if {[llength $buffers] > 0} {
    puts "reset: [llength $buffers] buffers taken off below [get_full_name $sync]"
    remove_buffers $buffers
  }
  foreach net [reset_cone $output] {
    if {[llength [get_pins -of_objects $net -filter "lib_pin_name == RESET_B"]] > $reset_fanout} {
      lappend reset_roots [get_full_name $net]
    }
  }
}
if {[llength $reset_roots] == 0} {
  error "no reset net found below $reset_synchronizers"
}

# TREES
# Registers on the falling edge of their clock have half a period for recovery, so
# they get a branch of their own that meets the main tree at the root buffer. Only
# reset pins join a tree. Logic that reads a reset stays on the driver's net, which
# is left free, because repair_design stops with ODB-0372 when it resizes a cell
# on a dont_touch net.
set falling_registers {}
foreach pin [all_registers -fall_clock [all_clocks] -clock_pins] {
  dict set falling_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
set tree_index 0
foreach name $reset_roots {
  set net [$block findNet $name]
  set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  lassign [reset_location [sta::sta_to_db_pin $driver]] root_x root_y
  set rising {}
  set falling {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "RESET_B"} {
      continue
    }
    set node [list $iterm {*}[reset_location $iterm] 1]
    if {[dict exists $falling_registers [[$iterm getInst] getName]]} {
      lappend falling $node
    } else {
      lappend rising $node
    }
  }
  puts [format "reset tree %d on %s from %s: %d loads, %d on falling edges" $tree_index $name \
    [get_full_name $driver] [expr {[llength $rising] + [llength $falling]}] [llength $falling]]

  set prefix reset_tree${tree_index}
  set branches {}
  if {[llength $rising] > 0} {
    lappend branches [reset_repeaters ${prefix}_main [reset_levels ${prefix}_main $rising] $root_x $root_y]
  }
  if {[llength $falling] > 0} {
    lappend branches [reset_repeaters ${prefix}_falling [reset_levels ${prefix}_falling $falling] \
      $root_x $root_y]
  }
  reset_buffer ${prefix}_root [lmap node $branches {lindex $node 0}] $root_x $root_y
  dict set reset_tree_drivers $tree_index [get_full_name $driver]
  incr tree_index
}
global_connect
detailed_placement

# CELL SIZES
# Every tree buffer starts at the smallest cell. Each round, a buffer with a pin over
# the slew target steps up one size for every doubling of slew over the target,
# since each size doubles the drive.
set reset_tree_nets {}
foreach name $reset_tree_buffers {
  lappend reset_tree_nets [get_nets -of_objects [get_pins $name/X]]
}
for {set round 0} {$round < $reset_sizing_rounds} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach name $reset_tree_buffers {
    set output [get_pins $name/X]
    set worst [get_property $output slew_max]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $reset_slew_target} {
      continue
    }
    set position [lsearch $reset_buffers [get_property [get_cells $name] ref_name]]
    set steps [expr {int(ceil(log($worst / $reset_slew_target) / log(2)))}]
    set larger [expr {min($position + max(1, $steps), [llength $reset_buffers] - 1)}]
    if {$larger > $position} {
      replace_cell [get_cells $name] [lindex $reset_buffers $larger]
      incr resized
    }
  }
  puts "reset tree sizing round $round: $resized buffers larger"
  if {$resized == 0} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# DONT TOUCH
# repair_design would buffer the tree nets again by its own fanout and length rules
# and undo the levels. The flag is kept in the database, so every later stage leaves
# them. The drivers' nets stay free (see above).
set_dont_touch $reset_tree_nets

# REPORTS
puts "reset tree buffers [llength $reset_tree_buffers]"
foreach cell $reset_buffers {
  puts [format "  %-14s %d" $cell [llength [get_cells reset_tree* -filter "ref_name == $cell"]]]
}
dict for {key entries} $reset_level_loads {
  set fanouts [lmap entry $entries {lindex $entry 0}]
  set loads [lmap entry $entries {lindex $entry 1}]
  puts [format "reset %-24s level %d: %4d buffers, fanout %d to %d, reset loads %d to %d" \
    {*}$key [llength $entries] [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
    [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
}

# Worst slew on the trees and insertion delay from each tree's driver to its reset
# pins, late at the slow corner and early at the fast corner, on the rising edge
# that ends the reset. The place stage reports them after repair has sized the
# drivers.
proc reset_tree_report {} {
  set worst {0.0 none}
  foreach net $::reset_tree_nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  puts [format "reset tree worst slew (slow) %.3f ns at %s" {*}$worst]
  dict for {index driver} $::reset_tree_drivers {
    set late_root [get_property [get_pins $driver] arrival_max_rise]
    set early_root [get_property [get_pins $driver] arrival_min_rise]
    set late {}
    set early {}
    foreach cell [get_cells reset_tree${index}_*] {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "lib_pin_name == RESET_B"] {
        lappend late [expr {[get_property $pin arrival_max_rise] - $late_root}]
        lappend early [expr {[get_property $pin arrival_min_rise] - $early_root}]
      }
    }
    puts [format "reset tree %d insertion delay: slow %.3f to %.3f ns, fast %.3f to %.3f ns" $index \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }
}
