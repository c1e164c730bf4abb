  // packets of a case placed again on other channels and at other times, for runs that need the store's depth

  localparam int LONGEST_PAGES = (MAX_WORDS + PAGE_WORDS - 1) / PAGE_WORDS;
  localparam int SOURCE_DEPTH = 8;
  localparam int POOL_DEPTH = 65536;
  localparam int PLACE_DEPTH = 160;

  // pages that the pressure case holds or reserves at its peak: the longest packet and a 4-page one
  localparam int PRESSURE_CASE_PAGES = 62;

  // pages that the air_rate case holds at once at most, the model's page count for it
  localparam int AIR_RATE_CASE_PAGES = 9;

  // samples of each longest packet beside the air_rate case that wait for the end of the case
  localparam int LONGEST_PAIR_TAIL = 100;

  // Two longest packets go beside the air_rate case where the store holds both and the case's pages, and into
  // the overlap run where the second is refused.
  localparam bit LONGEST_PAIR_BESIDE_AIR_RATE = PACKET_PAGES - 2 * LONGEST_PAGES >= AIR_RATE_CASE_PAGES;
  localparam bit SECOND_LONGEST_REFUSED = PACKET_PAGES < 2 * LONGEST_PAGES;

  // reason codes of packets without a record: the model's for a truncated one, the bench's own for a refused one
  localparam int REASON_TRUNCATED = 4;
  localparam int REASON_REFUSED = 5;

  // A source keeps this many samples before its preamble and after its last sample. The first pass's frequency
  // mean spans 128 samples, which the preamble and access address cover five times over.
  localparam int LEAD_SAMPLES = 32;
  localparam int TRAIL_SAMPLES = 16;

  // a packet that must be refused is sent only this far past its access address
  localparam int REFUSED_SAMPLES = 400;

  // every phase of a placed packet may be turned by a multiple of 16, which turns the 4-bit cut samples whole
  localparam int TURN_STEP = 16;

  logic [7:0]  pool [POOL_DEPTH];
  int          pool_length;
  int          source_count;
  int          source_first [SOURCE_DEPTH];
  int          source_samples [SOURCE_DEPTH];
  int          source_tolerance [SOURCE_DEPTH];
  int          source_span [SOURCE_DEPTH];
  int          source_length [SOURCE_DEPTH];
  logic [31:0] source_record [SOURCE_DEPTH][MAX_RECORD_WORDS];
  logic [31:0] source_settings [SOURCE_DEPTH][4];

  // background packets, sent in the west port's idle slots beside a case
  localparam int BACKGROUND_DEPTH = 131072;
  logic [63:0] background [BACKGROUND_DEPTH];
  int          background_length;
  int          background_index;
  int          background_hold;

  int place_count;
  int place_source [PLACE_DEPTH];
  int place_channel [PLACE_DEPTH];
  int place_start [PLACE_DEPTH];
  int place_turn [PLACE_DEPTH];
  int place_samples [PLACE_DEPTH];
  bit place_record [PLACE_DEPTH];
  bit place_closed [PLACE_DEPTH];

  function automatic int source_words(int source);
    return (source_span[source] + 1) / 8;
  endfunction

  function automatic int source_pages(int source);
    return (source_words(source) + PAGE_WORDS - 1) / PAGE_WORDS;
  endfunction

  // the record of a loaded case on channel, at scheme ci with payload_length octets, and its samples
  function automatic int take_source(int channel, int ci, int payload_length);
    int n;
    int source;
    int count;
    logic [31:0] first;
    n = -1;
    for (int m = 0; m < entry_count && n < 0; m++)
      if (entry_kind[m] == 1 && int'(entry_channel[m]) == channel && entry_export[m] < 0 && !entry_flags[m][0] &&
          int'(expected[entry_body[m]][23:22]) == ci && int'(expected[entry_body[m]][8:0]) == payload_length + 2)
        n = m;
    if (n < 0 || source_count == SOURCE_DEPTH || entry_length[n] > MAX_RECORD_WORDS)
      bench_fail($sformatf("case %s has no usable packet of %0d octets at CI %0d on channel %0d", case_name,
                           payload_length, ci, channel));
    source = source_count;
    source_count++;
    source_tolerance[source] = entry_tolerance[n];
    source_span[source] = timebase_distance(entry_end[n], entry_start[n]);
    source_length[source] = entry_length[n];
    for (int i = 0; i < entry_length[n]; i++)
      source_record[source][i] = expected[entry_body[n] + i];
    for (int k = 0; k < 4; k++)
      source_settings[source][k] = register_reset(12'h100 + 12'(16 * channel + 4 * k));
    for (int i = 0; i < config_length; i++)
      if (config_words[i][43:32] >= 12'h100 + 12'(16 * channel) && config_words[i][43:32] < 12'h110 + 12'(16 * channel))
        source_settings[source][config_words[i][35:34]] = config_words[i][31:0];

    first = entry_start[n] - PREFIX_SAMPLES - LEAD_SAMPLES;
    count = PREFIX_SAMPLES + LEAD_SAMPLES + source_span[source] + 1 + TRAIL_SAMPLES;
    if (pool_length + count > POOL_DEPTH)
      bench_fail("sample pool full");
    source_first[source] = pool_length;
    source_samples[source] = count;
    for (int i = 0; i < stimulus_length; i++)
      if (stimulus[i][63:60] == 4'h0 && int'(stimulus[i][42:40]) == channel) begin
        int offset;
        offset = timebase_distance(stimulus[i][31:0], first);
        if (offset >= 0 && offset < count) begin
          if (offset != pool_length - source_first[source])
            bench_fail("the samples of a source packet are not consecutive");
          pool[pool_length] = stimulus[i][39:32];
          pool_length++;
        end
      end
    if (pool_length - source_first[source] != count)
      bench_fail("a source packet lacks samples");
    return source;
  endfunction

  // The excerpt of source on channel from sample period start. A placement that must be refused is cut short,
  // so that it is closed and counted as a hit if it is taken after all.
  function automatic void place(int source, int channel, int start, int turn, bit record);
    if (place_count == PLACE_DEPTH)
      bench_fail("too many placements");
    for (int p = 0; p < place_count; p++)
      if (place_channel[p] == channel && start < place_end(p))
        bench_fail("placements of one channel overlap or go back in time");
    place_source[place_count] = source;
    place_channel[place_count] = channel;
    place_start[place_count] = start;
    place_turn[place_count] = turn;
    place_samples[place_count] = source_samples[source];
    if (!record && place_samples[place_count] > LEAD_SAMPLES + PREFIX_SAMPLES + REFUSED_SAMPLES)
      place_samples[place_count] = LEAD_SAMPLES + PREFIX_SAMPLES + REFUSED_SAMPLES;
    place_record[place_count] = record;
    place_closed[place_count] = 0;
    place_count++;
  endfunction

  // a packet sent whole, which the run closes by disabling its channel
  function automatic void place_disabled(int source, int channel, int start, int turn);
    place(source, channel, start, turn, 1);
    place_record[place_count - 1] = 0;
    place_closed[place_count - 1] = 1;
  endfunction

  // a packet sent up to coded bit samples / 8 and followed at once by the next packet of its channel, which
  // ends its storing, so that it is closed as truncated
  function automatic void place_cut(int source, int channel, int start, int turn, int samples);
    place(source, channel, start, turn, 0);
    place_samples[place_count - 1] = LEAD_SAMPLES + PREFIX_SAMPLES + samples;
    place_closed[place_count - 1] = 1;
  endfunction

  function automatic int place_end(int p);
    return place_start[p] + place_samples[p];
  endfunction

  // the period at which the preamble of placement p ends, near its hit
  function automatic int place_hit(int p);
    return place_start[p] + LEAD_SAMPLES + PREFIX_SAMPLES;
  endfunction

  function automatic void expect_words(ref int index, input logic [31:0] word);
    if (index == EXPECTED_DEPTH)
      bench_fail("expected table full");
    expected[index] = word;
    index++;
  endfunction

  // the placements' samples at the west port's full rate, one sample period after another, in the stimulus or
  // in the background
  function automatic void compose_samples(logic [31:0] base, bit to_background, int hold_period);
    int next [8];
    int periods;
    int length;
    periods = 0;
    for (int p = 0; p < place_count; p++)
      if (place_end(p) > periods)
        periods = place_end(p);

    // the placements of a channel are in time order
    for (int c = 0; c < 8; c++) begin
      next[c] = 0;
      while (next[c] < place_count && place_channel[next[c]] != c)
        next[c]++;
    end
    length = 0;
    for (int t = 0; t < periods; t++) begin
      if (t == hold_period)
        background_hold = length;
      for (int c = 0; c < CHANNELS; c++) begin
        int p;
        p = next[c];
        if (p < place_count && t >= place_end(p)) begin
          p++;
          while (p < place_count && place_channel[p] != c)
            p++;
          next[c] = p;
        end
        if (p < place_count && t >= place_start[p]) begin
          logic [63:0] entry;
          logic [7:0] phase;
          if (length == (to_background ? BACKGROUND_DEPTH : STIMULUS_DEPTH - 1))
            bench_fail("stimulus table full");
          phase = pool[source_first[place_source[p]] + t - place_start[p]] + 8'(TURN_STEP * place_turn[p]);
          entry = {4'h0, 16'h0, 1'b0, 3'(c), phase, base + 32'(t)};
          if (to_background)
            background[length] = entry;
          else
            stimulus[length] = entry;
          length++;
        end
      end
    end
    if (to_background) begin
      background_length = length;
    end else begin
      stimulus_length = length;
      stimulus[length] = {4'hF, 16'(END_IDLE_CYCLES), 44'h0};
    end
  endfunction

  // register writes that give each placement's channel its source's settings
  function automatic void compose_settings();
    for (int c = 0; c < CHANNELS; c++)
      for (int p = 0; p < place_count; p++)
        if (place_channel[p] == c) begin
          for (int k = 0; k < 4; k++)
            config_words[config_length + k] = {20'h0, 12'h100 + 12'(16 * c + 4 * k), source_settings[place_source[p]][k]};
          config_length += 4;
          break;
        end
  endfunction

  // an entry for each placement from expected[index] on, and the hits and refusals they give
  function automatic void compose_entries(ref int index, input logic [31:0] base, output int hits, output int refused,
                                         output int closed);
    hits = 0;
    refused = 0;
    closed = 0;
    for (int p = 0; p < place_count; p++) begin
      int source;
      logic [31:0] start;
      logic [31:0] head;
      source = place_source[p];
      start = base + 32'(place_hit(p));
      head = {4'(place_record[p] ? 1 : 3), 4'h0, 4'(source_tolerance[source]), 1'b0, 3'(place_channel[p]),
              8'(place_record[p] ? 0 : place_closed[p] ? REASON_TRUNCATED : REASON_REFUSED),
              8'(source_record[source][0][23:22])};
      expect_words(index, head);
      expect_words(index, place_record[p] ? source_length[source] : 0);
      expect_words(index, start);
      expect_words(index, start + 32'(source_span[source]));
      if (place_record[p]) begin
        logic [31:0] word;
        for (int i = 0; i < source_length[source]; i++) begin
          word = source_record[source][i];
          if (i == 0)
            word[26:24] = 3'(place_channel[p]);
          if (i == 1)
            word = start;
          if (i == 2)
            word[23:16] = word[23:16] + 8'(TURN_STEP * place_turn[p]);
          expect_words(index, word);
        end
        hits++;
      end else if (place_closed[p]) begin
        hits++;
        closed++;
      end else begin
        refused++;
      end
    end
  endfunction

  function automatic void expect_end(ref int index);
    expect_words(index, {4'hF, 28'h0});
    expect_words(index, 0);
    expect_words(index, 0);
    expect_words(index, 0);
  endfunction

  // the placements as a case of their own, with its settings and the expected records and counters
  function automatic void compose_case(string name, logic [31:0] base);
    int index;
    int hits;
    int refused;
    int closed;
    case_name = name;
    compose_samples(base, 0, -1);
    config_length = 0;
    compose_settings();
    config_words[config_length] = {20'h0, 12'h00C, 32'd56};
    config_words[config_length + 1] = {20'h0, 12'h004, register_mask(12'h004)};
    config_words[config_length + 2] = {32'hFFFF_FFFF, 32'h0};

    index = 0;
    compose_entries(index, base, hits, refused, closed);
    expect_words(index, {4'h5, 28'h0});
    expect_words(index, 10);
    expect_words(index, 0);
    expect_words(index, 0);
    for (int value = 0; value < 5; value++) begin
      int count;
      count = value == 0 ? hits : value == 1 ? refused : value == 2 ? closed : value == 3 ? hits - closed : 0;
      expect_words(index, count);
      expect_words(index, count);
    end
    expect_end(index);
    parse_case();
  endfunction

  // The placements as a background to the loaded case, sent in the slots that the case leaves idle, and from
  // hold_period on only after the case's stimulus has ended. Their channels' settings join the case's, and their
  // records and counts its expectations.
  function automatic void compose_background(logic [31:0] base, int hold_period);
    int index;
    int hits;
    int refused;
    int closed;
    background_hold = 0;
    compose_samples(base, 1, hold_period);
    background_index = 0;
    compose_settings();
    for (int i = 0; i < config_length; i++)
      if (config_words[i][43:32] == 12'h004)
        for (int p = 0; p < place_count; p++)
          config_words[i][8 + place_channel[p]] = 1'b1;
    config_words[config_length] = {32'hFFFF_FFFF, 32'h0};

    index = expected_end;
    compose_entries(index, base, hits, refused, closed);
    expect_end(index);
    parse_case();
    counter_min[0] += hits;
    counter_max[0] += hits;
    counter_min[1] += refused;
    counter_max[1] += refused;
    counter_min[2] += closed;
    counter_max[2] += closed;
    counter_min[3] += hits - closed;
    counter_max[3] += hits - closed;
  endfunction

  // a background sample for an idle slot of the west port
  function automatic bit background_slot(output logic [2:0] channel, output logic [7:0] phase,
                                         output logic [31:0] timebase);
    if (background_index >= background_length || (background_index >= background_hold && player_active))
      return 0;
    channel = background[background_index][42:40];
    phase = background[background_index][39:32];
    timebase = background[background_index][31:0];
    background_index++;
    return 1;
  endfunction

  task automatic read_counters(output logic [31:0] value [5]);
    for (int c = 0; c < 5; c++)
      register_read(12'h010 + 12'(4 * c), value[c]);
  endtask

  task automatic expect_counters(string when, int hits, int refused, int closed, int records);
    logic [31:0] value [5];
    read_counters(value);
    $display("counters %s: hits %0d refused %0d closed %0d records %0d crc_fails %0d", when, value[0], value[1],
             value[2], value[3], value[4]);
    if (value[0] != 32'(hits) || value[1] != 32'(refused) || value[2] != 32'(closed) || value[3] != 32'(records) ||
        value[4] != 0)
      bench_fail($sformatf("counters %s, expected hits %0d refused %0d closed %0d records %0d crc_fails 0", when, hits,
                           refused, closed, records));
  endtask

  // wait until the player has sent the samples before timebase
  task automatic wait_stimulus(logic [31:0] timebase);
    while (player_active && player_index < stimulus_length &&
           timebase_distance(stimulus[player_index][31:0], timebase) < 0)
      core_cycles(4);
  endtask

  // The store fills from reset with record_ready low, so that no page is released after the first packet's.
  // Packets are placed one after another, each hit after the previous packet's header result, and take their
  // pages in order from the free list. The last six come together on all channels, so that every one takes its
  // reserved pages with none unreserved. Pages and contexts then run out together, and the next hits are refused.
  task automatic test_store_fill();
    int disabled;
    int released;
    int three;
    int pair;
    int single;
    int long_packet;
    int long_pages;
    int extra;
    int longs;
    int pairs;
    int singles;
    int page;
    bit across;
    int group;
    int start;
    load_case("workload");
    source_count = 0;
    pool_length = 0;
    three = take_source(0, 1, 33);
    pair = take_source(0, 0, 0);
    single = take_source(0, 1, 0);
    disabled = take_source(0, 0, 5);
    long_packet = take_source(0, 0, 64);
    long_pages = source_pages(long_packet);

    // 3 + long_pages x longs + 2 pairs + singles + 6 x 3 pages in 1 + longs + pairs + singles + 6 contexts.
    // The pages beyond one a packet go to pairs, and to long packets as well where pairs alone would need more
    // contexts than are left, as in crx_deep.
    extra = PACKET_PAGES - CONTEXTS - 14;
    longs = 0;
    if (extra > CONTEXTS - 7)
      longs = (extra - (CONTEXTS - 7) + long_pages - 3) / (long_pages - 2);
    pairs = extra - (long_pages - 1) * longs;
    singles = CONTEXTS - 7 - longs - pairs;

    // The first four packets give pages 0 and 1 back before the next hit, so the three takes pages 0 to 2 and
    // the long packets and pairs follow in order. One of them must take pages PAGES/2 - 1 and PAGES/2, the
    // halves' boundary in crx_deep.
    page = 3;
    across = 0;
    for (int k = 0; k < longs + pairs; k++) begin
      int size;
      size = k < longs ? long_pages : 2;
      if (page < PAGES / 2 && page + size > PAGES / 2)
        across = 1;
      page += size;
    end
    if (source_pages(three) != 3 || source_pages(pair) != 2 || source_pages(single) != 1 || long_pages <= 2 ||
        pairs < 0 || singles < 0 || 3 + long_pages * longs + 2 * pairs + singles + 18 != PACKET_PAGES || !across ||
        source_length[three] <= 8)
      bench_fail("the fill does not match the store's depth");
    $display("store fill: %0d pages, %0d contexts: 3 + %0d x %0d + %0d x 2 + %0d x 1 + 6 x 3 pages", PACKET_PAGES,
             CONTEXTS, longs, long_pages, pairs, singles);

    // An S=8 packet whose channel is disabled during its second header run, two packets cut one word apart
    // after their header runs, and one whole packet are released before the rest comes, with 2 pages each, so
    // that the pairs stay on odd pages. A truncated packet holds an odd or even count of words, where a whole
    // one always holds an even count.
    place_count = 0;
    place_disabled(disabled, CHANNELS - 1, 0, 1);
    place_cut(three, 0, place_end(0), 7, 320);
    place_cut(three, 0, place_end(1), 9, 328);
    place(pair, 0, place_end(2), 0, 1);
    released = place_end(3);
    start = released;
    for (int k = 1; k <= 1 + longs + pairs + singles; k++) begin
      place(k == 1 ? three : k <= 1 + longs ? long_packet : k <= 1 + longs + pairs ? pair : single, k % CHANNELS,
            start, k % 15, 1);
      start = place_end(place_count - 1);
    end
    group = start;
    for (int c = 0; c < CHANNELS; c++) begin
      place(three, c, group + 20 * c, c + 3, 1);
      if (place_end(place_count - 1) > start)
        start = place_end(place_count - 1);
    end
    for (int k = 0; k < 3; k++) begin
      place(single, k, start, k, 0);
      start = place_end(place_count - 1);
    end
    if (CHANNELS != 6)
      bench_fail("the fill's last six packets need six channels");
    compose_case("store_fill", 32'h0700_0000);

    // record_ready falls after the first record has left; the next record is longer than the output queue, so
    // it holds its record page, and the next full run takes the other
    for (int i = stimulus_length; i >= released; i--)
      stimulus[i + 1] = stimulus[i];
    stimulus[released] = {4'h2, 16'd2000, 44'h2};
    parse_case();
    watchdog_cycles = core_cycle + 4 * case_acq_cycles + 400000;
    write_config();
    check_status(2'b00, 2'b10);
    ready_mode = 0;
    replay_begin();
    player_start();

    // the second header run starts at the 90th word, and the channel's storing ends two cycles after the write
    wait_stimulus(32'h0700_0000 + 32'(place_hit(0) + 8 * 91));
    register_write(12'h004, register_model[1] & ~(32'h1 << (8 + CHANNELS - 1)));
    wait_stimulus(32'h0700_0000 + 32'(place_end(0)));
    register_write(12'h004, register_model[1] | (32'h1 << (8 + CHANNELS - 1)));

    // 18 pages and 6 contexts are left before the last six hits
    wait_stimulus(32'h0700_0000 + 32'(group));
    check_status(2'b00, 2'b10);
    wait_player_end();
    core_cycles(2000);
    expect_counters("with every page held", CONTEXTS + 4, 3, 3, 1);
    check_status(2'b10, 2'b10);
    ready_mode = 0;
    replay_wait(400000);
    core_cycles(2000);
    expect_counters("after the records", CONTEXTS + 4, 3, 3, CONTEXTS + 1);
    check_status(2'b00, 2'b11);
    clear_counters();
  endtask

  // Two longest S=8 packets on two channels, the second hit after the first one's header result, with a packet
  // on a third channel that holds the pages left beside one longest packet until after the second hit. The
  // second is refused, and the store is full at its hit.
  task automatic test_two_longest();
    int longest;
    int filler;
    int second;
    clear_counters();
    load_case("workload");
    source_count = 0;
    pool_length = 0;
    longest = take_source(3, 0, 255);
    filler = take_source(3, 0, 9);
    if (source_pages(longest) != LONGEST_PAGES || PACKET_PAGES - LONGEST_PAGES - source_pages(filler) > 0)
      bench_fail("the store's depth leaves the second longest packet pages");

    place_count = 0;
    place(longest, 0, 0, 0, 1);
    place(filler, 2, 300, 3, 1);
    place(longest, 4, 1730, 8, 0);
    second = 2;
    compose_case("two_longest", 32'h0800_0000);
    watchdog_cycles = core_cycle + 4 * case_acq_cycles + 400000;
    write_config();
    replay_begin();
    player_start();

    // the filler's record leaves after its last sample, well after the second hit
    wait_stimulus(32'h0800_0000 + 32'(place_hit(second) + 50));
    check_status(2'b10, 2'b10);
    wait_player_end();
    replay_wait(400000);
    core_cycles(2000);
    expect_counters("after two longest packets", 2, 1, 0, 2);
    check_status(2'b00, 2'b11);
  endtask

  // Two longest S=8 packets overlapping on the last two channels, for the idle slots of the air_rate case, which
  // needs few enough pages beside them. Their last samples wait for the end of the case, so that their full runs
  // follow the case's records.
  task automatic take_longest_pair();
    int longest;
    if (CHANNELS < 6)
      bench_fail("no two channels left beside the case's four");
    load_case("workload");
    source_count = 0;
    pool_length = 0;
    longest = take_source(3, 0, 255);
    place_count = 0;
    place(longest, CHANNELS - 2, 0, 5, 1);
    place(longest, CHANNELS - 1, 300, 11, 1);
  endtask

  function automatic void add_longest_pair();
    compose_background(32'h0900_0000, place_end(0) - LONGEST_PAIR_TAIL);
    $display("two longest packets on channels %0d and %0d beside the case, %0d samples", CHANNELS - 2, CHANNELS - 1,
             background_length);
  endfunction

  // entry in the composed stimulus, before its first sample at or after period
  function automatic void insert_entry(logic [31:0] base, int period, logic [63:0] entry);
    int index;
    index = 0;
    while (index < stimulus_length && timebase_distance(stimulus[index][31:0], base + 32'(period)) < 0)
      index++;
    for (int i = stimulus_length; i >= index; i--)
      stimulus[i + 1] = stimulus[i];
    stimulus[index] = entry;
    stimulus_length++;
  endfunction

  function automatic void insert_ready(logic [31:0] base, int period, int mode);
    insert_entry(base, period, {4'h2, 16'd0, 44'(mode)});
  endfunction

  // clk_acq cycles without samples before period
  function automatic void insert_idle(logic [31:0] base, int period, int cycles);
    insert_entry(base, period, {4'h1, 16'(cycles), 44'h0});
  endfunction

  task automatic expect_store_full(string when, int unreserved);
    logic [31:0] value;
    register_read(12'h008, value);
    $display("STATUS %s: %08h, U = %0d by the reservation rule", when, value, unreserved);
    if (value[31:2] != 0 || value[1] != (unreserved <= 0))
      bench_fail($sformatf("STATUS reads %08h %s, where the reservation rule gives U = %0d", value, when, unreserved));
  endtask

  // An S=8 packet whose record is as long as the output queue goes first on channel 5 with record_ready low. Its
  // record fills the queue, and its pages are released before the rest comes, so both record pages are free and
  // the queue is full. Five longest S=8 packets then start together on channels 0 to 4, and from their 200th word
  // on shortest S=2 packets follow one another on channel 5. No record word can enter the queue, so each short
  // packet holds its page until record_ready rises after the last one. The expectations follow the reservation
  // rule: a hit needs U > 0, and a header result whose reservation is larger than U closes its packet, which
  // gives its pages back. There are two short packets more than U after the long packets' header results, and
  // STATUS bit 1 must be U <= 0 at every read.
  localparam int RESERVATION_LONGS = 5;
  localparam int RESERVATION_REFUSED = 2;
  localparam int RESERVATION_SHORTS_MAX = 16;
  localparam int OUTPUT_QUEUE_WORDS = 8;

  // clk_acq cycles between the first packet's last sample and the long packets' hits, for its record and release
  localparam int RESERVATION_DRAIN_CYCLES = 4000;

  task automatic test_reservations();
    logic [31:0] base;
    int filler;
    int longest;
    int single;
    int unreserved;
    int hits;
    int refused;
    int closed;
    int records;
    int start;
    int shorts;
    int first_long;
    int short_first;
    int long_unreserved;
    bit long_closed [RESERVATION_LONGS];
    bit short_taken [RESERVATION_SHORTS_MAX];
    int short_unreserved [RESERVATION_SHORTS_MAX];
    power_on();
    load_case("workload");
    source_count = 0;
    pool_length = 0;
    filler = take_source(0, 0, 12);
    longest = take_source(3, 0, 255);
    single = take_source(0, 1, 0);
    if (source_length[filler] != OUTPUT_QUEUE_WORDS || source_length[single] > OUTPUT_QUEUE_WORDS ||
        source_pages(longest) != LONGEST_PAGES || source_pages(single) != 1 || CHANNELS < RESERVATION_LONGS + 1)
      bench_fail("the reservation run does not match the store");

    // The hits and the second pages, at word 72, of the long packets come before their header results, which
    // follow in context order, that is channel order, by word 100, before any takes its third page at word 144.
    unreserved = PACKET_PAGES - 2 * RESERVATION_LONGS;
    hits = 1 + RESERVATION_LONGS;
    closed = 0;
    records = 1;
    for (int c = 0; c < RESERVATION_LONGS; c++) begin
      long_closed[c] = LONGEST_PAGES - 2 > unreserved;
      if (long_closed[c]) begin
        unreserved += 2;
        closed++;
      end else begin
        unreserved -= LONGEST_PAGES - 2;
        records++;
      end
    end
    long_unreserved = unreserved;
    shorts = long_unreserved + RESERVATION_REFUSED;
    if (shorts > RESERVATION_SHORTS_MAX)
      bench_fail("the reservation run has too many short packets");
    refused = 0;
    for (int k = 0; k < shorts; k++) begin
      short_taken[k] = unreserved > 0;
      if (short_taken[k]) begin
        unreserved--;
        hits++;
        records++;
      end else begin
        refused++;
      end
      short_unreserved[k] = unreserved;
    end
    $display("reservations: %0d of %0d long packets closed at their header results, %0d of %0d short ones refused",
             closed, RESERVATION_LONGS, refused, shorts);

    place_count = 0;
    place(filler, RESERVATION_LONGS, 0, 3, 1);
    first_long = place_count;
    start = place_end(0);
    for (int c = 0; c < RESERVATION_LONGS; c++) begin
      if (long_closed[c])
        place_disabled(longest, c, start, c + 1);
      else
        place(longest, c, start, c + 1, 1);
    end
    short_first = place_count;
    start += 8 * 200;
    for (int k = 0; k < shorts; k++) begin
      place(single, RESERVATION_LONGS, start, k, short_taken[k]);
      start = place_end(place_count - 1) + 600;
    end
    base = 32'h0A00_0000;
    compose_case("reservations", base);
    insert_ready(base, 0, 2);
    insert_idle(base, place_start[first_long], RESERVATION_DRAIN_CYCLES);
    insert_ready(base, place_hit(place_count - 1) + 400, 0);
    parse_case();
    watchdog_cycles = core_cycle + 4 * case_acq_cycles + 400000;
    write_config();
    replay_begin();
    player_start();

    wait_stimulus(base + 32'(place_hit(short_first) - 100));
    expect_store_full("after the long packets' header results", long_unreserved);
    for (int k = 0; k < shorts; k++) begin
      wait_stimulus(base + 32'(place_hit(short_first + k) + 300));
      expect_store_full($sformatf("after short packet %0d's hit", k + 1), short_unreserved[k]);
    end
    for (int quarter = 1; quarter <= 3; quarter++) begin
      wait_stimulus(base + 32'((place_end(first_long) * quarter + place_end(place_count - 1) * (4 - quarter)) / 4));
      expect_store_full("while the long packets are sent", long_unreserved);
    end
    wait_player_end();
    ready_mode = 0;
    replay_wait(400000);
    core_cycles(2000);
    expect_counters("after the reservation run", hits, refused, closed, records);
    check_status(2'b00, 2'b11);
  endtask
