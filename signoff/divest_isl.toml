include = "signoff/divest_isl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/divest_isl/1_synth.v"
odb = "build/divest_isl/final.odb"
gds = "build/divest_isl/final.gds"

# DECKS
# The kit's recommended rule TM2.bR (TopMetal2 beside a wide line) comes from a deck of our own.
[decks]
own = ["rules/topmetal2_wide_space.drc"]

# CORNERS
# The pad ring's Liberty comes with the flow platform, so each corner names it.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
# The bench models follow the kit's and can hold one bit of one word stuck (+sram_fault).
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_512x32_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_256x64_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/divest_isl.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/divest_isl.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/divest_isl.sdc"]
vars = { MODE = "mbist" }

# BOARD LOADS
# The 5 pF board load lies above the output pads' Liberty capacitance limit and inside
# their delay tables.
[[timing.macro_pin]]
name = ["pad_mod_clk/pad", "pad_mod_sym_*/pad", "pad_mod_valid/pad", "pad_mod_tx_en/pad", "pad_host_clk/pad", "pad_host_rx_ready/pad", "pad_host_tx_data_*/pad", "pad_host_tx_valid/pad", "pad_tdo/pad", "pad_scan_out_*/pad"]
reason = "5 pF board load on every output pad, inside the pad's delay tables"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "adc_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "board resets, asserted asynchronously and released through the two-stage reset_sync of each domain"

# test_mode bypasses every reset_sync, so in shift mode the three resets reach the flops'
# reset pins directly, as the scan controls do.
[[crossing]]
scheme = "other"
from = ["rst_n", "adc_rst_n", "trst_n"]
modes = ["shift"]
reason = "the reset synchronizers are bypassed in test mode and the tester holds each reset at a static level while it shifts and captures"

[[crossing]]
scheme = "synchroniser"
from = ["slot_pulse"]
reason = "payload slot pulse, asynchronous to clk, into the two-stage synchronizer of rng_time"

# Sample FIFO
# write_gray[3] always equals write_bin[3], and synthesis keeps only write_bin[3].
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_port.write_gray", "u_core.u_smp_port.write_bin[3]", "u_core.u_smp_port.write_run"]
reason = "Gray write pointer and write run flag of the sample FIFO into clk through two-stage sync_2ff, and the Gray pointer a second time through sync_fall, whose first stage samples on the falling edge of clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_port.read_run"]
reason = "read run flag of the sample FIFO into the sample domain through a two-stage sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_port.fifo_mem"]
to = ["u_core.u_smp_port.smp_i", "u_core.u_smp_port.smp_q"]
reason = "FIFO words, popped at least two core cycles after their write under a pop enable that follows from the synchronized write pointer and write run flag"

# Memory BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
reason = "BIST request level from the TAP into clk through a two-stage sync_2ff"

# The twelve status bits cross side by side. This is safe because the fail bits settle at
# least one clk cycle before done rises and hold while done is set, and the reader polls done.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.busy", "u_core.u_mbist.done", "u_core.u_mbist.fail"]
reason = "BIST status levels into tck through a two-stage sync_2ff"

# Boundary scan
[[crossing]]
scheme = "other"
from = ["u_core.u_host_if.rx_ready", "u_core.u_host_if.u_tx.tx_data", "u_core.u_host_if.u_tx.tx_valid", "u_core.u_relay.u_framer.mod_sym", "u_core.u_relay.u_framer.mod_tx_en", "u_core.u_relay.u_framer.mod_valid"]
to = ["u_bsr.chain"]
reason = "output cells take a Capture-DR snapshot of the core's pin flops, which IEEE 1149.1 SAMPLE/PRELOAD leaves asynchronous to tck, and the captured bit reaches only the shift path, tdo and the update cells, each half a tck period or more later"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "chains are stitched by placement; the RTL ties scan_out low through the kept output gates"

# COVERAGE
[[coverage.exclude]]
module = "sram_*"
text = ["assign rdata = test_mode ? wdata_q : dout_q;"]
reason = "test_mode is 0 in every functional run; the test-mode read data only feeds scan capture, which the scan shift simulation of the netlist exercises"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_n = test_mode ? arst_n : stage2;"]
reason = "the bypass acts only with test_mode at 1, which no functional run sets; the scan shift simulation drives it on the netlist"

[[coverage.exclude]]
module = "mbist"
text = ["default: begin"]
reason = "the state register leaves reset as IDLE and every item assigns a listed state, so the two unused codes of the 3-bit state never occur"

# POWER
# The peak slot of the workload run (full search with every lane dumping, tracking on,
# relay queues streaming) sets the power for the IR check, not the average over the run.
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# REVISION 2.0 TARGETS
# About 20% below the 87.32 mW of release 1.1 in the same peak slot of the same bench, and
# timing margins that the 1.1 closure did not leave (recovery and removal count as setup and
# hold).
[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.05
