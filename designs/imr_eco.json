{
  "top": "imr",
  "files": [
    "build/eco/rtl/sram_sp.sv",
    "build/eco/rtl/sram_tp.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/ahb_regs.sv",
    "build/eco/rtl/cfg_cdc.sv",
    "build/eco/rtl/dequant.sv",
    "build/eco/rtl/edge_store.sv",
    "build/eco/rtl/fwd_xform.sv",
    "build/eco/rtl/intra_pred.sv",
    "build/eco/rtl/inv_xform.sv",
    "build/eco/rtl/lvl_out.sv",
    "build/eco/rtl/mb_ctrl.sv",
    "build/eco/rtl/mode_mapper.sv",
    "build/eco/rtl/rec_out.sv",
    "build/eco/rtl/recon.sv",
    "build/eco/rtl/requant.sv",
    "build/eco/rtl/satd.sv",
    "build/eco/rtl/src_ingest.sv",
    "build/eco/rtl/imr.sv"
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
      "+test=workload +eco",
      "+test=stalls +eco",
      "+test=edges +eco",
      "+test=widths +eco",
      "+test=ahb +eco",
      "+test=framing +eco",
      "+test=core_reset +eco",
      "+test=fabric_reset +eco",
      "+test=single_level +eco",
      "+test=backpressure +eco",
      "+test=chroma_dc +eco",
      "+test=mixture +eco"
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
