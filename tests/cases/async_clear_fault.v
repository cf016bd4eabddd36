// Asynchronous clear that reaches a plain register through logic

module async_clear_fault (clk, clear_n, request, done);
  input clk;
  input clear_n;
  input request;
  output done;
  wire one;
  wire stage1_n;
  wire stage1;
  wire live_n;
  wire live;
  wire complete;
  wire done_n;
  wire synced_n;

  TIEHIx1_ASAP7_75t_R tie_high (.H(one));

  // Pair cleared by the port, as the register port's chain was
  DFFASRHQNx1_ASAP7_75t_R \live_stage1$_DFF_PN0_  (.CLK(clk), .D(one), .QN(stage1_n), .RESETN(clear_n), .SETN(one));
  INVx1_ASAP7_75t_R invert_stage1 (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_R \live$_DFF_PN0_  (.CLK(clk), .D(stage1), .QN(live_n), .RESETN(clear_n), .SETN(one));
  INVx1_ASAP7_75t_R invert_live (.A(live_n), .Y(live));

  // Completion logic behind the pair
  AND2x2_ASAP7_75t_R gate_complete (.A(live), .B(request), .Y(complete));
  DFFHQNx1_ASAP7_75t_R \done$_DFF_P_  (.CLK(clk), .D(complete), .QN(done_n));
  INVx1_ASAP7_75t_R invert_done (.A(done_n), .Y(done));

  // First flop of a synchronizer, which may take it
  DFFHQNx1_ASAP7_75t_R \u_live_sync.sync_stage1$_DFF_P_  (.CLK(clk), .D(live), .QN(synced_n));
endmodule
