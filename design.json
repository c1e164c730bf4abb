{
  "top": "crx",
  "files": [
    "rtl/crx_pkg.sv",
    "rtl/crx.sv",
    "rtl/crx_ahb_slave.sv",
    "rtl/crx_async_fifo.sv",
    "rtl/crx_bank.sv",
    "rtl/crx_bank_arbiter.sv",
    "rtl/crx_bit_decoder.sv",
    "rtl/crx_clock_gate.sv",
    "rtl/crx_clocking.sv",
    "rtl/crx_context_manager.sv",
    "rtl/crx_demapper.sv",
    "rtl/crx_first_pass.sv",
    "rtl/crx_host.sv",
    "rtl/crx_ingress.sv",
    "rtl/crx_output.sv",
    "rtl/crx_packet_decoder.sv",
    "rtl/crx_registers.sv",
    "rtl/crx_reset_sync.sv",
    "rtl/crx_second_pass.sv",
    "rtl/crx_sram_256x32.sv",
    "rtl/crx_sram_512x32.sv",
    "rtl/crx_store.sv",
    "rtl/crx_sync.sv",
    "rtl/crx_viterbi.sv",
    "rtl/crx_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "reset_n",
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
    "top": "crx_tb",
    "files": [
      "tb/crx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=s2",
      "+test=air_rate",
      "+test=crc_export",
      "+test=headers",
      "+test=pressure",
      "+test=overlap",
      "+test=cut_short",
      "+test=resets",
      "+test=host",
      "+test=divider",
      "+test=margins"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/expect.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/crx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
