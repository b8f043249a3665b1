{
  "top": "lungfish_ura",
  "files": [
    "rtl/ura_pkg.sv",
    "rtl/ura_sync.sv",
    "rtl/ura_reset_sync.sv",
    "rtl/ura_clock_gate.sv",
    "rtl/ura_sram_256x32.sv",
    "rtl/ura_lowest_one.sv",
    "rtl/ura_intake.sv",
    "rtl/ura_tracker.sv",
    "rtl/ura_descriptors.sv",
    "rtl/ura_payload.sv",
    "rtl/ura_reader.sv",
    "rtl/ura_flow_rows.sv",
    "rtl/ura_byte_rotator.sv",
    "rtl/ura_aligner.sv",
    "rtl/ura_keyseq.sv",
    "rtl/ura_east.sv",
    "rtl/ura_regfile.sv",
    "rtl/ura_counters.sv",
    "rtl/lungfish_ura.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "lungfish_ura_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_fd_sc_hd__sdlclkp_1.v",
      "tb/ura_ref_model.sv",
      "tb/ura_stimulus.sv",
      "tb/lungfish_ura_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=reorder",
      "+test=gap",
      "+test=limits",
      "+test=frames",
      "+test=flush",
      "+test=counters",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=findings"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ura_ref_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lungfish_ura_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_latency_max_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}