set out $::env(ECO1_DIR)
source flow/settings.tcl
read_db $::env(STAGE_DIR)/final.odb
set block [ord::get_db_block]

proc microns {value} {
  ord::dbu_to_microns $value
}

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# Pin signature of every net, to find the nets that the edit touches.
proc net_pins {} {
  set result [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

# FRAMER PIN REGISTERS
set framer u_core.u_relay.u_framer
set tx_en_pin [inst "$framer.mod_tx_en\$_DFF_NN0_"]
set tx_en_q [pin_net $tx_en_pin D]
set pin_clock [pin_net $tx_en_pin CLK]
set pin_reset [pin_net $tx_en_pin RESET_B]
if {[$tx_en_q getName] ne "$framer.mod_tx_en_q"} {
  error "the mod_tx_en pin register reads [$tx_en_q getName], not $framer.mod_tx_en_q"
}

set pin_registers {}
foreach candidate [$block getInsts] {
  if {[string match "$framer.mod_sym*_DFF_NN0_" [$candidate getName]] || [string match "$framer.mod_valid\$_DFF_NN0_" [$candidate getName]]} {
    lappend pin_registers $candidate
  }
}
lappend pin_registers $tx_en_pin
set centre_x 0.0
set centre_y 0.0
foreach register $pin_registers {
  set box [$register getBBox]
  set centre_x [expr {$centre_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $pin_registers]}]
  set centre_y [expr {$centre_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $pin_registers]}]
}
puts [format "eco1 framer pin registers %d, centre (%.1f, %.1f)" [llength $pin_registers] $centre_x $centre_y]

