# One corner per session. With both corners loaded, a forwarded clock takes its latency
# from the other corner, and the hold window of its outputs is misjudged. The slow session
# starts from the tree, the fast one adds what the fast corner needs, and a last slow
# session only checks.
set corner $::env(LINK_CORNER)
set insert [expr {![info exists ::env(LINK_CHECK)]}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set out $::env(STAGE_DIR)
source flow/settings.tcl

set ::clock_tree_built 1
set ::MODE func
read_db $out/[expr {$corner eq "slow" && $insert ? "4_cts.odb" : "4_1_links.odb"}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set link_ports [get_ports {mod_sym[*] mod_valid mod_tx_en host_rx_ready host_tx_data[*] host_tx_valid}]

proc link_slack {port kind} {
  set path [find_timing_paths -to $port -path_delay $kind]
  return [get_property $path slack]
}

proc link_report {title} {
  puts $title
  foreach port $::link_ports {
    set hold [link_slack $port min]
    puts [format "  %-16s hold window %6.3f ns  hold slack %7.3f ns  setup slack %7.3f ns  delay cells %d" \
      [get_full_name $port] [expr {$hold + $::link_hold_window + $::link_hold_uncertainty}] $hold \
      [link_slack $port max] [llength [link_cells $port]]]
  }
}

# The pad that drives a port, and the delay cells already ahead of it.
proc link_pad {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [get_cells [[$iterm getInst] getName]]
    }
  }
  error "no pad drives [get_full_name $port]"
}

proc link_cells {port} {
  set cells {}
  set pad [link_pad $port]
  set net [get_nets -of_objects [get_pins [get_full_name $pad]/c2p]]
  while 1 {
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[get_property $driver ref_name] ne $::link_delay_cell} {
      break
    }
    lappend cells [get_full_name $driver]
    set net [get_nets -of_objects [get_pins [get_full_name $driver]/A]]
  }
  return $cells
}

# DELAY CELLS
# Delay cells go ahead of each link output pad until the hold window at the pin holds with
# the margin at this corner, at most link_delay_limit on one pin. The cells are marked
# don't-touch, so that later repair leaves them in place.
if {$insert} {
  link_report "LINK OUTPUTS AT $corner BEFORE DELAY CELLS"
  for {set round 1} {$round <= $link_delay_limit} {incr round} {
    set added 0
    foreach port $link_ports {
      if {[link_slack $port min] >= $link_hold_margin || [llength [link_cells $port]] >= $link_delay_limit} {
        continue
      }
      set pad [get_full_name [link_pad $port]]
      lassign [[$block findInst $pad] getLocation] x y
      set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      insert_buffer -buffer_cell $link_delay_cell -load_pins [list $pad/c2p] -location $location \
        -buffer_name link_hold
      incr added
    }
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    puts "link delay round $round: $added cells"
  }
  foreach port $link_ports {
    foreach name [link_cells $port] {
      [$block findInst $name] setDoNotTouch 1
    }
  }
}

# SLIP POINTER SKEW
# The sample port's LOCK_LOST counts the writes that sync_fall's first stage has seen at a
# falling edge of clk, and the specification places the slip at the pins. The count therefore
# turns where the specification's tag does only when a Gray bit reaches that stage as long
# after its adc_clk edge at the pin as the stage's clock comes after the falling clk edge at
# the pin. The core clock's insertion is the larger, so delay cells go ahead of each first
# stage until the skew is within half a cell.
set slip_delay_cell sg13g2_dlygate4sd1_1
set slip_cell_delay 0.3             ;# one cell at the slow corner
set slip_delay_limit 16
set slip_stages [get_cells -quiet *u_write_gray_fall_sync.stage1*]
if {[llength $slip_stages] != 4} {
  error "expected the four first stages of the slip pointer synchronizer, found [llength $slip_stages]"
}
set half_period [expr {[get_property [get_clocks clk] period] / 2}]

# Skew of one first stage: the data's late arrival after the adc_clk edge, less the clock's
# late arrival after the falling clk edge.
proc slip_skew {stage} {
  set name [get_full_name $stage]
  set pin [get_pins $name/D]
  set data [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set clock [get_property [get_pins $name/CLK] arrival_max_rise]
  return [expr {$data - ($clock - $::half_period)}]
}

proc slip_report {title} {
  puts $title
  foreach stage $::slip_stages {
    puts [format "  %-60s skew %7.3f ns" [get_full_name $stage] [slip_skew $stage]]
  }
}

if {$corner eq "slow" && $insert} {
  slip_report "SLIP POINTER BEFORE DELAY CELLS"
  set cell_delay [expr {$slip_cell_delay / 2}]
  for {set round 1} {$round <= $slip_delay_limit} {incr round} {
    set added 0
    foreach stage $slip_stages {
      if {[slip_skew $stage] >= -$cell_delay} {
        continue
      }
      set pin [get_full_name $stage]/D
      lassign [[sta::sta_to_db_inst $stage] getLocation] x y
      insert_buffer -buffer_cell $slip_delay_cell -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name slip_skew
      incr added
    }
    if {$added == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  foreach inst [$block getInsts] {
    if {[string match slip_skew* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "slip pointer delay cells: [llength [get_cells -quiet slip_skew*]]"
}
slip_report "SLIP POINTER AT $corner"
if {$insert} {
  check_placement
  write_db $out/4_1_links.odb
}

# CHECK
# Both corners must leave the hold window and the setup slack of every link output
# above their margins on the placement estimate.
link_report "LINK OUTPUTS AT $corner"
set short {}
foreach port $link_ports {
  if {[link_slack $port min] < $link_hold_margin || [link_slack $port max] < $setup_margin} {
    lappend short [get_full_name $port]
  }
}
if {$short ne {}} {
  error "link outputs short of the hold or setup margin at $corner: $short"
}
