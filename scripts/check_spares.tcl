# Usage: openroad -exit scripts/check_spares.tcl, with CHECK_DB naming the final database and
# SPARE_PREFIX the start of every spare instance's name, followed by its group number.
# CHECK_EDIT names a Tcl file applied to the database first, for the failing test case.

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set prefix $::env(SPARE_PREFIX)
set reach 200.0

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

# GROUPS
set groups {}
foreach inst [$block getInsts] {
  if {[regexp "^[string map {. \\.} $prefix](\\d+)_" [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
check [expr {[dict size $groups] > 0}] "spare groups named ${prefix}N_ ([dict size $groups] found)"

# CONTENTS
# Each group holds two flops, two NAND, two NOR, two inverters and a mux, with every
# input on a tie cell, which also keeps the flops out of the scan chains. An ECO takes
# spares into use by wiring them, so only the cells still free make a group complete,
# and only complete groups count for coverage.
set families {flop {sg13g2_df* sg13g2_sdf*} nand sg13g2_nand* nor sg13g2_nor* inverter sg13g2_inv* mux sg13g2_mux*}
set wanted {flop 2 nand 2 nor 2 inverter 2 mux 1}

proc tie_cell {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A cell is in use when an output has a load or an input has a driver other than a tie cell.
proc in_use {inst} {
  foreach iterm [signal_pins $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other getIoType] in {INPUT INOUT}} {
        return 1
      }
    }
  }
  foreach iterm [signal_pins $inst INPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        return 1
      }
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![tie_cell [$other getInst]]} {
        return 1
      }
    }
  }
  return 0
}

set used {}
set short {}
set loose {}
set centres {}
dict for {group insts} $groups {
  set free {}
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
    if {[tie_cell $inst]} {
      continue
    }
    if {[in_use $inst]} {
      lappend used [$inst getName]
      continue
    }
    set master [[$inst getMaster] getName]
    dict for {family patterns} $families {
      foreach pattern $patterns {
        if {[string match $pattern $master]} {
          dict incr free $family
        }
      }
    }
    foreach iterm [signal_pins $inst INPUT] {
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [tie_cell [$other getInst]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend loose [$iterm getName]
      }
    }
  }
  set missing {}
  dict for {family count} $wanted {
    set have [expr {[dict exists $free $family] ? [dict get $free $family] : 0}]
    if {$have < $count} {
      lappend missing "$family $have of $count"
    }
  }
  if {[llength $missing] > 0} {
    lappend short "$group ([join $missing {, }])"
  } else {
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
set in_use_note "NOTE spare cells in use: [llength $used]"
if {[llength $used] > 0} {
  append in_use_note " ([join $used {, }])"
}
puts $in_use_note
set complete_note "NOTE groups complete: [llength $centres] of [dict size $groups]"
if {[llength $short] > 0} {
  append complete_note ", left out of coverage: [join $short {; }]"
}
puts $complete_note
check [expr {[llength $loose] == 0}] "every spare input tied off ([llength $loose] loose [lrange $loose 0 4])"

# COVERAGE
# Distance from core points to the centre of the nearest complete group, SRAM
# footprints included. The farthest core point lies on a corner of the core, where a
# bisector of two centres meets the core edge, or on a point equidistant from three
# centres, so only those are tried, and the result is exact.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc nearest {x y} {
  set distance Inf
  foreach centre $::centres {
    lassign $centre u v
    set distance [expr {min($distance, hypot($u - $x, $v - $y))}]
  }
  return $distance
}

set worst 0.0
set worst_at {}
proc candidate {x y radius} {
  if {$radius <= $::worst || $x < $::core_x0 - 1e-6 || $x > $::core_x1 + 1e-6 || $y < $::core_y0 - 1e-6 || $y > $::core_y1 + 1e-6} {
    return
  }
  foreach centre $::centres {
    lassign $centre u v
    if {hypot($u - $x, $v - $y) < $radius - 1e-6} {
      return
    }
  }
  set ::worst $radius
  set ::worst_at [list $x $y]
}

foreach x [list $core_x0 $core_x1] {
  foreach y [list $core_y0 $core_y1] {
    candidate $x $y [nearest $x $y]
  }
}
set count [llength $centres]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $centres $i] xi yi
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $centres $j] xj yj
    set constant [expr {($xj * $xj - $xi * $xi + $yj * $yj - $yi * $yi) / 2.0}]
    if {$yj != $yi} {
      foreach x [list $core_x0 $core_x1] {
        set y [expr {($constant - $x * ($xj - $xi)) / ($yj - $yi)}]
        candidate $x $y [expr {hypot($x - $xi, $y - $yi)}]
      }
    }
    if {$xj != $xi} {
      foreach y [list $core_y0 $core_y1] {
        set x [expr {($constant - $y * ($yj - $yi)) / ($xj - $xi)}]
        candidate $x $y [expr {hypot($x - $xi, $y - $yi)}]
      }
    }
    for {set k [expr {$j + 1}]} {$k < $count} {incr k} {
      lassign [lindex $centres $k] xk yk
      set d [expr {2.0 * ($xi * ($yj - $yk) + $xj * ($yk - $yi) + $xk * ($yi - $yj))}]
      if {$d == 0} {
        continue
      }
      set si [expr {$xi * $xi + $yi * $yi}]
      set sj [expr {$xj * $xj + $yj * $yj}]
      set sk [expr {$xk * $xk + $yk * $yk}]
      set x [expr {($si * ($yj - $yk) + $sj * ($yk - $yi) + $sk * ($yi - $yj)) / $d}]
      set y [expr {($si * ($xk - $xj) + $sj * ($xi - $xk) + $sk * ($xj - $xi)) / $d}]
      candidate $x $y [expr {hypot($x - $xi, $y - $yi)}]
    }
  }
}
if {$count == 0} {
  check 0 "core covered by spare groups"
} else {
  check [expr {$worst <= $reach}] [format "farthest core point (%.1f, %.1f) is %.1f um from a spare group (at most %.0f)" \
    {*}$worst_at $worst $reach]
}

if {$failures > 0} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: all passed"
