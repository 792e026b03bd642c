{
  "top": "gcm_engine",
  "files": [
    "rtl/gcm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_1p_256x128.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_round.sv",
    "rtl/aes_key_expand.sv",
    "rtl/round_key_store.sv",
    "rtl/aes_cipher.sv",
    "rtl/ghash_mul.sv",
    "rtl/ctr_xor.sv",
    "rtl/payload_stage.sv",
    "rtl/lane_ctrl.sv",
    "rtl/gcm_lane.sv",
    "rtl/load_port.sv",
    "rtl/lane_arbiter.sv",
    "rtl/seg_dispatch.sv",
    "rtl/conn_state.sv",
    "rtl/key_store.sv",
    "rtl/tag_store.sv",
    "rtl/hdr_build.sv",
    "rtl/byte_align.sv",
    "rtl/out_merge.sv",
    "rtl/axil_regs.sv",
    "rtl/gcm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axil_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gcm_engine_tb",
    "files": [
      "tb/gcm_ref_pkg.sv",
      "tb/gcm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus",
      "+test=stream128",
      "+test=handoff",
      "+test=order",
      "+test=retx",
      "+test=patch",
      "+test=keys",
      "+test=resets",
      "+test=reset_len",
      "+test=regs",
      "+test=short",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gcm_engine_model.py",
  "macros": [
    "gcm_lane",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gcm_engine/setup.tcl",
    "sdc": [
      "constraints/gcm_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An area-optimized hardware architecture of the ZUC algorithm, Journal of Fudan University (Natural Science), 2021, no. 4",
      "Quantum implementation of SM4, Journal of Cryptologic Research, 2021, no. 6"
    ]
  }
}
