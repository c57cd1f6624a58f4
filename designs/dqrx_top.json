{
  "top": "dqrx_top",
  "files": [
    "rtl/dqrx_pkg.sv",
    "rtl/dqrx_icg.sv",
    "rtl/dqrx_sync2.sv",
    "rtl/dqrx_rst_sync.sv",
    "rtl/dqrx_clk_nand2.sv",
    "rtl/dqrx_clkroot.sv",
    "rtl/dqrx_ingress.sv",
    "rtl/dqrx_decode.sv",
    "rtl/dqrx_adapt.sv",
    "rtl/dqrx_train_cnt.sv",
    "rtl/dqrx_afifo.sv",
    "rtl/dqrx_gearbox.sv",
    "rtl/dqrx_chan_ctrl.sv",
    "rtl/dqrx_channel.sv",
    "rtl/dqrx_bank_ram.sv",
    "rtl/dqrx_state_ram.sv",
    "rtl/dqrx_log_ram.sv",
    "rtl/dqrx_rr.sv",
    "rtl/dqrx_regs.sv",
    "rtl/dqrx_seq.sv",
    "rtl/dqrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "wclk_f0",
      "period_ns": 0.9167,
      "target_ns": 0.9167
    },
    {
      "port": "wclk_f1",
      "period_ns": 0.9167,
      "target_ns": 0.9167
    },
    {
      "port": "wclk_f2",
      "period_ns": 0.9167,
      "target_ns": 0.9167
    },
    {
      "port": "wclk_f3",
      "period_ns": 0.9167,
      "target_ns": 0.9167
    },
    {
      "port": "wclk_h0",
      "period_ns": 1.8334,
      "target_ns": 1.8334
    },
    {
      "port": "wclk_h1",
      "period_ns": 1.8334,
      "target_ns": 1.8334
    },
    {
      "port": "wclk_h2",
      "period_ns": 1.8334,
      "target_ns": 1.8334
    },
    {
      "port": "wclk_h3",
      "period_ns": 1.8334,
      "target_ns": 1.8334
    },
    {
      "port": "core_clk",
      "period_ns": 0.8334,
      "target_ns": 0.8334
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_wclk_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wclk_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wclk_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wclk_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dqrx_tb",
    "files": [
      "tb/dqrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=low_rate",
      "+test=rate_switch +seed=1",
      "+test=resets +seed=2",
      "+test=training",
      "+test=regs",
      "+test=stall",
      "+test=bursts",
      "+test=decode_errors",
      "+test=adapt_model",
      "+test=partial_read",
      "+test=wclk_reset_reload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dqrx_model.py",
  "macros": [
    "dqrx_channel",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/dqrx_top/high_rate.sdc"
    ]
  },
  "goal": {
    "figure": "bench_atoms_per_32_wclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
