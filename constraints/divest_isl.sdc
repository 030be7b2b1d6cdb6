# MODE
# signoff names the mode. The flow names none and gets functional clocking with
# scan_en left free, so that repair also sees the shift paths.
set mode flow
foreach name {::SIGNOFF_MODE ::MODE} {
  if {[info exists $name]} {
    set mode [set $name]
    break
  }
}
if {$mode ni {func shift mbist flow}} {
  error "unknown mode $mode"
}

set core_period [expr {$mode eq "shift" ? 50.0 : 8.51}]
set max_crossing 8.51

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]

# SAMPLE CLOCK
create_clock -name adc_clk -period 17.02 [get_ports adc_clk]

# TEST CLOCK
create_clock -name tck -period 50.0 [get_ports tck]

# FORWARDED CLOCKS
# Each leaves on its own pad from a divider register on clk.
create_generated_clock -name mod_clk -source [get_ports clk] -divide_by 2 [get_ports mod_clk]
create_generated_clock -name host_clk -source [get_ports clk] -divide_by 4 [get_ports host_clk]

# CLOCK SLEW
# The limit on the three clock trees is set for the slow corner. The tree's
# buffers give 1.53 times their typical slew there, so 0.23 ns at slow keeps the
# register clock pins under 150 ps at typical. OpenSTA skips it on propagated
# clocks, and the flow and an own check measure it instead.
set_max_transition -clock_path 0.23 [get_clocks {clk adc_clk tck}]

# MARGINS
set_clock_uncertainty -setup 0.25 [all_clocks]
set hold_uncertainty 0.05
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional and BIST modes hold scan off. Shift mode leaves scan_en free, so
# that capture paths are timed with shift paths, and the sample domain runs on clk.
# The flow holds test_mode low, which keeps the sample domain on adc_clk.
switch $mode {
  func -
  mbist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
  }
  flow {
    set_case_analysis 0 [get_ports test_mode]
  }
}

# BIST mode holds the BIST select of every SRAM at 1. The SRAM Liberty has no arc on
# A_BIST_EN, so this disables no path: both ports of every macro stay timed in this mode.
if {$mode eq "mbist"} {
  set_case_analysis 1 [get_pins */A_BIST_EN]
}

# BOUNDARY SCAN
# EXTEST is a board-test operation, run while the core's pins are not in functional use,
# so every mode times the pads driven by the core and not by the update cells.
set_case_analysis 0 [get_pins u_tap.extest*/Q]
# SAMPLE/PRELOAD is a board-test operation too, and its snapshot of pins that are
# asynchronous to tck has no timing guarantee, so the input cells' capture is held off.
set_case_analysis 0 [get_pins u_tap.pin_capture*/Q]

# BOARD
set_input_transition 1.0 [all_inputs]
# The board's clock may have edges as fast as 0.3 ns at the pin. A fast edge shortens the
# input pad's falling delay, which launches the link outputs earlier (see LINK HOLD WINDOW).
set_input_transition -min 0.3 [get_ports clk]
set_load 5.0 [all_outputs]

# CONVERTER
# In shift mode the sample registers run on clk, and the tester drives the
# converter pins against it.
set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set adc_reference [expr {$mode eq "shift" ? "clk" : "adc_clk"}]
set_input_delay -clock $adc_reference -max 7.5 $adc_inputs
set_input_delay -clock $adc_reference -min 0.0 $adc_inputs

# LINK HOLD WINDOW
# The board is told that the modulator and host outputs stay valid for 3.7 ns after
# each rising edge of their forwarded clock at the pins, so the far end's hold check
# is a minimum output delay of minus that window. The outputs leave on the falling edge
# of clk, so a high time of 48% instead of 50% brings them earlier by 2% of the period,
# which is added to their hold uncertainty.
set link_hold_window 3.7
set link_hold_uncertainty [expr {$hold_uncertainty + 0.02 * $core_period}]
set_clock_uncertainty -hold $link_hold_uncertainty -fall_from [get_clocks clk] \
  -rise_to [get_clocks {mod_clk host_clk}]

