{
  "top": "scatter_engine",
  "files": [
    "rtl/common/scatter_pkg.sv",
    "rtl/common/async_reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_rf_128x64.sv",
    "rtl/common/sram_rf_64x64.sv",
    "rtl/common/sram_sp_256x32.sv",
    "rtl/common/sram_sp_64x256.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/convert_lane.sv",
    "rtl/slice/descriptor_table.sv",
    "rtl/slice/field_extractor.sv",
    "rtl/slice/field_sequencer.sv",
    "rtl/slice/host_request.sv",
    "rtl/slice/mbist_controller.sv",
    "rtl/slice/pack_shifter.sv",
    "rtl/slice/scatter_slice.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/staging_buffer.sv",
    "rtl/slice/wc_merge_buffers.sv",
    "rtl/slice/write_combine.sv",
    "rtl/top/dispatch_slice_fifo.sv",
    "rtl/top/host_merge.sv",
    "rtl/top/ingress_dispatch.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/mbist_top.sv",
    "rtl/top/merge_stream_queue.sv",
    "rtl/top/scatter_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scatter_tb",
    "files": [
      "tb/scatter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=share",
      "+test=flush_all",
      "+test=evict",
      "+test=line_rate",
      "+test=latency",
      "+test=workload",
      "+test=reset",
      "+test=tap",
      "+test=bist_fault +bist_fault=u_slice3.*u_tags.u_macro +trst_release",
      "+test=bist_fault +bist_fault=u_slice4.*u_masks.u_macro +bist_stuck0=u_slice1.*u_data_hi.u_macro +bist_stuck1=u_slice2.*u_stage_lo.u_macro"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scatter_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "tb/macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/macros/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "tb/macros/fakeram7_256x32.sv"
      ]
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "tb/macros/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "scatter_slice"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scatter_engine/config.mk",
    "sdc": [
      "constraints/scatter_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
