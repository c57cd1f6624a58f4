{
  "top": "dqrx_channel",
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
    "rtl/dqrx_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "wclk_f",
      "period_ns": 0.9167,
      "target_ns": 0.9167
    },
    {
      "port": "wclk_h",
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
    "port": "rst_wclk_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dqrx_tb",
    "files": [
      "rtl/dqrx_bank_ram.sv",
      "rtl/dqrx_state_ram.sv",
      "rtl/dqrx_log_ram.sv",
      "rtl/dqrx_rr.sv",
      "rtl/dqrx_regs.sv",
      "rtl/dqrx_seq.sv",
      "rtl/dqrx_top.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeram7_128x64.sv",
      "models/fakeram_256x64.sv",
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
    ],
    "instance": "dut.u_ch0"
  },
  "spec": "doc/spec.rst",
  "model": "model/dqrx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/channel/config.mk",
    "sdc": [
      "constraints/dqrx_channel/high_rate.sdc"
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
