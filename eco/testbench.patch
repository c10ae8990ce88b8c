--- a/tb/cesme_stc_tb.sv
+++ b/tb/cesme_stc_tb.sv
@@ -15,12 +15,17 @@
   localparam int LONG_GAP = 100;
   localparam int IDLE_LIMIT = 2000;
   localparam int CYCLE_LIMIT = 200000;
+  localparam string CASE_FOLDER = "build/eco/src/tests/cases/";
+  // the first beat after a packet follows the send of its last write on the
+  // ring by the ring round trip, the return register and the in-flight count
+  localparam int RING_WAIT = NUM_TILES + 4;
 
   // tag bits above the beat in a case file
   localparam int TAG_LAST = 0;
   localparam int TAG_USER = 1;
   localparam int TAG_ROW_LAST = 2;
   localparam int TAG_CONFIG = 3;
+  localparam int TAG_LOCKED = 4;
 
   typedef enum int {
     READY_HIGH,
@@ -205,10 +210,33 @@
   int row_in_edge[int];
   int packet_end_edge = -1000;
   int packet_end_allow = 0;
+  int packet_ring_edge = -1000;
   int last_ready_low_edge = 0;
   int latency_checks = 0;
   int worst_row_latency = 0;
 
+  // handshake timing of configuration packets, judged while s_axis_tvalid
+  // and m_axis_tready are held high
+  bit timing_on = 0;
+  bit timing_open = 0;
+  bit timing_flight = 0;
+  int timing_edges [$];
+  int timing_last = -1;
+  int timing_ring = -1;
+  int timing_lock = -1;
+  int timing_rows = 0;
+  int timing_drained = -1;
+  int timing_judged [string];
+  int timing_unjudged = 0;
+  bit lock_replay = 0;
+  int locked_ready_low = 0;
+
+  // edges of the drain that the specification does not count; the first
+  // packet that shows one sets it and every later packet must agree
+  int drain_lag = -1;
+  int start_lag = -1;
+  int resume_lag = -1;
+
   // throughput window over rows [window_from, window_to)
   int window_from = 0;
   int window_to = 0;
@@ -243,9 +271,9 @@
 
   task automatic load_case(string name);
     for (int i = 0; i < SEGMENTS; i++) segment_mem[i] = '1;
-    $readmemh({"tests/cases/", name, ".seg.hex"}, segment_mem);
-    $readmemh({"tests/cases/", name, ".in.hex"}, in_mem);
-    $readmemh({"tests/cases/", name, ".out.hex"}, out_mem);
+    $readmemh({CASE_FOLDER, name, ".seg.hex"}, segment_mem);
+    $readmemh({CASE_FOLDER, name, ".in.hex"}, in_mem);
+    $readmemh({CASE_FOLDER, name, ".out.hex"}, out_mem);
     segment_count = 0;
     while (segment_count < SEGMENTS && segment_mem[segment_count] != '1) segment_count++;
     if (segment_count == 0) fail({"case ", name, " has no segments"});
@@ -390,6 +418,7 @@
       packet_position = 0;
       packet_closing = 0;
       packet_end_edge = -1000;
+      timing_open = 0;
     end
 
     // no beat follows the TLAST beat of a packet of two or more beats in; a
@@ -441,20 +470,25 @@
     logic [15:0] tag;
     if (in_next >= in_end) fail("bench error: input beat past the end of the segment");
     tag = tag_of(in_next);
+    packet_timing(tag);
 
     // the last write of a packet needs NUM_TILES edges to reach the last
-    // tile, and no beat but the one waiting beat is taken before that
+    // tile, and no beat but the one waiting beat is taken before that. Under
+    // the lock the wait is for the last write that went onto the ring.
     if (cycle - packet_end_edge <= NUM_TILES) begin
       if (packet_end_allow > 0) packet_end_allow--;
-      else fail($sformatf("beat accepted %0d edges after a packet's TLAST beat", cycle - packet_end_edge));
+      else fail($sformatf("beat accepted %0d edges after a packet's last write that goes onto the ring", cycle - packet_end_edge));
     end
 
     if (tag[TAG_CONFIG]) begin
       config_in++;
       packet_position++;
+      if (packet_position == 1) packet_ring_edge = -1000;
+      if (tag[TAG_LOCKED] && !m_ready_now) locked_ready_low++;
+      if (!tag[TAG_LOCKED] && packet_position >= 3) packet_ring_edge = cycle;
       if (tag[TAG_LAST]) begin
         packet_closing = packet_position == 1 ? 0 : 1;
-        packet_end_edge = cycle;
+        packet_end_edge = tag[TAG_LOCKED] ? packet_ring_edge : cycle;
         packet_end_allow = packet_position == 1 ? 1 : 0;
         packet_position = 0;
       end
@@ -507,6 +541,7 @@
       end
       rows_out++;
       out_in_row = 0;
+      if (timing_open && timing_flight && timing_drained < 0 && rows_out == timing_rows) timing_drained = cycle;
     end
     if (beats_out > pixels_in) fail("m_axis beat before the input beats it depends on");
   endtask
@@ -525,6 +560,118 @@
     end
   endtask
 
+  task automatic packet_timing(logic [15:0] tag);
+    bit start;
+    start = tag[TAG_CONFIG] && packet_position == 0;
+    if (timing_open) begin
+      timing_edges.push_back(cycle);
+      if (timing_last < 0) begin
+        if (!tag[TAG_LOCKED]) timing_ring = timing_edges.size() - 1;
+        if (!tag[TAG_LOCKED] && locking_write(in_next)) timing_lock = timing_edges.size() - 1;
+        if (tag[TAG_LAST]) timing_last = timing_edges.size() - 1;
+      end
+      if (timing_last >= 0 && timing_edges.size() > (timing_last > 1 ? timing_last + 1 : 2)) begin
+        judge_packet();
+        timing_open = 0;
+      end
+    end
+    if (start && !timing_open && timing_on) begin
+      timing_open = 1;
+      timing_edges.delete();
+      timing_edges.push_back(cycle);
+      timing_last = tag[TAG_LAST] ? 0 : -1;
+      timing_ring = tag[TAG_LOCKED] ? -1 : 0;
+      timing_lock = !tag[TAG_LOCKED] && locking_write(in_next) ? 0 : -1;
+      timing_rows = rows_in;
+      timing_flight = rows_out != rows_in;
+      timing_drained = -1;
+    end
+  endtask
+
+  function automatic bit locking_write(int index);
+    return in_mem[index][23:16] == 8'h42 && in_mem[index][0];
+  endfunction
+
+  function automatic void set_lag(bit flight, int value);
+    if (flight) drain_lag = value;
+    else start_lag = value;
+  endfunction
+
+  // The ring master sends the pending write at edge D (base + lag), the
+  // waiting beat's write at D+1 and every later write on the edge after it
+  // is taken. S is the send edge of the packet's last write. With no write
+  // on the ring the first beat after the packet is taken at S+2, else
+  // RING_WAIT edges after the last write on the ring is sent, but not before
+  // S+2.
+  task automatic judge_packet();
+    int first;
+    int beats;
+    int tlast_edge;
+    int release_at;
+    int base;
+    int lag;
+    int send_last;
+    int send_ring;
+    int expected;
+    string size;
+    string kind;
+
+    first = timing_edges[0];
+    beats = timing_last + 1;
+    tlast_edge = timing_edges[timing_last];
+    release_at = timing_edges[beats > 2 ? beats : 2];
+    base = timing_flight ? timing_drained : first;
+    lag = timing_flight ? drain_lag : start_lag;
+
+    // ready falls after the first beat, so exactly one more beat is taken
+    if (timing_edges[1] != first + 1)
+      fail($sformatf("beat after the first beat of a packet taken %0d edges after it, s_axis_tvalid held high", timing_edges[1] - first));
+    if (timing_flight && (timing_drained < 0 || timing_edges[2] <= timing_drained))
+      fail("beat taken before the rows ahead of a packet left m_axis");
+    for (int i = 3; i <= timing_last; i++)
+      if (timing_edges[i] != timing_edges[i-1] + 1)
+        fail($sformatf("beat %0d of a packet taken %0d edges after beat %0d, s_axis_tvalid held high", i, timing_edges[i] - timing_edges[i-1], i - 1));
+
+    // fixed edges of the unlocked handshake
+    if (beats >= 3) begin
+      if (lag < 0 && resume_lag >= 0) begin
+        lag = timing_edges[2] - resume_lag - base;
+        set_lag(timing_flight, lag);
+      end else if (lag >= 0 && resume_lag < 0) begin
+        resume_lag = timing_edges[2] - base - lag;
+      end else if (lag >= 0 && timing_edges[2] != base + lag + resume_lag) begin
+        fail($sformatf("third beat of a packet taken %0d edges after the drain, %0d before", timing_edges[2] - base - lag, resume_lag));
+      end
+    end
+    if (timing_ring == timing_last && beats <= 2 && lag < 0) begin
+      lag = release_at - RING_WAIT - (beats - 1) - base;
+      set_lag(timing_flight, lag);
+    end
+
+    send_last = beats >= 3 ? tlast_edge + 1 : base + lag + beats - 1;
+    send_ring = timing_ring >= 2 ? timing_edges[timing_ring] + 1 : base + lag + timing_ring;
+    if (lag < 0 && (beats <= 2 || (timing_ring >= 0 && timing_ring <= 1))) begin
+      timing_unjudged++;
+      return;
+    end
+    expected = send_last + 2;
+    if (timing_ring >= 0 && send_ring + RING_WAIT > expected) expected = send_ring + RING_WAIT;
+    if (release_at != expected)
+      fail($sformatf("first beat after a packet of %0d beats taken %0d edges after S, expected %0d (last write on the ring: beat %0d)",
+                     beats, release_at - send_last, expected - send_last, timing_ring));
+
+    size = beats == 1 ? "one beat" : beats == 2 ? "two beats" : "three or more beats";
+    if (timing_ring < 0) kind = "locked";
+    else if (timing_lock < 0) kind = "unlocked";
+    else if (timing_lock == timing_last) kind = beats == 1 ? "locking on its only beat" : "locking on the TLAST beat";
+    else if (timing_lock == 0) kind = "locking on the first beat";
+    else if (timing_lock == 1) kind = "locking on the waiting beat";
+    else kind = "locking on a middle beat";
+    kind = {kind, ", ", size, timing_flight ? ", after rows" : ", no row in flight"};
+    if (timing_judged.exists(kind)) timing_judged[kind]++;
+    else timing_judged[kind] = 1;
+  endtask
+
   function automatic void set_window(int from, int to);
     if (window_in_state != 2 || window_out_state != 2) fail_now("bench error: throughput window not finished");
     window_from = from;
@@ -750,6 +897,14 @@
         widths_ready_random = phase == 1;
         if (phase == 3) set_window(phase_first_row[3], row_width.size());
       end
+      "lock": begin
+        packet_windows = lock_replay && phase >= 1;
+        valid_percent = 100;
+        ready_mode = READY_HIGH;
+        if (lock_replay && phase == 0) set_random(80, 60);
+        if (lock_replay && phase == 1) set_bursts(10, 40, 3, 10);
+        if (lock_replay && phase == 2) set_random(100, 40);
+      end
       "random": begin
         force_low = 0;
         case (phase)
@@ -1075,6 +1230,85 @@
     report($sformatf("row latency at most 24 cycles, %0d rows, worst %0d", latency_checks, worst_row_latency));
   endtask
 
+  task automatic test_lock();
+    string required [13] = '{
+      "unlocked, three or more beats, no row in flight",
+      "unlocked, two beats, after rows",
+      "unlocked, one beat, after rows",
+      "locked, one beat, after rows",
+      "locked, two beats, after rows",
+      "locked, three or more beats, after rows",
+      "locked, three or more beats, no row in flight",
+      "locking on a middle beat, three or more beats, after rows",
+      "locking on the first beat, three or more beats, after rows",
+      "locking on the waiting beat, three or more beats, after rows",
+      "locking on the TLAST beat, three or more beats, after rows",
+      "locking on its only beat, one beat, after rows",
+      "locking on the TLAST beat, two beats, after rows"};
+
+    initial_reset();
+    timing_on = 1;
+    run_segment(0);
+    quiet(20);
+    report("unlocked packets, then CONFIG_LOCK with bit 0 clear, which leaves later writes applied");
+    report("lock set in mid-packet: the writes before it applied, those after it ignored");
+    report("coefficient, ACTIVE_PASS, STRIP_WIDTH and CONFIG_LOCK packets ignored under the lock, rows keep W and the filter");
+    report("back-to-back packets of 1, 2 and 41 beats under the lock, m_axis_tready high");
+
+    // the same segment with m_axis_tready low around the packets
+    timing_on = 0;
+    lock_replay = 1;
+    windows_done = 0;
+    locked_ready_low = 0;
+    apply_reset(4, 0.5, 0.5, 0, 1, 0);
+    finish_segment();
+    quiet(40);
+    lock_replay = 0;
+    packet_windows = 0;
+    valid_percent = 100;
+    ready_mode = READY_HIGH;
+    if (windows_done < 2 || locked_ready_low < 20)
+      fail($sformatf("bench error: %0d windows and %0d locked beats with m_axis_tready low", windows_done, locked_ready_low));
+    report("back-to-back packets under the lock with m_axis_tready low around them, random and burst m_axis_tready");
+
+    timing_on = 1;
+    for (int index = 1; index <= 5; index++) begin
+      apply_reset(4, 0.5, 0.5, 0, index % 2, index);
+      finish_segment();
+      quiet(20);
+    end
+    report("lock on the first beat, the waiting beat and the TLAST beat, in a packet of two beats and in one of one beat");
+
+    // reset in mid-packet under the lock; the line store offers the next
+    // segment's first packet in the first cycle after reset
+    apply_reset(4, 0.3, 0.6, 0, 0, 6);
+    last_progress = cycle;
+    while (config_in < 27) begin
+      step();
+      if (cycle - last_progress > IDLE_LIMIT) fail($sformatf("timeout before the reset in a locked packet, %s", progress()));
+    end
+    apply_reset(4, 0.7, 0.4, 0, 1, 7);
+    finish_segment();
+    quiet(20);
+    apply_reset(4, 0.5, 0.5, 0, 0, 8);
+    finish_segment();
+    quiet(20);
+    timing_on = 0;
+    report("reset in mid-packet under the lock, the first packet after reset applied and locking again");
+    report("lock in a packet of one beat directly after reset, rows at W = 512");
+
+    foreach (required[i])
+      if (!timing_judged.exists(required[i])) fail({"bench error: no packet judged for timing: ", required[i]});
+    foreach (timing_judged[kind]) report($sformatf("handshake timing, %s: %0d judged", kind, timing_judged[kind]));
+    report($sformatf("lock clear: first beat after a packet at S+N+4 (S+%0d)", RING_WAIT));
+    report($sformatf("setting the lock: first beat after the packet at the later of S+2 and L+N+4 (L+%0d)", RING_WAIT));
+    report($sformatf("pending write sent at D, %0d edges after the last row left m_axis or %0d after the first beat with no row in flight, third beat taken at D+%0d",
+                     drain_lag, start_lag, resume_lag));
+    report("lock set: first beat after a packet at S+2, s_axis_tready low after the TLAST edge and the next");
+    if (timing_unjudged > 0) $display("note: %0d packets not judged for timing before their edges were known", timing_unjudged);
+    report($sformatf("no beat accepted after a packet's TLAST beat, %0d packets", packet_close_checks));
+  endtask
+
   // clock
   task automatic run_clock();
     realtime high;
@@ -1111,6 +1345,7 @@
       "widths": test_widths();
       "reset": test_reset();
       "random": test_random();
+      "lock": test_lock();
       default: fail({"unknown test ", test_name});
     endcase
     $display("BENCH PASS");
