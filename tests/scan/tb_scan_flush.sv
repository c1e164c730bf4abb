`timescale 1ns / 1ps

module tb_scan_flush;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL = 256;
  localparam int WINDOW = 128;
  localparam real HALF_PERIOD = 25.0;

  logic       clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] record_data;
  logic        record_last;
  logic        record_valid;

  // shift mode: both clocks at 50 ns, resets released, every input but the chains low
  crx dut (
    .clk_core        (clk),
    .reset_n         (1'b1),
    .divider_sync    (1'b0),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .sample_phase    (8'd0),
    .sample_channel  (3'd0),
    .sample_valid    (1'b0),
    .sample_timebase (32'd0),
    .record_data     (record_data),
    .record_last     (record_last),
    .record_valid    (record_valid),
    .record_ready    (1'b0),
    .hclk            (clk),
    .hresetn         (1'b1),
    .hsel            (1'b0),
    .haddr           (12'd0),
    .htrans          (2'd0),
    .hwrite          (1'b0),
    .hsize           (3'd0),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
    end
  end

  string domain [CHAINS];
  int    length [CHAINS];
  bit    sent [CHAINS][MAX_LENGTH + TAIL];
  bit    seen [CHAINS][MAX_LENGTH + TAIL];
  logic [15:0] lfsr [CHAINS];

  // chain report of the stitching step: a header line, then "chain domain length ..."
  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    chain_length;
    int    fields;
    string line;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain report %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%d %s %d", chain, name, chain_length);
      if (fields != 3 || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "bad line in chain report: %s", line);
      end
      domain[chain] = name;
      length[chain] = chain_length;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) begin
        $fatal(1, "chain %0d missing from the chain report", k);
      end
    end
  endtask

  // delay that matches the last WINDOW cycles, or -1
  function automatic int measured_delay(input int chain, input int cycles);
    for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
      bit match;
      match = 1'b1;
      for (int t = cycles - WINDOW; t < cycles; t++) begin
        if (seen[chain][t] != sent[chain][t - delay]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    int    flops;
    int    total;
    int    longest;
    int    cycles;
    int    failures;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=REPORT");
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "no +flops=COUNT");
    end
    read_chains(path);

    total = 0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      total += length[k];
      longest = (length[k] > longest) ? length[k] : longest;
    end
    cycles = longest + TAIL;

    // a different pseudo-random stream into each chain (x^16 + x^14 + x^13 + x^11 + 1)
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 16'hace1 ^ 16'(k * 16'h3d1b);
    end
    scan_in = '0;

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        sent[k][t] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
        lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
      end
    end

    // what went in at cycle t must come out at cycle t + length
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int errors;
      int first_error;
      errors = 0;
      first_error = -1;
      for (int t = length[k]; t < cycles; t++) begin
        if (seen[k][t] != sent[k][t - length[k]]) begin
          errors++;
          if (first_error < 0) begin
            first_error = t;
          end
        end
      end
      if (errors == 0) begin
        $display("chain %0d %s length %0d: pass, %0d bits out after %0d shifts", k, domain[k],
                 length[k], cycles - length[k], length[k]);
      end else begin
        failures++;
        $display("chain %0d %s length %0d: FAIL, %0d of %0d bits wrong from cycle %0d, delay seen %0d",
                 k, domain[k], length[k], errors, cycles - length[k], first_error,
                 measured_delay(k, cycles));
      end
    end

    if (total != flops) begin
      failures++;
      $display("chains hold %0d flops, the netlist has %0d scan flops: FAIL", total, flops);
    end else begin
      $display("chains hold all %0d scan flops of the netlist", flops);
    end

    if (failures == 0) begin
      $display("scan flush: PASS, 8 chains, %0d flops, %0d shifts", total, cycles);
      $finish;
    end else begin
      $fatal(1, "scan flush: FAIL, %0d of %0d checks", failures, CHAINS + 1);
    end
  end

endmodule
