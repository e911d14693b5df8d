{
  "top": "bobbio_ec",
  "files": [
    "rtl/ec_av1_adapt.sv",
    "rtl/ec_av1_coder.sv",
    "rtl/ec_av1_domain.sv",
    "rtl/ec_av1_iso.sv",
    "rtl/ec_bac.sv",
    "rtl/ec_bac_avs2.sv",
    "rtl/ec_bac_tables.sv",
    "rtl/ec_bin_table.sv",
    "rtl/ec_binarizer.sv",
    "rtl/ec_cdf_sram.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_clock_root.sv",
    "rtl/ec_ctx_sram.sv",
    "rtl/ec_ctx_store.sv",
    "rtl/ec_input.sv",
    "rtl/ec_lane.sv",
    "rtl/ec_output.sv",
    "rtl/ec_packer.sv",
    "rtl/ec_reset.sv",
    "rtl/ec_ring.sv",
    "rtl/ec_sync.sv",
    "rtl/bobbio_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bobbio_ec_tb",
    "files": [
      "tb/ec_tb_pkg.sv",
      "tb/ec_tb_ring.sv",
      "tb/bobbio_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=h264",
      "+test=hevc",
      "+test=avs2",
      "+test=av1",
      "+test=stress +seed=1",
      "+test=resets",
      "+test=ring",
      "+test=av1_power",
      "+test=slices",
      "+test=wavefront",
      "+test=workload_regular",
      "+test=workload_av1",
      "+test=latency_bins"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bobbio_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
