# FLOORPLAN
# The die was fixed at RTL freeze from the netlist of that day at 52% starting utilization,
# so that later netlist changes move no pad, SRAM or strap. The core takes what the pad
# ring and an 8 um core ring leave, 3 um from the pad cells.
set die_size 2599.0
set core_box {346.56 347.76 2252.16 2249.10}
set site_width 0.48
set row_height 3.78
set track_pitch_y 0.42
set pad_depth 320.0                 ;# die edge to the inner edge of the pad cells
set pad_width 80.0

# PAD RING
# Each side is a list of segments (start and end as shares of the pad row, then
# the pads spread evenly over it). West and east run south to north, north and
# south run west to east.
proc bus {port width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names pad_${port}_$bit
  }
  return $names
}
set pads(west) [list 0.0 1.0 [concat pad_vdd_west0 pad_vss_west0 pad_adc_rst_n [bus adc_q 8] \
  pad_adc_clk [bus adc_i 8] pad_vdd_west1 pad_vss_west1]]
set pads(east) [list \
  0.0 0.5 [concat pad_mod_tx_en pad_mod_valid [lrange [bus mod_sym 8] 0 3] pad_mod_clk \
    [lrange [bus mod_sym 8] 4 7]] \
  0.5 1.0 [concat pad_vdd_east pad_vss_east [bus host_tx_data 8]]]
set pads(north) [list 0.0 1.0 [concat pad_slot_pulse pad_host_rx_valid pad_host_rx_ready \
  [lrange [bus host_rx_data 8] 0 3] pad_vdd_north pad_vss_north pad_host_clk pad_iovdd_north \
  pad_iovss_north [lrange [bus host_rx_data 8] 4 7] pad_host_tx_valid pad_host_tx_ready]]
set pads(south) [list 0.0 1.0 [concat pad_clk pad_rst_n pad_test_mode pad_scan_en [bus scan_in 2] \
  pad_vdd_south pad_vss_south pad_iovdd_south pad_iovss_south [bus scan_out 2] \
  pad_tck pad_tms pad_tdi pad_tdo pad_trst_n]]

# MACROS
set macro_halo 40.0
set edge_rows 2
set strip_gap 80.0                  ;# two halos between macros of one strip
set accum_channel 200.0             ;# search accumulator between the search pair
set framer_channel 200.0            ;# relay framer between the queue rows
set sequencer_channel 200.0         ;# slot sequencer between the south strip and the queues

# POWER GRID
set ring_width 8.0
# TopMetal2 lines over 5 um wide need 5 um between them over a run of more than 50 um
# (TM2.bR), so the rings stand 5 um apart and the span stays 23.5 um.
set ring_spacing 5.0
set ring_offset 2.5
set rail_width 0.44
set strap_pitch 60.48
set vertical_strap_width 4.0        ;# TopMetal1, stacked down to the rails
set horizontal_strap_width 6.0      ;# TopMetal2
set sram_strap_width 2.0            ;# Metal5 across the SRAM supply bars
set sram_strap_pitch 15.12

# SPARE CELLS
set spare_pitch 280.0               ;# grid pitch, at most
set spare_reach 200.0
set spare_check_step 10.0
set spare_tie sg13g2_tielo
set spare_group {
  flop0 sg13g2_dfrbpq_1 flop1 sg13g2_dfrbpq_1
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1
  mux sg13g2_mux2_1
}

# PLACEMENT
set signal_layers Metal2-Metal5
set place_density 0.60

# RESET TREE
set reset_synchronizers {*rst_sync.stage2$*}
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_fanout 8                  ;# the kit's fanout limit
set reset_slew_target 0.23          ;# slow corner, the clock trees' limit
set reset_leaf_diameter 100.0
set reset_branch_span 400.0
set reset_span_limit 800.0          ;# 1 mm spans gave 1 pF on one net, over a buf_16
set reset_repeater_distance 500.0
set reset_sizing_rounds 6

# SCAN CHAINS
set scan_strip_width 40.0
set scan_excluded {u_tap.* u_bsr.*}
set synchronizer_first_stage {_sync\.stage1(\[|\$|$)}

# CLOCK TREE
set clock_buffer sg13g2_buf_16      ;# trunk and H-tree
set trunk_step 300.0
set trunk_turn 0.2                  ;# share of the core height, above the south strip
set trunk_column 0.4                ;# share of the core width, west of the relay queues
set early_gate_sinks 256            ;# larger gates hang on the trunk
set wide_gate_span 800.0            ;# one trunk stage earlier per span
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_tree_buffer sg13g2_buf_8    ;# inner levels behind the trunk's gates and on tck
set cts_tile_tree_buffer sg13g2_buf_4 ;# inner levels below the taps
set cts_leaf_buffer sg13g2_buf_4    ;# eight flops and their wire at most
set cts_cluster_size 8              ;# the kit's fanout limit
set cts_cluster_diameter 100.0
set cts_buffer_distance 200.0
set cts_branch_distance 60.0
# The estimates with flow/layer_rc.tcl still leave the 50 worst endpoints 0.22 ns optimistic
# on average, and hold up to 0.066 ns (doc/flow.rst, estimated against extracted parasitics).
set setup_margin 0.25
set hold_margin 0.07

# LINK OUTPUTS
# Delay cells ahead of the modulator and host output pads keep their data for the board's
# hold window after the forwarded clock's edge (flow/links.tcl). The margin is on the
# placement estimate after the tree.
set link_delay_cell sg13g2_dlygate4sd3_1
set link_delay_limit 6              ;# cells on one pin
set link_hold_margin 0.3

# GLOBAL ROUTING
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50
set antenna_diode sg13g2_antennanp
set antenna_margin 20               ;# percent below the kit's ratio

# DECAP
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.105               ;# target, above the 10% minimum
set decap_minimum 0.10

# DETAILED ROUTING
set route_setup_floor -0.25         ;# worst setup slack at global route to start; post-route repair takes the rest
set antenna_rounds 3
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
