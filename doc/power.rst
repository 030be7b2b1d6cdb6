Power
=====

Power of release 1.1
--------------------

The figures below are those of the sign-off power analysis in run 013 on the 1.1 final database, at the typical corner (1.20 V, 25 C) with the typical SPEF. Switching activity is that of the peak workload slot of the testbench's ``+test=workload`` run, which starts at 1,349,439 ns and ends at 2,733,897 ns (the ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` lines). The inputs are the sign-off folder's ``power/instances.tsv``, ``activity/activity.tcl``, ``layout/final.odb`` and ``parasitics/typ_1p20V_25C.spef``. Every table is written again by::

  python3 scripts/power_banks.py --signoff build/signoff/divest_isl --simulate

with ``PLATFORM_DIR`` and ``TYP_LIB_FILES`` set as the Makefile exports them. It leaves the tables in ``build/power_banks/tables.rst``. The script fails when the groups do not add up to the sign-off total of 87.32 mW, when the workload run fails, or when its peak slot is not the window of the activity file.

Groups
~~~~~~

The clock tree is every cell reached from the outputs of the ``clk``, ``adc_clk`` and ``tck`` pads through buffers, inverters, the five clock gates and the sample clock mux, stopping at register and SRAM clock pins. It holds 2,551 cells. The three clock input pads are counted with the pads.

============================  ======  ========  =========  =======  ======  =====
group                         cells   internal  switching  leakage  total   %
============================  ======  ========  =========  =======  ======  =====
clock tree                    2551    18.642    13.249     0.002    31.893  36.5
sequential                    9000    41.880    1.039      0.006    42.925  49.2
combinational                 49407   1.705     3.709      0.007    5.421   6.2
pads                          78      1.680     5.376      0.000    7.057   8.1
SRAMs                         10      0.016     0.000      0.002    0.019   0.0
fill, decap, tie and antenna  101400  0.000     0.000      0.007    0.007   0.0
total                         162446  63.924    23.373     0.024    87.321  100.0
============================  ======  ========  =========  =======  ======  =====

Almost all of the register power is internal power of the flops. Their clock pin energy depends on the flop's state, so the part due to data cannot be split off: the 3,475 flops on the full-rate ``clk`` whose D and Q never toggle in the window draw 5.09 uW each on average, more than the 4.62 uW of those whose data toggles. We therefore take the whole internal power of a flop as its clock pin power below.

=========  =====  ========  =========  =======  ======
cell       cells  internal  switching  leakage  total
=========  =====  ========  =========  =======  ======
sdfrbpq_1  8813   41.726    1.020      0.006    42.753
sdfrbpq_2  31     0.154     0.018      0.000    0.172
dfrbpq_1   156    0.000     0.000      0.000    0.000
=========  =====  ========  =========  =======  ======

Clock tree by level
~~~~~~~~~~~~~~~~~~~

The levels follow the structure that ``make cts`` builds:

- trunk: ``clk_trunk_*``, ``clk_repeater*`` and ``clk_slew_*``
- falling-edge branch: ``clk_fall*`` and the inverters below them
- H-tree: ``clk_htree_root`` and ``clk_h1`` to ``clk_h4``
- tree builder levels below the taps on ``clk``, counted from the tap, and its leaves (a buffer whose net drives only register or SRAM clock pins and dummy loads)
- gated trees behind the two search group gates, the tracking channel gate and the framer's ``current_clk`` and ``next_clk`` gates
- balance buffers (``clk_balance_*``), dummy loads (``clkload*``), and the ``tck`` and sample clock trees

===================  =====  ================================================  ========  =========  ======  =====
level                cells  cell types                                        internal  switching  total   %
===================  =====  ================================================  ========  =========  ======  =====
trunk                18     18 buf_16                                         0.307     0.156      0.463   1.5
falling-edge branch  38     20 inv_1, 18 buf_16                               0.316     0.189      0.505   1.6
H-tree               36     36 buf_16                                         0.616     0.408      1.024   3.2
builder depth 1      57     57 buf_8                                          0.496     0.369      0.865   2.7
builder depth 2      56     56 buf_8                                          0.484     0.281      0.765   2.4
builder depth 3      68     68 buf_8                                          0.587     0.306      0.892   2.8
builder depth 4      103    103 buf_8                                         0.891     0.528      1.419   4.5
builder depth 5      114    114 buf_8                                         0.996     0.882      1.879   5.9
builder depth 6      98     98 buf_8                                          0.848     0.512      1.360   4.3
builder depth 7      1      1 buf_8                                           0.009     0.016      0.025   0.1
builder leaves       687    687 buf_8                                         5.944     4.384      10.329  32.4
balance buffers      150    150 buf_8                                         1.212     0.670      1.883   5.9
clock gates and mux  6      5 slgcp_1, 1 mux2_2                               0.015     0.005      0.020   0.1
dummy loads          226    98 inv_1, 58 buf_8, 43 inv_4, 16 inv_2, 11 buf_2  0.571     0.000      0.571   1.8
gated trees          700    699 buf_8, 1 buf_16                               4.877     4.271      9.148   28.7
sample clock tree    65     63 buf_8, 2 buf_16                                0.289     0.134      0.422   1.3
tck tree             128    73 buf_8, 29 inv_1, 26 buf_16                     0.186     0.137      0.323   1.0
total                2551                                                     18.642    13.249     31.893  100.0
===================  =====  ================================================  ========  =========  ======  =====

The leaves of the tree builder and the gated trees together draw 19.48 mW, 61% of the clock tree, while the trunk, its falling-edge branch and the H-tree draw 1.99 mW. The leaf nets are full: most carry five to eight sinks, against the builder's limit of eight. A leaf net carries about 16 fF of wire and 21 fF to 23 fF of clock pins. The dummy loads draw internal power only, because their outputs are open.

===================  ====  =====  ====  ===  ==  =  ===  ===  ====  =====  ===  ====  ====  ======
driver level         nets  sinks  mean  max  1   2  3-4  5-8  9-12  13-16  >16  wire  pins  power
===================  ====  =====  ====  ===  ==  =  ===  ===  ====  =====  ===  ====  ====  ======
trunk                1     1      1.0   1    1   0  0    0    0     0      0    1.0   3.0   0.017
falling-edge branch  20    20     1.0   1    20  0  0    0    0     0      0    0.9   3.0   0.021
builder leaves       687   4798   7.0   8    1   5  84   597  0     0      0    16.3  21.4  10.329
balance buffers      71    466    6.6   8    3   2  10   56   0     0      0    13.7  20.7  0.948
gated trees          438   3231   7.4   8    0   9  46   383  0     0      0    16.5  22.8  5.564
sample clock tree    32    156    4.9   5    0   0  4    28   0     0      0    8.6   14.9  0.202
tck tree             43    100    2.3   6    29  1  1    12   0     0      0    9.5   7.1   0.050
===================  ====  =====  ====  ===  ==  =  ===  ===  ====  =====  ===  ====  ====  ======

