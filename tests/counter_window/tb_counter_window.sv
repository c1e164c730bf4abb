`timescale 1ns / 1ps

module tb_counter_window;

  // dut ports
  logic        clk_core;
  logic        reset_n;
  logic        divider_sync;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic [7:0]  sample_phase;
  logic [2:0]  sample_channel;
  logic        sample_valid;
  logic [31:0] sample_timebase;
  wire  [31:0] record_data;
  wire         record_last;
  wire         record_valid;
  logic        record_ready;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  crx dut (.*);

  // the block is the only slave
  assign hready = hreadyout;

  // counter, event and capture flops, listed from the netlist
  `include "counter_flops.svh"

  localparam real HCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 0.001;
  localparam real HCLK_START = 100.1;
  localparam real CORE_START = 103.25;

  // the ID tells crx_deep, whose banks hold more than 512 rows, from crx
  localparam logic [31:0] ID_VALUE = (crx_pkg::BANK_ROWS > 512) ? 32'h4352_5802 : 32'h4352_5801;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] COUNTER_ADDRESS = 12'h010;

  // Every counter stands at 127 before the edge E of the race, so that the increment there
  // flips its eight low bits.
  localparam logic [31:0] COUNT_BEFORE = 32'd127;

  // pin edges sampled per trial: E-1 to E+SAMPLED_AFTER
  localparam int SAMPLED_AFTER = 6;
  localparam int SAMPLES = SAMPLED_AFTER + 2;

  // Setup and hold allowed around a flop's clock arrival when the window is derived from
  // the measured delays. Both exceed the D pin limits of release 2.0's SDF at ss (setup
  // 0.66 ns at most, hold below zero).
  localparam int SETUP_ALLOWANCE_PS = 1000;
  localparam int HOLD_ALLOWANCE_PS = 1000;
  localparam int SWEEP_MARGIN_PS = 1000;

  localparam int WAIT_LIMIT = 64;
  localparam int READY_LIMIT = 48;

  typedef enum int {OKAY, ERROR, TIMEOUT} response_t;

  // run settings
  real    core_period_ns;
  int     core_period_ps;
  real    core_insertion_ns;
  real    hclk_insertion_ns;
  int     step_ps;
  int     span_ps;
  int     from_ps;
  int     to_ps;
  bit     from_given;
  int     part;
  int     parts;
  int     phase;
  real    watchdog_ns;

  // neighbours' registers
  event        hclk_tick;
  event        core_tick;
  realtime     hclk_edge;
  realtime     core_edge;
  longint      hclk_cycle;
  logic        hreadyout_seen;
  logic        hresp_seen;
  logic [31:0] hrdata_seen;
  bit          clock_hold;

  // A netlist that runs without its delays answers at the clock edge itself.
  realtime output_delay;
  bit      output_delay_seen;

  // calibration results
  longint      response_delay_ps;
  int          lead_periods;
  logic [31:0] count_at_edge;
  int          window_from_ps;
  int          window_to_ps;

  // timing probes
  bit          clock_probe;
  bit          data_probe;
  realtime     clock_rise [32 * COUNTERS];
  realtime     data_change [32 * COUNTERS];
  realtime     capture_clock_rise [CAPTURE_FLOPS + 1];
  realtime     capture_data_change [CAPTURE_FLOPS + 1];
  realtime     event_fall [COUNTERS];
  logic [32 * COUNTERS - 1:0] clock_last;
  logic [32 * COUNTERS - 1:0] data_last;
  logic [CAPTURE_FLOPS:0]     capture_clock_last;
  logic [CAPTURE_FLOPS:0]     capture_data_last;
  logic [COUNTERS - 1:0]      event_last;

  // trial results
  bit          unknown_watch;
  bit          unknown_seen;
  int          trials;
  int          wrong_trials;

  function automatic void bench_fail(string message);
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  function automatic longint picoseconds(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // clocks
  initial begin
    hclk = 1'b0;
    #(HCLK_START);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // The calibration holds clk_core low for whole periods, which skips edges but keeps the
  // grid, so the phase to hclk is the same afterwards.
  initial begin
    clk_core = 1'b0;
    #(CORE_START);
    forever begin
      clk_core = !clock_hold;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  // The neighbours take the outputs at the pin edge plus the block's mean insertion, and
  // change their own 1 ps later.
  always @(posedge hclk) begin
    hclk_edge = $realtime;
    #(hclk_insertion_ns);
    hreadyout_seen = hreadyout;
    hresp_seen = hresp;
    hrdata_seen = hrdata;
    hclk_cycle++;
    -> hclk_tick;
  end

  always @(posedge clk_core) begin
    core_edge = $realtime;
    #(core_insertion_ns);
    -> core_tick;
  end

  always @(negedge hreadyout)
    if (!output_delay_seen && hresetn === 1'b1 && $realtime > HCLK_START) begin
      output_delay = $realtime - hclk_edge;
      output_delay_seen = 1;
    end

  function automatic void check_delays();
    if (!output_delay_seen || output_delay < 0.1)
      bench_fail($sformatf("hreadyout falls %0.3f ns after hclk: the netlist runs without its delays", output_delay));
  endfunction

  // The probes run only in the calibration, since they look at every bit on every change.
  always @(counter_clock_peek)
    if (clock_probe) begin
      for (int j = 0; j < 32 * COUNTERS; j++)
        if (clock_last[j] === 1'b0 && counter_clock_peek[j] === 1'b1 && clock_rise[j] < 0)
          clock_rise[j] = $realtime;
      clock_last = counter_clock_peek;
    end

  always @(capture_clock_peek)
    if (clock_probe) begin
      for (int j = 0; j < CAPTURE_FLOPS; j++)
        if (capture_clock_last[j] === 1'b0 && capture_clock_peek[j] === 1'b1 && capture_clock_rise[j] < 0)
          capture_clock_rise[j] = $realtime;
      capture_clock_last = capture_clock_peek;
    end

  always @(counter_data_peek)
    if (data_probe) begin
      for (int j = 0; j < 32 * COUNTERS; j++)
        if (data_last[j] !== counter_data_peek[j])
          data_change[j] = $realtime;
      data_last = counter_data_peek;
    end

  always @(capture_data_peek)
    if (data_probe) begin
      for (int j = 0; j < CAPTURE_FLOPS; j++)
        if (capture_data_last[j] !== capture_data_peek[j])
          capture_data_change[j] = $realtime;
      capture_data_last = capture_data_peek;
    end

  always @(event_peek)
    if (data_probe) begin
      for (int i = 0; i < COUNTERS; i++)
        if (event_last[i] === 1'b1 && event_peek[i] !== 1'b1)
          event_fall[i] = $realtime;
      event_last = event_peek;
    end

  function automatic void start_probe(bit data);
    if (data) begin
      data_last = counter_data_peek;
      capture_data_last = capture_data_peek;
      event_last = event_peek;
      data_probe = 1;
    end else begin
      clock_last = counter_clock_peek;
      capture_clock_last = capture_clock_peek;
      clock_probe = 1;
    end
  endfunction

  always @(counter_state_peek)
    if (unknown_watch && $isunknown(counter_state_peek))
      unknown_seen = 1;

  task automatic hclk_ticks(int count);
    repeat (count)
      @(hclk_tick);
    #(DRIVE_DELAY);
  endtask

  task automatic core_ticks(int count);
    repeat (count)
      @(core_tick);
    #(DRIVE_DELAY);
  endtask

  // The two clocks meet in the same phase every 5 hclk cycles, so every trial starts its
  // read in the same one and only the offset differs from trial to trial.
  task automatic align_phase();
    do
      @(hclk_tick);
    while (hclk_cycle % 5 != phase);
    #(DRIVE_DELAY);
  endtask

  // bus master
  function automatic void bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'h000;
    hwrite = 1'b0;
    hsize = 3'd2;
  endfunction

  // drives an address phase after the next neighbours' edge and gives the pin edge that
  // ends the first data-phase cycle, on which the slave pushes the request
  task automatic address_phase(bit write, logic [11:0] address, output realtime push_edge);
    hclk_ticks(1);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    push_edge = hclk_edge + 2.0 * HCLK_PERIOD;
    hclk_ticks(1);
    if (hreadyout_seen !== 1'b1) begin
      check_delays();
      bench_fail($sformatf("address phase of %03h not taken", address));
    end
    bus_idle();
  endtask

  task automatic data_phase(output response_t response, output logic [31:0] read_data);
    int waited;
    bit error_first;
    waited = 0;
    error_first = 0;
    read_data = 32'hx;
    forever begin
      @(hclk_tick);
      if ($isunknown({hreadyout_seen, hresp_seen}))
        bench_fail("hreadyout or hresp unknown");
      if (hreadyout_seen) begin
        if (hresp_seen && !error_first)
          bench_fail("ERROR response without its first cycle");
        response = hresp_seen ? ERROR : OKAY;
        read_data = hrdata_seen;
        return;
      end
      error_first = hresp_seen;
      waited++;
      if (waited > WAIT_LIMIT) begin
        response = TIMEOUT;
        return;
      end
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value);
    response_t response;
    realtime push_edge;
    address_phase(1'b0, address, push_edge);
    data_phase(response, value);
    if (response != OKAY)
      bench_fail($sformatf("read of %03h answered %s", address, response.name()));
  endtask

  // polls ID until the slave answers OKAY
  task automatic wait_ready();
    response_t response;
    logic [31:0] value;
    realtime push_edge;
    longint start;
    start = hclk_cycle;
    forever begin
      address_phase(1'b0, ID_ADDRESS, push_edge);
      data_phase(response, value);
      if (response == OKAY)
        break;
      if (response != ERROR || hclk_cycle - start > READY_LIMIT)
        bench_fail($sformatf("the slave did not answer OKAY after the reset (%s)", response.name()));
    end
    if (value !== ID_VALUE)
      bench_fail($sformatf("ID reads %08h after the reset", value));
  endtask

  // Holds an asserted reset_n for 33 clk_core cycles or more, with divider_sync high in the
  // fifth, and releases it.
  task automatic core_reset_hold();
    core_ticks(4);
    divider_sync = 1'b1;
    core_ticks(1);
    divider_sync = 1'b0;
    core_ticks(28);
    reset_n = 1'b1;
    wait_ready();
  endtask

  // Stops the counting at a mid-cycle instant, where no counter's enable can race a clock,
  // then runs a whole core reset.
  task automatic quiet_reset();
    core_ticks(1);
    #(core_period_ns / 2.0);
    release_events();
    core_ticks(4);
    #(core_period_ns / 2.0);
    reset_n = 1'b0;
    core_reset_hold();
  endtask

  // The read's address phase lies lead_periods times 5 hclk cycles after the aligned edge,
  // and E is the clk_core pin edge before the one whose sample the read takes (E+1).
  task automatic plan_trial(output realtime race_edge, output realtime push_edge);
    align_phase();
    push_edge = hclk_edge + real'(5 * lead_periods + 1) * HCLK_PERIOD + 2.0 * HCLK_PERIOD;
    race_edge = push_edge + real'(response_delay_ps) / 1000.0 - 2.0 * core_period_ns;
    if (picoseconds(race_edge - CORE_START) % core_period_ps != 0)
      bench_fail($sformatf("E at %0.3f ns is not a clk_core pin edge", race_edge));
  endtask

  // Each event flop takes a forced 1 on its D pin from the edge E - 128 on, half a period
  // after its own clock, so the counter stands at COUNT_BEFORE when E comes.
  task automatic start_counting(realtime race_edge);
    realtime at;
    at = race_edge - real'(COUNT_BEFORE + 1) * core_period_ns - core_period_ns / 2.0 + core_insertion_ns;
    if (at <= $realtime)
      bench_fail($sformatf("the counting would start %0.3f ns in the past", $realtime - at));
    #(at - $realtime);
    for (int i = 0; i < COUNTERS; i++)
      force_event(i);
  endtask

  task automatic issue_read(int counter, output response_t response, output logic [31:0] value,
                            output realtime push_edge);
    hclk_ticks(5 * lead_periods);
    address_phase(1'b0, COUNTER_ADDRESS + 12'(4 * counter), push_edge);
    data_phase(response, value);
  endtask

  // samples at the pin edges E-1 to E+SAMPLED_AFTER, before the counter flops' clocks
  task automatic take_samples(realtime race_edge, output logic [31:0] values [SAMPLES][COUNTERS],
                              output logic [32 * COUNTERS - 1:0] resets [SAMPLES]);
    for (int k = 0; k < SAMPLES; k++) begin
      #(race_edge + real'(k - 1) * core_period_ns - $realtime);
      values[k] = counter_peek;
      resets[k] = counter_reset_peek;
    end
  endtask

  // the clk_core pin edge whose internal edge moves the response FIFO's write pointer
  task automatic locate_response_edge();
    logic [31:0] value;
    realtime push_edge;
    realtime pointer_edge;
    response_t response;
    align_phase();
    address_phase(1'b0, COUNTER_ADDRESS, push_edge);
    fork
      begin
        @(response_pointer_peek);
        pointer_edge = core_edge;
      end
      data_phase(response, value);
    join
    if (response != OKAY || value !== 32'h0)
      bench_fail($sformatf("read of HITS without reset answered %s with %08h", response.name(), value));
    response_delay_ps = picoseconds(pointer_edge - push_edge);
    if (response_delay_ps <= 0 || response_delay_ps > 200000)
      bench_fail($sformatf("the response pointer moved %0d ps after the push", response_delay_ps));
    lead_periods = int'($ceil(((COUNT_BEFORE + 3) * core_period_ns + 20.0) / (5.0 * HCLK_PERIOD)));
    $display("calibration: the response pointer moves on the clk_core pin edge %0d ps after the read's push",
             response_delay_ps);
  endtask

  // A trial without reset: the counts at E and the read's sample must follow the plan. The
  // read takes the count standing after E, which sets the read's place in every trial.
  task automatic check_counting();
    logic [31:0] values [SAMPLES][COUNTERS];
    logic [32 * COUNTERS - 1:0] resets [SAMPLES];
    logic [31:0] value;
    realtime race_edge;
    realtime push_edge;
    response_t response;
    plan_trial(race_edge, push_edge);
    fork
      start_counting(race_edge);
      issue_read(COUNTERS - 1, response, value, push_edge);
      take_samples(race_edge, values, resets);
    join
    count_at_edge = values[1][0];
    for (int i = 0; i < COUNTERS; i++) begin
      if (values[1][i] !== count_at_edge || values[1][i] > COUNT_BEFORE || COUNT_BEFORE - values[1][i] > 2)
        bench_fail($sformatf("%s stands at %08h before E, planned %08h", COUNTER_NAME[i], values[1][i], COUNT_BEFORE));
      for (int k = 1; k < SAMPLES; k++)
        if (values[k][i] !== values[k - 1][i] + 32'd1)
          bench_fail($sformatf("%s does not count on E%+0d: %08h then %08h", COUNTER_NAME[i], k - 2,
                               values[k - 1][i], values[k][i]));
    end
    if (response != OKAY || value !== values[2][COUNTERS - 1])
      bench_fail($sformatf("read of %s without reset answered %s with %08h, not the count %08h after E",
                           COUNTER_NAME[COUNTERS - 1], response.name(), value, values[2][COUNTERS - 1]));
    $display("calibration: every counter stands at %0d before E and counts on every edge; the read takes the count after E",
             count_at_edge);
    quiet_reset();
  endtask

  // The clock is held low from E on and reset_n falls 10 ns later, so the delay from
  // reset_n to every counter flop's D pin shows without a clock edge in the way. The
  // clock arrivals come from the edge E-1.
  task automatic measure_window();
    realtime race_edge;
    realtime push_edge;
    realtime fall;
    int lowest;
    int highest;
    int counter_from [COUNTERS];
    int counter_to [COUNTERS];
    int arrival_from;
    int arrival_to;
    int delay_from;
    int delay_to;
    int changed;
    plan_trial(race_edge, push_edge);
    foreach (clock_rise[j]) clock_rise[j] = -1.0;
    foreach (data_change[j]) data_change[j] = -1.0;
    foreach (capture_clock_rise[j]) capture_clock_rise[j] = -1.0;
    foreach (capture_data_change[j]) capture_data_change[j] = -1.0;
    foreach (event_fall[i]) event_fall[i] = -1.0;
    fork
      start_counting(race_edge);
    join_none
    #(race_edge - core_period_ns - $realtime);
    start_probe(0);
    #(core_period_ns * 0.75);
    clock_hold = 1;
    clock_probe = 0;
    #(race_edge + 10.0 - $realtime);
    if (counter_peek[0] !== count_at_edge)
      bench_fail($sformatf("HITS stands at %08h when the clock stops, not %08h", counter_peek[0], count_at_edge));
    fall = $realtime;
    start_probe(1);
    reset_n = 1'b0;
    #(8.0 * core_period_ns - 10.0 - core_period_ns / 4.0);
    data_probe = 0;
    clock_hold = 0;

    highest = -1000000;
    lowest = 1000000;
    arrival_from = 1000000;
    arrival_to = -1000000;
    delay_from = 1000000;
    delay_to = -1000000;
    changed = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_from[i] = 1000000;
      counter_to[i] = -1000000;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        int j;
        int arrival;
        int delay;
        j = 32 * i + bit_index;
        if (clock_rise[j] < 0)
          bench_fail($sformatf("no clock seen at bit %0d of %s", bit_index, COUNTER_NAME[i]));
        arrival = int'(picoseconds(clock_rise[j] - (race_edge - core_period_ns)));
        arrival_from = arrival < arrival_from ? arrival : arrival_from;
        arrival_to = arrival > arrival_to ? arrival : arrival_to;
        if (data_change[j] < 0)
          continue;
        changed++;
        delay = int'(picoseconds(data_change[j] - fall));
        delay_from = delay < delay_from ? delay : delay_from;
        delay_to = delay > delay_to ? delay : delay_to;
        if (arrival - delay - SETUP_ALLOWANCE_PS < counter_from[i])
          counter_from[i] = arrival - delay - SETUP_ALLOWANCE_PS;
        if (arrival - delay + HOLD_ALLOWANCE_PS > counter_to[i])
          counter_to[i] = arrival - delay + HOLD_ALLOWANCE_PS;
      end
      if (event_fall[i] < 0)
        bench_fail($sformatf("the event flop of %s did not clear", COUNTER_NAME[i]));
      // A counter whose enable comes from a flop of its own reset sees no change here.
      if (counter_to[i] < counter_from[i]) begin
        $display("window %s: event clears %0d ps after reset_n, no D pin changes while the clock is held",
                 COUNTER_NAME[i], picoseconds(event_fall[i] - fall));
        continue;
      end
      $display("window %s: event clears %0d ps after reset_n, %0d D pins change, race on E for offsets %0d to %0d ps",
               COUNTER_NAME[i], picoseconds(event_fall[i] - fall), count_changed(i), counter_from[i],
               counter_to[i]);
      lowest = counter_from[i] < lowest ? counter_from[i] : lowest;
      highest = counter_to[i] > highest ? counter_to[i] : highest;
    end
    if (changed > 0)
      $display("window counters: clocks arrive %0d to %0d ps after the pin edge, %0d D pins change %0d to %0d ps after reset_n",
               arrival_from, arrival_to, changed, delay_from, delay_to);
    else
      $display("window counters: clocks arrive %0d to %0d ps after the pin edge, no D pin changes", arrival_from, arrival_to);
    for (int j = 0; j < CAPTURE_FLOPS; j++) begin
      int arrival;
      int delay;
      if (capture_clock_rise[j] < 0 || capture_data_change[j] < 0)
        bench_fail($sformatf("no clock or no change of D seen at %s", CAPTURE_NAME[j]));
      arrival = int'(picoseconds(capture_clock_rise[j] - (race_edge - core_period_ns)));
      delay = int'(picoseconds(capture_data_change[j] - fall));
      $display("window %s: clock %0d ps after the pin edge, D %0d ps after reset_n, race on E for offsets %0d to %0d ps",
               CAPTURE_NAME[j], arrival, delay, arrival - delay - SETUP_ALLOWANCE_PS, arrival - delay + HOLD_ALLOWANCE_PS);
      lowest = arrival - delay - SETUP_ALLOWANCE_PS < lowest ? arrival - delay - SETUP_ALLOWANCE_PS : lowest;
      highest = arrival - delay + HOLD_ALLOWANCE_PS > highest ? arrival - delay + HOLD_ALLOWANCE_PS : highest;
    end
    if (highest < lowest)
      bench_fail("no counter flop and no flop that takes an event saw the cleared event");
    window_from_ps = lowest;
    window_to_ps = highest;
    $display("window: races on E for offsets %0d to %0d ps from E (setup %0d ps and hold %0d ps allowed)",
             window_from_ps, window_to_ps, SETUP_ALLOWANCE_PS, HOLD_ALLOWANCE_PS);

    core_ticks(4);
    #(core_period_ns / 2.0);
    release_events();
    core_reset_hold();
  endtask

  function automatic int count_changed(int counter);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      if (data_change[32 * counter + bit_index] >= 0)
        count++;
    return count;
  endfunction

  function automatic string hex_list(logic [31:0] values [SAMPLES][COUNTERS], int counter, int last);
    string text;
    text = "";
    for (int k = 0; k <= last; k++)
      text = {text, k == 0 ? "" : " ", $sformatf("%0h", values[k][counter])};
    return text;
  endfunction

  // reset_n falls at E + offset while every counter counts and a read of one counter takes
  // its sample at E+1
  task automatic run_trial(int offset_ps, int counter);
    logic [31:0] values [SAMPLES][COUNTERS];
    logic [32 * COUNTERS - 1:0] resets [SAMPLES];
    logic [31:0] value;
    logic [31:0] count_before_edge;
    realtime race_edge;
    realtime push_edge;
    realtime start;
    response_t response;
    string detail;
    string counted;
    string verdict;
    int cleared_after;
    start = $realtime;
    plan_trial(race_edge, push_edge);
    unknown_seen = 0;
    fork
      start_counting(race_edge);
      issue_read(counter, response, value, push_edge);
      take_samples(race_edge, values, resets);
      begin
        #(race_edge - core_period_ns - $realtime);
        unknown_watch = 1;
      end
      begin
        #(race_edge + real'(offset_ps) / 1000.0 - $realtime);
        reset_n = 1'b0;
      end
    join
    unknown_watch = 0;

    detail = "";
    counted = "";
    cleared_after = SAMPLED_AFTER;
    for (int k = SAMPLES - 1; k >= 2; k--)
      if (resets[k] == '0)
        cleared_after = k - 2;
    for (int i = 0; i < COUNTERS; i++) begin
      string wrong;
      wrong = "";
      if (values[1][i] !== count_at_edge || values[0][i] !== count_at_edge - 32'd1)
        bench_fail($sformatf("%s stands at %08h before E at offset %0d ps, not %08h", COUNTER_NAME[i], values[1][i],
                             offset_ps, count_at_edge));
      for (int k = 2; k < SAMPLES; k++) begin
        logic [31:0] reset_bits;
        reset_bits = resets[k][32 * i +: 32];
        if ($isunknown(values[k][i]) || $isunknown(reset_bits))
          wrong = $sformatf("unknown after E%+0d", k - 2);
        else if (reset_bits == '0) begin
          if (values[k][i] != 0)
            wrong = $sformatf("%08h in reset after E%+0d", values[k][i], k - 2);
        end else if (reset_bits != '1)
          wrong = $sformatf("reset reaches %0d of 32 flops at E%+0d", 32 - $countones(reset_bits), k - 1);
        else if (values[k][i] !== values[k - 1][i] && values[k][i] !== values[k - 1][i] + 32'd1)
          wrong = $sformatf("%08h -> %08h after E%+0d", values[k - 1][i], values[k][i], k - 2);
        if (wrong != "")
          break;
      end
      if (wrong == "" && resets[SAMPLES - 1][32 * i +: 32] != '0)
        wrong = $sformatf("not cleared by E+%0d", SAMPLED_AFTER);
      if (wrong != "")
        detail = {detail, detail == "" ? "" : "; ", COUNTER_NAME[i], " ", wrong, " (", hex_list(values, i, SAMPLES - 1), ")"};
      else if (values[2][i] == values[1][i] + 32'd1)
        counted = {counted, counted == "" ? "" : " ", COUNTER_NAME[i]};
    end
    if (unknown_seen)
      detail = {detail, detail == "" ? "" : "; ", "a counter went unknown"};

    // the read takes the count after E: the one before E or one more, or ends in ERROR
    count_before_edge = values[1][counter];
    if (response == OKAY && !$isunknown(value) && (value == count_before_edge || value == count_before_edge + 32'd1))
      verdict = $sformatf("read %s okay %08h", COUNTER_NAME[counter], value);
    else if (response == ERROR)
      verdict = $sformatf("read %s error", COUNTER_NAME[counter]);
    else begin
      verdict = $sformatf("read %s %s %08h", COUNTER_NAME[counter], response == OKAY ? "okay" : "timeout", value);
      detail = {detail, detail == "" ? "" : "; ", verdict, $sformatf(" where %08h stood before E", count_before_edge)};
    end

    trials++;
    if (detail != "")
      wrong_trials++;
    $display("trial offset %0d ps: %s, counted %s, cleared after E%+0d, %s%s (%0d to %0d ps)", offset_ps,
             detail == "" ? "kept" : "wrong", counted == "" ? "none" : counted, cleared_after, verdict,
             detail == "" ? "" : {"; ", detail}, picoseconds(start), picoseconds($realtime));

    core_ticks(2);
    #(core_period_ns / 2.0);
    release_events();
    core_reset_hold();
  endtask

  // The clk_core period must divide five hclk periods, so that both clocks meet in the
  // same phase wherever align_phase starts a trial.
  function automatic void read_plusargs();
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      bench_fail("the clk_core period is not given");
    core_period_ps = int'(picoseconds(core_period_ns));
    if (core_period_ps <= 0 || picoseconds(5.0 * HCLK_PERIOD) % core_period_ps != 0)
      bench_fail($sformatf("a clk_core period of %0.3f ns does not divide five hclk periods", core_period_ns));
    if (!$value$plusargs("core_insertion_ns=%f", core_insertion_ns) ||
        !$value$plusargs("hclk_insertion_ns=%f", hclk_insertion_ns))
      bench_fail("the clock insertions are not given");
    if (core_insertion_ns <= 0.0 || core_insertion_ns >= core_period_ns / 2.0 ||
        hclk_insertion_ns <= 0.0 || hclk_insertion_ns >= HCLK_PERIOD / 2.0)
      bench_fail($sformatf("insertions %0.3f and %0.3f ns not usable", core_insertion_ns, hclk_insertion_ns));
    if (!$value$plusargs("step_ps=%d", step_ps))
      step_ps = 25;
    if (!$value$plusargs("span_ps=%d", span_ps))
      span_ps = core_period_ps;
    from_given = $value$plusargs("from_ps=%d", from_ps);
    if (!$value$plusargs("part=%d", part))
      part = 0;
    if (!$value$plusargs("parts=%d", parts))
      parts = 1;
    if (!$value$plusargs("phase=%d", phase))
      phase = 0;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 4.0e6;
    if (step_ps <= 0 || step_ps > 25 || span_ps < 1000 || span_ps > core_period_ps)
      bench_fail("the sweep's step or span is out of range");
    if (phase < 0 || phase > 4)
      bench_fail("the clocks' phase is out of range");
    if (parts < 1 || part < 0 || part >= parts)
      bench_fail("the part is out of range");
  endfunction

  initial begin
    int count;
    int centre;
    read_plusargs();
    fork
      begin
        #(watchdog_ns);
        bench_fail("watchdog: the run took too long");
      end
    join_none

    // power-up, both resets from time 0
    clock_hold = 0;
    reset_n = 1'b0;
    hresetn = 1'b0;
    divider_sync = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    sample_phase = 8'h00;
    sample_channel = 3'd0;
    sample_valid = 1'b0;
    sample_timebase = 32'h0;
    record_ready = 1'b1;
    hwdata = 32'h0;
    bus_idle();
    core_ticks(4);
    divider_sync = 1'b1;
    core_ticks(1);
    divider_sync = 1'b0;
    core_ticks(28);
    reset_n = 1'b1;
    hclk_ticks(1);
    hresetn = 1'b1;
    wait_ready();
    check_delays();
    $display("hreadyout falls %0.3f ns after the hclk pin; insertions %0.3f ns (clk_core) and %0.3f ns (hclk)",
             output_delay, core_insertion_ns, hclk_insertion_ns);
    $display("%0d counter flops, %0d flops take an event on their D pin", 32 * COUNTERS, CAPTURE_FLOPS);

    locate_response_edge();
    check_counting();
    measure_window();

    // The sweep spans one clk_core period centred on the window unless its start is given.
    if (!from_given) begin
      centre = (window_from_ps + window_to_ps) / 2;
      centre = centre >= 0 ? (centre + step_ps / 2) / step_ps * step_ps : -((-centre + step_ps / 2) / step_ps * step_ps);
      from_ps = centre - span_ps / 2;
    end
    count = span_ps / step_ps;
    to_ps = from_ps + (count - 1) * step_ps;
    if (window_from_ps - from_ps < SWEEP_MARGIN_PS || to_ps - window_to_ps < SWEEP_MARGIN_PS)
      bench_fail($sformatf("the sweep from %0d to %0d ps does not hold the window %0d to %0d ps with %0d ps to spare",
                           from_ps, to_ps, window_from_ps, window_to_ps, SWEEP_MARGIN_PS));
    $display("sweep: %0d offsets from %0d to %0d ps from E, every %0d ps", count, from_ps, to_ps, step_ps);

    for (int n = 0; n < count; n++)
      if (n % parts == part)
        run_trial(from_ps + n * step_ps, n % COUNTERS);

    $display("trials: %0d, wrong %0d", trials, wrong_trials);
    if (trials == 0)
      bench_fail("no trial ran");
    if (wrong_trials > 0)
      bench_fail($sformatf("%0d of %0d trials left a counter or a read outside the old count and one more",
                           wrong_trials, trials));
    $display("BENCH PASS");
    $finish;
  end

endmodule
