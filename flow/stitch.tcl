source flow/common.tcl
load_stage 3_1_global.odb

set block [ord::get_db_block]

# CHAIN MEMBERS
# Scan flops by the clock edge that shifts them. The flow mode of the SDC keeps
# the sample domain on adc_clk, which tells it apart from the rest of clk. Spare
# flops have no scan input, so they are never members.
proc excluded {inst} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc members {registers} {
  set result {}
  foreach cell $registers {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL" && ![excluded $inst]} {
      lappend result $inst
    }
  }
  return $result
}

# The timer also traces clk through the mux into the sample domain, so every
# flop that adc_clk reaches counts as sample domain.
set sample [members [all_registers -cells -rise_clock adc_clk]]
set sample_names [lmap inst $sample {$inst getName}]
set falling [members [all_registers -cells -fall_clock clk]]
set rising {}
foreach inst [members [all_registers -cells -rise_clock clk]] {
  if {[$inst getName] ni $sample_names} {
    lappend rising $inst
  }
}

# Every other scan flop must be in exactly one group.
set grouped [dict create]
foreach inst [concat $falling $sample $rising] {
  dict incr grouped [$inst getName]
}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![excluded $inst] && ![dict exists $grouped [$inst getName]]} {
    puts "not in any chain group: [$inst getName]"
    incr loose
  }
}
dict for {name count} $grouped {
  if {$count > 1} {
    puts "in more than one chain group: $name"
    incr loose
  }
}
if {$loose > 0} {
  error "$loose scan flops without a single chain group"
}

# ORDER
# The members of one group run through vertical strips, up one strip and down
# the next, so that the group ends at the south, nearest the scan pads. The
# strips are taken in the direction that ends nearest the chain's output gate.
proc location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc serpentine {insts end_x} {
  if {[llength $insts] == 0} {
    return {}
  }
  set placed {}
  foreach inst $insts {
    lappend placed [concat [location $inst] [list $inst]]
  }
  set placed [lsort -real -index 0 $placed]
  set west [lindex $placed 0 0]
  set east [lindex $placed end 0]
  set strips [expr {2 * max(1, int(round(($east - $west) / $::scan_strip_width / 2)))}]
  set width [expr {max(($east - $west) / $strips, 1e-3)}]
  set columns {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    lappend columns {}
  }
  foreach item $placed {
    set strip [expr {min(int(([lindex $item 0] - $west) / $width), $strips - 1)}]
    lset columns $strip [concat [lindex $columns $strip] [list $item]]
  }
  if {abs($end_x - $west) < abs($end_x - $east)} {
    set columns [lreverse $columns]
  }
  set order {}
  set direction -increasing
  foreach column $columns {
    foreach item [lsort -real -index 1 $direction $column] {
      lappend order [lindex $item 2]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

proc west_first {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [list [lindex [location $inst] 0] $inst]
  }
  return [lmap item [lsort -real -index 0 $placed] {lindex $item 1}]
}

# SPLIT
# Falling-edge flops lead each chain. With a shift pulse that rises and then
# falls, a falling-edge flop behind a rising-edge one would take the value that
# the rising-edge flop took in the same pulse, and one shift position would be
# lost. The sample domain stays whole at the head of chain 0 behind them, so the
# chains cross into and out of its tree only once. Rising-edge flops are shared
# out west and east so that both chains have the same length.
set total [expr {[llength $falling] + [llength $sample] + [llength $rising]}]
set length(0) [expr {($total + 1) / 2}]
set falling [west_first $falling]
set rising [west_first $rising]
set falling_west [expr {([llength $falling] + 1) / 2}]
set rising_west [expr {$length(0) - $falling_west - [llength $sample]}]
if {$rising_west < 0} {
  error "chain 0 cannot hold the sample domain and half of the falling-edge flops"
}
set segments(0) [list [lrange $falling 0 [expr {$falling_west - 1}]] $sample \
  [lrange $rising 0 [expr {$rising_west - 1}]]]
set segments(1) [list [lrange $falling $falling_west end] {} [lrange $rising $rising_west end]]

# STITCHING
set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
set listing [open $::out/scan_chains.txt w]
foreach chain {0 1} {
  set head [[$block findInst pad_scan_in_$chain] findITerm p2c]
  set gate [[$block findInst u_scan_out_gate_$chain] findITerm A]
  set gate_x [lindex [location [$gate getInst]] 0]
  set order {}
  foreach segment $segments($chain) {
    set order [concat $order [serpentine $segment $gate_x]]
  }

  # A synchronizer's first stage may be resolving when the chain is unloaded, so
  # it never ends a chain.
  set last [expr {[llength $order] - 1}]
  while {[regexp $synchronizer_first_stage [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set source [$head getNet]
  set wire 0.0
  set previous {}
  set position 0
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $source
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_${chain}_$position]
    }
    set source [$output getNet]
    puts $listing "$chain $position [$inst getName]"
    if {$previous ne ""} {
      lassign [location $previous] x0 y0
      lassign [location $inst] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
    incr position
  }

  # The tail replaces the tie on the output gate, and a tie left without loads goes.
  set tie_net [$gate getNet]
  $gate disconnect
  $gate connect $source
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  puts [format "chain %d: %d flops (%d falling edge, %d sample domain), %.0f mm between flops, head %s, tail %s" \
    $chain [llength $order] [llength [lindex $segments($chain) 0]] [llength [lindex $segments($chain) 1]] \
    [expr {$wire / 1000}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $listing

# OFF-CHAIN SCAN FLOPS
# The TAP and the boundary-scan register were given scan twins too. Their scan
# inputs are tied low beside each flop, so that none floats and none shifts.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tied 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![excluded $inst]} {
    continue
  }
  set tie [odb::dbInst_create $block $tie_master scan_off_tie_$tied]
  set net [odb::dbNet_create $block scan_off_low_$tied]
  [$tie findITerm L_LO] connect $net
  [$inst findITerm SCD] connect $net
  [$inst findITerm SCE] connect $net
  set box [$inst getBBox]
  $tie setLocation [$box xMin] [$box yMin]
  $tie setPlacementStatus PLACED
  incr tied
}
global_connect
puts "off-chain scan flops tied low: $tied"

save_stage 3_2_stitch.odb
