// Self-checking top-level testbench of Cesme-STC
`timescale 1ns / 1ps

module cesme_stc_tb;

  localparam int NUM_TILES = 16;
  localparam int IN_BITS = 60 * NUM_TILES;
  localparam int OUT_BITS = 12 * NUM_TILES;
  localparam int SCAN_BITS = 2 * NUM_TILES + 4;
  localparam int IN_DEPTH = 8192;
  localparam int OUT_DEPTH = 8192;
  localparam int SEGMENTS = 16;
  localparam int PHASES = 16;
  localparam int PHASE_MARK = 200;
  localparam int LONG_GAP = 100;
  localparam int IDLE_LIMIT = 2000;
  localparam int CYCLE_LIMIT = 200000;

  // tag bits above the beat in a case file
  localparam int TAG_LAST = 0;
  localparam int TAG_USER = 1;
  localparam int TAG_ROW_LAST = 2;
  localparam int TAG_CONFIG = 3;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_BURSTS,
    READY_WAIT_VALID,
    READY_DROPS,
    READY_SHORT_DROPS
  } ready_mode_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [IN_BITS-1:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [OUT_BITS-1:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  wire [SCAN_BITS-1:0] scan_out;

  cesme_stc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_BITS{1'b0}}),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  real period_ns = 0.889;

  // case data
  logic [IN_BITS+15:0] in_mem [IN_DEPTH];
  logic [OUT_BITS+7:0] out_mem [OUT_DEPTH];
  logic [127:0] segment_mem [SEGMENTS];
  int segment_count = 0;

  // random numbers of our own, so that a seed gives the same run everywhere
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [IN_BITS-1:0] random_beat();
    logic [IN_BITS-1:0] beat;
    for (int w = 0; w < IN_BITS / 32; w++) beat[32*w +: 32] = random_word();
    return beat;
  endfunction

  // sampled at the current edge
  int cycle = 0;
  bit s_valid_now = 0;
  bit s_ready_now = 0;
  bit m_valid_now = 0;
  bit m_ready_now = 0;
  bit m_last_now = 0;
  bit reset_now = 0;
  logic [OUT_BITS-1:0] m_data_now = '0;

  // values for the next cycle
  bit next_valid = 0;
  bit next_user = 0;
  bit next_last = 0;
  bit next_ready = 0;
  logic [IN_BITS-1:0] next_data = '0;

  // reset tracking
  bit in_reset = 0;
  int resets_seen = 0;
  int reset_low_edge = -100;
  int reset_high_edge = -100;
  int clean_edges = 0;

  // segment in play
  int segment_index = -1;
  bit driver_live = 0;
  bit output_live = 0;
  int in_next = 0;
  int in_end = 0;
  int out_next = 0;
  int out_end = 0;
  int pixels_in = 0;
  int config_in = 0;
  int rows_in = 0;
  int beats_out = 0;
  int rows_out = 0;
  int out_in_row = 0;
  int last_progress = 0;
  int first_pixel_edge = -1;
  int last_output_edge = -1;
  bit pixel_now = 0;
  bit pixel_before = 0;
  bit output_now = 0;
  int pixel_row = 0;
  int output_row = 0;

  // row structure of the segment
  int row_width [$];
  bit row_before_packet [$];
  int phase_first_row [PHASES];
  int phase_now = -1;

  // driver policy
  bit garbage = 0;
  bit valid_in_reset = 0;
  bit stale_beat = 0;
  int valid_percent = 100;
  int marked_beat = -1;
  int idle_left = 0;
  int gap_length = 0;
  int bubbles_done = 0;
  int long_gaps_checked = 0;
  int gap_valid_low = 0;
  int gap_ready_low = 0;

  // receiver policy
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;
  int force_low = 0;
  int burst_left = 0;
  bit burst_high = 1;
  int burst_low_min = 1;
  int burst_low_max = 1;
  int burst_high_min = 1;
  int burst_high_max = 1;
  int wait_delay = 0;
  int wait_count = 0;
  int drop_phase [$];
  int drop_length [$];
  int drop_done_row = -1;
  int drops_done = 0;
  bit packet_windows = 0;
  int window_packet = -1;
  int windows_done = 0;
  int window_lead [3] = '{4, 0, 10};
  int window_hold [3] = '{30, 12, 90};
  bit widths_ready_random = 0;

  // checker state
  bit expect_output_idle = 0;
  bit m_hold_pending = 0;
  logic [OUT_BITS-1:0] held_data = '0;
  bit held_last = 0;
  bit stalled_1 = 0;
  bit stalled_2 = 0;
  bit stalled_3 = 0;
  bit ready_1 = 0;
  bit ready_2 = 0;
  int stall_rule_checks = 0;
  int packet_position = 0;
  int packet_closing = 0;
  int packet_close_checks = 0;
  int row_in_edge[int];
  int packet_end_edge = -1000;
  int packet_end_allow = 0;
  int last_ready_low_edge = 0;
  int latency_checks = 0;
  int worst_row_latency = 0;

  // throughput window over rows [window_from, window_to)
  int window_from = 0;
  int window_to = 0;
  int window_in_state = 2;
  int window_out_state = 2;

  // fail() waits, so functions record the message and the next step raises it
  string pending_failure = "";

  function automatic void fail_now(string message);
    if (pending_failure == "") pending_failure = message;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL at %0.3f ns (edge %0d, test %s): %s", $realtime, cycle, test_name, message);
    $finish;
    forever @(posedge clk);
  endtask

  task automatic report(string name);
    $display("CHECK %s ... ok", name);
  endtask

  // case files
  function automatic int segment_field(int index, int field);
    return int'(segment_mem[index][127-32*field -: 32]);
  endfunction

  function automatic logic [15:0] tag_of(int index);
    return in_mem[index][IN_BITS +: 16];
  endfunction

  task automatic load_case(string name);
    for (int i = 0; i < SEGMENTS; i++) segment_mem[i] = '1;
    $readmemh({"tests/cases/", name, ".seg.hex"}, segment_mem);
    $readmemh({"tests/cases/", name, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", name, ".out.hex"}, out_mem);
    segment_count = 0;
    while (segment_count < SEGMENTS && segment_mem[segment_count] != '1) segment_count++;
    if (segment_count == 0) fail({"case ", name, " has no segments"});
  endtask

  task automatic scan_rows(int index);
    int beats;
    int first;
    int last;
    logic [15:0] tag;
    logic [15:0] previous;
    int mark;
    beats = 0;
    first = segment_field(index, 0);
    last = first + segment_field(index, 1);
    row_width.delete();
    row_before_packet.delete();
    for (int p = 0; p < PHASES; p++) phase_first_row[p] = -1;
    for (int i = first; i < last; i++) begin
      tag = tag_of(i);
      mark = int'(tag[15:8]);
      if (mark >= PHASE_MARK && phase_first_row[mark-PHASE_MARK] < 0) phase_first_row[mark-PHASE_MARK] = row_width.size();
      if (tag[TAG_CONFIG]) begin
        previous = tag_of(i - 1);
        if (i > first && previous[TAG_ROW_LAST]) row_before_packet[row_width.size()-1] = 1;
      end else begin
        beats++;
        if (tag[TAG_ROW_LAST]) begin
          row_width.push_back(beats);
          row_before_packet.push_back(0);
          beats = 0;
        end
      end
    end
    drop_phase.delete();
    drop_length.delete();
    for (int r = 0; r < row_width.size(); r++) begin
      drop_phase.push_back(-1);
      drop_length.push_back(0);
    end
  endtask

  task automatic start_segment(int index);
    if (index >= segment_count) fail($sformatf("case %s has no segment %0d", case_name, index));
    segment_index = index;
    in_next = segment_field(index, 0);
    in_end = in_next + segment_field(index, 1);
    out_next = segment_field(index, 2);
    out_end = out_next + segment_field(index, 3);
    driver_live = 1;
    output_live = 1;
    stale_beat = 1;
    expect_output_idle = 0;
    pixels_in = 0;
    config_in = 0;
    rows_in = 0;
    row_in_edge.delete();
    beats_out = 0;
    rows_out = 0;
    out_in_row = 0;
    first_pixel_edge = -1;
    last_output_edge = -1;
    marked_beat = -1;
    idle_left = 0;
    phase_now = -1;
    drop_done_row = -1;
    window_packet = -1;
    last_progress = cycle;
    scan_rows(index);
  endtask

  // every edge: sample, check, choose the next inputs
  event edge_done;

  always @(posedge clk) begin
    cycle++;
    s_valid_now = s_axis_tvalid;
    s_ready_now = s_axis_tready;
    m_valid_now = m_axis_tvalid;
    m_ready_now = m_axis_tready;
    m_last_now = m_axis_tlast;
    m_data_now = m_axis_tdata;
    reset_now = !rst_n;
    monitor();
    check_window();
    drive();
    receive();
    hook();

    // inputs change 1 ps after the edge, like a register output
    #(0.001);
    s_axis_tvalid = next_valid;
    s_axis_tdata = next_data;
    s_axis_tuser = next_user;
    s_axis_tlast = next_last;
    m_axis_tready = next_ready;
    if (pending_failure != "") fail(pending_failure);
    if (cycle > CYCLE_LIMIT) fail($sformatf("watchdog: more than %0d edges", CYCLE_LIMIT));
    ->edge_done;
  end

  task automatic step();
    @(edge_done);
  endtask

  task automatic monitor();
    bit reset_window;
    bit ports_held;

    pixel_before = pixel_now;
    pixel_now = 0;
    output_now = 0;

    if (reset_now && !in_reset) begin
      in_reset = 1;
      reset_low_edge = cycle;
      resets_seen++;
    end else if (!reset_now && in_reset) begin
      in_reset = 0;
      reset_high_edge = cycle;
      if (cycle - reset_low_edge < 4) fail("bench error: rst_n low for fewer than 4 edges");
    end
    // nothing is judged before the first reset has acted
    if (resets_seen == 0 || (resets_seen == 1 && cycle < reset_low_edge + 3)) return;

    // ports in and after reset
    reset_window = in_reset || cycle <= reset_high_edge + 6;
    clean_edges = reset_window ? 0 : clean_edges + 1;
    ports_held = cycle >= reset_low_edge + 3 && (in_reset || cycle <= reset_high_edge + 5);
    if (ports_held && s_ready_now)
      fail($sformatf("s_axis_tready high at edge e+%0d after rst_n was seen low at edge e", cycle - reset_low_edge));
    if (ports_held && m_valid_now)
      fail($sformatf("m_axis_tvalid high at edge e+%0d after rst_n was seen low at edge e", cycle - reset_low_edge));
    if (ports_held && cycle >= reset_low_edge + 6 && m_last_now) fail("m_axis_tlast high during reset");
    if (!in_reset && cycle == reset_high_edge + 6 && !s_ready_now)
      fail("s_axis_tready did not rise at edge e+5 after rst_n was seen high at edge e");
    if (in_reset && cycle == reset_low_edge + 3) begin
      driver_live = 0;
      output_live = 0;
    end
    if (in_reset) begin
      packet_position = 0;
      packet_closing = 0;
      packet_end_edge = -1000;
    end

    // no beat follows the TLAST beat of a packet of two or more beats in; a
    // packet of one beat may let one waiting beat in
    if (packet_closing > 0) begin
      packet_closing--;
      if (packet_closing == 0 && !reset_window) begin
        packet_close_checks++;
        if (s_ready_now) fail("s_axis_tready high after the TLAST beat of a configuration packet");
      end
    end

    // output stream rules
    if (!reset_window && m_hold_pending) begin
      if (!m_valid_now) fail("m_axis_tvalid fell before the beat was taken");
      else if (m_data_now !== held_data || m_last_now !== held_last)
        fail("m_axis_tdata or m_axis_tlast changed before the beat was taken");
    end
    m_hold_pending = m_valid_now && !m_ready_now;
    held_data = m_data_now;
    held_last = m_last_now;
    if (expect_output_idle && m_valid_now) fail("m_axis_tvalid high while no row can be in flight");
    if (m_valid_now && m_ready_now) check_output();

    // s_axis_tready falls at the third edge after the output stalls
    if (clean_edges > 4 && stalled_3 && !ready_2 && !ready_1) begin
      stall_rule_checks++;
      if (s_ready_now) fail("s_axis_tready still high at the third edge after m_axis_tvalid was high and m_axis_tready low");
    end
    stalled_3 = stalled_2;
    stalled_2 = stalled_1;
    stalled_1 = m_valid_now && !m_ready_now;
    ready_2 = ready_1;
    ready_1 = m_ready_now;
    if (!m_ready_now) last_ready_low_edge = cycle;

    if (s_valid_now && s_ready_now) begin
      last_progress = cycle;
      if (!in_reset && driver_live && !garbage) accept_input();
    end

    if (idle_left > 0 && gap_length >= LONG_GAP) begin
      if (!m_valid_now) gap_valid_low++;
      if (!m_ready_now) gap_ready_low++;
    end
  endtask

  task automatic accept_input();
    logic [15:0] tag;
    if (in_next >= in_end) fail("bench error: input beat past the end of the segment");
    tag = tag_of(in_next);

    // the last write of a packet needs NUM_TILES edges to reach the last
    // tile, and no beat but the one waiting beat is taken before that
    if (cycle - packet_end_edge <= NUM_TILES) begin
      if (packet_end_allow > 0) packet_end_allow--;
      else fail($sformatf("beat accepted %0d edges after a packet's TLAST beat", cycle - packet_end_edge));
    end

    if (tag[TAG_CONFIG]) begin
      config_in++;
      packet_position++;
      if (tag[TAG_LAST]) begin
        packet_closing = packet_position == 1 ? 0 : 1;
        packet_end_edge = cycle;
        packet_end_allow = packet_position == 1 ? 1 : 0;
        packet_position = 0;
      end
    end else begin
      packet_position = 0;
      pixels_in++;
      pixel_now = 1;
      pixel_row = rows_in;
      if (first_pixel_edge < 0) first_pixel_edge = cycle;
      if (tag[TAG_ROW_LAST]) begin
        row_in_edge[rows_in] = cycle;
        rows_in++;
      end
    end
    in_next++;
  endtask

  task automatic check_output();
    logic [OUT_BITS+7:0] expected;
    string lanes;
    last_progress = cycle;
    output_now = 1;
    output_row = rows_out;
    if (!output_live) fail("m_axis beat while no row is in flight");
    if (out_next >= out_end) fail($sformatf("extra m_axis beat after all %0d beats of segment %0d", beats_out, segment_index));
    expected = out_mem[out_next];
    if (m_data_now !== expected[OUT_BITS-1:0] || m_last_now !== expected[OUT_BITS]) begin
      lanes = "";
      for (int k = 0; k < NUM_TILES; k++) begin
        if (m_data_now[12*k +: 12] !== expected[12*k +: 12])
          lanes = {lanes, $sformatf("\n  lane %0d expected %0d got %0d", k, expected[12*k +: 12], m_data_now[12*k +: 12])};
      end
      if (m_last_now !== expected[OUT_BITS])
        lanes = {lanes, $sformatf("\n  m_axis_tlast expected %0d got %0d", expected[OUT_BITS], m_last_now)};
      fail($sformatf("mismatch on m_axis beat %0d of segment %0d (row %0d, column %0d)%s",
                     beats_out, segment_index, rows_out, out_in_row, lanes));
    end
    out_next++;
    beats_out++;
    out_in_row++;
    last_output_edge = cycle;
    if (m_last_now) begin
      // a row leaves within 24 cycles of its last beat while m_axis_tready is high
      if (row_in_edge.exists(rows_out) && last_ready_low_edge < row_in_edge[rows_out]
          && reset_low_edge < row_in_edge[rows_out]) begin
        latency_checks++;
        if (cycle - row_in_edge[rows_out] > worst_row_latency) worst_row_latency = cycle - row_in_edge[rows_out];
        if (cycle - row_in_edge[rows_out] > 24)
          fail($sformatf("row %0d left %0d cycles after its last beat, more than 24", rows_out, cycle - row_in_edge[rows_out]));
      end
      rows_out++;
      out_in_row = 0;
    end
    if (beats_out > pixels_in) fail("m_axis beat before the input beats it depends on");
  endtask

  task automatic check_window();
    // the first pixel after a packet may be an overrun beat that waits for the ring
    if (window_in_state == 0 && pixel_now && pixel_before && pixel_row == window_from) window_in_state = 1;
    if (window_in_state == 1) begin
      if (rows_in >= window_to) window_in_state = 2;
      else if (!pixel_now) fail($sformatf("input stalled in back-to-back row %0d", rows_in));
    end
    if (window_out_state == 0 && output_now && output_row == window_from) window_out_state = 1;
    if (window_out_state == 1) begin
      if (rows_out >= window_to) window_out_state = 2;
      else if (!output_now) fail($sformatf("gap in the output of back-to-back row %0d", rows_out));
    end
  endtask

  function automatic void set_window(int from, int to);
    if (window_in_state != 2 || window_out_state != 2) fail_now("bench error: throughput window not finished");
    window_from = from;
    window_to = to;
    window_in_state = 0;
    window_out_state = 0;
  endfunction

  task automatic expect_window_done();
    if (window_in_state != 2 || window_out_state != 2) fail("bench error: throughput window not reached");
  endtask

  // line store
  task automatic idle_beat();
    next_valid = 0;
    next_data = random_beat();
    next_user = random_word() % 2 == 1;
    next_last = random_word() % 2 == 1;
  endtask

  task automatic present(int index);
    logic [15:0] tag;
    tag = tag_of(index);
    stale_beat = 0;
    next_valid = 1;
    next_data = in_mem[index][IN_BITS-1:0];
    next_user = tag[TAG_USER];
    next_last = tag[TAG_LAST];
  endtask

  task automatic present_now();
    take_mark();
    present(in_next);
    s_axis_tvalid = next_valid;
    s_axis_tdata = next_data;
    s_axis_tuser = next_user;
    s_axis_tlast = next_last;
  endtask

  function automatic void take_mark();
    logic [15:0] tag;
    int mark;
    if (in_next == marked_beat) return;
    marked_beat = in_next;
    tag = tag_of(in_next);
    mark = int'(tag[15:8]);
    if (mark >= PHASE_MARK) begin
      phase_now = mark - PHASE_MARK;
      phase_policy(phase_now);
    end else if (mark > 0) begin
      idle_left = mark;
      gap_length = mark;
      gap_valid_low = 0;
      gap_ready_low = 0;
    end
  endfunction

  function automatic bit may_present();
    take_mark();
    if (idle_left > 0) begin
      idle_left--;
      if (idle_left == 0) gap_done();
      return 0;
    end
    if (valid_percent < 100 && random_below(100) >= valid_percent) return 0;
    return 1;
  endfunction

  function automatic void gap_done();
    bubbles_done++;
    if (gap_length < LONG_GAP) return;
    if (ready_mode != READY_HIGH && ready_mode != READY_WAIT_VALID) return;
    long_gaps_checked++;
    if (rows_out != rows_in)
      fail_now($sformatf("%0d rows in but %0d rows out after %0d idle input cycles", rows_in, rows_out, gap_length));
    if (ready_mode == READY_WAIT_VALID && (gap_valid_low < 10 || gap_ready_low < 10))
      fail_now("bench error: the output did not run empty in an input gap");
  endfunction

  task automatic drive();
    if (pending_failure != "") fail(pending_failure);
    if (garbage) begin
      drive_garbage();
      return;
    end
    if (in_reset && !valid_in_reset) begin
      idle_beat();
      return;
    end
    if (s_valid_now && !s_ready_now && !stale_beat) return;
    if (in_reset) return;
    if (driver_live && in_next < in_end && may_present()) present(in_next);
    else idle_beat();
    if (pending_failure != "") fail(pending_failure);
  endtask

  task automatic drive_garbage();
    if (s_valid_now && !s_ready_now) return;
    if (random_below(100) < 70) begin
      next_valid = 1;
      next_data = random_beat();
      next_data[23:16] = 8'(random_below(8'h44));
      next_user = random_below(4) == 0;
      next_last = random_below(4) == 0;
    end else begin
      idle_beat();
    end
  endtask

  // next stage
  function automatic bit packet_start(int index);
    logic [15:0] tag;
    logic [15:0] previous;
    if (index >= in_end) return 0;
    tag = tag_of(index);
    if (!tag[TAG_CONFIG]) return 0;
    if (index == segment_field(segment_index, 0)) return 1;
    previous = tag_of(index - 1);
    return !previous[TAG_CONFIG];
  endfunction

  task automatic receive();
    bit ready;
    int ahead;
    ready = 1;
    case (ready_mode)
      READY_HIGH: ready = 1;
      READY_LOW: ready = 0;
      READY_RANDOM: ready = random_below(100) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? random_range(burst_high_min, burst_high_max) : random_range(burst_low_min, burst_low_max);
        end
        burst_left--;
        ready = burst_high;
      end
      READY_WAIT_VALID: begin
        if (!m_ready_now) begin
          wait_count = m_valid_now ? wait_count + 1 : 0;
          ready = m_valid_now && wait_count > wait_delay;
        end else begin
          wait_count = 0;
          ready = m_valid_now;
        end
      end
      READY_DROPS: begin
        ready = 1;
        if (output_live && rows_out < drop_phase.size() && rows_out != drop_done_row && out_in_row == drop_phase[rows_out]) begin
          force_low = drop_length[rows_out];
          drop_done_row = rows_out;
          drops_done++;
        end
      end
      READY_SHORT_DROPS: begin
        ready = 1;
        if (force_low == 0 && random_below(100) < 5) force_low = random_range(1, 5);
      end
      default: ready = 1;
    endcase

    if (packet_windows && driver_live) begin
      ahead = in_next + window_lead[windows_done % 3];
      if (ahead != window_packet && packet_start(ahead)) begin
        force_low = window_hold[windows_done % 3];
        window_packet = ahead;
        windows_done++;
      end
    end

    if (force_low > 0) begin
      force_low--;
      ready = 0;
    end
    next_ready = ready;
  endtask

  function automatic void set_bursts(int low_min, int low_max, int high_min, int high_max);
    ready_mode = READY_BURSTS;
    burst_low_min = low_min;
    burst_low_max = low_max;
    burst_high_min = high_min;
    burst_high_max = high_max;
    burst_left = 0;
  endfunction

  function automatic void set_random(int valid, int ready);
    valid_percent = valid;
    ready_mode = READY_RANDOM;
    ready_percent = ready;
  endfunction

  // policy of each test phase, started by a mark in the case
  function automatic void phase_policy(int phase);
    case (test_name)
      "stalls": begin
        case (phase)
          0: set_random(100, 50);
          1: set_random(70, 85);
          2: begin
            valid_percent = 100;
            set_bursts(20, 150, 5, 60);
          end
          3: set_random(80, 60);
          default: begin
            valid_percent = 100;
            set_bursts(1, 8, 1, 8);
          end
        endcase
      end
      "drops": ready_mode = READY_DROPS;
      "bubbles": begin
        if (phase == 0) valid_percent = 50;
        else set_random(40, 70);
      end
      "config": begin
        packet_windows = phase == 1;
        ready_mode = phase == 2 ? READY_DROPS : READY_HIGH;
      end
      "widths": begin
        valid_percent = phase == 1 ? 70 : 100;
        ready_mode = READY_HIGH;
        widths_ready_random = phase == 1;
        if (phase == 3) set_window(phase_first_row[3], row_width.size());
      end
      "random": begin
        force_low = 0;
        case (phase)
          0: begin
            valid_percent = 100;
            ready_mode = READY_HIGH;
          end
          1: set_random(100, 50);
          2: set_random(60, 80);
          3: begin
            valid_percent = 30;
            ready_mode = READY_HIGH;
          end
          4: begin
            valid_percent = 100;
            set_bursts(5, 60, 5, 40);
          end
          5: begin
            valid_percent = 90;
            ready_mode = READY_WAIT_VALID;
            wait_delay = random_below(4);
          end
          6: begin
            valid_percent = 100;
            ready_mode = READY_SHORT_DROPS;
          end
          default: set_random(50, 30);
        endcase
      end
      default: ;
    endcase
  endfunction

  // segment runs
  task automatic hook();
    if (test_name == "widths" && widths_ready_random && ready_mode == READY_HIGH && rows_out >= phase_first_row[1]) begin
      ready_mode = READY_RANDOM;
      ready_percent = 60;
    end
  endtask

  function automatic string progress();
    return $sformatf("segment %0d: %0d of %0d input beats taken, %0d of %0d output beats seen",
                     segment_index, in_next - segment_field(segment_index, 0), segment_field(segment_index, 1),
                     beats_out, segment_field(segment_index, 3));
  endfunction

  task automatic finish_segment();
    last_progress = cycle;
    while (in_next < in_end || out_next < out_end) begin
      step();
      if (cycle - last_progress > IDLE_LIMIT) fail($sformatf("timeout, no transfer for %0d edges, %s", IDLE_LIMIT, progress()));
    end
  endtask

  task automatic run_segment(int index);
    start_segment(index);
    finish_segment();
  endtask

  // every beat is in; nothing more may leave
  task automatic quiet(int edges);
    ready_mode = READY_HIGH;
    force_low = 0;
    packet_windows = 0;
    repeat (edges) step();
  endtask

  // resets
  task automatic initial_reset();
    repeat (8) step();
    #(0.5 * period_ns);
    rst_n = 1'b1;
    repeat (7) step();
  endtask

  // rst_n falls fall_at periods after this edge, stays low for low_edges edges and rises rise_at periods after the last
  task automatic apply_reset(int low_edges, real fall_at, real rise_at, bit hold_valid, bit access, int next_segment);
    valid_in_reset = hold_valid;
    #(fall_at * period_ns);
    rst_n = 1'b0;
    repeat (low_edges) step();
    #(rise_at * period_ns);
    rst_n = 1'b1;
    valid_in_reset = 0;
    if (next_segment >= 0) begin
      start_segment(next_segment);
      if (access) present_now();
    end
  endtask

  // tests
  task automatic test_workload();
    int cycles;
    initial_reset();
    start_segment(0);
    set_window(0, row_width.size());
    finish_segment();
    quiet(40);
    expect_window_done();
    cycles = last_output_edge - first_pixel_edge + 1;
    report($sformatf("workload %0d rows of %0d x %0d columns at one beat per cycle in and out", rows_out, NUM_TILES, row_width[0]));
    if (latency_checks == 0) fail("bench error: no row latency was checked");
    report($sformatf("row latency at most 24 cycles, %0d rows, worst %0d", latency_checks, worst_row_latency));
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE beats_per_cycle %0.4f", real'(beats_out) / real'(cycles));
  endtask

  task automatic test_stalls();
    initial_reset();
    run_segment(0);
    quiet(40);
    report("random m_axis_tready at 50% and 85% with random s_axis_tvalid");
    report("long low periods of m_axis_tready, 20 to 150 cycles");
    report("short m_axis_tready bursts at W = 8");
    report($sformatf("stall timing rule at %0d stalled edges", stall_rule_checks));
  endtask

  task automatic test_drops();
    int first;
    int width;
    initial_reset();
    start_segment(0);
    first = phase_first_row[0];
    width = row_width[first];
    for (int r = 0; r < 5 * width; r++) begin
      drop_phase[first+r] = r % width;
      drop_length[first+r] = 1 + r / width;
    end
    finish_segment();
    quiet(40);
    if (drops_done != 5 * width) fail($sformatf("bench error: %0d of %0d drops placed", drops_done, 5 * width));
    report($sformatf("R2 m_axis_tready drops of 1 to 5 cycles at all %0d phases of a row, continuous input", width));
    report("R4 halo hand-off under stall at every phase, all tile pairs including 7 to 8");
    report("R11 every tile stalls in lockstep");
    report($sformatf("stall timing rule at %0d stalled edges", stall_rule_checks));
  endtask

  task automatic test_wait_valid();
    ready_mode = READY_WAIT_VALID;
    wait_delay = 0;
    initial_reset();
    run_segment(0);
    repeat (40) step();
    if (long_gaps_checked != 2) fail("bench error: input gaps not reached");
    report("S1 next stage waits for TVALID right after reset with the pipeline empty");
    report("S1 next stage waits for TVALID in mid-frame after the output ran empty");

    wait_delay = 3;
    apply_reset(6, 0.4, 0.6, 0, 0, 1);
    finish_segment();
    repeat (40) step();
    report("S1 next stage waits for TVALID, W = 512 row right after reset");

    wait_delay = 7;
    apply_reset(4, 0.8, 0.2, 0, 0, 0);
    finish_segment();
    repeat (40) step();
    report("S1 next stage raises TREADY 8 cycles after TVALID");
  endtask

  task automatic test_bubbles();
    initial_reset();
    run_segment(0);
    quiet(40);
    if (bubbles_done < 28 || long_gaps_checked != 1) fail("bench error: bubbles not reached");
    report("R7 idle input cycles of 1 to 3 at each of nine positions around a row boundary");
    report("R7 a row completes with no further input beat");
    report("R7 random s_axis_tvalid over a frame at W = 16 and W = 64");
  endtask

  task automatic test_config();
    int first;
    int step_index;
    initial_reset();
    start_segment(0);
    first = phase_first_row[2];
    step_index = 0;
    for (int r = first; r < phase_first_row[3]; r++) begin
      if (row_before_packet[r]) begin
        drop_phase[r] = row_width[r] - 1 - step_index;
        drop_length[r] = 6;
        step_index++;
      end
    end
    finish_segment();
    quiet(40);
    if (windows_done != 6 || drops_done != 8) fail($sformatf("bench error: %0d windows and %0d drops placed", windows_done, drops_done));
    report("R3 packets of 1, 2 and 42 beats directly after a row and directly followed by pixels");
    report("R3 packets of 1, 2 and 42 beats with m_axis_tready low around them");
    report("R5 m_axis_tready low with the TLAST beat in each output stage, then a packet");
    report("R6 packet writing only the active pass taps");
    report("R6 packet setting the active pass before writing its taps");
    report("ignored addresses, ignored data bits and back-to-back packets");
    report("vertical and horizontal saturation");
    report("saturated vertical results on a rounding step of the output, both limits to the last bit");
    report("every coefficient bit of every pass at 0 and at 1 in every tile");
    report("TLAST and TUSER on pixel beats ignored, following packet completes");
    report($sformatf("no beat accepted after a packet's TLAST beat, %0d packets", packet_close_checks));
  endtask

  task automatic test_widths();
    initial_reset();
    start_segment(0);
    set_window(phase_first_row[0], phase_first_row[1]);
    finish_segment();
    quiet(40);
    expect_window_done();
    report("R8 back-to-back rows at W = 8, one beat per cycle in and out");
    report("R8 STRIP_WIDTH writes of 7, 1025, 0 and 2048 ignored, rows at W = 391");
    report("R8 back-to-back rows at W = 1024, one beat per cycle in and out");

    apply_reset(4, 0.5, 0.5, 0, 0, 1);
    finish_segment();
    quiet(40);
    report("R9 padded frame, 1000 image columns in strips of 63");
  endtask

  task automatic test_reset();
    int limit;
    int lows [10] = '{4, 4, 4, 5, 5, 8, 4, 6, 4, 4};
    real falls [10] = '{0.05, 0.3, 0.5, 0.7, 0.95, 0.5, 0.2, 0.6, 0.6, 0.85};
    real rises [10] = '{0.5, 0.1, 0.9, 0.3, 0.5, 0.7, 0.95, 0.05, 0.4, 0.6};
    int segments [10] = '{1, 1, 1, 1, 1, 2, 2, 1, 1, 2};

    // random start: traffic before any reset
    rst_n = 1'b1;
    garbage = 1;
    set_random(100, 50);
    repeat (300) step();
    garbage = 0;
    ready_mode = READY_HIGH;
    apply_reset(4, 0.3, 0.6, 0, 1, 0);
    finish_segment();
    quiet(20);
    report("reset of 4 edges from a random start, identity and W = 512 after it");
    report("s_axis_tvalid high from the instant rst_n rises");

    repeat (20) step();
    apply_reset(6, 0.5, 0.5, 0, 0, -1);
    repeat (12) step();
    run_segment(2);
    quiet(20);
    report("reset alone with no traffic");

    // each reset cuts a segment short and the line store restarts at a row start
    apply_reset(4, 0.5, 0.5, 0, 0, segments[0]);
    for (int i = 0; i < 10; i++) begin
      valid_percent = 100;
      ready_mode = i == 3 ? READY_RANDOM : READY_HIGH;
      ready_percent = 50;
      limit = cycle + random_range(20, 200);
      last_progress = cycle;
      while (1) begin
        step();
        if (i == 0 && cycle - last_progress >= 6) break;
        if (i == 1 && pixels_in == 2 * 16 + 7) break;
        if (i == 2 && rows_in == 3) break;
        if (i == 3 && rows_out == 2 && out_in_row == 13) break;
        if (i == 4 && rows_in >= 3 && ready_mode != READY_LOW) begin
          ready_mode = READY_LOW;
          limit = cycle + 20;
        end
        if (i == 4 && ready_mode == READY_LOW && cycle >= limit) break;
        if (i == 5 && rows_in == 3 && ready_mode != READY_LOW) ready_mode = READY_LOW;
        if (i == 5 && config_in == 2) begin
          repeat (10) step();
          break;
        end
        if (i == 6 && config_in == 11) break;
        if ((i == 7 || i == 8) && cycle >= limit) break;
        if (i == 9 && pixels_in == 1) break;
        if (cycle - last_progress > IDLE_LIMIT) fail($sformatf("timeout before reset %0d, %s", i, progress()));
      end
      if (i == 2) report("S2 reset in mid-row, the line store restarts at a row start");
      apply_reset(lows[i], falls[i], rises[i], i == 8, i % 3 == 0, i < 9 ? segments[i+1] : 1);
    end
    report("reset in mid-traffic at ten points: in a packet, mid-row, at a row boundary, in the tail, in a stall, during a drain");
    report("R12 rst_n falling at eight points within a cycle during traffic");
    report("resets of 4 to 8 edges in mid-traffic, the minimum of 5 among them");

    ready_mode = READY_HIGH;
    while (rows_in < 5) begin
      step();
      if (cycle - last_progress > IDLE_LIMIT) fail($sformatf("timeout, %s", progress()));
    end
    ready_mode = READY_LOW;
    repeat (30) step();
    if (!m_valid_now) fail("bench error: the output is not holding a beat before the reset");
    apply_reset(4, 0.5, 0.5, 0, 0, -1);
    expect_output_idle = 1;
    repeat (40) step();
    start_segment(0);
    repeat (10) step();
    ready_mode = READY_HIGH;
    finish_segment();
    quiet(20);
    report("R1 reset of 4 edges with m_axis_tready low after non-identity coefficients");
    report("R11 every tile resets in lockstep");
    report($sformatf("S3 reset port timing at all %0d resets", resets_seen));
  endtask

  task automatic test_random();
    int abort_edge;
    initial_reset();
    for (int index = 0; index < segment_count; index++) begin
      start_segment(index);
      valid_percent = 100;
      ready_mode = READY_HIGH;
      abort_edge = random_below(100) < 35 ? cycle + random_range(5, 2 * segment_field(index, 1)) : -1;
      while (in_next < in_end || out_next < out_end) begin
        step();
        if (cycle == abort_edge) break;
        if (cycle - last_progress > IDLE_LIMIT) fail($sformatf("timeout, %s", progress()));
      end
      if (in_next == in_end && out_next == out_end) quiet(random_range(1, 20));
      apply_reset(random_range(4, 8), real'(random_range(2, 98)) / 100.0, real'(random_range(2, 98)) / 100.0,
                  random_below(4) == 0, random_below(2) == 0, -1);
    end
    repeat (10) step();
    report($sformatf("random packets, rows, stalls, bubbles and resets over %0d segments", segment_count));
    report($sformatf("stall timing rule at %0d stalled edges", stall_rule_checks));
    report($sformatf("row latency at most 24 cycles, %0d rows, worst %0d", latency_checks, worst_row_latency));
  endtask

  // clock
  task automatic run_clock();
    realtime high;
    realtime low;
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    load_case(case_name);
    $display("test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);

    fork
      run_clock();
    join_none

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "drops": test_drops();
      "wait_valid": test_wait_valid();
      "bubbles": test_bubbles();
      "config": test_config();
      "widths": test_widths();
      "reset": test_reset();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    $display("BENCH PASS");
    $finish;
  end

  // time limit independent of the edge count
  initial begin
    #(1ms);
    fail("watchdog: 1 ms of simulated time");
  end

endmodule
