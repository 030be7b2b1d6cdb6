# Usage: openroad -exit scripts/check_clock_slew.tcl, with CHECK_DB naming the routed database,
# CHECK_CORNER slow, typ or fast, CHECK_SPEF naming that corner's parasitics if they exist, and
# SIGNOFF_MODE func, shift or mbist. CHECK_EDIT names a Tcl file applied to the database first,
# for the failing test case.

set corner $::env(CHECK_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

set failures 0
proc check {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

# LIMIT
# OpenSTA applies no clock-path limit to a propagated clock, so it is taken from the SDC's
# own line and measured here.
set channel [open $::env(SDC_FILE)]
set sdc_text [read $channel]
close $channel
set limited {}
if {[regexp {set_max_transition -clock_path ([0-9.]+) \[get_clocks \{([^\}]+)\}\]} $sdc_text -> limit limited]} {
  check 1 "clock-path transition limit $limit ns on $limited"
} else {
  check 0 "clock-path transition limit found in $::env(SDC_FILE)"
  set limit 0.0
}

# PINS
# Every input and output of the buffers, inverters, gates and muxes that carry a limited
# clock, and the clock pins of registers and SRAMs. Pads are left out, because the board
# drives them, and so are antenna diodes, whose slew is that of the pins beside them.
set pins {}
foreach cell [get_cells -hier *] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_IOPad* $master] || [string match bondpad* $master]
      || [string match sg13g2_antenna* $master]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach clock $clocks {
      if {$clock in $limited} {
        lappend pins $pin
        break
      }
    }
  }
}
set register_pins [llength [all_registers -clock_pins]]
check [expr {[llength $pins] > $register_pins}] \
  "clock tree pins found ([llength $pins], against $register_pins register clock pins)"

# Every driver on the trees must carry parasitics, or the slews would rest on pin loads alone.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] "\n"]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
  check 0 "parasitic annotation report read ([lindex $annotation 0])"
}
set tree_pins {}
foreach pin $pins {
  dict set tree_pins [get_full_name $pin] 1
}
set bare {}
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {![dict exists $tree_pins $name] || [get_nets -quiet -of_objects [get_pins $name]] in {"" NULL}} {
    continue
  }
  lappend bare $name
}
check [expr {[llength $bare] == 0}] "clock tree drivers carry parasitics ([llength $bare] without [lrange $bare 0 4])"

# SLEWS
set slews {}
set missing {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew > 1e9} {
    lappend missing [get_full_name $pin]
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  lappend slews [list $slew [get_full_name $pin] $master]
}
check [expr {[llength $missing] == 0}] "every clock tree pin has a slew ([llength $missing] without [lrange $missing 0 4])"

set slews [lsort -real -decreasing -index 0 $slews]
foreach entry [lrange $slews 0 9] {
  puts [format "slew %.3f ns %s (%s)" {*}$entry]
}
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} {
    incr over
  }
}
if {[llength $slews] == 0} {
  check 0 "clock tree pins have slews"
} else {
  lassign [lindex $slews 0] worst pin
  check [expr {$worst <= $limit}] [format "clock slew %.3f ns at %s over %d pins at %s in %s, %d over the limit (at most %.3f)" \
    $worst $pin [llength $slews] $corner $::SIGNOFF_MODE $over $limit]
}

if {$failures > 0} {
  puts "check_clock_slew: $failures failed"
  exit 1
}
puts "check_clock_slew: all passed"
