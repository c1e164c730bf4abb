`timescale 1ns / 1ps

module tb_reset_window;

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

  // configuration flops and the response FIFO's write pointer, listed from the netlist
  `include "config_flops.svh"

  localparam real HCLK_PERIOD = 20.0;
  localparam real DRIVE_DELAY = 0.001;

  // The clocks start once both resets have cleared every register from time 0, so that no
  // check fires on a flop that takes an unknown input at its first edge.
  localparam real HCLK_START = 100.1;
  localparam real CORE_START = 103.25;

  // register map; the ID tells crx_deep, whose banks hold more than 512 rows, from crx
  localparam logic [31:0] ID_VALUE = (crx_pkg::BANK_ROWS > 512) ? 32'h4352_5802 : 32'h4352_5801;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [31:0] ACCESS_ADDRESS_RESET = 32'h8E89_BED6;

  // hresetn case: CRC_INIT[0] from OLD to NEW. The slave clears the transfer's address in
  // its reset, and either set bit of this one (0x104) cleared alone gives CONTROL (0x004)
  // or ACCESS_ADDRESS[0] (0x100), so that an entry with part of it cleared shows.
  localparam logic [11:0] WRITE_ADDRESS = 12'h104;
  localparam logic [31:0] WRITE_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] OLD_VALUE = 32'h0055_5555;
  localparam logic [31:0] NEW_VALUE = ~OLD_VALUE;

  // reset_n case: ACCESS_ADDRESS[1] holds the complement of both the entry that its answer
  // overwrites and its own reset value
  localparam logic [11:0] READ_ADDRESS = 12'h110;
  localparam logic [11:0] FILL_ADDRESS = 12'h120;
  localparam logic [31:0] READ_VALUE = ~ACCESS_ADDRESS_RESET;

  localparam int WAIT_LIMIT = 64;
  localparam int READY_LIMIT = 48;

  typedef enum int {OKAY, ERROR, ABANDONED, TIMEOUT} response_t;
  typedef enum int {APPLIED, NOT_APPLIED, RIGHT, ERRORED, PARTIAL} outcome_t;

  function automatic string outcome_text(outcome_t outcome);
    case (outcome)
      APPLIED: return "applied";
      NOT_APPLIED: return "not applied";
      RIGHT: return "okay";
      ERRORED: return "error";
      default: return "partial";
    endcase
  endfunction

  // run settings
  real    core_period_ns;
  int     core_period_ps;
  real    core_insertion_ns;
  real    hclk_insertion_ns;
  string  cases;
  int     step_ps;
  int     write_from_ps;
  int     write_to_ps;
  int     read_from_ps;
  int     read_to_ps;
  int     part;
  int     parts;
  int     phase;
  int     core_phase_ps;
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

  // A netlist that runs without its delays answers at the clock edge itself.
  realtime output_delay;
  bit      output_delay_seen;

  // case results
  logic [31:0] reset_config [CONFIG_WORDS];
  longint      response_delay_ps;
  int          offsets_run [string];
  int          tally [string];
  longint      first_offset [string];
  longint      last_offset [string];
  int          slowest_ready [string];
  int          sweep_index;
  int          failures;
  int          trials;

  function automatic void bench_fail(string message);
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  function automatic longint picoseconds(realtime value);
    return longint'(value * 1000.0 + (value < 0 ? -0.5 : 0.5));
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

  initial begin
    clk_core = 1'b0;
    #0;
    #(CORE_START + real'(core_phase_ps) / 1000.0);
    forever begin
      clk_core = 1'b1;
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

  // The two clocks meet in the same phase every 5 hclk cycles. Each trial starts its
  // transfer in the same one, so that only the offset differs from trial to trial.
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

  // Drives an address phase after the next neighbours' edge and gives the pin edge E that
  // ends the first data-phase cycle, the edge on which the slave pushes the request.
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
      if (hresetn !== 1'b1) begin
        response = ABANDONED;
        return;
      end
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

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output response_t response,
                          output logic [31:0] read_data);
    realtime push_edge;
    address_phase(write, address, push_edge);
    hwdata = data;
    data_phase(response, read_data);
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    response_t response;
    logic [31:0] unused;
    transfer(1'b1, address, data, response, unused);
    if (response != OKAY)
      bench_fail($sformatf("write of %08h to %03h answered %s", data, address, response.name()));
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value);
    response_t response;
    transfer(1'b0, address, 32'h0, response, value);
    if (response != OKAY)
      bench_fail($sformatf("read of %03h answered %s", address, response.name()));
  endtask

  // polls ID until the slave answers OKAY, and gives the hclk cycles it took
  task automatic wait_ready(output int cycles);
    response_t response;
    logic [31:0] value;
    longint start;
    start = hclk_cycle;
    forever begin
      transfer(1'b0, ID_ADDRESS, 32'h0, response, value);
      if (response == OKAY)
        break;
      if (response != ERROR || hclk_cycle - start > READY_LIMIT)
        bench_fail($sformatf("the slave did not answer OKAY after the reset (%s)", response.name()));
    end
    if (value !== ID_VALUE)
      bench_fail($sformatf("ID reads %08h after the reset", value));
    cycles = int'(hclk_cycle - start);
  endtask

  // Holds an asserted reset_n for 33 clk_core cycles, with divider_sync high in the fifth,
  // and releases it just after a neighbours' edge.
  task automatic core_reset_hold();
    core_ticks(4);
    divider_sync = 1'b1;
    core_ticks(1);
    divider_sync = 1'b0;
    core_ticks(28);
    reset_n = 1'b1;
  endtask

  function automatic string config_name(int position);
    logic [11:0] address;
    int channel;
    address = CONFIG_ADDRESS[position];
    channel = int'((address - 12'h100) >> 4);
    if (address == 12'h004)
      return "CONTROL";
    if (address == 12'h00C)
      return "HIT_THRESHOLD";
    case (address[3:0])
      4'h0: return $sformatf("ACCESS_ADDRESS[%0d]", channel);
      4'h4: return $sformatf("CRC_INIT[%0d]", channel);
      4'h8: return $sformatf("CHANNEL_INDEX[%0d]", channel);
      default: return $sformatf("MAX_PAYLOAD[%0d]", channel);
    endcase
  endfunction

  function automatic int config_position(logic [11:0] address);
    for (int i = 0; i < CONFIG_WORDS; i++)
      if (CONFIG_ADDRESS[i] == address)
        return i;
    bench_fail($sformatf("%03h is not a configuration register", address));
    return -1;
  endfunction

  function automatic void record_trial(string name, longint offset_ps, outcome_t outcome, realtime start,
                                       int ready_cycles, string detail);
    string key;
    trials++;
    if (!offsets_run.exists(name)) begin
      offsets_run[name] = 0;
      first_offset[name] = offset_ps;
      last_offset[name] = offset_ps;
      slowest_ready[name] = 0;
    end
    offsets_run[name]++;
    if (offset_ps < first_offset[name])
      first_offset[name] = offset_ps;
    if (offset_ps > last_offset[name])
      last_offset[name] = offset_ps;
    if (ready_cycles > slowest_ready[name])
      slowest_ready[name] = ready_cycles;
    key = {name, " ", outcome_text(outcome)};
    if (!tally.exists(key))
      tally[key] = 0;
    tally[key]++;
    if (outcome == PARTIAL)
      failures++;
    $display("trial %s offset %0d ps: %s%s (%0d to %0d ps)", name, offset_ps, outcome_text(outcome),
             detail == "" ? "" : {", ", detail}, picoseconds(start), picoseconds($realtime));
  endfunction

  // A register write waits to be pushed at E, and hresetn falls at E + offset. It rises on
  // the ninth neighbours' edge after, so that it is held for 8 hclk cycles or more. With
  // core set, reset_n falls with it and hresetn rises after reset_n.
  task automatic write_trial(string name, longint offset_ps, bit core, output outcome_t outcome);
    logic [31:0] snapshot [CONFIG_WORDS];
    logic [31:0] settled [CONFIG_WORDS];
    logic [31:0] value;
    realtime push_edge;
    realtime start;
    string detail;
    int target;
    int ready_cycles;
    start = $realtime;
    target = config_position(WRITE_ADDRESS);

    // both request entries hold the old value, so that a part of the new one shows
    register_write(WRITE_ADDRESS, OLD_VALUE);
    register_write(WRITE_ADDRESS, OLD_VALUE);
    hclk_ticks(1);
    snapshot = config_peek;

    align_phase();
    address_phase(1'b1, WRITE_ADDRESS, push_edge);
    hwdata = NEW_VALUE;
    #(push_edge + real'(offset_ps) / 1000.0 - $realtime);
    hresetn = 1'b0;
    if (core) begin
      reset_n = 1'b0;
      core_reset_hold();
      hclk_ticks(1);
    end else begin
      hclk_ticks(9);
    end
    hresetn = 1'b1;
    wait_ready(ready_cycles);
    register_read(WRITE_ADDRESS, value);
    hclk_ticks(1);
    settled = config_peek;

    // Only the written word may change, and only to NEW whole. After a core reset every
    // register holds its reset value.
    detail = "";
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      logic [31:0] expected;
      expected = core ? reset_config[i] : snapshot[i];
      if (settled[i] !== expected && !(i == target && !core && settled[i] === (NEW_VALUE & WRITE_MASK)))
        detail = {detail, detail == "" ? "" : ", ",
                  $sformatf("%s %08h -> %08h", config_name(i), snapshot[i], settled[i])};
    end
    if (value !== settled[target])
      detail = {detail, detail == "" ? "" : ", ", $sformatf("bus reads %08h", value)};
    if (detail != "")
      outcome = PARTIAL;
    else if (settled[target] === (NEW_VALUE & WRITE_MASK))
      outcome = APPLIED;
    else
      outcome = NOT_APPLIED;
    record_trial(name, offset_ps, outcome, start, ready_cycles, detail);
  endtask

  // A read waits for its answer to be pushed at E_c, and reset_n falls at E_c + offset.
  // With host set, hresetn falls with it.
  task automatic read_trial(string name, longint offset_ps, bit host, output outcome_t outcome);
    logic [31:0] value;
    realtime push_edge;
    realtime start;
    response_t response;
    string detail;
    int ready_cycles;
    start = $realtime;

    // the answer goes into an entry that holds its complement
    register_write(READ_ADDRESS, READ_VALUE);
    register_read(FILL_ADDRESS, value);

    align_phase();
    address_phase(1'b0, READ_ADDRESS, push_edge);
    fork
      begin
        #(push_edge + real'(response_delay_ps + offset_ps) / 1000.0 - $realtime);
        reset_n = 1'b0;
        if (host)
          hresetn = 1'b0;
      end
      data_phase(response, value);
    join
    detail = "";
    if (response == OKAY && value === READ_VALUE)
      outcome = RIGHT;
    else if (response == ERROR || response == ABANDONED)
      outcome = ERRORED;
    else begin
      outcome = PARTIAL;
      detail = $sformatf("%s with %08h", response.name(), value);
    end

    core_reset_hold();
    if (host) begin
      hclk_ticks(1);
      hresetn = 1'b1;
    end
    wait_ready(ready_cycles);
    register_read(READ_ADDRESS, value);
    if (value !== ACCESS_ADDRESS_RESET) begin
      outcome = PARTIAL;
      detail = {detail, detail == "" ? "" : ", ", $sformatf("reads %08h after the core reset", value)};
    end
    record_trial(name, offset_ps, outcome, start, ready_cycles, detail);
  endtask

  // E_c is the clk_core pin edge whose internal edge moves the response FIFO's write
  // pointer, taken from a read without reset in the trials' phase.
  task automatic locate_response_edge();
    logic [31:0] value;
    realtime push_edge;
    realtime pointer_edge;
    response_t response;
    register_write(READ_ADDRESS, READ_VALUE);
    register_read(FILL_ADDRESS, value);
    align_phase();
    address_phase(1'b0, READ_ADDRESS, push_edge);
    fork
      begin
        @(response_pointer_peek);
        pointer_edge = core_edge;
      end
      data_phase(response, value);
    join
    if (response != OKAY || value !== READ_VALUE)
      bench_fail($sformatf("read of %03h without reset answered %s with %08h", READ_ADDRESS, response.name(), value));
    response_delay_ps = picoseconds(pointer_edge - push_edge);
    if (response_delay_ps <= 0 || response_delay_ps > 100000)
      bench_fail($sformatf("the response pointer moved %0d ps after E", response_delay_ps));
    $display("reset_n: E_c is the clk_core pin edge %0d ps after E", response_delay_ps);
  endtask

  task automatic run_trial(string name, longint offset_ps, output outcome_t outcome);
    case (name)
      "hresetn": write_trial(name, offset_ps, 1'b0, outcome);
      "both_write": write_trial(name, offset_ps, 1'b1, outcome);
      "reset_n": read_trial(name, offset_ps, 1'b0, outcome);
      "both_read": read_trial(name, offset_ps, 1'b1, outcome);
      default: bench_fail({"no case ", name});
    endcase
  endtask

  // offsets from first_ps to last_ps on the step grid, dealt out to the parts in turn
  task automatic sweep(string name, string reference, longint first_ps, longint last_ps, longint step);
    outcome_t outcome;
    int count;
    count = int'((last_ps - first_ps) / step) + 1;
    $display("sweep %s: %0d offsets from %0d to %0d ps from %s, every %0d ps", name, count, first_ps,
             first_ps + longint'(count - 1) * step, reference, step);
    for (int i = 0; i < count; i++) begin
      if (sweep_index % parts == part)
        run_trial(name, first_ps + longint'(i) * step, outcome);
      sweep_index++;
    end
  endtask

  // The clk_core period must divide five hclk periods, so that both clocks meet in the
  // same phase wherever align_phase starts a trial.
  function automatic void read_plusargs();
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      bench_fail("the clk_core period is not given");
    core_period_ps = int'(core_period_ns * 1000.0);
    if (core_period_ps <= 0 || int'(5.0 * HCLK_PERIOD * 1000.0) % core_period_ps != 0)
      bench_fail($sformatf("a clk_core period of %0.3f ns does not divide five hclk periods", core_period_ns));
    if (!$value$plusargs("core_insertion_ns=%f", core_insertion_ns) ||
        !$value$plusargs("hclk_insertion_ns=%f", hclk_insertion_ns))
      bench_fail("the clock insertions are not given");
    if (core_insertion_ns <= 0.0 || core_insertion_ns >= core_period_ns / 2.0 ||
        hclk_insertion_ns <= 0.0 || hclk_insertion_ns >= HCLK_PERIOD / 2.0)
      bench_fail($sformatf("insertions %0.3f and %0.3f ns not usable", core_insertion_ns, hclk_insertion_ns));
    if (!$value$plusargs("cases=%s", cases))
      cases = "all";
    if (!$value$plusargs("step_ps=%d", step_ps))
      step_ps = 25;
    if (!$value$plusargs("write_from_ps=%d", write_from_ps))
      write_from_ps = -6000;
    if (!$value$plusargs("write_to_ps=%d", write_to_ps))
      write_to_ps = 1000;
    if (!$value$plusargs("read_from_ps=%d", read_from_ps))
      read_from_ps = -8000;
    if (!$value$plusargs("read_to_ps=%d", read_to_ps))
      read_to_ps = 1000;
    if (!$value$plusargs("part=%d", part))
      part = 0;
    if (!$value$plusargs("parts=%d", parts))
      parts = 1;
    if (!$value$plusargs("phase=%d", phase))
      phase = 0;
    if (!$value$plusargs("core_phase_ps=%d", core_phase_ps))
      core_phase_ps = 0;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 2.0e6;
    if (step_ps <= 0 || write_to_ps - write_from_ps < 1000 || read_to_ps - read_from_ps < 1000)
      bench_fail("the sweep's step or window is out of range");
    if (phase < 0 || phase > 4 || core_phase_ps < 0 || core_phase_ps >= core_period_ps)
      bench_fail("the clocks' phase is out of range");
    if (parts < 1 || part < 0 || part >= parts)
      bench_fail("the part is out of range");
    if (cases != "all" && cases != "hresetn" && cases != "reset_n" && cases != "both")
      bench_fail({"no case ", cases});
  endfunction

  function automatic bit wanted(string name);
    return cases == "all" || cases == name;
  endfunction

  initial begin
    int ready_cycles;
    read_plusargs();
    fork
      begin
        #(watchdog_ns);
        bench_fail("watchdog: the run took too long");
      end
    join_none

    // power-up, both resets from time 0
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
    core_reset_hold();
    hclk_ticks(1);
    hresetn = 1'b1;
    wait_ready(ready_cycles);
    check_delays();
    $display("hreadyout falls %0.3f ns after the hclk pin; insertions %0.3f ns (clk_core) and %0.3f ns (hclk)",
             output_delay, core_insertion_ns, hclk_insertion_ns);
    $display("%0d configuration flops in %0d registers", CONFIG_FLOPS, CONFIG_WORDS);
    reset_config = config_peek;

    // The windows hold every offset at which the reset reaches the pointer and storage
    // flops of the request FIFO (from E) and of the response FIFO (from E_c) inside their
    // setup windows at ss and at ff, with a nanosecond or more to spare.
    if (wanted("reset_n") || wanted("both"))
      locate_response_edge();
    if (wanted("hresetn"))
      sweep("hresetn", "E", write_from_ps, write_to_ps, step_ps);
    if (wanted("reset_n"))
      sweep("reset_n", "E_c", read_from_ps, read_to_ps, step_ps);
    if (wanted("both")) begin
      sweep("both_write", "E", -4500, -500, 500);
      sweep("both_read", "E_c", -6500, -500, 750);
    end

    foreach (offsets_run[name]) begin
      string line;
      line = $sformatf("case %s: %0d offsets from %0d to %0d ps,", name, offsets_run[name], first_offset[name],
                       last_offset[name]);
      for (int k = APPLIED; k <= PARTIAL; k++)
        if (tally.exists({name, " ", outcome_text(outcome_t'(k))}))
          line = {line, $sformatf(" %s %0d", outcome_text(outcome_t'(k)), tally[{name, " ", outcome_text(outcome_t'(k))}])};
      line = {line, $sformatf(", OKAY again within %0d hclk cycles", slowest_ready[name])};
      $display("%s", line);
    end
    if (failures > 0)
      bench_fail($sformatf("%0d of %0d trials left a partial outcome", failures, trials));
    $display("BENCH PASS");
    $finish;
  end

endmodule