# SPARE CELLS
# A spare is free while its output drives nothing and every input sits on its tie cell.
# The nearest free cell of each kind is taken.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [loads $net]] > 0} {
      return 0
    }
    if {[$iterm isInputSignal]} {
      set source [driver $net]
      if {$source eq "NULL" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc nearest_spare {pattern} {
  set best NULL
  set best_distance Inf
  foreach candidate [$::block getInsts] {
    if {![regexp {^spare_\d+_} [$candidate getName]] || ![string match $pattern [[$candidate getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $::used $candidate] >= 0 || ![is_free $candidate]} {
      continue
    }
    set box [$candidate getBBox]
    set distance [expr {hypot([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $::centre_x, [microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $::centre_y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $pattern"
  }
  lappend ::used $best
  set location [$best getLocation]
  puts [format "spare %s (%s) at (%.1f, %.1f), %.1f um from the pin registers" [$best getName] \
    [[$best getMaster] getName] [microns [lindex $location 0]] [microns [lindex $location 1]] $best_distance]
  return $best
}

set used {}
set tail_first [nearest_spare sg13g2_dfrbpq_1]
set tail_second [nearest_spare sg13g2_dfrbpq_1]
set any_low [nearest_spare sg13g2_nor2_1]
set last_low [nearest_spare sg13g2_inv_1]
set enable_next [nearest_spare sg13g2_nand2_1]

# TAIL FLOP RESET
# The tail copies have no reset, since a board reset clears them by holding mod_tx_en_q
# at 0. Every clk_rst_n branch within reach either carries the 19 ps recovery path of the
# mod_sym pin flops (two more loads on the pin flops' own net cost 59 ps) or is a long net
# whose new route ran beside a net 1 fF under its capacitance limit (net10021, 3.3 fF over).
# So their RESET_B pins are held high by the nearest free spare inverter, left on its tie.
set tail_high [nearest_spare sg13g2_inv_1]
set used [lrange $used 0 end-1]

# BIT 32 OF FRAMES
# The register read takes the inverted pin flop through a buffer and an inverter. It moves
# to the inverter that mod_tx_en_q already drives, so that the bit keeps falling at T1.
set inverted_q NULL
foreach iterm [loads $tx_en_q] {
  if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    set inverted_q [pin_net [$iterm getInst] Y]
  }
}
if {$inverted_q eq "NULL"} {
  error "no inverter on $framer.mod_tx_en_q"
}

set pin_copies [list [pin_net $tx_en_pin Q]]
foreach iterm [loads [lindex $pin_copies 0]] {
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    lappend pin_copies [pin_net [$iterm getInst] X]
  }
}
set inverted_pin {}
foreach net $pin_copies {
  foreach iterm [loads $net] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
      lappend inverted_pin [pin_net [$iterm getInst] Y]
    }
  }
}

# Back from the read register's D pin through its gates, to the pins on the inverted pin flop.
set read_register [inst "u_core.u_relay.reg_rdata\\\[32\\\]\$_DFF_PN0_"]
set front [list [pin_net $read_register D]]
set seen {}
set read_pins {}
for {set depth 0} {$depth < 4} {incr depth} {
  set next {}
  foreach net $front {
    set source [driver $net]
    if {$source eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    set gate [$source getInst]
    if {[[$gate getMaster] isSequential]} {
      continue
    }
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[lsearch -exact $inverted_pin [$iterm getNet]] >= 0} {
        lappend read_pins $iterm
      } else {
        lappend next [$iterm getNet]
      }
    }
  }
  set front $next
}
if {[llength $read_pins] != 1} {
  error "expected one pin of the FRAMES bit 32 read on the inverted pin flop, found [llength $read_pins]"
}
set read_pin [lindex $read_pins 0]
puts "eco1 FRAMES bit 32 read [[$read_pin getInst] getName]/[[$read_pin getMTerm] getName] moves from [[$read_pin getNet] getName] to [$inverted_q getName]"

# EDIT
# The global router learns of the edit only between the start and the end of its
# incremental mode, so the edit comes after its start.
set pins_before [net_pins]
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Spares and their tie nets are dont_touch. The used cells are released and let go of their
# ties. Each tie keeps its net, which then has no load, because a tie cell left with no
# connection at all reads as a removed cell in a netlist.
foreach spare $used {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    $net setDoNotTouch 0
    $iterm disconnect
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}
set tail_first_q [new_net "$framer.mod_tx_tail\\\[0\\\]"]
set tail_second_q [new_net "$framer.mod_tx_tail\\\[1\\\]"]
set any_low_y [new_net "$framer.mod_tx_tail_none"]
set last_low_y [new_net "$framer.mod_tx_tail_last_n"]
set enable_next_y [new_net "$framer.mod_tx_en_next"]

# Both tail flops take the pin register's falling-edge clock.
$tail_high setDoNotTouch 0
set tail_high_y [new_net "$framer.mod_tx_tail_reset_off"]
[$tail_high findITerm Y] connect $tail_high_y
$tail_high setDoNotTouch 1
[$tail_first findITerm CLK] connect $pin_clock
[$tail_first findITerm RESET_B] connect $tail_high_y
[$tail_first findITerm D] connect $tx_en_q
[$tail_first findITerm Q] connect $tail_first_q
[$tail_second findITerm CLK] connect $pin_clock
[$tail_second findITerm RESET_B] connect $tail_high_y
[$tail_second findITerm D] connect $tail_first_q
[$tail_second findITerm Q] connect $tail_second_q

# mod_tx_en_q | tail[0] | tail[1], as NAND(NOR(q, tail[0]), NOT tail[1])
[$any_low findITerm A] connect $tx_en_q
[$any_low findITerm B] connect $tail_first_q
[$any_low findITerm Y] connect $any_low_y
[$last_low findITerm A] connect $tail_second_q
[$last_low findITerm Y] connect $last_low_y
[$enable_next findITerm A] connect $any_low_y
[$enable_next findITerm B] connect $last_low_y
[$enable_next findITerm Y] connect $enable_next_y
[$tx_en_pin findITerm D] disconnect
[$tx_en_pin findITerm D] connect $enable_next_y

$read_pin disconnect
$read_pin connect $inverted_q

foreach spare $used {
  $spare setDoNotTouch 1
}

# TOUCHED NETS
# A net whose pins changed loses its wires, the tie nets too.
set pins_after [net_pins]
set touched {}
dict for {name signature} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $signature} {
    continue
  }
  lappend touched $name
}
puts "changed nets [llength $touched]"
foreach name $touched {
  puts "changed net $name"
}

# ROUTING
# No cell moves, so the fill stays, and the router works from the new guides of the
# touched nets around the wires that stand.
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/logs/eco1_congestion.rpt

set started [clock seconds]
detailed_route -output_drc $out/logs/eco1_drc.rpt -drc_report_iter_step 5 -verbose 1
puts [format "eco1 detailed route %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

# CHECKS
# Antenna diodes would be new cells, so a violation stops the stage.
set antennas [check_antennas -report_file $out/logs/eco1_antennas.rpt]
if {![design_is_routed -verbose]} {
  write_db $out/eco1_unrouted.odb
  error "some nets are not routed"
}
set drc_count 0
set report [open $out/logs/eco1_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr drc_count
  }
}
close $report
puts "eco1 routing violations $drc_count, antenna violations $antennas"
if {$drc_count > 0 || $antennas > 0} {
  error "the ECO route is not clean"
}

write_db $out/final.odb
write_def $out/final.def
