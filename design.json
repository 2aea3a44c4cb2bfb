{
  "top": "vaf",
  "files": [
    "rtl/vaf_clock_gate.sv",
    "rtl/vaf_sync.sv",
    "rtl/vaf_reset_sync.sv",
    "rtl/vaf_skid.sv",
    "rtl/vaf_ram_128x64.sv",
    "rtl/vaf_ram_64x64.sv",
    "rtl/vaf_index_test.sv",
    "rtl/vaf_prim_assembly.sv",
    "rtl/vaf_address_sum.sv",
    "rtl/vaf_element_size.sv",
    "rtl/vaf_fetch_gen.sv",
    "rtl/vaf_line_buffer.sv",
    "rtl/vaf_rob.sv",
    "rtl/vaf_extract.sv",
    "rtl/vaf_convert_component.sv",
    "rtl/vaf_convert.sv",
    "rtl/vaf_statistics.sv",
    "rtl/vaf_statistics_access.sv",
    "rtl/vaf_register_file.sv",
    "rtl/vaf_apb.sv",
    "rtl/vaf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vaf_tb",
    "files": [
      "tb/vaf_ref_model.sv",
      "tb/vaf_stimulus.sv",
      "tb/vaf_l2_model.sv",
      "tb/vaf_shader_model.sv",
      "tb/vaf_setup_model.sv",
      "tb/vaf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=stream",
      "+test=hits",
      "+test=virus",
      "+test=formats",
      "+test=topology",
      "+test=backpressure",
      "+test=rchannel",
      "+test=apb",
      "+test=draws",
      "+test=credits",
      "+test=resets",
      "+test=reset_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/vaf_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_miss_vertices_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}