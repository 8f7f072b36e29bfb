{
  "top": "laredo_gcb",
  "files": [
    "rtl/gcb_pkg.sv",
    "rtl/gcb_clock_mux.sv",
    "rtl/gcb_collector.sv",
    "rtl/gcb_distributor.sv",
    "rtl/gcb_finder.sv",
    "rtl/gcb_finder_collar.sv",
    "rtl/gcb_finder_output.sv",
    "rtl/gcb_finder_rounds.sv",
    "rtl/gcb_finder_store.sv",
    "rtl/gcb_finder_unit.sv",
    "rtl/gcb_finder_window.sv",
    "rtl/gcb_mbist_ctrl.sv",
    "rtl/gcb_ram1p_256x32.sv",
    "rtl/gcb_ram1p_64x28.sv",
    "rtl/gcb_ram2p_128x64.sv",
    "rtl/gcb_regport.sv",
    "rtl/gcb_reset_sync.sv",
    "rtl/gcb_signature.sv",
    "rtl/gcb_sync.sv",
    "rtl/gcb_tile.sv",
    "rtl/gcb_tile_accumulate.sv",
    "rtl/gcb_tile_collar.sv",
    "rtl/gcb_tile_gather.sv",
    "rtl/gcb_top_counter.sv",
    "rtl/gcb_top_hit_buffer.sv",
    "rtl/gcb_top_reset_pipe.sv",
    "rtl/gcb_xbar.sv",
    "rtl/laredo_gcb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9596,
      "target_ns": 0.9596
    },
    {
      "port": "reg_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "laredo_gcb_tb",
    "files": [
      "tb/gcb_tb_model_pkg.sv",
      "tb/laredo_gcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=sizes",
      "+test=stalls",
      "+test=weights",
      "+test=resets",
      "+test=mbist_traffic",
      "+test=cases",
      "+test=onebank",
      "+test=regs",
      "+test=timing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gcb_model.py",
  "macros": [
    "gcb_tile",
    "gcb_finder",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/laredo_gcb/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Reliable Computer Systems: Design and Evaluation"
    ]
  }
}
