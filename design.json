{
  "top": "imr",
  "files": [
    "rtl/sram_sp.sv",
    "rtl/sram_tp.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/dequant.sv",
    "rtl/edge_store.sv",
    "rtl/fwd_xform.sv",
    "rtl/intra_pred.sv",
    "rtl/inv_xform.sv",
    "rtl/lvl_out.sv",
    "rtl/mb_ctrl.sv",
    "rtl/mode_mapper.sv",
    "rtl/rec_out.sv",
    "rtl/recon.sv",
    "rtl/requant.sv",
    "rtl/satd.sv",
    "rtl/src_ingest.sv",
    "rtl/imr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imr_tb",
    "files": [
      "tb/imr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=edges",
      "+test=widths",
      "+test=ahb",
      "+test=framing",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=single_level",
      "+test=backpressure",
      "+test=chroma_dc",
      "+test=mixture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/imr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
