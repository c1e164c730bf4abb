`timescale 1ns / 1ps

module tb_demapper_quality;
  import crx_pkg::PAGE_BITS, crx_pkg::ROW_BITS, crx_pkg::BANKS;

  localparam int JOB_DEPTH = 1 << 22;
  localparam int STORE_WORDS = 4608;
  localparam int READ_LATENCY = 3;
  localparam longint RUN_LIMIT = 40000;

  logic        clk_core = 1'b0;
  logic        reset_n = 1'b0;
  logic [1:0]  divider = 2'd0;
  logic        bit_phase;
  logic        clk_bit;

  logic        run_start = 1'b0;
  logic        run_full = 1'b0;
  logic        run_scheme = 1'b0;
  logic [12:0] run_stored_words = '0;
  logic [11:0] run_stages = '0;
  logic [7:0]  run_frequency = '0;
  logic [7:0]  run_phase = '0;
  logic [31:0] run_access_address = '0;
  logic [1:0]  run_ci = '0;
  logic [5:0]  run_channel_index = '0;
  logic [23:0] run_crc_init = '0;
  logic [8:0]  run_pdu_octets = '0;

  logic        run_idle;
  logic        ci_valid;
  logic [1:0]  ci_value;
  logic        run_done;
  logic [PAGE_BITS-1:0] link_page;
  logic [1:0]  read_valid;
  logic [1:0][3:0] read_bank;
  logic [1:0][ROW_BITS-1:0] read_row;
  logic [1:0][31:0] read_data;
  logic        sb_valid;
  logic        sb_first;
  logic        sb_last;
  logic        sb_full;
  logic [15:0] sb_soft;

  logic        hdr_toggle;
  logic [15:0] hdr_bits;
  logic        rec_toggle;
  logic        rec_page;
  logic [6:0]  rec_index;
  logic [31:0] rec_data;
  logic        done_toggle;
  logic        done_crc_ok;
  logic [6:0]  done_words;

  logic [31:0] job [JOB_DEPTH];
  logic [31:0] store [STORE_WORDS];
  logic [1:0][31:0] read_pipe [READ_LATENCY];

  always #5 clk_core = ~clk_core;

  // clk_bit: one edge in four, at the end of the bit_phase cycle, as the block divides it
  always_ff @(posedge clk_core) divider <= divider + 2'd1;
  assign bit_phase = (divider == 2'd3);

  crx_clock_gate u_bit_gate (
    .clk         (clk_core),
    .enable      (bit_phase),
    .test_enable (1'b0),
    .gated_clk   (clk_bit)
  );

  crx_second_pass u_second_pass (
    .clk                (clk_core),
    .reset_n            (reset_n),
    .bit_phase          (bit_phase),
    .run_start          (run_start),
    .run_full           (run_full),
    .run_scheme         (run_scheme),
    .run_first_page     ('0),
    .run_stored_words   (run_stored_words),
    .run_stages         (run_stages),
    .run_frequency      (run_frequency),
    .run_phase          (run_phase),
    .run_access_address (run_access_address),
    .run_idle           (run_idle),
    .ci_valid           (ci_valid),
    .ci_value           (ci_value),
    .run_done           (run_done),
    .link_page          (link_page),
    .link_next          (link_page + PAGE_BITS'(1)),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .read_data          (read_data),
    .sb_valid           (sb_valid),
    .sb_first           (sb_first),
    .sb_last            (sb_last),
    .sb_full            (sb_full),
    .sb_soft            (sb_soft)
  );

  crx_bit_decoder u_bit_decoder (
    .clk               (clk_bit),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .sb_valid          (sb_valid),
    .sb_first          (sb_first),
    .sb_last           (sb_last),
    .sb_full           (sb_full),
    .sb_soft           (sb_soft),
    .run_channel       (3'd0),
    .run_ci            (run_ci),
    .run_channel_index (run_channel_index),
    .run_crc_init      (run_crc_init),
    .run_record_page   (1'b0),
    .run_timestamp     (32'd0),
    .run_frequency     (run_frequency),
    .run_phase         (run_phase),
    .run_quality       (7'd64),
    .run_pdu_octets    (run_pdu_octets),
    .hdr_toggle        (hdr_toggle),
    .hdr_bits          (hdr_bits),
    .rec_toggle        (rec_toggle),
    .rec_page          (rec_page),
    .rec_index         (rec_index),
    .rec_data          (rec_data),
    .done_toggle       (done_toggle),
    .done_crc_ok       (done_crc_ok),
    .done_words        (done_words)
  );

  // store: pages in order from page 0, so word w sits at row w / 9 of bank w mod 9
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 2; s++) begin
      int address;
      address = int'(read_row[s]) * BANKS + int'(read_bank[s]);
      read_pipe[0][s] <= (read_valid[s] && address < STORE_WORDS) ? store[address] : 32'hDEADBEEF;
    end
    for (int i = 1; i < READ_LATENCY; i++) begin
      read_pipe[i] <= read_pipe[i-1];
    end
  end
  assign read_data = read_pipe[READ_LATENCY-1];

  // +trace also prints every sign error of a full run
  bit trace;
  initial trace = $test$plusargs("trace");

  // soft values of the full run, its frequency error after bit 200 and the offsets of its block bits
  wire       soft_valid = u_second_pass.soft_valid;
  wire [3:0] soft_value = u_second_pass.soft_value;
  wire [6:0] soft_tag = u_second_pass.soft_tag_bits;
  int        block_count;
  int        sign_errors;
  int        last_errors;
  longint    soft_sum;
  int        offset_last;
  int        offset_low;
  int        offset_high;
  int        coded_base;
  int        coded_count;
  bit        counting;
  int        true_frequency;
  int        frequency_worst;

  function automatic int coded_bit(int n);
    return int'(job[coded_base + n / 32][n % 32]);
  endfunction

  always @(posedge clk_core) begin
    if (counting && soft_valid && soft_tag[1]) begin
      if (block_count < coded_count) begin
        if (($signed(soft_value) > 0 ? 1 : 0) != coded_bit(block_count)) begin
          sign_errors++;
          if (block_count == coded_count - 1)
            last_errors++;
          if (trace)
            $display("  sign error at coded bit %0d of %0d, soft %0d", block_count, coded_count, $signed(soft_value));
        end
        soft_sum += coded_bit(block_count) ? longint'($signed(soft_value)) : -longint'($signed(soft_value));
      end
      block_count++;
    end
    if (counting && u_second_pass.u_demapper.token_c.demap && u_second_pass.u_demapper.token_c.tag[1] && block_count > 200) begin
      int error;
      error = int'($signed(u_second_pass.u_demapper.frequency)) - true_frequency;
      if (error < 0) error = -error;
      if (error > frequency_worst) frequency_worst = error;
    end
    if (counting && u_second_pass.u_demapper.token_c.demap && !u_second_pass.u_demapper.token_c.boundary) begin
      int offset;
      offset = int'($signed(u_second_pass.u_demapper.token_c.offset));
      if (u_second_pass.u_demapper.token_c.tag[1]) begin
        offset_last = offset;
        if (offset < offset_low) offset_low = offset;
        if (offset > offset_high) offset_high = offset;
      end
    end
  end

  // +trace prints the tracker's input for every S=8 bit of a full run
  always @(posedge clk_core) begin
    if (trace && counting && u_second_pass.u_demapper.token_c.demap && !u_second_pass.u_demapper.token_c.scheme2)
      $display("  timing tag %02x boundary %0d sum %0d accumulator %0d offset %0d",
               u_second_pass.u_demapper.token_c.tag, u_second_pass.u_demapper.token_c.boundary,
               u_second_pass.u_demapper.timing_sum, u_second_pass.u_demapper.timing_accumulator,
               u_second_pass.u_demapper.timing);
  end

  // record words of the full run
  logic [31:0] record [128];
  logic        rec_seen;
  logic        hdr_seen;
  logic        done_seen;
  always @(posedge clk_core) begin
    if (rec_toggle != rec_seen) begin
      record[rec_index] <= rec_data;
      rec_seen <= rec_toggle;
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic start_run(bit full);
    while (!run_idle) @(posedge clk_core);
    #1;
    run_full = full;
    wait_core(2);
    #1;
    run_start = 1'b1;
    @(posedge clk_core);
    #1;
    run_start = 1'b0;
  endtask

  initial begin
    string  path;
    int     packets;
    int     base;
    int     wrong;
    int     header_wrong;
    longint total_signs;
    longint total_errors;
    longint total_last;

    if (!$value$plusargs("job=%s", path)) begin
      $display("QUALITY FAIL: no +job=FILE");
      $finish;
    end
    for (int i = 0; i < JOB_DEPTH; i++) job[i] = 32'hFFFFFFFF;
    $readmemh(path, job);
    if (job[0] == 32'hFFFFFFFF) begin
      $display("QUALITY FAIL: job file %s unread", path);
      $finish;
    end
    packets = int'(job[0]);
    base = 1;
    wrong = 0;
    header_wrong = 0;
    total_signs = 0;
    total_errors = 0;
    total_last = 0;
    rec_seen = 1'b0;
    counting = 1'b0;

    wait_core(4);
    #1 reset_n = 1'b1;
    wait_core(4);
    hdr_seen = hdr_toggle;
    done_seen = done_toggle;
    rec_seen = rec_toggle;

    for (int p = 0; p < packets; p++) begin
      int     length;
      int     ci;
      int     words;
      int     pdu_words;
      int     pdu_base;
      int     data_base;
      int     ci_seen;
      int     header_seen;
      longint started;
      bit     header_ok;
      bit     full_ok;
      int     bad_words;

      words = int'(job[base]);
      length = int'(job[base + 1]);
      ci = int'(job[base + 2]);
      coded_count = int'(job[base + 8]);
      coded_base = base + 10;
      true_frequency = $signed(job[base + 9]);
      pdu_words = (length + 2 + 3) / 4;
      pdu_base = coded_base + (coded_count + 31) / 32;
      data_base = pdu_base + pdu_words + 1;
      for (int w = 0; w < STORE_WORDS; w++)
        store[w] = (w < words) ? job[data_base + w] : 32'hDEADBEEF;

      #1;
      run_scheme = (ci == 1);
      run_ci = 2'(ci);
      run_stored_words = 13'(words);
      run_frequency = job[base + 3][7:0];
      run_phase = job[base + 4][7:0];
      run_access_address = job[base + 5];
      run_crc_init = job[base + 6][23:0];
      run_channel_index = job[base + 7][5:0];
      run_pdu_octets = 9'(length + 2);

      // header run: CI and the 16 header bits
      run_stages = 12'd40;
      ci_seen = -1;
      header_seen = -1;
      start_run(1'b0);
      started = 0;
      while (!run_done && started < RUN_LIMIT) begin
        @(posedge clk_core);
        if (ci_valid) ci_seen = int'(ci_value);
        started++;
      end
      started = 0;
      while (hdr_toggle == hdr_seen && ci_seen == ci && started < RUN_LIMIT) begin
        @(posedge clk_core);
        started++;
      end
      if (hdr_toggle != hdr_seen) begin
        header_seen = int'(hdr_bits);
        hdr_seen = hdr_toggle;
      end
      header_ok = (ci_seen == ci) && (header_seen == int'(job[pdu_base][15:0]));
      if (!header_ok) header_wrong++;

      // full run
      run_stages = 12'(44 + 8 * length);
      block_count = 0;
      sign_errors = 0;
      last_errors = 0;
      soft_sum = 0;
      frequency_worst = 0;
      offset_last = 0;
      offset_low = 99;
      offset_high = -99;
      counting = 1'b1;
      for (int i = 0; i < 128; i++) record[i] = 32'h0;
      start_run(1'b1);
      started = 0;
      while (done_toggle == done_seen && started < RUN_LIMIT) begin
        @(posedge clk_core);
        started++;
      end
      wait_core(8);
      counting = 1'b0;
      done_seen = done_toggle;
      bad_words = 0;
      for (int w = 0; w < pdu_words; w++)
        if (record[3 + w] !== job[pdu_base + w]) bad_words++;
      if (record[3 + pdu_words] !== job[pdu_base + pdu_words]) bad_words++;
      full_ok = (started < RUN_LIMIT) && (bad_words == 0) && (block_count == coded_count + 2);
      if (!full_ok) wrong++;
      total_signs += coded_count;
      total_errors += sign_errors;
      total_last += last_errors;
      $display("packet %0d ci %0d length %0d decided %0d %04x header %0s full %0s crc_ok %0d bad_words %0d soft_mean %0.3f frequency_worst %0d sign_errors %0d of %0d offset %0d %0d %0d",
               p, ci, length, ci_seen, header_seen & 16'hFFFF, header_ok ? "ok" : "WRONG", full_ok ? "ok" : "WRONG", done_crc_ok, bad_words,
               real'(soft_sum) / real'(coded_count), frequency_worst, sign_errors, coded_count, offset_last, offset_low, offset_high);
      if (!full_ok)
        for (int w = 0; w < pdu_words + 1; w++)
          if (record[3 + w] !== job[pdu_base + w])
            $display("  record word %0d is %08x, should be %08x", 3 + w, record[3 + w], job[pdu_base + w]);
      base = data_base + words;
    end

    $display("summary packets %0d decoded_wrong %0d header_wrong %0d sign_errors %0d of %0d last_bit %0d",
             packets, wrong, header_wrong, total_errors, total_signs, total_last);
    $finish;
  end

endmodule
