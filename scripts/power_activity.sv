`timescale 1ns / 1ps

// Value changes of the block's nets over a window of the bench's run, for power analysis.
// The module is bound into the testbench, which stays as it is. The run ends with the
// window, so the bench's own end-of-run checks are left to the bench runs.
module power_activity;
  string vcd_file;
  real   start_ns;
  real   length_ns;

  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd_file))
      vcd_file = "workload.vcd";
    if (!$value$plusargs("power_start_ns=%f", start_ns))
      start_ns = 1.0e6;
    if (!$value$plusargs("power_length_ns=%f", length_ns))
      length_ns = 1.0e6;
    $dumpfile(vcd_file);
    #(start_ns);
    $display("power window opens at %0t", $time);
    $dumpvars(1, crx_tb.dut);
    #(length_ns);
    $dumpflush;
    $display("power window closes at %0t", $time);
    $finish;
  end
endmodule

bind crx_tb power_activity u_power_activity ();
