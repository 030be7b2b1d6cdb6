source flow/common.tcl
load_stage 2_1_scan.odb

set block [ord::get_db_block]

# STARTING UTILIZATION
# Standard cells after scan replacement and the ten SRAMs, against the fixed core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_box core_x core_y core_right core_top
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]
puts [format "cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# DIE SIZE
# Each pad segment must hold its pads with a filler between neighbours.
set die $die_size
set row_needed 0.0
foreach side_name {west east north south} {
  foreach {start end names} $pads($side_name) {
    set row_needed [expr {max($row_needed, ([llength $names] * ($pad_width + 1.0) + 1.0) / ($end - $start))}]
  }
}
if {$row_needed + 2 * $pad_depth > $die} {
  error [format "pads need a die of %.0f um" [expr {$row_needed + 2 * $pad_depth}]]
}
set ring_span [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]
if {min($core_x, $core_y, $die - $core_right, $die - $core_top) - $ring_span < $pad_depth + 2.0} {
  error "core ring closer than 2 um to the pad cells"
}
puts [format "die %.0f x %.0f um, core origin %.2f %.2f" $die $die $core_x $core_y]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 follow the site width across and the row grid upwards.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$pad_depth - 180}]

# Pads sit at the centres of equal slots along their segment, on the 1 um pad site grid.
set row_length [expr {$die - 2 * $pad_depth}]
foreach {side_name row} {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH} {
  foreach {start end names} $pads($side_name) {
    set slot [expr {($end - $start) * $row_length / [llength $names]}]
    set index 0
    foreach name $names {
      if {[$block findInst $name] eq "NULL"} {
        error "pad $name is not in the netlist"
      }
      set centre [expr {$pad_depth + $start * $row_length + ($index + 0.5) * $slot}]
      place_pad -row $row -location [expr {round($centre - $pad_width / 2)}] $name
      incr index
    }
  }
}
place_corners sg13g2_Corner

# Supply pads must not abut another pad, so every gap gets a filler.
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
# The pad ring's supply pins take the global nets' names before abutment, or the ring
# becomes nets of its own that no core supply pad feeds.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
connect_by_abutment
place_bondpad -bond bondpad_70x70 pad_* -offset {5.0 -70.0}
remove_io_rows

save_stage 2_2_floorplan.odb
