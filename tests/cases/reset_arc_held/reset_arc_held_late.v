module reset_arc_held_late (clk, reset_n, count, captured);
  input clk;
  input reset_n;
  output count;
  output captured;

  wire reset_sync_q;
  wire reset_tree;
  wire count_q;
  wire [3:0] slow;
  wire next;
  wire [3:0] late;

  // reset: asserted at once by the pin, released through a synchronizer on clk
  sky130_fd_sc_hd__dfxtp_1 reset_sync (.CLK(clk), .D(reset_n), .Q(reset_sync_q));
  sky130_fd_sc_hd__and2_1 reset_gate (.A(reset_sync_q), .B(reset_n), .X(reset_tree));

  // toggle flop, cleared by the tree directly
  sky130_fd_sc_hd__dfrtp_1 counter (.CLK(clk), .D(next), .RESET_B(reset_tree), .Q(count_q));
  sky130_fd_sc_hd__dlygate4sd3_1 slow_0 (.A(count_q), .X(slow[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 slow_1 (.A(slow[0]), .X(slow[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 slow_2 (.A(slow[1]), .X(slow[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 slow_3 (.A(slow[2]), .X(slow[3]));
  sky130_fd_sc_hd__inv_1 flip (.A(slow[3]), .Y(next));
  sky130_fd_sc_hd__buf_1 count_out (.A(count_q), .X(count));

  // capture flop on the same tree, behind a delay chain that releases it ahead of its
  // capture edge but asserts after it
  sky130_fd_sc_hd__dlygate4sd3_1 late_0 (.A(reset_tree), .X(late[0]));
  sky130_fd_sc_hd__dlygate4sd3_1 late_1 (.A(late[0]), .X(late[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 late_2 (.A(late[1]), .X(late[2]));
  sky130_fd_sc_hd__dlygate4sd3_1 late_3 (.A(late[2]), .X(late[3]));
  sky130_fd_sc_hd__dfrtp_1 capture (.CLK(clk), .D(next), .RESET_B(late[3]), .Q(captured));
endmodule
