module reset_arc_held_early (clk, reset_n, scan_mode, setting, captured);
  input clk;
  input reset_n;
  input scan_mode;
  output setting;
  output captured;

  wire high;
  wire stage1_q;
  wire stage2_q;
  wire core_reset;
  wire sync1_q;
  wire sync2_q;
  wire scan_mode_n;
  wire host_reset;
  wire setting_q;
  wire setting_next;
  wire [3:0] slow;
  wire [4:0] late;

  // core reset: asserted at once by the pin, released through two flops on clk
  sky130_fd_sc_hd__conb_1 tie (.HI(high));
  sky130_fd_sc_hd__dfrtp_1 reset_stage1 (.CLK(clk), .D(high), .RESET_B(reset_n), .Q(stage1_q));
  sky130_fd_sc_hd__dfrtp_1 reset_stage2 (.CLK(clk), .D(stage1_q), .RESET_B(reset_n), .Q(stage2_q));
  sky130_fd_sc_hd__mux2_1 bypass (.A0(stage2_q), .A1(reset_n), .S(scan_mode), .X(core_reset));

  // host reset: asserted two edges after the core reset by flops that are never reset
  sky130_fd_sc_hd__dfxtp_1 sync_stage1 (.CLK(clk), .D(core_reset), .Q(sync1_q));
  sky130_fd_sc_hd__dfxtp_1 sync_stage2 (.CLK(clk), .D(sync1_q), .Q(sync2_q));
  sky130_fd_sc_hd__inv_1 scan_off (.A(scan_mode), .Y(scan_mode_n));
  sky130_fd_sc_hd__a21o_1 host_gate (.A1(sync2_q), .A2(scan_mode_n), .B1(core_reset), .X(host_reset));

  // setting flop on the host reset, toggling
  sky130_fd_sc_hd__dfrtp_1 setting_flop (.CLK(clk), .D(setting_next), .RESET_B(host_reset), .Q(setting_q));
  sky130_fd_sc_hd__inv_1 toggle (.A(setting_q), .Y(setting_next));
  sky130_fd_sc_hd__buf_1 setting_out (.A(setting_q), .X(setting));

  // capture flop on the core reset, behind delay chains on its data and its clear
  sky130_fd_sc_hd__dlygate4sd3_1 slow_0 (.A(setting_q), .X(slow[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 slow_1 (.A(slow[0]), .X(slow[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 slow_2 (.A(slow[1]), .X(slow[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 slow_3 (.A(slow[2]), .X(slow[3]));
  sky130_fd_sc_hd__dlygate4sd3_1 late_0 (.A(core_reset), .X(late[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 late_1 (.A(late[0]), .X(late[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 late_2 (.A(late[1]), .X(late[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 late_3 (.A(late[2]), .X(late[3]));
  sky130_fd_sc_hd__dlygate4sd3_1 late_4 (.A(late[3]), .X(late[4]));
  sky130_fd_sc_hd__dfrtp_1 capture (.CLK(clk), .D(slow[3]), .RESET_B(late[4]), .Q(captured));
endmodule
