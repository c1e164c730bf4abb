`timescale 1ns / 1ps

module tb_clocking_netlist;

  localparam real HALF_PERIOD = 6.25;

  logic        clk_core;
  logic        reset_n;
  logic        divider_sync;
  logic        scan_mode;
  logic        scan_en;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic        hready;
  logic        hwrite;
  logic [11:0] haddr;
  logic [2:0]  hsize;
  logic [1:0]  htrans;
  logic [31:0] hwdata;
  logic        sample_valid;
  logic [2:0]  sample_channel;
  logic [7:0]  sample_phase;
  logic [31:0] sample_timebase;
  logic        record_ready;
  logic [7:0]  scan_in;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         record_valid;
  wire         record_last;
  wire  [31:0] record_data;
  wire  [7:0]  scan_out;

  crx dut (
    .clk_core        (clk_core),
    .reset_n         (reset_n),
    .divider_sync    (divider_sync),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .hready          (hready),
    .hwrite          (hwrite),
    .haddr           (haddr),
    .hsize           (hsize),
    .htrans          (htrans),
    .hwdata          (hwdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .sample_valid    (sample_valid),
    .sample_channel  (sample_channel),
    .sample_phase    (sample_phase),
    .sample_timebase (sample_timebase),
    .record_ready    (record_ready),
    .record_valid    (record_valid),
    .record_last     (record_last),
    .record_data     (record_data)
  );

  // divider gate outputs, taken at the cells so that net renaming does not matter
  wire clk_acq;
  wire clk_bit;

  assign clk_acq = dut.\u_clocking/u_acq_gate/u_cell .GCLK;
  assign clk_bit = dut.\u_clocking/u_bit_gate/u_cell .GCLK;

  // edge k of clk_core rises after edge_index becomes k
  int edge_index;
  realtime core_rise_time;
  int sync_edge;
  int previous_sync_edge;
  int acq_offset;
  int bit_offset;
  int acq_rises;
  int bit_rises;
  int acq_checked;
  int bit_checked;
  int checks;
  int failures;
  bit checking;

  initial begin
    clk_core = 1'b0;
    edge_index = 0;
    core_rise_time = 0.0;
    forever begin
      #(HALF_PERIOD);
      edge_index = edge_index + 1;
      core_rise_time = $realtime;
      clk_core = 1'b1;
      #(HALF_PERIOD);
      clk_core = 1'b0;
    end
  end

  task automatic fail(input string what);
    failures = failures + 1;
    $error("edge %0d: %s", edge_index, what);
  endtask

  // an edge follows the alignment of the last divider_sync sampled before it
  function automatic int aligned_to(input int k);
    return (k > sync_edge) ? sync_edge : previous_sync_edge;
  endfunction

  function automatic bit acq_expected(input int k);
    return scan_mode || ((k - aligned_to(k) - acq_offset) % 2 == 0);
  endfunction

  function automatic bit bit_expected(input int k);
    return scan_mode || ((k - aligned_to(k) - bit_offset) % 4 == 0);
  endfunction

  // The gate outputs rise a few delta cycles after clk_core through the tree buffers, so
  // a rise belongs to the clk_core edge of the same time step and any other time fails.
  always @(posedge clk_acq) begin
    if (checking) begin
      acq_rises = acq_rises + 1;
      if (clk_core !== 1'b1 || $realtime != core_rise_time) begin
        fail("clk_acq rises away from a clk_core edge");
      end
    end
  end

  always @(posedge clk_bit) begin
    if (checking) begin
      bit_rises = bit_rises + 1;
      if (clk_core !== 1'b1 || $realtime != core_rise_time) begin
        fail("clk_bit rises away from a clk_core edge");
      end
    end
  end

  // rises counted over each clk_core cycle
  always @(posedge clk_core) begin
    #1;
    if (checking) begin
      checks = checks + 1;
      if ($isunknown({clk_acq, clk_bit})) begin
        fail("divided clock unknown");
      end
      if (acq_rises != int'(acq_expected(edge_index))) begin
        fail($sformatf("%0d clk_acq rises, expected %0d", acq_rises, acq_expected(edge_index)));
      end
      if (bit_rises != int'(bit_expected(edge_index))) begin
        fail($sformatf("%0d clk_bit rises, expected %0d", bit_rises, bit_expected(edge_index)));
      end
      if (clk_acq !== acq_expected(edge_index) || clk_bit !== bit_expected(edge_index)) begin
        fail($sformatf("high phase %b%b, expected %b%b", clk_acq, clk_bit,
                       acq_expected(edge_index), bit_expected(edge_index)));
      end
      acq_checked = acq_checked + acq_rises;
      bit_checked = bit_checked + bit_rises;
    end
    acq_rises = 0;
    bit_rises = 0;
  end

  always @(negedge clk_core) begin
    #1;
    if (checking && {clk_acq, clk_bit} !== 2'b00) begin
      fail($sformatf("divided clocks %b%b in the low phase of clk_core", clk_acq, clk_bit));
    end
  end

  task automatic wait_edges(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  // drive between edges, sampled at the next edge
  task automatic pulse_sync(input bit realign);
    @(negedge clk_core);
    divider_sync = 1'b1;
    if (realign) begin
      previous_sync_edge = sync_edge;
      sync_edge = edge_index + 1;
    end
    @(negedge clk_core);
    divider_sync = 1'b0;
  endtask

  // next edge sampled lands at (edge - sync_edge) mod 4 == offset
  task automatic wait_phase(input int offset);
    while ((edge_index + 1 - sync_edge) % 4 != offset) begin
      @(posedge clk_core);
    end
  endtask

  task automatic reset_with_sync(input int cycles_before, input int offset);
    @(negedge clk_core);
    reset_n = 1'b0;
    wait_edges(cycles_before);
    wait_phase(offset);
    pulse_sync(1'b1);
    checking = 1'b1;
    wait_edges(32);
    @(negedge clk_core);
    reset_n = 1'b1;
  endtask

  initial begin
    int k;
    reset_n = 1'b0;
    divider_sync = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hclk = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    hready = 1'b1;
    hwrite = 1'b0;
    haddr = '0;
    hsize = '0;
    htrans = '0;
    hwdata = '0;
    sample_valid = 1'b0;
    sample_channel = '0;
    sample_phase = '0;
    sample_timebase = '0;
    record_ready = 1'b0;
    sync_edge = 0;
    previous_sync_edge = 0;
    acq_rises = 0;
    bit_rises = 0;
    acq_checked = 0;
    bit_checked = 0;
    checks = 0;
    failures = 0;
    checking = 1'b0;
    if (!$value$plusargs("acq_offset=%d", acq_offset)) begin
      acq_offset = 0;
    end
    if (!$value$plusargs("bit_offset=%d", bit_offset)) begin
      bit_offset = 0;
    end

    // first reset aligns the divider from unknown
    reset_with_sync(5, 0);
    wait_edges(40);

    // divider_sync outside reset leaves the phase alone
    for (k = 1; k <= 3; k++) begin
      wait_phase(k);
      pulse_sync(1'b0);
      wait_edges(6);
    end
    wait_phase(0);
    pulse_sync(1'b0);
    wait_edges(8);

    // later resets move the phase by one, two and three edges
    for (k = 1; k <= 3; k++) begin
      reset_with_sync(3 + k, k);
      wait_edges(40);
    end

    // shift mode passes every edge
    @(negedge clk_core);
    checking = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    wait_edges(2);
    checking = 1'b1;
    wait_edges(8);
    checking = 1'b0;

    if (failures == 0 && checks > 100 && acq_checked > 50 && bit_checked > 25) begin
      $display("PASS tb_clocking_netlist: %0d clk_core edges, %0d clk_acq and %0d clk_bit edges checked",
               checks, acq_checked, bit_checked);
    end else begin
      $error("FAIL tb_clocking_netlist: %0d failures in %0d edges", failures, checks);
    end
    $finish;
  end

endmodule
