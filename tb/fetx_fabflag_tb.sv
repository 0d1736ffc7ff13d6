`timescale 1ns/1ps

// In two-state simulation every register takes one value of a signal at an edge, so a flag that
// changes between fab_clk edges never splits the AHB slave. Where the core-in-reset flag rises
// between edges, part of the slave is therefore made to take it one edge late.
// Names relied on in u_regs.u_ahb_slave: core_in_reset, state (READY 0, ERROR_FIRST 1, LAUNCH 3,
// WAIT 4), launch, abort, handshake_idle and handshake_done.
module fetx_fabflag_tb;

  localparam realtime FAB_PERIOD = 1.667;
  localparam logic [2:0] STATE_READY = 3'd0;
  localparam logic [2:0] STATE_ERROR_FIRST = 3'd1;
  localparam logic [2:0] STATE_LAUNCH = 3'd3;
  localparam logic [2:0] STATE_WAIT = 3'd4;

  fetx_tb bench ();

  realtime rise_time = -1.0;
  realtime change_time = -1.0;
  int changes = 0;
  int splits = 0;

  // a change after the previous rising edge and before this one came from no fab_clk register
  always @(posedge bench.fab_clk) begin
    if (bench.fab_rst_n && change_time > rise_time && change_time < $realtime) begin
      bench.fail($sformatf("core-in-reset flag changed at %0.3f ns, %0.3f ns after a fab_clk rising edge",
                           change_time, change_time - rise_time));
    end
    rise_time = $realtime;
  end

  // at an edge the clock is already high, and this edge's own process may not have run yet
  function automatic bit at_rising_edge();
    return bench.fab_clk && ($realtime == rise_time || $realtime - rise_time > FAB_PERIOD - 0.01);
  endfunction

  always @(bench.dut.u_regs.u_ahb_slave.core_in_reset) begin
    change_time = $realtime;
    changes++;
    if (bench.fab_rst_n && bench.dut.u_regs.u_ahb_slave.core_in_reset && !at_rising_edge()) begin
      fork
        split();
      join_none
    end
  end

  // alternate pairs of accesses between the two splits
  task automatic split();
    logic [2:0] state;
    logic [2:0] next_without_flag;
    logic launch_without_flag;
    state = bench.dut.u_regs.u_ahb_slave.state;
    if (state != STATE_LAUNCH && state != STATE_WAIT) return;
    launch_without_flag = state == STATE_LAUNCH && bench.dut.u_regs.u_ahb_slave.handshake_idle;
    if (state == STATE_WAIT) begin
      next_without_flag = bench.dut.u_regs.u_ahb_slave.handshake_done ? STATE_READY : STATE_WAIT;
    end else begin
      next_without_flag = launch_without_flag ? STATE_WAIT : STATE_LAUNCH;
    end
    bench.note($sformatf("flag rose between fab_clk edges in state %0d, split %0d forced", state, splits));

    // launch and abort still see the flag low at the next edge, and the state takes it
    if ((splits / 2) % 2 == 0) begin
      force bench.dut.u_regs.u_ahb_slave.launch = launch_without_flag;
      force bench.dut.u_regs.u_ahb_slave.abort = 1'b0;
      @(posedge bench.fab_clk);
      #0.1;
      release bench.dut.u_regs.u_ahb_slave.launch;
      release bench.dut.u_regs.u_ahb_slave.abort;

    // the high state bit takes the flag and the low bits do not
    end else begin
      @(posedge bench.fab_clk);
      #0.1;
      force bench.dut.u_regs.u_ahb_slave.state = type(bench.dut.u_regs.u_ahb_slave.state)'({STATE_ERROR_FIRST[2], next_without_flag[1:0]});
      @(negedge bench.fab_clk);
      release bench.dut.u_regs.u_ahb_slave.state;
    end
    splits++;
  endtask

  final begin
    $display("INFO  fabflag: %0d changes of the core-in-reset flag, %0d splits forced", changes, splits);
    if (changes == 0) $display("BENCH FAIL: the core-in-reset flag never changed");
  end

endmodule
