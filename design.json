{
  "top": "vmc_chip",
  "files": [
    "rtl/gf16_mul.sv",
    "rtl/gf16_inv.sv",
    "rtl/rs_encoder.sv",
    "rtl/rs_decoder.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x16.sv",
    "rtl/bank.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/toggle_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_fifo.sv",
    "rtl/port_rx.sv",
    "rtl/align_buffer.sv",
    "rtl/voter.sv",
    "rtl/port_tx.sv",
    "rtl/port_link.sv",
    "rtl/port_side.sv",
    "rtl/write_queue.sv",
    "rtl/arbiter.sv",
    "rtl/scrubber.sv",
    "rtl/regfile.sv",
    "rtl/irq.sv",
    "rtl/core_clock.sv",
    "rtl/mbist.sv",
    "rtl/jtag_tap.sv",
    "rtl/vmc_core.sv",
    "rtl/vmc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "port_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "vmc_chip_tb",
    "files": [
      "model/vmc_ref_pkg.sv",
      "tb/vmc_scoreboard.sv",
      "tb/vmc_port_agent.sv",
      "tb/vmc_tap_driver.sv",
      "tb/vmc_chip_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=mbist",
      "+test=stream +seed=1",
      "+test=latency +seed=2",
      "+test=registers +seed=3",
      "+test=ecc +seed=4",
      "+test=scrub +seed=5",
      "+test=skew +seed=6",
      "+test=frames +seed=7",
      "+test=resets +seed=8",
      "+test=mbist_traffic +seed=9",
      "+test=idle",
      "+test=ordering +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vmc_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_holdoff_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}