// ----------------------------------------------------------------------------
// tb_snippet_store.sv  Snippet writers of both streams against the record rules
// ----------------------------------------------------------------------------
// Both stores see one record bus, as at the record FIFO's write side, each
// with its own stream's samples. Every sample is a hash of its stream and
// index, so a slot read back names the samples it holds.

`timescale 1ps/1ps

module tb_snippet_store;

  import sweep_pkg::*;

  parameter int SLOTS = SLOTS_MAX;

  localparam int WORDS      = 96;     // 32-bit host words per slot
  localparam int LATENCY    = 2;      // rd_en to rd_data
  localparam int COPY_BOUND = 110;    // record to idle, clk_a cycles, legal traffic
  localparam int FRAME      = 120;    // clk_a cycles per microsecond

  int unsigned seed   = 1;
  int unsigned rng;
  int          errors = 0;
  bit          verbose;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 16) $display("ERROR %0t ns: %s", $time / 1000, what);
  endfunction

  // ==========================================================================
  // Clocks and units
  // ==========================================================================
  logic                  clk = 1'b0, rd_clk = 1'b0;
  logic                  rst = 1'b1, flush = 1'b0;
  logic [INDEX_BITS-1:0] sample_index = '0;
  logic [63:0]           words [2];
  logic                  msg_valid = 1'b0;
  window_msg_t           msg = '0;
  logic                  record_valid = 1'b0;
  frame_record_t         record = '0;
  logic                  idle [2];
  logic [15:0]           cut_count [2];
  logic                  rd_en = 1'b0;
  logic                  rd_buffer = 1'b0;
  logic [SLOT_BITS-1:0]  rd_slot = '0;
  logic [6:0]            rd_word = '0;
  logic [31:0]           rd_data [2];

  initial begin
    words[0] = '0;
    words[1] = '0;
  end

  for (genvar stream = 0; stream < 2; stream++) begin : g_store
    snippet_store #(.SLOTS(SLOTS), .STREAM(1'(stream))) u_store (
      .clk          (clk),
      .rst          (rst),
      .flush        (flush),
      .sample_index (sample_index),
      .words        (words[stream]),
      .msg_valid    (msg_valid),
      .msg          (msg),
      .record_valid (record_valid),
      .record       (record),
      .idle         (idle[stream]),
      .cut_count    (cut_count[stream]),
      .rd_clk       (rd_clk),
      .rd_en        (rd_en),
      .rd_buffer    (rd_buffer),
      .rd_slot      (rd_slot),
      .rd_word      (rd_word),
      .rd_data      (rd_data[stream])
    );
  end

  always #4167 clk    = ~clk;     // clk_a, 120 MHz
  always #8333 rd_clk = ~rd_clk;  // clk_bus, 60 MHz

  // ==========================================================================
  // Samples
  // ==========================================================================
  function automatic logic [15:0] sample(input int stream, input longint index);
    logic [31:0] h;
    h = 32'(index) * 32'h9E37_79B1 + 32'(stream) * 32'h7F4A_7C15;
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA6B;
    return h[31:16] ^ h[15:0];
  endfunction

  function automatic logic [31:0] snippet_word(input int stream, input longint peak, input int m);
    longint first;
    first = ((peak - 156) >>> 2) * 4;
    return {sample(stream, first + 2 * m + 1), sample(stream, first + 2 * m)};
  endfunction

  // ==========================================================================
  // Cycle driver
  // ==========================================================================
  // Events are booked by clk_a cycle. The sample index restarts at zero
  // after a clk_a reset, as the receive core's does.
  longint          cycle      = 0;
  longint          index_base = 0;
  window_msg_t     msg_at [longint];
  frame_record_t   rec_at [longint];

  // expected contents per stream, buffer, slot and word
  logic [31:0] expected [2][2][SLOTS][WORDS];
  bit          known    [2][2][SLOTS][WORDS];

  // copies taken since the last rise of idle, per stream
  int          copied_buffer [2][$];
  int          copied_slot   [2][$];
  longint      copied_cycle  [2][$];
  longint      last_detect   [2] = '{-1000, -1000};
  bit          detected_in   [2][longint];
  longint      max_latency   [2] = '{0, 0};
  logic        idle_last     [2] = '{1'b1, 1'b1};
  longint      quiet_from    = 0;
  int          copy_bound    = COPY_BOUND;
  int          detects       [2] = '{0, 0};
  int          misses        [2] = '{0, 0};

  // records whose copy may be refused and counted in cut_count
  int          relaxed_stream [$];
  int          relaxed_buffer [$];
  int          relaxed_slot   [$];
  longint      relaxed_peak   [$];
  bit          relaxed_refused [$];
  bit          relaxed_active = 0;


  // slots with a copy taken and not yet reported, and a count of copies
  bit          pending [2][2][SLOTS];
  int          epoch   [2][2][SLOTS];

  // tag to buffer, as the window messages set it
  int tag_buffer [4];

  always @(posedge clk) begin
    // outputs of the previous cycle, ahead of this edge's update
    for (int s = 0; s < 2; s++) begin
      if (!rst && !flush) begin
        if (detected_in[s].exists(cycle - 1) && idle[s])
          fail($sformatf("stream %0d idle high in the cycle after a detection record", s));
        if (!idle[s] && cycle - last_detect[s] > copy_bound && cycle > quiet_from + 4)
          fail($sformatf("stream %0d not idle %0d cycles after its last detection record", s,
                         cycle - last_detect[s]));
        if (!idle[s] && cycle >= quiet_from && cycle < quiet_from + 200 &&
            last_detect[s] < quiet_from)
          fail($sformatf("stream %0d not idle after a reset or flush with no record since", s));
        if (idle[s] && !idle_last[s] && last_detect[s] >= 0) begin
          if (verbose) $display("%0t ns: stream %0d idle after %0d cycles", $time / 1000, s,
                                cycle - last_detect[s]);
          if (!relaxed_active && cycle - last_detect[s] > max_latency[s])
            max_latency[s] = cycle - last_detect[s];
          queue_slot_reads(s);
        end
        if (idle_last[s] && !idle[s] && !detected_in[s].exists(cycle - 1))
          fail($sformatf("stream %0d idle fell without a detection record", s));
      end
      idle_last[s] = idle[s];
    end

    #1;
    cycle++;
    if (rst) sample_index = '0;
    else     sample_index = INDEX_BITS'(4 * (cycle - index_base));
    for (int s = 0; s < 2; s++)
      for (int lane = 0; lane < 4; lane++)
        words[s][16*lane +: 16] = rst ? 16'h0 : sample(s, longint'(sample_index) + lane);

    msg_valid = msg_at.exists(cycle);
    if (msg_valid) begin
      msg = msg_at[cycle];
      tag_buffer[msg.tag] = int'(msg.buffer);
    end
    record_valid = rec_at.exists(cycle);
    if (record_valid) begin
      record = rec_at[cycle];
      take_record(record);
    end
  end

  task automatic take_record(input frame_record_t taken);
    int s, buffer, slot;
    s      = int'(taken.stream);
    buffer = tag_buffer[taken.tag];
    slot   = int'(taken.slot);
    if (taken.kind != KIND_DETECT) begin
      misses[s]++;
      return;
    end
    detects[s]++;
    if (verbose) $display("%0t ns: stream %0d detection, buffer %0d slot %0d peak %0d", $time / 1000,
                          s, buffer, slot, taken.peak);
    last_detect[s] = cycle;
    detected_in[s][cycle] = 1'b1;
    pending[s][buffer][slot] = 1'b1;
    epoch[s][buffer][slot]++;
    copied_buffer[s].push_back(buffer);
    copied_slot[s].push_back(slot);
    copied_cycle[s].push_back(cycle);
    if (relaxed_active) begin
      relaxed_stream.push_back(s);
      relaxed_buffer.push_back(buffer);
      relaxed_slot.push_back(slot);
      relaxed_peak.push_back(longint'(taken.peak));
      relaxed_refused.push_back(1'b0);
      for (int m = 0; m < WORDS; m++) known[s][buffer][slot][m] = 1'b0;
    end else
      for (int m = 0; m < WORDS; m++) begin
        expected[s][buffer][slot][m] = snippet_word(s, longint'(taken.peak), m);
        known[s][buffer][slot][m]    = 1'b1;
      end
  endtask

  // ==========================================================================
  // Host reads in clk_bus
  // ==========================================================================
  // A word not known (never written, or cut by a reset) is taken on its first
  // read and must then stay as it is. A relaxed word that differs from its
  // snippet marks its record as refused. A read that meets a copy of its slot
  // is not compared.
  typedef struct packed {
    int stream;      // 2 means both stores
    int buffer;
    int slot;
    int word;
    bit capture;     // take an unknown word as it reads
    int epoch_a;     // copies of the slot when the read was issued
    int epoch_b;
  } read_t;

  read_t       read_queue [$];
  bit          background  = 0;
  int          host_buffer = 1;
  read_t       flight      [LATENCY+1];
  bit          flight_busy [LATENCY+1];
  int          reads       = 0;

  function automatic read_t make_read(input int stream, input int buffer, input int slot,
                                      input int m, input bit capture);
    read_t request;
    request.stream  = stream;
    request.buffer  = buffer;
    request.slot    = slot;
    request.word    = m;
    request.capture = capture;
    return request;
  endfunction

  // At a rise of idle the slots copied since the last one are read at once,
  // last word first, so that a write still running after idle shows. A
  // record driven in this cycle is taken at the coming edge and is not part
  // of the idle just seen.
  task automatic queue_slot_reads(input int s);
    while (copied_slot[s].size() != 0 && copied_cycle[s][0] < cycle) begin
      int buffer, slot;
      void'(copied_cycle[s].pop_front());
      buffer = copied_buffer[s].pop_front();
      slot   = copied_slot[s].pop_front();
      pending[s][buffer][slot] = 1'b0;
      for (int m = 0; m < WORDS; m++) read_queue.push_front(make_read(s, buffer, slot, m, 1'b1));
    end
  endtask

  task automatic compare(input int s, input read_t request, input logic [31:0] data);
    int buffer, slot, m;
    buffer = request.buffer;
    slot   = request.slot;
    m      = request.word;
    if (pending[s][buffer][slot] ||
        ((s == 0) ? request.epoch_a : request.epoch_b) != epoch[s][buffer][slot]) return;
    if (known[s][buffer][slot][m]) begin
      if (data !== expected[s][buffer][slot][m])
        fail($sformatf("stream %0d buffer %0d slot %0d word %0d read 0x%08h, expected 0x%08h",
                       s, buffer, slot, m, data, expected[s][buffer][slot][m]));
    end else if (request.capture) begin
      for (int i = relaxed_slot.size() - 1; i >= 0; i--)
        if (relaxed_stream[i] == s && relaxed_buffer[i] == buffer && relaxed_slot[i] == slot) begin
          if (data !== snippet_word(s, relaxed_peak[i], m)) relaxed_refused[i] = 1'b1;
          break;
        end
      expected[s][buffer][slot][m] = data;
      known[s][buffer][slot][m]    = 1'b1;
    end
  endtask

  always @(posedge rd_clk) begin
    read_t request;
    #1;
    for (int i = LATENCY; i > 0; i--) begin
      flight_busy[i] = flight_busy[i-1];
      flight[i]      = flight[i-1];
    end
    if (flight_busy[LATENCY]) begin
      reads++;
      for (int s = 0; s < 2; s++)
        if (flight[LATENCY].stream == s || flight[LATENCY].stream == 2)
          compare(s, flight[LATENCY], rd_data[s]);
    end

    // a queued read, or a random word of the host buffer
    flight_busy[0] = 1'b0;
    if (read_queue.size() != 0) begin
      request        = read_queue.pop_front();
      flight_busy[0] = 1'b1;
    end else if (background && $urandom_range(3) != 0) begin
      request        = make_read(2, host_buffer, $urandom_range(SLOTS - 1),
                                 $urandom_range(WORDS - 1), 1'b0);
      flight_busy[0] = 1'b1;
    end
    if (flight_busy[0]) begin
      request.epoch_a = epoch[0][request.buffer][request.slot];
      request.epoch_b = epoch[1][request.buffer][request.slot];
      flight[0] = request;
    end
    rd_en     = flight_busy[0];
    rd_buffer = 1'(flight[0].buffer);
    rd_slot   = SLOT_BITS'(flight[0].slot);
    rd_word   = 7'(flight[0].word);
  end

  task automatic read_slots(input int buffer, input int slots [$]);
    foreach (slots[i])
      for (int m = 0; m < WORDS; m++) read_queue.push_back(make_read(2, buffer, slots[i], m, 1'b1));
    wait_reads();
  endtask

  task automatic wait_reads();
    while (read_queue.size() != 0 || flight_busy[0] || flight_busy[1] || flight_busy[2])
      @(posedge rd_clk);
    @(posedge rd_clk);
  endtask

  // ==========================================================================
  // Frames and sweeps
  // ==========================================================================
  // A frame's stamp falls on a clk_a cycle. The message follows within 95
  // cycles, a detection's record 53 to 57 cycles after its peak sample
  // entered, and a miss record at the window close.
  longint frame_cycle = 0;

  function automatic bit book_record(input longint at, input frame_record_t booked);
    if (rec_at.exists(at)) return 0;
    rec_at[at] = booked;
    return 1;
  endfunction

  task automatic book_frame(input int slot, input int tag, input int buffer, input longint stamp_cycle,
                            input int kind_a, input int kind_b, input int latency_low,
                            input int latency_high, input int message_high, input bit at_late_edge);
    window_msg_t   message;
    frame_record_t booked;
    longint        stamp, peak, at;
    int            late;
    stamp   = 4 * (stamp_cycle - index_base);
    message        = '0;
    message.slot   = SLOT_BITS'(slot);
    message.tag    = TAG_BITS'(tag);
    message.buffer = 1'(buffer);
    msg_at[stamp_cycle + $urandom_range(5, message_high)] = message;
    for (int s = 0; s < 2; s++) begin
      booked        = '0;
      booked.stream = 1'(s);
      booked.slot   = SLOT_BITS'(slot);
      booked.tag    = TAG_BITS'(tag);
      booked.stamp  = INDEX_BITS'(stamp);
      booked.kind   = 2'((s == 0) ? kind_a : kind_b);
      if (booked.kind == KIND_DETECT) begin
        case (at_late_edge ? 1 : $urandom_range(5))
          0:       late = -WIN_EARLY;
          1:       late = WIN_LATE;
          default: late = int'($urandom_range(WIN_EARLY + WIN_LATE)) - WIN_EARLY;
        endcase
        peak        = stamp + ((s == 0) ? T_NOM_A : T_NOM_B) + late;
        booked.peak = INDEX_BITS'(peak);
        booked.snr  = 8'($urandom_range(64, 200));
        booked.cfo  = 16'($urandom());
        // another latency in the range before one beyond it
        at = index_base + (peak >>> 2) + $urandom_range(latency_low, latency_high);
        for (int k = 0; k <= latency_high - latency_low && rec_at.exists(at); k++)
          at = index_base + (peak >>> 2) + latency_low + (at - index_base - (peak >>> 2) -
               latency_low + 1) % (latency_high - latency_low + 1);
      end else
        at = stamp_cycle + ((s == 0) ? 120 : 131) + $urandom_range(3);
      while (!book_record(at, booked)) at++;
    end
  endtask

  // One sweep of the given slots, one frame per microsecond. Kinds: 0 both
  // detect, 1 A misses, 2 B misses, 3 both miss, 4 A lost. The first message
  // comes early and the last frame's detections late, so that a sweep's
  // last records meet the next sweep's first message.
  task automatic run_sweep(input int tag, input int buffer, input int slots [$], input int kinds [$],
                           input int spacing, input int latency_low, input int latency_high);
    int kind_a, kind_b;
    if (frame_cycle < cycle + 10) frame_cycle = cycle + 10;
    foreach (slots[i]) begin
      kind_a = (kinds[i] == 1 || kinds[i] == 3) ? int'(KIND_MISS) :
               (kinds[i] == 4) ? int'(KIND_LOST) : int'(KIND_DETECT);
      kind_b = (kinds[i] == 2 || kinds[i] == 3) ? int'(KIND_MISS) : int'(KIND_DETECT);
      frame_cycle = frame_cycle + spacing + $urandom_range(6);
      book_frame(slots[i], tag, buffer, frame_cycle, kind_a, kind_b,
                 (i == slots.size() - 1) ? latency_high : latency_low, latency_high,
                 (i == 0) ? 8 : 95, i == slots.size() - 1);
    end
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic drain();
    longint last;
    last = 0;
    foreach (rec_at[c]) if (c > last) last = c;
    foreach (msg_at[c]) if (c > last) last = c;
    wait_cycle(last + copy_bound + 10);
    wait_reads();
  endtask

  // Random slot set with the first and last slot in it
  function automatic void pick_slots(input int count, ref int slots [$], ref int kinds [$]);
    bit used [SLOTS];
    int slot;
    slots = {};
    kinds = {};
    slots.push_back(0);
    slots.push_back(SLOTS - 1);
    used[0] = 1'b1;
    used[SLOTS-1] = 1'b1;
    while (slots.size() < count) begin
      slot = $urandom_range(SLOTS - 1);
      if (!used[slot]) begin
        used[slot] = 1'b1;
        slots.push_back(slot);
      end
    end
    slots.shuffle();
    foreach (slots[i]) kinds.push_back(($urandom_range(3) == 0) ? $urandom_range(1, 4) : 0);
  endfunction

  int          buffer_used [$];
  int          slots_used [$][$];

  task automatic check_sweeps();
    foreach (slots_used[i]) read_slots(buffer_used[i], slots_used[i]);
  endtask

  // A sweep of count random slots, kept for the read-back, with every record
  // a detection when detect_only is set
  task automatic kept_sweep(input int count, input int tag, input int buffer,
                            input bit detect_only, input int spacing, input int latency_low,
                            input int latency_high);
    int slots [$];
    int kinds [$];
    pick_slots(count, slots, kinds);
    if (detect_only) foreach (kinds[i]) kinds[i] = 0;
    run_sweep(tag, buffer, slots, kinds, spacing, latency_low, latency_high);
    slots_used.push_back(slots);
    buffer_used.push_back(buffer);
  endtask

  // ==========================================================================
  // Reset and flush while the last slot's copy is pending
  // ==========================================================================
  task automatic cut_copies(input bit by_reset, input int delay);
    longint at;
    at = 0;
    foreach (rec_at[c]) if (c > at && rec_at[c].kind == KIND_DETECT) at = c;
    wait_cycle(at + delay);
    if (idle[0] && idle[1]) fail("no copy pending when the reset was planned");
    // the copies in flight are cut, so their slots are left as they come out
    for (int s = 0; s < 2; s++)
      while (copied_slot[s].size() != 0) begin
        int buffer, slot;
        void'(copied_cycle[s].pop_front());
        buffer = copied_buffer[s].pop_front();
        slot   = copied_slot[s].pop_front();
        pending[s][buffer][slot] = 1'b0;
        for (int m = 0; m < WORDS; m++) known[s][buffer][slot][m] = 1'b0;
      end
    @(posedge clk);
    #2;
    if (by_reset) rst = 1'b1;
    else          flush = 1'b1;
    at = cycle;
    foreach (rec_at[c]) if (c >= at) rec_at.delete(c);
    foreach (msg_at[c]) if (c >= at) msg_at.delete(c);
    repeat ($urandom_range(2, 6)) @(posedge clk);
    #2;
    rst   = 1'b0;
    flush = 1'b0;
    if (by_reset) index_base = cycle + 1;
    quiet_from  = cycle + 1;
    frame_cycle = cycle + 20;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int     slots [$];
    int     kinds [$];
    int     count;
    longint cuts_before [2];
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng = seed;
    void'($urandom(rng));
    $display("seed %0d, %0d slots", seed, SLOTS);

    repeat (6) @(posedge clk);
    #2 rst = 1'b0;
    index_base  = cycle + 1;
    quiet_from  = cycle + 1;
    frame_cycle = cycle + 10;

    // Sweeps alternate buffers and tags. Each drains while the next starts,
    // and the previous sweep's buffer is read meanwhile as the host's.
    // The last two rewrite the slots of the first two, so that their misses
    // fall on known contents.
    for (int sweep = 0; sweep < 4; sweep++) begin
      count = $urandom_range(6, 14);
      pick_slots(count, slots, kinds);
      if (sweep >= 2) slots = slots_used[sweep-2];
      kinds = {};
      foreach (slots[i]) kinds.push_back(($urandom_range(2) == 0) ? $urandom_range(1, 4) : 0);
      host_buffer = 1 - (sweep % 2);
      background  = sweep > 0;
      run_sweep(sweep, sweep % 2, slots, kinds, FRAME, 53, 57);
      buffer_used.push_back(sweep % 2);
      slots_used.push_back(slots);
      wait_cycle(frame_cycle - 3 * FRAME);
    end
    drain();
    background = 0;
    check_sweeps();
    $display("%0t ns: four sweeps written and read back, %0d reads", $time / 1000, reads);

    // clk_a reset while the last slot's copy is pending (MC-5)
    kept_sweep(5, 0, 0, 1'b1, FRAME, 53, 57);
    cut_copies(1'b1, $urandom_range(2, 30));
    wait_cycle(cycle + 300);
    check_sweeps();
    $display("%0t ns: clk_a reset with a copy pending", $time / 1000);

    // after the reset the writers must work from the first window on
    kept_sweep(6, 1, 1, 1'b0, FRAME, 53, 57);
    drain();
    check_sweeps();

    // flush while the last slot's copy is pending, then the tags restart
    // on the other buffers
    kept_sweep(5, 2, 0, 1'b1, FRAME, 53, 57);
    cut_copies(1'b0, $urandom_range(2, 30));
    wait_cycle(cycle + 300);
    check_sweeps();
    kept_sweep(6, 2, 1, 1'b0, FRAME, 53, 57);
    drain();
    check_sweeps();
    $display("%0t ns: flush with a copy pending", $time / 1000);

    if (cut_count[0] != 0 || cut_count[1] != 0)
      fail($sformatf("cut_count %0d and %0d after legal traffic", cut_count[0], cut_count[1]));

    // Records closer and later than legal: each copy is either written or
    // counted as cut, and idle stays low until every copy is done
    cuts_before[0] = cut_count[0];
    cuts_before[1] = cut_count[1];
    relaxed_active = 1;
    copy_bound     = 1000;
    kept_sweep(8, 3, 0, 1'b1, 40, 53, 57);
    drain();
    kept_sweep(6, 0, 1, 1'b1, 2 * FRAME, 60, 200);
    drain();

    // a burst of frames one cycle apart, more copies than any queue, and
    // records far older than the history
    kept_sweep(8, 1, 0, 1'b1, 1, 53, 57);
    drain();
    kept_sweep(3, 2, 1, 1'b1, 1000, 600, 900);
    drain();
    relaxed_active = 0;
    foreach (relaxed_slot[i]) read_slots(relaxed_buffer[i], '{relaxed_slot[i]});
    for (int s = 0; s < 2; s++) begin
      int refused_count;
      refused_count = 0;
      foreach (relaxed_slot[i])
        if (relaxed_stream[i] == s && relaxed_refused[i]) refused_count++;
      $display("stream %0d: %0d of %0d late or close copies refused, cut_count %0d to %0d", s,
               refused_count, relaxed_slot.size() / 2, cuts_before[s], cut_count[s]);
      if (longint'(cut_count[s]) - cuts_before[s] != refused_count)
        fail($sformatf("stream %0d: %0d copies refused but cut_count rose by %0d", s,
                       refused_count, longint'(cut_count[s]) - cuts_before[s]));
    end
    check_sweeps();

    for (int s = 0; s < 2; s++)
      $display("stream %0d: %0d detections, %0d other records, longest record to idle in legal traffic %0d cycles",
               s, detects[s], misses[s], max_latency[s]);
    $display("reads %0d", reads);
    if (errors == 0) $display("PASS tb_snippet_store seed %0d", seed);
    else             $display("FAIL tb_snippet_store seed %0d: %0d errors", seed, errors);
    $finish;
  end

  initial begin
    #(50_000_000_000);
    $display("FAIL tb_snippet_store seed %0d: time-out", seed);
    $finish;
  end

endmodule
