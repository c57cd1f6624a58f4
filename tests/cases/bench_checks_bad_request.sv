// Bad input for scripts/bench_checks.sh: a request bit held high over loads

module bench_checks_bad_request;
  initial begin
    #700ns;
    force dqrx_tb.dut.u_regs.ctl_req = 4'b1000;
    #200ns;
    release dqrx_tb.dut.u_regs.ctl_req;
  end
endmodule

bind dqrx_tb bench_checks_bad_request u_bad_request ();
