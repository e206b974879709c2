{
  "top": "flatiron_vtm",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/delay_line.sv",
    "rtl/clock_stagger.sv",
    "rtl/test_ctrl.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/mbist_engine.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/rx_bus_if.sv",
    "rtl/rx_framer.sv",
    "rtl/packet_decoder.sv",
    "rtl/config_regs.sv",
    "rtl/vt_pointer_interp.sv",
    "rtl/store_bank.sv",
    "rtl/store_arbiter.sv",
    "rtl/elastic_store.sv",
    "rtl/vt_pointer_gen.sv",
    "rtl/destuffer_channel.sv",
    "rtl/destuffer.sv",
    "rtl/lane_store_requester.sv",
    "rtl/desync_lane.sv",
    "rtl/ds1_out.sv",
    "rtl/tx_bus_if.sv",
    "rtl/vtm_core.sv",
    "rtl/flatiron_vtm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx_clk",
      "period_ns": 154.32,
      "target_ns": 154.32
    },
    {
      "port": "tx_clk",
      "period_ns": 154.32,
      "target_ns": 154.32
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "flatiron_vtm_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/delay_cell.sv",
      "tb/rx_source.sv",
      "tb/tx_monitor.sv",
      "tb/ds1_monitor.sv",
      "tb/flatiron_vtm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=pointer_events",
      "+test=packets",
      "+test=preset",
      "+test=bist",
      "+test=tx_stop",
      "+test=resets",
      "+test=stuffing +follow=recentres",
      "+test=random +seed=1",
      "+test=scan",
      "+test=uptime",
      "+test=report_phase"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
