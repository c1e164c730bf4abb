`timescale 1ns / 1ps

module tb_clocking;

  localparam real HALF_PERIOD = 6.25;

  logic clk_core;
  logic reset_n;
  logic divider_sync;
  logic scan_mode;
  logic scan_en;
  logic clk_core_gated;
  logic clk_acq;
  logic clk_bit;
  logic reset_core_n;
  logic reset_acq_n;
  logic reset_bit_n;
  logic acq_phase;
  logic bit_phase;
  logic sync_error;

  crx_clocking dut (
    .clk_core       (clk_core),
    .reset_n        (reset_n),
    .divider_sync   (divider_sync),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .clk_core_gated (clk_core_gated),
    .clk_acq        (clk_acq),
    .clk_bit        (clk_bit),
    .reset_core_n   (reset_core_n),
    .reset_acq_n    (reset_acq_n),
    .reset_bit_n    (reset_bit_n),
    .acq_phase      (acq_phase),
    .bit_phase      (bit_phase),
    .sync_error     (sync_error)
  );

  // edge k of clk_core rises after edge_index becomes k
  int edge_index;
  int sync_edge;
  int previous_sync_edge;
  int acq_offset;
  int bit_offset;
  int error_edge;
  int reset_rise_edge;
  int acq_edges_since_reset;
  int bit_edges_since_reset;
  int checks;
  int failures;
  bit checking;

  initial begin
    clk_core = 1'b0;
    edge_index = 0;
    forever begin
      #(HALF_PERIOD);
      edge_index = edge_index + 1;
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

  // every clk_core edge is classified 1 ns after it
  always @(posedge clk_core) begin
    #1;
    if (checking) begin
      checks = checks + 1;
      if ($isunknown({clk_core_gated, clk_acq, clk_bit, reset_core_n, reset_acq_n, reset_bit_n,
                      acq_phase, bit_phase, sync_error})) begin
        fail("unknown output");
      end
      if (clk_core_gated !== 1'b1) begin
        fail("clk_core edge missing on clk_core_gated");
      end
      if (clk_acq !== acq_expected(edge_index)) begin
        fail($sformatf("clk_acq %b, expected %b", clk_acq, acq_expected(edge_index)));
      end
      if (clk_bit !== bit_expected(edge_index)) begin
        fail($sformatf("clk_bit %b, expected %b", clk_bit, bit_expected(edge_index)));
      end
      if (!scan_mode && acq_phase !== acq_expected(edge_index + 1)) begin
        fail("acq_phase wrong");
      end
      if (!scan_mode && bit_phase !== bit_expected(edge_index + 1)) begin
        fail("bit_phase wrong");
      end
      if (!scan_mode && !reset_n && {reset_core_n, reset_acq_n, reset_bit_n} !== 3'b000) begin
        fail("reset output high during reset");
      end
      if (sync_error !== (edge_index == error_edge)) begin
        fail($sformatf("sync_error %b", sync_error));
      end
    end
  end

  // reset release on the second edge of each domain
  always @(posedge clk_core) begin
    #1;
    if (checking && !scan_mode && reset_rise_edge >= 0) begin
      if (reset_core_n !== (edge_index >= reset_rise_edge + 1)) begin
        fail($sformatf("reset_core_n %b", reset_core_n));
      end
      if (clk_acq === 1'b1) begin
        acq_edges_since_reset = acq_edges_since_reset + 1;
      end
      if (clk_bit === 1'b1) begin
        bit_edges_since_reset = bit_edges_since_reset + 1;
      end
      if (reset_acq_n !== (acq_edges_since_reset >= 2)) begin
        fail($sformatf("reset_acq_n %b", reset_acq_n));
      end
      if (reset_bit_n !== (bit_edges_since_reset >= 2)) begin
        fail($sformatf("reset_bit_n %b", reset_bit_n));
      end
    end
  end

  task automatic wait_edges(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  // drive between edges, sampled at the next edge
  task automatic pulse_sync(input bit realign, input bit expect_error);
    @(negedge clk_core);
    divider_sync = 1'b1;
    if (realign) begin
      previous_sync_edge = sync_edge;
      sync_edge = edge_index + 1;
    end
    if (expect_error) begin
      error_edge = edge_index + 1;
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
    reset_rise_edge = -1;
    wait_edges(cycles_before);
    wait_phase(offset);
    pulse_sync(1'b1, 1'b0);
    checking = 1'b1;
    wait_edges(32);
    @(negedge clk_core);
    reset_n = 1'b1;
    reset_rise_edge = edge_index + 1;
    acq_edges_since_reset = 0;
    bit_edges_since_reset = 0;
  endtask

  initial begin
    int k;
    reset_n = 1'b0;
    divider_sync = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    sync_edge = 0;
    previous_sync_edge = 0;
    error_edge = -1;
    reset_rise_edge = -1;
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

    // disagreeing divider_sync outside reset
    for (k = 1; k <= 3; k++) begin
      wait_phase(k);
      pulse_sync(1'b0, 1'b1);
      wait_edges(6);
    end

    // agreeing divider_sync outside reset
    wait_phase(0);
    pulse_sync(1'b0, 1'b0);
    wait_edges(8);

    // later resets move the phase by one, two and three edges
    for (k = 1; k <= 3; k++) begin
      reset_with_sync(3 + k, k);
      wait_edges(40);
    end

    // shift mode passes every edge and bypasses the synchronizers
    @(negedge clk_core);
    checking = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    reset_rise_edge = -1;
    wait_edges(2);
    checking = 1'b1;
    wait_edges(8);
    @(negedge clk_core);
    reset_n = 1'b0;
    #1;
    if (reset_core_n !== 1'b0 || reset_acq_n !== 1'b0 || reset_bit_n !== 1'b0) begin
      fail("scan bypass, reset low");
    end
    wait_edges(4);
    @(negedge clk_core);
    reset_n = 1'b1;
    #1;
    if (reset_core_n !== 1'b1 || reset_acq_n !== 1'b1 || reset_bit_n !== 1'b1) begin
      fail("scan bypass, reset high");
    end
    wait_edges(8);
    checking = 1'b0;

    if (failures == 0 && checks > 100) begin
      $display("PASS tb_clocking: %0d edges checked", checks);
    end else begin
      $error("FAIL tb_clocking: %0d failures in %0d edges", failures, checks);
    end
    $finish;
  end

endmodule
