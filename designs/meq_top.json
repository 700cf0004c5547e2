{
  "top": "meq_top",
  "files": [
    "rtl/meq_pkg.sv",
    "rtl/meq_sync.sv",
    "rtl/meq_reset_sync.sv",
    "rtl/meq_clock_gate.sv",
    "rtl/meq_sram_256x32.sv",
    "rtl/meq_sram_512x32.sv",
    "rtl/meq_filter.sv",
    "rtl/meq_update.sv",
    "rtl/meq_stream.sv",
    "rtl/meq_rx_fifo.sv",
    "rtl/meq_deframer.sv",
    "rtl/meq_rx_lane.sv",
    "rtl/meq_frame_timer.sv",
    "rtl/meq_align.sv",
    "rtl/meq_combiner.sv",
    "rtl/meq_tx_framer.sv",
    "rtl/meq_regressor.sv",
    "rtl/meq_axi_bridge.sv",
    "rtl/meq_axi_regs.sv",
    "rtl/meq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.412,
      "target_ns": 9.412
    },
    {
      "port": "ctl_clk",
      "period_ns": 18.824,
      "target_ns": 18.824
    },
    {
      "port": "rx_clk0",
      "period_ns": 15.998,
      "target_ns": 15.998
    },
    {
      "port": "rx_clk1",
      "period_ns": 15.998,
      "target_ns": 15.998
    },
    {
      "port": "rx_clk2",
      "period_ns": 15.998,
      "target_ns": 15.998
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meq_tb",
    "files": [
      "tb/meq_tb_pkg.sv",
      "tb/meq_tb_peer.sv",
      "tb/meq_tb_axi.sv",
      "tb/meq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=regs +verilator+quiet",
      "+test=traffic +seed=1 +verilator+quiet",
      "+test=traffic +seed=8 +verilator+rand+reset+2 +verilator+seed+5 +verilator+quiet",
      "+test=delays +seed=3 +verilator+quiet",
      "+test=workload +verilator+quiet",
      "+test=lanes +seed=4 +verilator+quiet",
      "+test=late +seed=5 +then=latelock +verilator+quiet",
      "+test=fresh +seed=9 +verilator+quiet",
      "+test=ages +seed=10 +then=resyncerror +verilator+quiet",
      "+test=resets +seed=6 +then=resyncread +verilator+rand+reset+2 +verilator+seed+11 +verilator+quiet",
      "+test=sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+23 +verilator+quiet",
      "+test=overlap +seed=12 +verilator+quiet"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/meq_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "meq_stream"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/meq_top/config.mk",
    "sdc": [
      "constraints/meq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}