{
  "top": "hsp",
  "files": [
    "rtl/sky130/hsp_ram_1024x32.sv",
    "rtl/sky130/hsp_clock_gate.sv",
    "rtl/sky130/hsp_sync.sv",
    "rtl/sky130/hsp_reset_sync.sv",
    "rtl/hsp_input.sv",
    "rtl/hsp_line_buffer.sv",
    "rtl/hsp_combine.sv",
    "rtl/hsp_fir_slice.sv",
    "rtl/hsp_adder_tree.sv",
    "rtl/hsp_band_fir.sv",
    "rtl/hsp_autocorr.sv",
    "rtl/hsp_cordic.sv",
    "rtl/hsp_retune.sv",
    "rtl/hsp_coef_library.sv",
    "rtl/hsp_output.sv",
    "rtl/hsp_cdc_handshake.sv",
    "rtl/hsp_ring.sv",
    "rtl/hsp_regs.sv",
    "rtl/hsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "hsp_tb",
    "files": [
      "tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "model/hsp_model.sv",
      "tb/hsp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=zones +seed=1",
      "+test=zones +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=lines",
      "+test=short",
      "+test=quiet",
      "+test=ring",
      "+test=pairs",
      "+test=latency",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hsp_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hsp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}