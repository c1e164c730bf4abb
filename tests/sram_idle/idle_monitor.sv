// A macro takes its select only at a rising edge of the port's clock, and its wordline is
// on while that clock is low and the port selected. A port whose clock stops after an
// access must therefore have been deselected by a rising edge first.
module crx_sram_idle_monitor #(
  parameter real MAX_GAP_NS = 20.0
) (
  input logic clock,
  input logic select_n
);

  logic    selected = 1'b0;
  realtime last_rise = 0.0;
  int      parked = 0;
  int      rises = 0;

  always @(posedge clock) begin
    if (selected === 1'b1 && $realtime - last_rise > MAX_GAP_NS) begin
      parked++;
      if (parked <= 5)
        $display("IDLE FAIL %m: port left selected for %0.3f ns with its clock stopped, at %0.3f ns",
                 $realtime - last_rise, $realtime);
    end
    selected <= !select_n;
    last_rise = $realtime;
    rises++;
  end

  final begin
    $display("IDLE %m: %0d rising edges, %0d parked accesses", rises, parked);
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 crx_sram_idle_monitor u_write_monitor (.clock(clk0), .select_n(csb0));
bind sky130_sram_2kbyte_1rw1r_32x512_8 crx_sram_idle_monitor u_read_monitor (.clock(clk1), .select_n(csb1));
bind sky130_sram_1kbyte_1rw1r_32x256_8 crx_sram_idle_monitor u_port0_monitor (.clock(clk0), .select_n(csb0));
bind sky130_sram_1kbyte_1rw1r_32x256_8 crx_sram_idle_monitor u_port1_monitor (.clock(clk1), .select_n(csb1));

// Ports of the configuration, two on each sram: BANK_SRAMS in each bank and the context
// memory. The run expects a clean monitor line from each.
module crx_sram_idle_ports;
  initial $display("IDLE ports %0d", 2 * (crx_pkg::BANKS * crx_pkg::BANK_SRAMS + 1));
endmodule

bind crx crx_sram_idle_ports u_idle_ports ();
