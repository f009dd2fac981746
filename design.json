{
  "top": "weaver_tldl",
  "files": [
    "rtl/weaver_pkg.sv",
    "rtl/cdc_pointer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/credit_manager.sv",
    "rtl/link_registers.sv",
    "rtl/queue_read_ahead.sv",
    "rtl/ram_1p_256x64.sv",
    "rtl/ram_2clk_128x64.sv",
    "rtl/ram_2clk_32x46.sv",
    "rtl/ram_2clk_64x64.sv",
    "rtl/replay_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_data_steer.sv",
    "rtl/rx_elastic_fifo.sv",
    "rtl/rx_framer.sv",
    "rtl/rx_lane.sv",
    "rtl/rx_queues.sv",
    "rtl/rx_template_decoder.sv",
    "rtl/speculative_queue_pointers.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag_tracker.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_lane.sv",
    "rtl/tx_lane_group.sv",
    "rtl/tx_queues.sv",
    "rtl/tx_template_packer.sv",
    "rtl/weaver_tldl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "phy_rx_clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "phy_tx_clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "afu_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "phy_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "afu_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weaver_tldl_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/host_link_model.sv",
      "tb/afu_model.sv",
      "tb/cfg_driver.sv",
      "tb/weaver_tldl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=1",
      "+test=crc_errors +seed=1",
      "+test=xlate +seed=1",
      "+test=credits +seed=1",
      "+test=registers +seed=1",
      "+test=skew +seed=1",
      "+test=mixed +seed=1",
      "+test=burst4 +seed=1",
      "+test=link_training +seed=1",
      "+test=replay_errors +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/weaver_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/weaver_tldl/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
