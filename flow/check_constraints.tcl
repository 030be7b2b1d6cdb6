# Usage: openroad -exit flow/check_constraints.tcl, with CHECK_MODE set to flow,
# func, shift or mbist. Fails on a constraint that matches nothing and on an
# unconstrained endpoint, leaving out scan inputs that stitching will connect.

source flow/common.tcl
read_db $::out/3_1_global.odb

# UNMATCHED NAMES
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [format {
    set found [::checked_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}

set mode $::env(CHECK_MODE)
if {$mode ne "flow"} {
  set ::SIGNOFF_MODE $mode
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/layer_rc.tcl

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]

set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend forwarded [get_full_name $source]
  }
}
set open_scan 0
set unconstrained {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || $name in $forwarded} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_property $pin lib_pin_name] in {SCD SCE} && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    incr open_scan
    continue
  }
  lappend unconstrained $name
}

puts "mode $mode: [llength $unmatched] unmatched names, [llength $unconstrained] unconstrained endpoints, $open_scan unstitched scan inputs"
foreach item [lrange $unmatched 0 19] {
  puts "  unmatched: $item"
}
foreach item [lrange $unconstrained 0 19] {
  puts "  unconstrained: $item"
}
if {[llength $unmatched] > 0 || [llength $unconstrained] > 0} {
  exit 1
}
