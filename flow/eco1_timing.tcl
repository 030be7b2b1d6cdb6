set ::clock_tree_built 1
set out $::env(ECO1_DIR)
set label $::env(ECO1_TIMING)
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
if {$label eq "before"} {
  read_db $::env(STAGE_DIR)/final.odb
} else {
  read_db $out/final.odb
}

# EXTRACTION
# As in the repair stage: the technology LEF's cut resistances, the kit's nominal rules,
# and 12% more or less capacitance for the slow and fast corners.
set tech_lef [open $::env(TECH_LEF)]
set cut 0
foreach line [split [read $tech_lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\w+)} $line - layer]} {
    set cut 0
  }
  if {[regexp {^\s*TYPE\s+CUT} $line]} {
    set cut 1
  }
  if {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)} $line - ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $tech_lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco1_${label}_nominal.spef
set spef [open $out/eco1_${label}_nominal.spef]
set spef_text [read $spef]
close $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $out/eco1_${label}_$corner.spef w]
  puts -nonewline $spef [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef_text]
  close $spef
  read_spef -name $corner $out/eco1_${label}_$corner.spef
}

# MODES AND CORNERS
set modes {func shift mbist}
foreach mode $modes {
  set ::MODE $mode
  read_sdc -mode $mode $::env(SDC_FILE)
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast
}

# TOUCHED ENDPOINTS
# The D pins of the mod_tx_en pin flop, of the two tail flops and of the FRAMES bit 32
# read register, and the mod_tx_en port.
set endpoints [get_pins -quiet {u_core.u_relay.u_framer.mod_tx_en$_DFF_NN0_/D u_core.u_relay.reg_rdata\[32\]$_DFF_PN0_/D}]
foreach net {u_core.u_relay.u_framer.mod_tx_tail\[0\] u_core.u_relay.u_framer.mod_tx_tail\[1\]} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction == output"] {
    lappend endpoints [get_pins [get_full_name [get_cells -of_objects $pin]]/D]
  }
}
if {[llength $endpoints] < 2} {
  error "touched endpoints not found"
}
lappend endpoints [get_ports mod_tx_en]

proc slack {scene kind endpoint} {
  set paths [find_timing_paths -scenes $scene -path_delay $kind -to $endpoint]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  foreach mode $modes {
    puts [format "endpoint %s %s %s setup slow %s hold slow %s hold fast %s" $label $name $mode \
      [slack ${mode}_slow max $endpoint] [slack ${mode}_slow min $endpoint] [slack ${mode}_fast min $endpoint]]
  }
}

# WHOLE DESIGN
# The forwarded clocks mix corners in one session, so their groups are left to sign-off.
proc worst {scene kind} {
  set worst 1e9
  foreach path [find_timing_paths -scenes $scene -path_delay $kind -group_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock in {"" NULL} || [get_name $clock] ni {mod_clk host_clk}} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

foreach mode $modes {
  foreach corner {slow fast} {
    puts [format "worst %s %s %s setup %.3f hold %.3f" $label $mode $corner \
      [worst ${mode}_$corner max] [worst ${mode}_$corner min]]
  }
}

# ELECTRICAL
# Pins over a slew, capacitance or fanout limit, except the pad pins that face the board.
foreach mode $modes {
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -scenes ${mode}_$corner -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set over {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line - pin] && ![string match pad_* $pin]} {
        lappend over $pin
      }
    }
    puts [format "electrical %s %s %s %d over %s" $label $mode $corner [llength $over] [lrange [lsort -unique $over] 0 4]]
  }
}