Register banks
~~~~~~~~~~~~~~

Flops are grouped by the register name in their instance name, without the bit index. A bank has a load condition where synthesis mapped its bits to ``$_DFFE_`` flops. The leaf share is the power of the cell that drives each flop's clock net, divided among the net's sinks, and it is given as a share of the 17.13 mW drawn by all leaf drivers. The sequential total is 42.93 mW.

The duty columns give the change duty of each bank: the share of its clock cycles in which any bit takes a new value, in the peak slot and over the whole workload run. It is a lower bound of the load duty, because a load of an equal value is not seen. It was counted on the RTL in the testbench's ``+test=workload`` run, compiled with Verilator 5.046 into the build folder together with ``scripts/bank_duty.sv``. The script binds one counter of that module to each bank, which samples the bank on the falling edge of its clock (``clk`` also for banks behind a gate). The run passed and printed the same peak slot as the activity file. It simulated 5.0 ms in 7.2 s after 26.4 s of compilation.

As a check, every bank's duty in the peak slot lies between the toggle rate of its busiest bit and the sum of its bits' toggle rates in the netlist activity, each per clock cycle.

================================================  ==========  =====  ======  ===============================  ========  =========  =======  =====  =======  =====  =========
register                                          unit        width  load    clock                            internal  switching  of seq.  leaf   of leaf  peak   whole run
================================================  ==========  =====  ======  ===============================  ========  =========  =======  =====  =======  =====  =========
u_host_if.u_tx.fifo_mem                           host_if     128    yes     clk                              0.536     0.000      1.2      0.328  1.9      0.006  0.004
u_slot_seq.sched_sram0.wdata_q                    slot_seq    64     no      clk                              0.333     0.000      0.8      0.167  1.0      0.000  0.000
u_rng_time.rec_sram0.dout_q                       rng_time    64     no      clk                              0.329     0.000      0.8      0.153  0.9      0.000  0.000
u_slot_seq.sched_sram0.dout_q                     slot_seq    64     no      clk                              0.328     0.000      0.8      0.185  1.1      0.000  0.000
u_rng_time.sum_a                                  rng_time    64     yes     clk                              0.326     0.000      0.8      0.136  0.8      0.000  0.000
u_slot_seq.sched_sram1.wdata_q                    slot_seq    64     no      clk                              0.325     0.000      0.8      0.140  0.8      0.000  0.000
u_srch_accum.reg_rdata                            srch_accum  64     no      clk                              0.325     0.000      0.8      0.125  0.7      0.000  0.000
u_seq_stage.reg_wdata                             bus_stage   64     yes     clk                              0.324     0.000      0.8      0.122  0.7      0.000  0.000
u_slot_seq.reg_rdata                              slot_seq    64     no      clk                              0.324     0.000      0.8      0.125  0.7      0.000  0.000
u_relay.reg_rdata                                 relay       64     no      clk                              0.324     0.000      0.8      0.121  0.7      0.000  0.000
u_rng_time.rec_sram1.dout_q                       rng_time    64     no      clk                              0.324     0.000      0.8      0.153  0.9      0.000  0.000
u_host_if.reg_wdata                               host_if     64     yes     clk                              0.324     0.000      0.8      0.123  0.7      0.000  0.000
u_relay.abort_count                               relay       64     yes     clk                              0.324     0.000      0.8      0.124  0.7      0.000  0.000
u_host_if.scratch_q                               host_if     64     yes     clk                              0.324     0.000      0.8      0.124  0.7      0.000  0.000
u_rng_time.sum_b                                  rng_time    64     yes     clk                              0.324     0.000      0.8      0.145  0.8      0.000  0.000
u_host_if.data_q                                  host_if     64     no      clk                              0.315     0.000      0.7      0.124  0.7      0.000  0.002
u_rng_time.rec_sram0.wdata_q                      rng_time    64     no      clk                              0.310     0.000      0.7      0.145  0.8      0.000  0.000
u_relay.drop_count                                relay       64     yes     clk                              0.304     0.000      0.7      0.123  0.7      0.001  0.000
u_smp_port.fifo_mem                               smp_port    128    yes     sample                           0.281     0.005      0.7      0.165  1.0      1.000  1.000
u_rng_time.rec_sram1.wdata_q                      rng_time    64     no      clk                              0.275     0.000      0.6      0.151  0.9      0.000  0.000
u_srch_bank.g_group[0].g_lane[7].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[0].u_gate    0.271     0.000      0.6      0.103  0.6      0.002  0.001
u_srch_bank.g_group[1].g_lane[4].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[1].u_gate    0.271     0.000      0.6      0.097  0.6      0.001  0.001
u_srch_bank.g_group[1].g_lane[2].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[1].u_gate    0.270     0.000      0.6      0.095  0.6      0.001  0.001
u_srch_bank.g_group[1].g_lane[3].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[1].u_gate    0.270     0.000      0.6      0.094  0.6      0.001  0.001
u_srch_bank.g_group[1].g_lane[1].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[1].u_gate    0.269     0.000      0.6      0.093  0.5      0.002  0.001
u_srch_bank.g_group[0].g_lane[6].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[0].u_gate    0.269     0.000      0.6      0.093  0.5      0.002  0.001
u_srch_bank.g_group[0].g_lane[4].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[0].u_gate    0.267     0.000      0.6      0.097  0.6      0.003  0.001
u_srch_bank.g_group[0].g_lane[5].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[0].u_gate    0.265     0.000      0.6      0.099  0.6      0.002  0.001
u_srch_bank.g_group[1].g_lane[0].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[1].u_gate    0.264     0.000      0.6      0.102  0.6      0.002  0.001
u_srch_bank.g_group[0].g_lane[3].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[0].u_gate    0.264     0.000      0.6      0.091  0.5      0.003  0.002
u_srch_bank.g_group[0].g_lane[2].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[0].u_gate    0.264     0.000      0.6      0.093  0.5      0.003  0.002
u_srch_bank.g_group[1].g_lane[7].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[1].u_gate    0.262     0.000      0.6      0.094  0.5      0.000  0.000
u_srch_bank.g_group[1].g_lane[5].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[1].u_gate    0.262     0.000      0.6      0.095  0.6      0.001  0.000
u_srch_bank.g_group[0].g_lane[1].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[0].u_gate    0.261     0.000      0.6      0.091  0.5      0.003  0.002
u_srch_bank.g_group[1].g_lane[6].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[1].u_gate    0.259     0.000      0.6      0.094  0.5      0.001  0.000
u_rng_time.time_prev                              rng_time    48     no      clk                              0.233     0.022      0.6      0.092  0.5      1.000  1.000
u_srch_accum.u_code.shadow_word                   srch_accum  64     yes     clk                              0.255     0.000      0.6      0.133  0.8      0.000  0.000
u_srch_accum.u_code.feed_word                     srch_accum  64     yes     clk                              0.254     0.000      0.6      0.136  0.8      0.003  0.002
u_rng_stage.reg_wdata                             bus_stage   49     yes     clk                              0.253     0.000      0.6      0.095  0.6      0.000  0.000
u_trk_chan.word_next                              trk_chan    64     yes     u_trk_chan.u_clk_gate            0.252     0.000      0.6      0.176  1.0      0.004  0.003
u_slot_seq.sched_sram1.dout_q                     slot_seq    64     no      clk                              0.251     0.001      0.6      0.143  0.8      0.011  0.008
u_trk_chan.word_current                           trk_chan    64     yes     u_trk_chan.u_clk_gate            0.251     0.000      0.6      0.138  0.8      0.004  0.003
u_slot_seq.start_time                             slot_seq    48     yes     clk                              0.244     0.000      0.6      0.100  0.6      0.000  0.000
u_srch_accum.t_start                              srch_accum  48     yes     clk                              0.244     0.000      0.6      0.093  0.5      0.000  0.000
u_rng_time.align_value                            rng_time    48     yes     clk                              0.243     0.000      0.6      0.094  0.6      0.000  0.000
u_smp_port.capture_tag                            smp_port    48     yes     clk                              0.243     0.000      0.6      0.098  0.6      0.000  0.000
u_rng_time.pulse_time                             rng_time    48     yes     clk                              0.243     0.000      0.6      0.112  0.7      0.000  0.000
u_rng_time.peer_tx_time                           rng_time    48     yes     clk                              0.243     0.000      0.6      0.097  0.6      0.000  0.000
u_rng_time.peer_trk_time                          rng_time    48     yes     clk                              0.243     0.000      0.6      0.097  0.6      0.000  0.000
u_relay.read_count                                relay       48     yes     clk                              0.242     0.000      0.6      0.096  0.6      0.000  0.000
u_trk_chan.first_time                             trk_chan    48     yes     u_trk_chan.u_clk_gate            0.239     0.000      0.6      0.123  0.7      0.000  0.000
u_relay.write_count                               relay       48     yes     clk                              0.236     0.000      0.5      0.097  0.6      0.000  0.000
u_srch_accum.t_lastwr                             srch_accum  48     yes     clk                              0.234     0.000      0.5      0.092  0.5      0.000  0.000
u_rng_time.trk_time                               rng_time    48     yes     clk                              0.229     0.000      0.5      0.095  0.6      0.000  0.000
u_rng_time.tx_time                                rng_time    48     yes     clk                              0.227     0.000      0.5      0.096  0.6      0.000  0.000
u_srch_accum.t_done                               srch_accum  48     yes     clk                              0.225     0.000      0.5      0.093  0.5      0.006  0.003
u_relay.room                                      relay       48     no      clk                              0.222     0.000      0.5      0.090  0.5      0.000  0.000
u_relay.level                                     relay       44     no      clk                              0.214     0.000      0.5      0.083  0.5      0.000  0.000
u_srch_bank.g_group[0].g_lane[0].u_lane.dump_out  srch_bank   60     yes     u_srch_bank.g_group[0].u_gate    0.204     0.000      0.5      0.093  0.5      0.003  0.002
u_trk_chan.carrier_nco                            trk_chan    32     yes     u_trk_chan.u_clk_gate            0.157     0.025      0.4      0.065  0.4      0.500  0.367
u_trk_chan.u_corr.sum_late_b                      trk_chan    22     yes     u_trk_chan.u_clk_gate            0.165     0.014      0.4      0.054  0.3      1.000  0.734
u_trk_stage.reg_wdata                             bus_stage   35     yes     clk                              0.177     0.000      0.4      0.070  0.4      0.000  0.000
u_trk_chan.u_corr.sum_prompt_a                    trk_chan    22     yes     u_trk_chan.u_clk_gate            0.164     0.012      0.4      0.049  0.3      1.000  0.734
u_trk_chan.u_corr.sum_prompt_b                    trk_chan    22     yes     u_trk_chan.u_clk_gate            0.164     0.013      0.4      0.049  0.3      1.000  0.734
u_trk_chan.u_corr.sum_early_b                     trk_chan    22     yes     u_trk_chan.u_clk_gate            0.163     0.012      0.4      0.043  0.3      1.000  0.734
u_trk_chan.u_corr.sum_early_a                     trk_chan    22     yes     u_trk_chan.u_clk_gate            0.162     0.011      0.4      0.044  0.3      1.000  0.734
u_trk_chan.u_corr.sum_late_a                      trk_chan    22     yes     u_trk_chan.u_clk_gate            0.159     0.012      0.4      0.045  0.3      1.000  0.734
u_srch_accum.srch_sram1.dout_q                    srch_accum  32     no      clk                              0.165     0.000      0.4      0.101  0.6      0.000  0.000
u_srch_accum.nco_freq                             srch_accum  32     yes     clk                              0.165     0.000      0.4      0.069  0.4      0.000  0.000
u_srch_nco.phase                                  srch_nco    32     yes     clk                              0.156     0.007      0.4      0.066  0.4      0.500  0.487
u_relay.rq_sram0.dout_q                           relay       32     no      clk                              0.163     0.000      0.4      0.070  0.4      0.000  0.000
u_srch_accum.step                                 srch_accum  32     yes     clk                              0.163     0.000      0.4      0.065  0.4      0.000  0.000
u_srch_accum.addend                               srch_accum  32     no      clk                              0.162     0.000      0.4      0.083  0.5      0.000  0.000
u_srch_accum.srch_sram0.dout_q                    srch_accum  32     no      clk                              0.162     0.000      0.4      0.072  0.4      0.000  0.000
u_relay.rq_sram3.dout_q                           relay       32     no      clk                              0.162     0.000      0.4      0.069  0.4      0.000  0.000
u_srch_stage.reg_wdata                            bus_stage   32     yes     clk                              0.162     0.000      0.4      0.062  0.4      0.000  0.000
u_relay.rq_sram1.dout_q                           relay       32     no      clk                              0.162     0.000      0.4      0.067  0.4      0.000  0.000
u_relay.rq_sram2.dout_q                           relay       32     no      clk                              0.162     0.000      0.4      0.071  0.4      0.000  0.000
u_trk_chan.u_loop.alu_right                       trk_chan    32     no      u_trk_chan.u_clk_gate            0.161     0.000      0.4      0.058  0.3      0.007  0.005
u_srch_accum.ho_freq                              srch_accum  32     yes     clk                              0.159     0.000      0.4      0.060  0.4      0.000  0.000
u_trk_chan.chip_fraction                          trk_chan    32     yes     u_trk_chan.u_clk_gate            0.148     0.010      0.4      0.081  0.5      0.500  0.367
u_srch_accum.peak_value                           srch_accum  32     yes     clk                              0.156     0.000      0.4      0.062  0.4      0.000  0.000
u_relay.tail_word                                 relay       32     yes     clk                              0.155     0.000      0.4      0.066  0.4      0.037  0.010
u_relay.rq_sram2.wdata_q                          relay       32     no      clk                              0.155     0.000      0.4      0.064  0.4      0.074  0.020
u_relay.rq_sram0.wdata_q                          relay       32     no      clk                              0.154     0.000      0.4      0.063  0.4      0.074  0.020
u_relay.rq_sram1.wdata_q                          relay       32     no      clk                              0.154     0.000      0.4      0.064  0.4      0.074  0.020
u_relay.rq_sram3.wdata_q                          relay       32     no      clk                              0.154     0.000      0.4      0.067  0.4      0.074  0.020
u_trk_chan.u_loop.carrier_freq                    trk_chan    32     yes     u_trk_chan.u_clk_gate            0.154     0.000      0.4      0.064  0.4      0.000  0.000
u_trk_chan.carrier_step                           trk_chan    32     yes     u_trk_chan.u_clk_gate            0.154     0.000      0.4      0.063  0.4      0.001  0.001
u_trk_chan.code_step                              trk_chan    32     yes     u_trk_chan.u_clk_gate            0.151     0.000      0.4      0.064  0.4      0.001  0.001
u_trk_chan.u_loop.code_rate                       trk_chan    32     yes     u_trk_chan.u_clk_gate            0.150     0.000      0.4      0.064  0.4      0.000  0.000
u_srch_accum.total                                srch_accum  33     no      clk                              0.150     0.000      0.3      0.074  0.4      0.008  0.004
u_srch_bank.line                                  srch_bank   32     yes     clk                              0.146     0.003      0.3      0.094  0.5      0.201  0.114
u_srch_accum.commit_sum                           srch_accum  32     no      clk                              0.146     0.000      0.3      0.059  0.3      0.008  0.004
u_srch_accum.srch_sram1.wdata_q                   srch_accum  32     no      clk                              0.145     0.000      0.3      0.085  0.5      0.008  0.004
u_srch_accum.srch_sram0.wdata_q                   srch_accum  32     no      clk                              0.145     0.000      0.3      0.069  0.4      0.008  0.004
u_trk_chan.u_loop.operand                         trk_chan    32     yes     u_trk_chan.u_clk_gate            0.143     0.000      0.3      0.066  0.4      0.001  0.001
u_trk_chan.u_loop.alu_left                        trk_chan    32     no      u_trk_chan.u_clk_gate            0.140     0.000      0.3      0.058  0.3      0.034  0.024
u_trk_chan.u_loop.acc                             trk_chan    32     yes     u_trk_chan.u_clk_gate            0.139     0.000      0.3      0.067  0.4      0.029  0.020
u_srch_bank.shadow                                srch_bank   32     yes     clk                              0.132     0.000      0.3      0.094  0.5      0.006  0.004
u_trk_chan.carrier_phase                          trk_chan    32     yes     u_trk_chan.u_clk_gate            0.130     0.000      0.3      0.067  0.4      0.000  0.000
u_srch_accum.u_energy.square_q                    srch_accum  27     no      clk                              0.125     0.001      0.3      0.072  0.4      0.008  0.004
u_trk_chan.u_loop.sum_q                           trk_chan    29     yes     u_trk_chan.u_clk_gate            0.125     0.000      0.3      0.059  0.3      0.000  0.000
u_rng_time.time_low                               rng_time    24     no      clk                              0.109     0.015      0.3      0.046  0.3      1.000  1.000
u_trk_chan.u_loop.sum_i                           trk_chan    29     yes     u_trk_chan.u_clk_gate            0.123     0.000      0.3      0.062  0.4      0.000  0.000
u_srch_accum.u_energy.square_i                    srch_accum  27     no      clk                              0.122     0.000      0.3      0.074  0.4      0.008  0.004
u_rng_time.time_high                              rng_time    24     yes     clk                              0.122     0.000      0.3      0.048  0.3      0.000  0.000
u_trk_chan.code_phase                             trk_chan    26     yes     u_trk_chan.u_clk_gate            0.117     0.000      0.3      0.075  0.4      0.000  0.000
u_srch_bank.g_group[1].g_lane[6].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.098     0.014      0.3      0.025  0.1      0.802  0.455
u_srch_bank.g_group[0].g_lane[2].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.097     0.014      0.3      0.025  0.1      0.799  0.454
u_srch_bank.g_group[1].g_lane[3].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.096     0.014      0.3      0.025  0.1      0.802  0.455
u_srch_bank.g_group[0].g_lane[1].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.097     0.013      0.3      0.024  0.1      0.800  0.454
u_srch_bank.g_group[1].g_lane[6].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.095     0.015      0.3      0.027  0.2      0.800  0.454
u_srch_bank.g_group[1].g_lane[2].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.096     0.013      0.3      0.025  0.1      0.799  0.454
u_srch_bank.g_group[1].g_lane[1].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.095     0.014      0.3      0.025  0.1      0.800  0.454
u_srch_bank.g_group[0].g_lane[3].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.093     0.015      0.3      0.025  0.1      0.799  0.453
u_srch_bank.g_group[0].g_lane[6].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.100     0.008      0.3      0.026  0.2      0.800  0.454
u_srch_bank.g_group[1].g_lane[7].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.097     0.011      0.3      0.025  0.1      0.801  0.454
u_srch_bank.g_group[1].g_lane[5].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.094     0.013      0.2      0.025  0.1      0.798  0.453
u_srch_bank.g_group[0].g_lane[7].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.095     0.012      0.2      0.024  0.1      0.800  0.454
u_srch_bank.g_group[1].g_lane[1].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.095     0.012      0.2      0.025  0.1      0.799  0.453
u_srch_bank.g_group[0].g_lane[2].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.094     0.013      0.2      0.025  0.1      0.798  0.453
u_srch_bank.g_group[0].g_lane[5].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.095     0.012      0.2      0.024  0.1      0.799  0.454
u_srch_bank.g_group[0].g_lane[6].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.094     0.013      0.2      0.025  0.1      0.798  0.453
u_srch_bank.g_group[1].g_lane[4].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.093     0.013      0.2      0.025  0.1      0.799  0.453
u_srch_bank.g_group[1].g_lane[2].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.094     0.012      0.2      0.027  0.2      0.800  0.454
u_srch_bank.g_group[0].g_lane[1].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.098     0.008      0.2      0.024  0.1      0.800  0.454
u_srch_bank.g_group[0].g_lane[4].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.093     0.012      0.2      0.025  0.1      0.799  0.453
u_srch_bank.g_group[0].g_lane[6].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.092     0.014      0.2      0.025  0.1      0.800  0.454
u_srch_bank.g_group[0].g_lane[1].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.093     0.012      0.2      0.025  0.1      0.800  0.454
u_srch_bank.g_group[1].g_lane[7].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.094     0.011      0.2      0.026  0.2      0.801  0.454
u_srch_bank.g_group[0].g_lane[2].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.097     0.007      0.2      0.025  0.1      0.799  0.454
u_srch_bank.g_group[1].g_lane[0].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.092     0.013      0.2      0.025  0.1      0.801  0.454
u_srch_bank.g_group[1].g_lane[6].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.092     0.012      0.2      0.026  0.2      0.800  0.454
u_srch_bank.g_group[1].g_lane[3].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.096     0.009      0.2      0.025  0.1      0.802  0.455
u_srch_bank.g_group[0].g_lane[4].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.093     0.011      0.2      0.026  0.2      0.799  0.453
u_srch_bank.g_group[1].g_lane[5].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.096     0.008      0.2      0.025  0.1      0.799  0.453
u_srch_bank.g_group[1].g_lane[5].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.091     0.013      0.2      0.031  0.2      0.799  0.453
u_srch_bank.g_group[1].g_lane[6].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.096     0.007      0.2      0.025  0.1      0.802  0.455
u_srch_bank.g_group[0].g_lane[3].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.094     0.009      0.2      0.025  0.1      0.799  0.453
u_srch_bank.g_group[0].g_lane[0].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.091     0.012      0.2      0.025  0.1      0.799  0.454
u_srch_bank.g_group[1].g_lane[2].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.096     0.007      0.2      0.025  0.1      0.800  0.454
u_srch_bank.g_group[0].g_lane[7].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.095     0.008      0.2      0.026  0.2      0.799  0.453
u_trk_chan.u_loop.early_envelope                  trk_chan    24     yes     u_trk_chan.u_clk_gate            0.102     0.000      0.2      0.046  0.3      0.000  0.000
u_srch_bank.g_group[1].g_lane[4].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.094     0.008      0.2      0.025  0.1      0.799  0.453
u_srch_bank.g_group[0].g_lane[1].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.095     0.007      0.2      0.025  0.1      0.800  0.454
u_srch_bank.g_group[0].g_lane[3].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.089     0.012      0.2      0.025  0.1      0.798  0.453
u_srch_bank.g_group[1].g_lane[5].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.094     0.007      0.2      0.025  0.1      0.798  0.453
u_srch_bank.g_group[1].g_lane[3].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.089     0.012      0.2      0.025  0.1      0.797  0.452
u_srch_bank.g_group[1].g_lane[4].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.089     0.011      0.2      0.026  0.2      0.798  0.453
u_srch_bank.g_group[1].g_lane[7].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.088     0.012      0.2      0.026  0.1      0.799  0.453
u_srch_bank.g_group[0].g_lane[7].u_lane.tail_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.087     0.013      0.2      0.027  0.2      0.799  0.453
u_srch_bank.g_group[0].g_lane[3].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.092     0.008      0.2      0.025  0.1      0.798  0.453
u_srch_bank.g_group[0].g_lane[7].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.093     0.008      0.2      0.024  0.1      0.800  0.454
u_srch_bank.g_group[1].g_lane[0].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.092     0.008      0.2      0.025  0.1      0.801  0.454
u_srch_bank.g_group[0].g_lane[0].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.089     0.010      0.2      0.025  0.1      0.798  0.453
u_srch_bank.g_group[1].g_lane[2].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.093     0.007      0.2      0.025  0.1      0.799  0.454
u_srch_bank.g_group[0].g_lane[5].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.093     0.006      0.2      0.024  0.1      0.799  0.454
u_srch_bank.g_group[1].g_lane[0].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.088     0.011      0.2      0.025  0.1      0.800  0.454
u_srch_bank.g_group[0].g_lane[2].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.092     0.007      0.2      0.025  0.1      0.798  0.453
u_srch_bank.g_group[1].g_lane[1].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.093     0.006      0.2      0.024  0.1      0.799  0.453
u_srch_bank.g_group[1].g_lane[7].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.091     0.008      0.2      0.025  0.1      0.799  0.453
u_srch_bank.g_group[0].g_lane[5].u_lane.tail_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.087     0.011      0.2      0.028  0.2      0.797  0.453
u_srch_bank.g_group[1].g_lane[4].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.092     0.007      0.2      0.026  0.2      0.798  0.453
u_srch_bank.g_group[0].g_lane[6].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.091     0.007      0.2      0.025  0.1      0.798  0.453
u_srch_bank.g_group[1].g_lane[1].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.091     0.006      0.2      0.025  0.1      0.800  0.454
u_trk_chan.dither                                 trk_chan    16     yes     u_trk_chan.u_clk_gate            0.088     0.009      0.2      0.036  0.2      0.500  0.367
u_srch_bank.g_group[0].g_lane[4].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.090     0.006      0.2      0.028  0.2      0.799  0.453
u_srch_bank.g_group[0].g_lane[0].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.089     0.007      0.2      0.025  0.1      0.799  0.454
u_srch_bank.g_group[0].g_lane[4].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.088     0.007      0.2      0.025  0.1      0.799  0.453
u_srch_bank.g_group[1].g_lane[3].u_lane.head_i    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.089     0.006      0.2      0.025  0.1      0.797  0.452
u_trk_chan.u_corr.dump_late_i                     trk_chan    22     yes     u_trk_chan.u_clk_gate            0.095     0.000      0.2      0.042  0.2      0.000  0.000
u_srch_bank.g_group[1].g_lane[0].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[1].u_gate    0.088     0.006      0.2      0.025  0.1      0.800  0.454
u_trk_chan.u_corr.dump_early_i                    trk_chan    22     yes     u_trk_chan.u_clk_gate            0.094     0.000      0.2      0.046  0.3      0.000  0.000
u_trk_chan.u_corr.dump_prompt_i                   trk_chan    22     yes     u_trk_chan.u_clk_gate            0.093     0.000      0.2      0.042  0.2      0.000  0.000
u_srch_bank.g_group[0].g_lane[5].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.086     0.006      0.2      0.026  0.2      0.797  0.453
u_srch_bank.g_group[0].g_lane[0].u_lane.head_q    srch_bank   16     no      u_srch_bank.g_group[0].u_gate    0.084     0.006      0.2      0.025  0.1      0.798  0.453
u_trk_chan.u_corr.dump_late_q                     trk_chan    22     yes     u_trk_chan.u_clk_gate            0.090     0.000      0.2      0.043  0.3      0.000  0.000
u_trk_chan.u_loop.dump_magnitude                  trk_chan    21     no      u_trk_chan.u_clk_gate            0.088     0.000      0.2      0.047  0.3      0.002  0.002
u_smp_stage.reg_wdata                             bus_stage   17     yes     clk                              0.086     0.000      0.2      0.033  0.2      0.000  0.000
u_trk_chan.u_corr.dump_early_q                    trk_chan    22     yes     u_trk_chan.u_clk_gate            0.086     0.000      0.2      0.046  0.3      0.000  0.000
u_trk_chan.u_corr.dump_prompt_q                   trk_chan    22     yes     u_trk_chan.u_clk_gate            0.085     0.000      0.2      0.043  0.2      0.000  0.000
u_seq_stage.reg_addr                              bus_stage   16     yes     clk                              0.082     0.000      0.2      0.030  0.2      0.000  0.000
u_smp_stage.reg_addr                              bus_stage   16     yes     clk                              0.081     0.000      0.2      0.031  0.2      0.000  0.000
u_trk_chan.cn0_min                                trk_chan    16     yes     clk                              0.081     0.000      0.2      0.038  0.2      0.000  0.000
u_host_if.reg_addr                                host_if     16     yes     clk                              0.081     0.000      0.2      0.031  0.2      0.000  0.000
u_host_if.u_refused_count.count                   host_if     16     yes     clk                              0.081     0.000      0.2      0.031  0.2      0.000  0.000
u_host_if.addr_q                                  host_if     16     yes     clk                              0.081     0.000      0.2      0.031  0.2      0.000  0.001
u_trk_stage.reg_addr                              bus_stage   16     yes     clk                              0.081     0.000      0.2      0.033  0.2      0.000  0.000
u_host_if.u_crc_count.count                       host_if     16     yes     clk                              0.081     0.000      0.2      0.030  0.2      0.000  0.000
u_rng_time.sequence_count                         rng_time    16     yes     clk                              0.081     0.000      0.2      0.032  0.2      0.000  0.000
u_host_if.u_gap_count.count                       host_if     16     yes     clk                              0.081     0.000      0.2      0.034  0.2      0.000  0.000
u_relay.idle_frames                               relay       16     yes     clk                              0.081     0.000      0.2      0.030  0.2      0.000  0.000
u_host_if.u_format_count.count                    host_if     16     yes     clk                              0.081     0.000      0.2      0.033  0.2      0.000  0.000
u_rly_stage.reg_addr                              bus_stage   16     yes     clk                              0.081     0.000      0.2      0.030  0.2      0.000  0.000
u_rng_stage.reg_addr                              bus_stage   16     yes     clk                              0.081     0.000      0.2      0.031  0.2      0.000  0.000
u_slot_seq.refused_count                          slot_seq    16     yes     clk                              0.081     0.000      0.2      0.031  0.2      0.000  0.000
u_rng_time.own_fraction                           rng_time    16     yes     clk                              0.081     0.000      0.2      0.035  0.2      0.000  0.000
u_rng_time.peer_fraction                          rng_time    16     yes     clk                              0.081     0.000      0.2      0.033  0.2      0.000  0.000
u_trk_chan.miss_count                             trk_chan    16     yes     u_trk_chan.u_clk_gate            0.081     0.000      0.2      0.034  0.2      0.000  0.000
u_trk_chan.u_loop.cn0                             trk_chan    16     yes     u_trk_chan.u_clk_gate            0.081     0.000      0.2      0.031  0.2      0.000  0.000
u_srch_stage.reg_addr                             bus_stage   16     yes     clk                              0.080     0.000      0.2      0.031  0.2      0.000  0.000
u_relay.data_frames                               relay       16     yes     clk                              0.080     0.000      0.2      0.032  0.2      0.000  0.000
u_host_if.crc_q                                   host_if     16     yes     clk                              0.073     0.002      0.2      0.031  0.2      0.196  0.059
u_trk_chan.dump_count                             trk_chan    16     yes     u_trk_chan.u_clk_gate            0.075     0.000      0.2      0.035  0.2      0.000  0.000
u_relay.u_framer.frame_crc                        relay       16     yes     clk                              0.074     0.000      0.2      0.031  0.2      0.000  0.000
u_srch_accum.u_code.queue                         srch_accum  16     2 bits  clk                              0.072     0.002      0.2      0.031  0.2      0.302  0.171
u_host_if.u_drain_count.count                     host_if     16     yes     clk                              0.073     0.000      0.2      0.031  0.2      0.001  0.000
u_relay.u_framer.frame_bits                       relay       16     yes     clk                              0.071     0.000      0.2      0.033  0.2      0.000  0.000
u_host_if.u_tx.build_crc                          host_if     16     yes     clk                              0.067     0.000      0.2      0.036  0.2      0.005  0.005
u_srch_bank.g_group[0].taps                       srch_bank   16     yes     u_srch_bank.g_group[0].u_gate    0.063     0.003      0.2      0.026  0.2      0.201  0.114
u_trk_chan.u_loop.code_error                      trk_chan    16     yes     u_trk_chan.u_clk_gate            0.065     0.000      0.2      0.031  0.2      0.000  0.000
u_srch_bank.g_group[1].taps                       srch_bank   16     yes     u_srch_bank.g_group[1].u_gate    0.061     0.002      0.1      0.036  0.2      0.201  0.114
u_trk_chan.u_loop.phase_previous                  trk_chan    16     yes     u_trk_chan.u_clk_gate            0.062     0.000      0.1      0.032  0.2      0.000  0.000
u_trk_chan.u_loop.phase_error                     trk_chan    16     yes     u_trk_chan.u_clk_gate            0.062     0.000      0.1      0.032  0.2      0.000  0.000
u_trk_chan.u_loop.freq_error                      trk_chan    16     yes     u_trk_chan.u_clk_gate            0.062     0.000      0.1      0.031  0.2      0.000  0.000
u_bsr.chain                                       bsr         49     yes     tck                              0.042     0.000      0.1      0.036  0.2      0.000  0.000
u_tap.idcode_reg                                  tap_ctrl    32     yes     tck                              0.028     0.000      0.1      0.016  0.1      0.000  0.000
u_bsr.update_value                                bsr         20     yes     tck                              0.017     0.000      0.0      0.004  0.0      0.000  0.000
u_tap.state                                       tap_ctrl    16     no      tck                              0.014     0.000      0.0      0.007  0.0      0.000  0.000
u_relay.u_framer.current_word                     relay       64     no      u_relay.u_framer.u_current_gate  0.005     0.000      0.0      0.001  0.0      0.004  0.004
u_relay.u_framer.next_word                        relay       64     no      u_relay.u_framer.u_next_gate     0.005     0.000      0.0      0.001  0.0      0.004  0.004
================================================  ==========  =====  ======  ===============================  ========  =========  =======  =====  =======  =====  =========

