{
  "top": "tawny_mc",
  "files": [
    "rtl/tmc_sync.v",
    "rtl/tmc_reset_sync.v",
    "rtl/tmc_clock_gate.v",
    "rtl/tmc_metal_tie.v",
    "rtl/tmc_sram_1r1w.v",
    "rtl/tmc_apb_regs.v",
    "rtl/tmc_cmd_parser.v",
    "rtl/tmc_vector_decoder.v",
    "rtl/tmc_gmc_warp.v",
    "rtl/tmc_fetch_gen.v",
    "rtl/tmc_ref_capture.v",
    "rtl/tmc_lane.v",
    "rtl/tmc_row_fetch.v",
    "rtl/tmc_resid_buf.v",
    "rtl/tmc_recon.v",
    "rtl/tawny_mc.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_apb", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_apb_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tawny_mc_tb",
    "files": ["tb/tawny_mc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mpeg2",
      "+test=mpeg4",
      "+test=gmc",
      "+test=stalls +seed=3",
      "+test=badfabric",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=async_reset",
      "+test=barrier",
      "+test=short_reset",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tawny_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tawny_mc_func.sdc"]},
  "goal": {"figure": "mb_cycles_at_8_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "ISO/IEC 13818-2, Information technology - Generic coding of moving pictures and associated audio information: Video",
    "ISO/IEC 14496-2, Information technology - Coding of audio-visual objects - Part 2: Visual",
    "A Block-Level Pipeline MPEG-2 Decoder (dissertation), sections 3.4.3 and 4.5.4"
  ]}
}
