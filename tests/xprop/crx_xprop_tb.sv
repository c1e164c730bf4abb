`timescale 1ns / 1ps

module crx_xprop_tb;

  localparam real CORE_HALF_PERIOD = 6.25;
  localparam real HOST_HALF_PERIOD = 10.0;
  localparam int SYNC_EDGE = 16;
  localparam int CORE_RESET_EDGES = 32;
  localparam int HOST_RESET_EDGES = 8;
  localparam int CHECKED_CYCLES = 400;

  logic        clk_core;
  logic        reset_n;
  logic        divider_sync;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [7:0]  sample_phase;
  logic [2:0]  sample_channel;
  logic        sample_valid;
  logic [31:0] sample_timebase;
  logic [31:0] record_data;
  logic        record_last;
  logic        record_valid;
  logic        record_ready;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  crx u_dut (
    .clk_core        (clk_core),
    .reset_n         (reset_n),
    .divider_sync    (divider_sync),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sample_phase    (sample_phase),
    .sample_channel  (sample_channel),
    .sample_valid    (sample_valid),
    .sample_timebase (sample_timebase),
    .record_data     (record_data),
    .record_last     (record_last),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp)
  );

  int core_edges;
  int host_edges;
  int core_checks;
  int host_checks;
  int failures;
  bit core_checking;
  bit host_checking;
  bit read_data_phase;
  bit skip_sync;

  // clocks
  initial begin
    clk_core = 1'b0;
    core_edges = 0;
    forever begin
      #(CORE_HALF_PERIOD);
      clk_core = 1'b1;
      core_edges = core_edges + 1;
      #(CORE_HALF_PERIOD);
      clk_core = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    host_edges = 0;
    forever begin
      #(HOST_HALF_PERIOD);
      hclk = 1'b1;
      host_edges = host_edges + 1;
      #(HOST_HALF_PERIOD);
      hclk = 1'b0;
    end
  end

  task automatic fail(input string what);
    failures = failures + 1;
    if (failures <= 20) begin
      $error("%0.1f ns, clk_core edge %0d: %s", $realtime, core_edges, what);
    end
  endtask

  // idle inputs, resets asserted from the start
  initial begin
    reset_n = 1'b0;
    hresetn = 1'b0;
    divider_sync = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    sample_phase = '0;
    sample_channel = '0;
    sample_valid = 1'b0;
    sample_timebase = '0;
    record_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1'b1;
  end

  // one divider_sync cycle inside the core reset
  initial begin
    skip_sync = $test$plusargs("no_divider_sync");
    if (skip_sync) begin
      $display("divider_sync left out of the reset");
    end
    wait (core_edges == SYNC_EDGE - 1);
    @(negedge clk_core);
    divider_sync = !skip_sync;
    @(negedge clk_core);
    divider_sync = 1'b0;
  end

  // releases after the minimum lengths
  initial begin
    wait (core_edges == CORE_RESET_EDGES);
    @(negedge clk_core);
    reset_n = 1'b1;
  end

  initial begin
    wait (host_edges == HOST_RESET_EDGES);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  end

  // checks start once each domain is out of reset
  initial begin
    core_checking = 1'b0;
    wait (reset_n === 1'b1);
    repeat (4) @(posedge clk_core);
    core_checking = 1'b1;
  end

  initial begin
    host_checking = 1'b0;
    wait (hresetn === 1'b1);
    @(posedge hclk);
    host_checking = 1'b1;
  end

  // the divided clocks are high 3 ns after a clk_core edge that they pass
  always @(posedge clk_core) begin
    #3;
    if (core_checking) begin
      if ($isunknown({u_dut.clk_acq, u_dut.clk_bit})) begin
        fail($sformatf("divided clock unknown: clk_acq %b, clk_bit %b", u_dut.clk_acq, u_dut.clk_bit));
      end
    end
  end

  // east port and scan outputs, mid-cycle
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_checks = core_checks + 1;
      if ($isunknown({record_valid, record_last, scan_out})) begin
        fail($sformatf("record_valid %b, record_last %b, scan_out %b", record_valid, record_last, scan_out));
      end
      if (record_valid === 1'b1 && $isunknown(record_data)) begin
        fail($sformatf("record_data %h while valid", record_data));
      end
    end
  end

  // host port, mid-cycle
  always @(posedge hclk) begin
    read_data_phase <= hsel && hready && htrans[1] && !hwrite;
  end

  always @(negedge hclk) begin
    if (host_checking) begin
      host_checks = host_checks + 1;
      if ($isunknown({hreadyout, hresp, scan_out})) begin
        fail($sformatf("hreadyout %b, hresp %b, scan_out %b", hreadyout, hresp, scan_out));
      end
      if (read_data_phase && hreadyout === 1'b1 && $isunknown(hrdata)) begin
        fail($sformatf("hrdata %h in a read data phase", hrdata));
      end
    end
  end

  initial begin
    core_checks = 0;
    host_checks = 0;
    failures = 0;
    read_data_phase = 1'b0;
    wait (core_checking);
    repeat (CHECKED_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    if (failures == 0 && core_checks >= CHECKED_CYCLES && host_checks > 0) begin
      $display("PASS crx_xprop_tb: %0d clk_core and %0d hclk cycles without unknown outputs",
               core_checks, host_checks);
    end else begin
      $error("FAIL crx_xprop_tb: %0d failures in %0d clk_core and %0d hclk cycles",
             failures, core_checks, host_checks);
    end
    $finish;
  end

endmodule