Gating estimate
---------------

A gate on a bank saves the clock pin power of its flops and its share of the leaf nets in every cycle it stops the clock, and it costs its own power. We estimate the saving in the peak slot as

  saving = (flop internal power + leaf share) x (1 - peak duty) - gate power

with 3.61 uW for the gate, the mean of the five ``sg13g2_slgcp_1`` cells of 1.1. A bank can be gated where it has a load condition and sits on ``clk`` without a gate above it.

===============================  =====  ==========  ==========  =========  ======
register                         width  flop power  leaf share  peak duty  saving
===============================  =====  ==========  ==========  =========  ======
u_host_if.u_tx.fifo_mem          128    0.536       0.328       0.006      0.855
u_rng_time.sum_b                 64     0.324       0.145       0.000      0.466
u_rng_time.sum_a                 64     0.326       0.136       0.000      0.459
u_host_if.scratch_q              64     0.324       0.124       0.000      0.445
u_relay.abort_count              64     0.324       0.124       0.000      0.444
u_host_if.reg_wdata              64     0.324       0.123       0.000      0.444
u_seq_stage.reg_wdata            64     0.324       0.122       0.000      0.443
u_relay.drop_count               64     0.304       0.123       0.001      0.423
u_srch_accum.u_code.feed_word    64     0.254       0.136       0.003      0.385
u_srch_accum.u_code.shadow_word  64     0.255       0.133       0.000      0.384
u_rng_time.pulse_time            48     0.243       0.112       0.000      0.351
u_rng_stage.reg_wdata            49     0.253       0.095       0.000      0.345
u_slot_seq.start_time            48     0.244       0.100       0.000      0.340
u_smp_port.capture_tag           48     0.243       0.098       0.000      0.337
u_rng_time.peer_trk_time         48     0.243       0.097       0.000      0.337
u_rng_time.peer_tx_time          48     0.243       0.097       0.000      0.336
u_relay.read_count               48     0.242       0.096       0.000      0.335
u_rng_time.align_value           48     0.243       0.094       0.000      0.334
u_srch_accum.t_start             48     0.244       0.093       0.000      0.333
u_relay.write_count              48     0.236       0.097       0.000      0.330
u_srch_accum.t_lastwr            48     0.234       0.092       0.000      0.323
u_rng_time.trk_time              48     0.229       0.095       0.000      0.320
u_rng_time.tx_time               48     0.227       0.096       0.000      0.319
u_srch_accum.t_done              48     0.225       0.093       0.006      0.312
u_trk_stage.reg_wdata            35     0.177       0.070       0.000      0.244
u_srch_accum.nco_freq            32     0.165       0.069       0.000      0.230
u_srch_accum.step                32     0.163       0.065       0.000      0.224
u_srch_bank.shadow               32     0.132       0.094       0.006      0.221
u_srch_stage.reg_wdata           32     0.162       0.062       0.000      0.221
u_srch_accum.ho_freq             32     0.159       0.060       0.000      0.215
u_srch_accum.peak_value          32     0.156       0.062       0.000      0.214
u_relay.tail_word                32     0.155       0.066       0.037      0.209
u_srch_bank.line                 32     0.146       0.094       0.201      0.188
u_rng_time.time_high             24     0.122       0.048       0.000      0.166
u_trk_chan.cn0_min               16     0.081       0.038       0.000      0.116
u_smp_stage.reg_wdata            17     0.086       0.033       0.000      0.115
u_rng_time.own_fraction          16     0.081       0.035       0.000      0.112
u_host_if.u_gap_count.count      16     0.081       0.034       0.000      0.111
u_trk_stage.reg_addr             16     0.081       0.033       0.000      0.110
u_rng_time.peer_fraction         16     0.081       0.033       0.000      0.110
u_host_if.u_format_count.count   16     0.081       0.033       0.000      0.110
u_rng_time.sequence_count        16     0.081       0.032       0.000      0.110
u_host_if.u_refused_count.count  16     0.081       0.031       0.000      0.109
u_host_if.addr_q                 16     0.081       0.031       0.000      0.109
u_seq_stage.reg_addr             16     0.082       0.030       0.000      0.109
u_rng_stage.reg_addr             16     0.081       0.031       0.000      0.108
u_relay.data_frames              16     0.080       0.032       0.000      0.108
u_host_if.reg_addr               16     0.081       0.031       0.000      0.108
u_smp_stage.reg_addr             16     0.081       0.031       0.000      0.108
u_slot_seq.refused_count         16     0.081       0.031       0.000      0.108
u_host_if.u_crc_count.count      16     0.081       0.030       0.000      0.108
u_rly_stage.reg_addr             16     0.081       0.030       0.000      0.108
u_relay.idle_frames              16     0.081       0.030       0.000      0.108
u_srch_stage.reg_addr            16     0.080       0.031       0.000      0.108
u_srch_nco.phase                 32     0.156       0.066       0.500      0.107
u_relay.u_framer.frame_crc       16     0.074       0.031       0.000      0.102
u_host_if.u_drain_count.count    16     0.073       0.031       0.001      0.100
u_relay.u_framer.frame_bits      16     0.071       0.033       0.000      0.100
u_host_if.u_tx.build_crc         16     0.067       0.036       0.005      0.099
u_host_if.crc_q                  16     0.073       0.031       0.196      0.080
total (60 banks)                 2125   10.323      4.408                  14.315
===============================  =====  ==========  ==========  =========  ======