# MODULATOR
set mod_outputs [get_ports {mod_sym[*] mod_valid mod_tx_en}]
set_output_delay -clock mod_clk -max 8.0 $mod_outputs
set_output_delay -clock mod_clk -min [expr {-$link_hold_window}] $mod_outputs

# The modulator pins are launched by falling-edge flops half a core cycle after each
# rising edge of mod_clk, and they hold until the same point of the next mod_clk period
# (assertion mod_on_enable). Setup is therefore checked from that falling edge to the
# next rise of mod_clk, one and a half core cycles later, and hold against the rise half
# a cycle before it.
set_multicycle_path 2 -setup -start -from [get_clocks clk] -to [get_clocks mod_clk]
set_multicycle_path 1 -hold -start -from [get_clocks clk] -to [get_clocks mod_clk]

# HOST LINKS
set host_inputs [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_data[*] host_tx_valid}]
set_input_delay -clock host_clk -max 15.0 $host_inputs
set_input_delay -clock host_clk -min 0.0 $host_inputs
set_output_delay -clock host_clk -max 14.0 $host_outputs
set_output_delay -clock host_clk -min [expr {-$link_hold_window}] $host_outputs

# The host link pins are launched by falling-edge flops half a core cycle after each
# rising edge of host_clk and hold for a whole host_clk period (assertions tx_on_enable
# and rx_on_enable). Setup runs from that falling edge to the next rise, three and a half
# core cycles later, and hold is checked against the rise half a cycle before it. The
# inputs reach only flops that load on the core edge on which host_clk rises, four core
# cycles after the last one (assertion rx_on_enable).
set_multicycle_path 4 -setup -start -from [get_clocks clk] -to [get_clocks host_clk]
set_multicycle_path 3 -hold -start -from [get_clocks clk] -to [get_clocks host_clk]
set_multicycle_path 4 -setup -end -from [get_clocks host_clk] -to [get_clocks clk]
set_multicycle_path 3 -hold -end -from [get_clocks host_clk] -to [get_clocks clk]

# TAP
set_input_delay -clock tck -max 20.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 15.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# SCAN
set_input_delay -clock clk -max 20.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

if {$mode in {func mbist}} {
  # scan_en is held at 0 here, so every chain head's scan mux selects D and scan_in
  # reaches no register. The kit's scan flops check setup on SCD whatever SCE holds,
  # so the case analysis alone leaves this path timed at the core period. Only setup
  # is cut, and the hold check at SCD stays.
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

if {$mode eq "flow"} {
  # The flow runs clk at its functional period, where the 20 ns scan input budget
  # cannot fit; six core periods stand in for the 50 ns shift period.
  set_multicycle_path 6 -setup -from [get_ports {scan_in[*]}]
  set_multicycle_path 5 -hold -from [get_ports {scan_in[*]}]
}

# ASYNCHRONOUS INPUTS
# Resets and the slot pulse enter through synchronizers. Each gets an arrival at
# an edge of its own domain only so that its paths are seen. A bound of one core
# period stands in for their setup check, and they have no hold requirement.
set_input_delay 0.0 -clock clk [get_ports {rst_n slot_pulse}]
set_input_delay 0.0 -clock $adc_reference [get_ports adc_rst_n]
set_input_delay 0.0 -clock tck [get_ports trst_n]
set async_inputs [get_ports {rst_n adc_rst_n trst_n slot_pulse}]
set_max_delay $max_crossing -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

if {$mode in {shift flow}} {
  # The tester sets scan_en well ahead of the clock, so it is bounded like a reset.
  set_input_delay 0.0 -clock clk [get_ports scan_en]
  set_max_delay $max_crossing -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# CLOCK DOMAIN CROSSINGS
# adc_clk and tck are asynchronous to clk and to each other. Every crossing goes
# through a synchronizer or a Gray-coded or held word, so it is bounded to one
# core period and has no hold requirement.
set domains [list [get_clocks {clk mod_clk host_clk}] [get_clocks adc_clk] [get_clocks tck]]
foreach launch $domains {
  foreach capture $domains {
    if {$launch eq $capture} {
      continue
    }
    set_max_delay $max_crossing -ignore_clock_latency -from $launch -to $capture
    set_false_path -hold -from $launch -to $capture
  }
}
