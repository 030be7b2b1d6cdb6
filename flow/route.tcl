set ::clock_tree_built 1
source flow/common.tcl
load_stage 5_2_decap.odb
source flow/antennas.tcl

# Signals route on the global route's layers, and Metal1 serves pin access only.
set_routing_layers -signal $signal_layers -clock $signal_layers

# ENTRY CHECK
# The global route stage stops on any overflow, since it never allows congestion.
# Detailed routing also waits for setup to be nearly met, because any repair
# after it costs another routing pass. Outputs timed against the forwarded clocks
# are left out of this figure, because with both corners loaded the forwarded
# clock takes the fast corner's latency against slow data (about 4 ns too
# pessimistic on mod_sym). They are judged one corner at a time in sign-off.
estimate_parasitics -global_routing
set forwarded [get_ports {mod_sym* mod_valid mod_tx_en host_tx_data* host_tx_valid host_rx_ready}]
set_false_path -setup -to $forwarded
set entry_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_path_exceptions -setup -to $forwarded
puts [format "setup at global route %.3f ns without the forwarded-clock outputs, floor %.2f ns" \
  $entry_slack $route_setup_floor]
if {$entry_slack < $route_setup_floor} {
  error "setup at global route is below the floor for detailed routing"
}

# DETAILED ROUTE
set started [clock seconds]
set route_options [list -output_drc $::out/logs/5_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
puts [format "detailed route %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

# ANTENNAS
# Each round puts diodes on the nets still in violation and routes them again.
set round 0
while {[check_antennas] > 0 && $round < $antenna_rounds} {
  incr round
  repair_antennas_on_all_nets $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_route {*}$route_options
  puts [format "antenna round %d done after %.1f min" $round [expr {([clock seconds] - $started) / 60.0}]]
}

# FILL
filler_placement $fill_masters
global_connect
check_placement

# REPORTS
puts "DETAILED ROUTE"
puts [format "routing time %.1f min, antenna rounds %d" [expr {([clock seconds] - $started) / 60.0}] $round]
check_antennas -report_file $::out/logs/5_3_route_antennas.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}
set drc_count 0
set report [open $::out/logs/5_3_route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr drc_count
  }
}
close $report
puts "routing violations $drc_count"

# SAVE
# The database is written before extraction, because extract_parasitics rewrites
# every net's wire and drops the router's patch rectangles. Without them the via
# landings break the minimum metal area (M2.d to M4.d) in the GDS.
save_stage 5_3_route.odb

# The timer sees the extracted parasitics only once they are read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::out/5_3_route.spef
read_spef $::out/5_3_route.spef
report_clock_latency -clocks clk -scenes slow
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "cells [llength [get_cells -hier *]]"
report_design_area