The 60 banks that can be gated save about 14.3 mW of the 87.32 mW. Most of them are configuration, time stamp and count registers that do not change at all in the peak slot. The other classes are listed for comparison. Banks without a load condition would need one in the RTL first, and the banks behind an existing gate would need a finer gate inside its tree.

=========================  =====  =====  ===========  ======
class                      banks  flops  clock power  saving
=========================  =====  =====  ===========  ======
load condition, on clk     60     2125   14.731       14.315
no load condition, on clk  34     1483   10.505       9.792
behind an existing gate    123    3193   20.738       12.643
sample clock and tck       5      245    0.610        0.147
=========================  =====  =====  ===========  ======

The estimate has these limits:

- The change duty is a lower bound of the load duty, so the savings are upper bounds for banks that reload equal values.
- The leaf nets are taken as they are in 1.1. Once gated, the flops of a bank share leaf buffers with their own gate only, and the tree above the gates is not reduced in this estimate.
- The logic that forms each gate's enable is not counted.
- All figures are at the typical corner with the typical SPEF.

Plan
----

Revision 2.0 aims at 70.0 mW in the same peak slot of the same bench, 17.3 mW below 1.1.
Nearly all of that has to come from the clocks, since 75% of the 1.1 power is the clock tree
and the flops' clock pins. The plan has four steps.

