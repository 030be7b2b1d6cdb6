set view $::env(HANDOFF_VIEW)
set views $::env(STAGE_DIR)/handoff
set top $::env(DESIGN_NAME)
set corners {slow typ fast}
set modes {func shift mbist}

# Every writing session holds one corner's Liberty only. With several corners loaded, the
# fast model takes the slow corner's clock-to-output delays.
proc load_database {corner mode} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(STAGE_DIR)/final.odb
  set ::MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# Each read-back compares a figure that must hold, and the session fails on the first miss.
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass $message"
  } else {
    error "FAIL $message"
  }
}

proc require_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "FAIL missing view $path"
  }
}

switch -glob $view {
  abstract {
    file mkdir $views
    load_database slow func
    write_abstract_lef -bloat_occupied_layers $views/$top.lef

    # NETLIST
    # Cells without a Liberty view (fill, bond pads, pad fillers) are left out.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[get_lib_cells -quiet [$master getName]] eq ""} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/$top.v
  }

  func -
  shift -
  mbist {
    file mkdir $views
    load_database slow $view
    write_sdc -no_timestamp $views/${top}_$view.sdc
  }

  slow -
  typ -
  fast {
    file mkdir $views
    load_database $view func

    # PARASITICS
    # The database carries the cut resistances that setRC.tcl gives the estimates, a tenth
    # of the technology LEF's. Extraction takes the LEF's, as in the ECO's extraction.
    set tech_lef [open $::env(TECH_LEF)]
    set cut 0
    foreach line [split [read $tech_lef] "\n"] {
      if {[regexp {^\s*LAYER\s+(\w+)} $line -> layer]} {
        set cut 0
      }
      if {[regexp {^\s*TYPE\s+CUT} $line]} {
        set cut 1
      }
      if {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      }
    }
    close $tech_lef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef_file $views/${top}_$view.spef
    write_spef $spef_file

    # The kit's rules are nominal only. The slow corner takes 12% more capacitance and the
    # fast one 12% less, as in the ECO's extraction and in sign-off.
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $view]
    set spef [open $spef_file]
    set spef_text [read $spef]
    close $spef
    set spef [open $spef_file w]
    puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef_text]
    close $spef
    read_spef $spef_file

    # LINK HOLD WINDOW
    # Each link output's earliest change after the rising edge of its forwarded clock at the
    # pins, for each data edge, with the constraints' derating: the clock edge is taken late
    # and the data early, as in the hold check against the board's window.
    set window_file [open $views/${top}_$view.window w]
    puts $window_file "promised $::link_hold_window"
    foreach port [get_ports {mod_sym[*] mod_valid mod_tx_en host_rx_ready host_tx_data[*] host_tx_valid}] {
      foreach edge {rise fall} {
        set path [find_timing_paths -path_delay min -${edge}_to $port]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set clock [expr {$arrival - [get_property $path slack] - $::link_hold_window - $::link_hold_uncertainty}]
        puts $window_file [format "%s %s data %.3f clock %.3f window %.3f" [get_full_name $port] $edge \
          $arrival $clock [expr {$arrival - $clock}]]
      }
    }
    close $window_file

    # SLIP POINTER SKEW
    # Late arrival of each Gray bit at a first stage of sync_fall after its adc_clk edge at the
    # pin, less the late arrival of that stage's clock after the falling clk edge at the pin.
    set half_period [expr {[get_property [get_clocks clk] period] / 2}]
    foreach stage [get_cells *u_write_gray_fall_sync.stage1*] {
      set name [get_full_name $stage]
      set pin [get_pins $name/D]
      set data [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set clock [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $half_period}]
      puts [format "slip pointer skew %s %.3f ns" $name [expr {$data - $clock}]]
    }

    # TIMING MODEL
    # The forwarded clocks are removed so that mod_clk and host_clk become ordinary outputs
    # with an arc from clk. Kept as generated clocks, their pins get an arc from themselves,
    # which a reader drops. Source latency, derating and uncertainty are taken out because
    # the model carries the tree's insertion delay and the chip's own margins are not the
    # board's.
    delete_generated_clock [get_clocks {mod_clk host_clk}]
    set_clock_latency -source 0 [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    write_timing_model -library_name ${top}_$view -cell_name $top $views/${top}_$view.lib
  }

  read_abstract {
    # ABSTRACT AND TIMING MODELS
    # Read as a board or package flow would read them, with a wrapper that instantiates the
    # chip and times every corner in one session.
    foreach corner $corners {
      require_file $views/${top}_$corner.lib
      require_file $views/${top}_$corner.window
    }
    require_file $views/$top.lef
    require_file $views/${top}_func.sdc
    read_lef $::env(TECH_LEF)
    read_lef $views/$top.lef
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner $views/${top}_$corner.lib
    }

    set master [[ord::get_db] findMaster $top]
    expect {$master ne "NULL"} "LEF macro $top"
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    expect {$width == $::env(HANDOFF_DIE) && $height == $::env(HANDOFF_DIE)} \
      "LEF size $width x $height um against the DEF's $::env(HANDOFF_DIE) um"

    set signals {}
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] eq "SIGNAL"} {
        lappend signals [$terminal getName]
      }
    }
    expect {[llength $signals] == $::env(HANDOFF_SIGNALS)} \
      "[llength $signals] LEF signal pins against $::env(HANDOFF_SIGNALS) signal pins in the DEF"
    foreach corner $corners {
      set missing {}
      foreach name $signals {
        if {[get_lib_pins -quiet ${top}_$corner/$top/$name] eq ""} {
          lappend missing $name
        }
      }
      expect {$missing eq ""} "$corner Liberty has every LEF signal pin (missing: $missing)"
    }

    # A wrapper netlist brings every signal pin of the chip out to a port of its own.
    set widths [dict create]
    set directions [dict create]
    foreach name $signals {
      regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
      set size [expr {$index eq "" ? 0 : $index + 1}]
      if {![dict exists $widths $base] || [dict get $widths $base] < $size} {
        dict set widths $base $size
      }
      dict set directions $base [string tolower [[$master findMTerm $name] getIoType]]
    }
    set wrapper $views/readback/board.v
    set file [open $wrapper w]
    puts $file "module board ([join [dict keys $widths] {, }]);"
    dict for {base size} $widths {
      set range [expr {$size ? "\[[expr {$size - 1}]:0\] " : ""}]
      puts $file "  [dict get $directions $base] $range$base;"
    }
    set connections [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}]
    puts $file "  $top chip ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design board

    create_clock -name clk -period 8.51 [get_ports clk]
    create_clock -name adc_clk -period 17.02 [get_ports adc_clk]
    create_clock -name tck -period 50.0 [get_ports tck]

    # The model's output arcs count the clock tree from the clock pin, so the clocks must be
    # propagated. The outputs take the board load of the functional constraints.
    set_propagated_clock [all_clocks]
    set file [open $views/${top}_func.sdc]
    regexp {set_load -pin_load (\S+)} [read $file] -> board_load
    close $file
    set_load $board_load [get_ports -filter "direction == output"]

    # Every output must have an arc, and its arrival after the rising edge of its clock at the
    # board load must fall from slow to typical to fast. The scan outputs are held low by
    # test_mode in the functional model, so they have none.
    foreach port [get_ports -filter "direction == output"] {
      set name [get_full_name $port]
      set delays {}
      foreach corner $corners {
        set path [find_timing_paths -to $port -corner $corner -path_delay max -unconstrained]
        if {$path eq "" || [get_property $path startpoint_clock] eq "NULL"} {
          lappend delays none
          continue
        }
        set end [lindex [get_property $path points] end]
        lappend delays [format %.3f [get_property $end arrival]]
      }
      lassign $delays slow typ fast
      if {[string match scan_out* $name]} {
        expect {$delays eq {none none none}} "$name has no arc"
        continue
      }
      expect {"none" ni $delays && $slow > $typ && $typ > $fast} \
        "$name arrival slow $slow, typ $typ, fast $fast ns"
    }

    # The board's hold window must hold at every corner for both data edges of every link
    # output.
    foreach corner $corners {
      set file [open $views/${top}_$corner.window]
      set lines [split [string trim [read $file]] \n]
      close $file
      set promised [lindex [lindex $lines 0] 1]
      set least {}
      foreach line [lrange $lines 1 end] {
        lassign $line name edge - data - clock - window
        if {$least eq {} || $window < [lindex $least 0]} {
          set least [list $window $name $edge]
        }
      }
      expect {[llength $lines] == 41 && $promised > 0 && [lindex $least 0] >= $promised} \
        "link hold window at $corner [lindex $least 0] ns ([lindex $least 1] [lindex $least 2]) against $promised ns"
    }
  }

  read_*_* {
    # NETLIST, PARASITICS AND CONSTRAINTS
    lassign [split [string range $view 5 end] _] corner mode
    foreach path [list $views/$top.v $views/${top}_$corner.spef $views/${top}_$mode.sdc] {
      require_file $path
    }
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
    read_verilog $views/$top.v
    link_design $top
    expect {[llength [get_ports *]] == $::env(HANDOFF_SIGNALS)} \
      "[llength [get_ports *]] netlist ports against $::env(HANDOFF_SIGNALS) signal pins in the DEF"

    read_spef $views/${top}_$corner.spef

    # Drivers that no extracted wire leaves are the chip's ports, the pad nets on the bond side
    # (special routing), and cells whose output has no load (spare cells, dummy clock loads).
    # Any other unannotated driver means that the SPEF and the netlist disagree.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unexplained {}
    set drivers 0
    foreach line [split $text \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      incr drivers
      set port [get_ports -quiet $name]
      if {$port ne ""} {
        continue
      }
      set pin [get_pins $name]
      if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unexplained $name
      }
    }
    puts "unannotated drivers $drivers"
    expect {[regexp {Found 0 partially unannotated} $text]} "no partially annotated net"
    expect {[llength $unexplained] == 0} \
      "every loaded net annotated ([llength $unexplained] not, first: [lrange $unexplained 0 4])"

    set ::MODE $mode
    read_sdc $views/${top}_$mode.sdc
    report_checks -path_delay max -format end -group_path_count 1
    report_checks -path_delay min -format end -group_path_count 1
    puts [format "worst setup slack %.3f ns, worst hold slack %.3f ns" \
      [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  }

  default {
    error "unknown hand-off view $view"
  }
}
