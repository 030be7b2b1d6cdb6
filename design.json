{
  "top": "divest_isl",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/sync_fall.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/smp_port.sv",
    "rtl/srch_nco.sv",
    "rtl/srch_lane.sv",
    "rtl/srch_bank.sv",
    "rtl/srch_code.sv",
    "rtl/srch_energy.sv",
    "rtl/srch_accum.sv",
    "rtl/trk_corr.sv",
    "rtl/trk_loop.sv",
    "rtl/trk_chan.sv",
    "rtl/rng_time.sv",
    "rtl/code_port.sv",
    "rtl/slot_seq.sv",
    "rtl/rly_framer.sv",
    "rtl/relay.sv",
    "rtl/host_crc.sv",
    "rtl/host_counter.sv",
    "rtl/host_tx.sv",
    "rtl/host_if.sv",
    "rtl/mbist.sv",
    "rtl/bus_stage.sv",
    "rtl/isl_core.sv",
    "rtl/tap_ctrl.sv",
    "rtl/bsr.sv",
    "rtl/divest_isl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "adc_clk",
      "period_ns": 17.02,
      "target_ns": 17.02
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "divest_isl_tb",
    "files": [
      "tb/divest_isl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dwell",
      "+test=bins",
      "+test=phase",
      "+test=frames",
      "+test=range",
      "+test=peers",
      "+test=host",
      "+test=tap +sram_fault=srch_sram0:0:3:0,rec_sram1:511:60:1,sched_sram0:255:5:1,rq_sram0:0:30:0,rq_sram2:511:1:1",
      "+test=bist",
      "+test=resets +sram_fault=srch_sram1:511:31:1,rec_sram0:0:2:0,sched_sram1:0:40:0,rq_sram1:511:16:0,rq_sram3:0:7:1",
      "+test=resets +seed=7 +sram_fault=srch_sram1:0:16:0,rec_sram1:0:0:1,sched_sram0:0:63:0,rq_sram0:511:31:1 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/isl_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/divest_isl.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}