Clock gates by register bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A bank is a group of ``clk`` flops in one module that share one load condition. Every bank
  of 16 or more flops that already has a load condition gets a ``clk_gate`` whose enable is
  that condition (the OR of every condition under which one of its flops takes a new value,
  synchronous clears included). Banks with the same condition in one module share a gate.
- The always_ff keeps its condition, so the flops keep their feedback multiplexer, the
  function is the same with the gate open or closed, and scan capture is unchanged. The test
  enable is ``test_mode``, as for the 1.1 gates.
- A gate may cover more cycles than the exact condition where that keeps a deep compare off its
  enable (saturating counters, the peak compare, the epoch borrow of the tracking channel).
- A bank behind a unit gate (lane dump registers, the tracking channel and its correlator and
  loop processor) gets its gate on the free-running clock, with the unit's enable ANDed into
  its own. A trial with the bank gates in series behind the unit gates put the tracking
  channel's registers at 5.3 ns of insertion at the slow corner, against the limit of 3.5 ns,
  because each gate starts a tree of its own below the other's leaves.
- A new gate takes the clock that its bank had in 1.1, so the tracking channel's host-written
  banks (``TRK_GAINS``, ``TRK_LOCK_CONFIG``) stay off the channel's gate.
- Not gated: the ``tck`` and ``adc_clk`` domains, reset synchronizers and ``sync_2ff``, SRAM
  wrapper registers that load in every cycle, pipelines without a load condition, and banks of
  fewer than 16 flops.

