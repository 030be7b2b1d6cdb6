source flow/common.tcl
load_stage 3_2_stitch.odb
source flow/sram_capture.tcl

set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# RESET TREES
source flow/reset_tree.tcl

# ELECTRICAL REPAIR
# Pads drive and take the board's loads, so their pins stay as they are. Repair
# leaves constant nets alone, so test_mode is released while its tree is built.
set_dont_touch [get_nets -of_objects [get_pins pad_*/pad]]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format summary
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -to [get_pins -hierarchical */RESET_B] -format full -fields {slew cap fanout}
report_checks -path_delay min -corner fast -to [get_pins -hierarchical */RESET_B] -format full
report_check_types -recovery -removal
reset_tree_report

# Largest load on a read-data pin, against the macro's 64 fF limit
set largest {0 none}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ A_DOUT*"] {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name [get_nets -of_objects $pin]]
  regexp {Total capacitance: ([\d.]+)} [sta::redirect_string_end] - load
  if {$load > [lindex $largest 0]} {
    set largest [list $load [get_full_name $pin]]
  }
}
puts [format "largest A_DOUT load %.1f fF on %s" [expr {[lindex $largest 0] * 1000}] [lindex $largest 1]]
report_design_area

save_stage 3_place.odb
