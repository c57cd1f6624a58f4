// Partition handshake checks

module dqrx_handshake_checks (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ctl_load,
  input  logic [3:0]      ctl_req,
  input  logic [3:0]      ctl_req_pipe,
  input  logic [3:0]      acked,
  input  logic [3:0]      wclk,
  input  logic [3:0]      wclk_rst_n,
  input  logic [3:0]      write,
  input  logic [3:0][5:0] write_addr
);

  bit attached;

  // no request loaded over a live one
  assert property (@(posedge clk) disable iff (!rst_n) !(ctl_load && |ctl_req))
    else dqrx_tb.fail($sformatf("handshake: ctl_load while ctl_req is %b", ctl_req));

  // A request that reaches a control stage with acked still set is held low
  // for good, because acked clears only while ctl_req_pipe is low.
  for (genvar n = 0; n < 4; n++) begin : g_stage
    assert property (@(posedge clk) disable iff (!rst_n) !(ctl_req_pipe[n] && !$past(ctl_req_pipe[n]) && acked[n]))
      else dqrx_tb.fail($sformatf("handshake: ctl_req_pipe[%0d] rose while g_ctl[%0d].acked is set", n, n));
  end

  // Tell the bench that the probe is in place once the core reset is over,
  // so the bench's own clearing at time 0 cannot undo it.
  always @(posedge clk) begin
    if (rst_n && !attached) begin
      attached = 1;
      dqrx_tb.probe_attached();
    end
  end

  // report every partition write performed on the word side
  for (genvar n = 0; n < 4; n++) begin : g_write
    always @(posedge wclk[n]) begin
      if (write[n] && wclk_rst_n[n])
        dqrx_tb.partition_written(n, int'(write_addr[n]));
    end
  end

endmodule

// The register port exists as a module only in the RTL. Netlists are flat, so
// this bind finds no target there and the bench runs without the checks.
bind dqrx_regs dqrx_handshake_checks u_handshake_checks (
  .clk(clk),
  .rst_n(rst_n),
  .ctl_load(ctl_load),
  .ctl_req(ctl_req),
  .ctl_req_pipe(dqrx_top.ctl_req_pipe),
  .acked({dqrx_top.g_ctl[3].acked, dqrx_top.g_ctl[2].acked, dqrx_top.g_ctl[1].acked, dqrx_top.g_ctl[0].acked}),
  .wclk({dqrx_top.u_ch3.u_ctrl.wclk, dqrx_top.u_ch2.u_ctrl.wclk, dqrx_top.u_ch1.u_ctrl.wclk, dqrx_top.u_ch0.u_ctrl.wclk}),
  .wclk_rst_n({dqrx_top.u_ch3.u_ctrl.wclk_rst_n, dqrx_top.u_ch2.u_ctrl.wclk_rst_n,
               dqrx_top.u_ch1.u_ctrl.wclk_rst_n, dqrx_top.u_ch0.u_ctrl.wclk_rst_n}),
  .write({dqrx_top.u_ch3.u_ctrl.write, dqrx_top.u_ch2.u_ctrl.write, dqrx_top.u_ch1.u_ctrl.write, dqrx_top.u_ch0.u_ctrl.write}),
  .write_addr({dqrx_top.u_ch3.u_ctrl.acc_addr, dqrx_top.u_ch2.u_ctrl.acc_addr,
               dqrx_top.u_ch1.u_ctrl.acc_addr, dqrx_top.u_ch0.u_ctrl.acc_addr})
);