The RTL has 82 gates (77 new) in front of 5,647 of the 8,846 flops. The 16-flop threshold is
not set by the gate's own power, which is small against any bank (3.61 uW against 4.7 uW for a
single clocked flop). It is set by the tree and the timing: every gate is one more branch for
the clock balance and one more enable whose path ends about one tree level earlier than its
flops' data, and the smaller banks hold only 983 flops with a load condition. They stay as a
reserve.

Expected saving of the gates, from the tables above:

- the 60 gateable banks on ``clk``: 14.3 mW;
- the 16 lane dump registers, loaded in 0.1% to 0.3% of the cycles while their group's gate is
  open in 80.5%: 16 x 0.36 mW x (0.805 - 0.002), about 4.6 mW;
- the tracking channel's banks (loop processor, dump registers, code words, first time stamp),
  idle for most of the cycles in which the channel runs: about 3 mW;
- less the 77 new gates at 3.61 uW each, 0.3 mW.

That is about 21.6 mW, or 65.7 mW in all, on the leaf nets of 1.1.

Leaf structure and buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaves and the gated trees draw 19.5 mW, 61% of the clock tree, and every buffer below
the taps is sg13g2_buf_8. Each gated bank gets leaves of its own, at most 8 sinks (the kit's
fanout limit). The buffer choice below the taps follows from the clock-path slew target of the
flow (0.184 ns at slow, 80% of the 0.23 ns limit) and from the insertion limit of 3.5 ns; the
measured effect is given with the flow's clock-tree notes.

Place of the gates in the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate hangs one level above its registers to make up for its own delay: gates of up to 256
registers hang on the last H-tree node above the tap of their tile, larger ones on the trunk,
one stage earlier for every 800 um of spread. The tree builder builds a tree behind each gate,
and the flow's balance step delays early branches to the latest sink.

Resets
~~~~~~

Each synchronized reset, and ``func_rst_n`` that the memory BIST hold adds to the core
reset, is spread by a tree that a flow stage builds before the clock tree, so that no reset
net is left to post-route repair and recovery and removal keep +0.05 ns. The tree and its
derivation are in the flow notes.

Measured on revision 2.0
------------------------

Run 018, the signed-off build, gave 56.55 mW in the same peak slot of the same bench, 30.77 mW
(35.2%) below 1.1 and 13.45 mW inside the goal. Run 015, the first whole run, gave 55.27 mW.
The sign-off command's groups:

.. list-table::
   :header-rows: 1

   * - group
     - 1.1, run 013 (mW)
     - 2.0, run 015 (mW)
     - 2.0, run 018 (mW)
     - change from 1.1 (mW)
   * - clock tree
     - 31.89
     - 16.84
     - 18.33
     - -13.56
   * - sequential cells
     - 42.92
     - 24.99
     - 25.02
     - -17.90
   * - combinational cells
     - 5.43
     - 6.35
     - 6.12
     - +0.69
   * - pads
     - 7.06
     - 7.07
     - 7.07
     - +0.01
   * - SRAMs
     - 0.02
     - 0.02
     - 0.02
     - 0.00
   * - total
     - 87.32
     - 55.27
     - 56.55
     - -30.77

The plan expected about 21.6 mW from the gates and a part of the tree's buffer power. The
flops gave 17.9 mW, close to the gates' estimate, and the tree 15.1 mW in run 015, more than the
9.9 mW that the smaller buffers saved on the 1.1 placement, because the leaves behind closed
gates stop as well. The combinational power rose with the enable logic of the gates and the
buffers of the reset trees. The figures rest on the SRAM views, which carry almost no power,
so the macros' own power is missing from both revisions.

Run 018 spends 1.49 mW more in the clock tree than run 015. Its balance step added 573 buffers
instead of 157, to bring the skew at slow from 0.783 to 0.509 ns (``runs/017_balance_ceiling.rst``).

Over the whole workload run (``make average-power``), run 018 gives 49.39 mW (clock tree 16.87,
sequential 21.28, combinational 4.18, pads 7.05), against 77.63 mW for 1.1 by the same method on
run 013's build and 48.07 mW for run 015.
