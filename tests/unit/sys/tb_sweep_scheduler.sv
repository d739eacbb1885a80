// ----------------------------------------------------------------------------
// tb_sweep_scheduler.sv  Unit testbench for the clk_sys sweep scheduler
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_sweep_scheduler
  import sweep_pkg::*;
#(
  parameter int    SLOTS = SLOTS_MAX,
  parameter string LOG   = "sweep_log.txt"
);

  localparam int  PERIOD     = 11111;   // clk_sys, ps
  localparam int  FIFO_DEPTH = 16;
  localparam int  NEVER      = -1;
  localparam int  TABLE_BITS = $clog2(SLOTS) + 3;
  localparam int  LATENCY    = 22;      // last record pop to eighth strobe, cycles
  localparam int  ENTRY_CYCLES = 2;     // beam-select cycles per entry
  localparam int  EXACT      = 1;       // latency checks of check_sweep
  localparam int  WITHIN     = 2;
  localparam int  LATEST_RECORD = 1383;  // ns, late-edge miss on stream B

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic por = 1'b1;

  always #(PERIOD / 2) clk = !clk;

  logic                  radio_sweep_start = 1'b0;
  logic                  radio_frame_start = 1'b0;
  logic [7:0]            radio_sector_id   = '0;
  logic [7:0]            slot_count        = 8'd1;
  logic                  b_live            = 1'b1;
  logic                  msg_valid;
  window_msg_t           msg;
  logic                  msg_ready;
  logic                  rec_empty;
  logic                  rec_en;
  frame_record_t         rec_data;
  logic [7:0]            bs_sector, bs_snr;
  logic                  bs_strobe;
  logic                  host_release      = 1'b0;
  logic                  host_buffer;
  logic                  table_published;
  logic                  table_rd_en       = 1'b0;
  logic [TABLE_BITS-1:0] table_rd_addr     = '0;
  logic [63:0]           table_rd_data;
  logic                  table_rd_single, table_rd_double;
  logic                  inject_armed;
  logic                  sweep_done, sweep_abort, abort_flag;
  logic [15:0]           count_abort, count_extra, count_dropped;
  logic [15:0]           count_lost, count_unmatched, count_overwrite;

  sweep_scheduler #(.SLOTS(SLOTS)) dut (
    .clk               (clk),
    .rst               (rst),
    .por               (por),
    .radio_sweep_start (radio_sweep_start),
    .radio_frame_start (radio_frame_start),
    .radio_sector_id   (radio_sector_id),
    .slot_count        (slot_count),
    .b_live            (b_live),
    .a_down            (1'b0),
    .msg_valid         (msg_valid),
    .msg               (msg),
    .msg_ready         (msg_ready),
    .rec_empty         (rec_empty),
    .rec_en            (rec_en),
    .rec_data          (rec_data),
    .bs_sector         (bs_sector),
    .bs_snr            (bs_snr),
    .bs_strobe         (bs_strobe),
    .host_release      (host_release),
    .snippets_done     (1'b1),
    .host_buffer       (host_buffer),
    .table_published   (table_published),
    .inject_arm        (1'b0),
    .inject_bits       (16'd0),
    .inject_word       (2'd0),
    .inject_armed      (inject_armed),
    .table_rd_clk      (clk),
    .table_rd_en       (table_rd_en),
    .table_rd_addr     (table_rd_addr),
    .table_rd_data     (table_rd_data),
    .table_rd_single   (table_rd_single),
    .table_rd_double   (table_rd_double),
    .sweep_done        (sweep_done),
    .sweep_abort       (sweep_abort),
    .abort_flag        (abort_flag),
    .count_abort       (count_abort),
    .count_extra       (count_extra),
    .count_dropped     (count_dropped),
    .count_lost        (count_lost),
    .count_unmatched   (count_unmatched),
    .count_overwrite   (count_overwrite)
  );

  int errors = 0;
  int cycle  = 0;
  int log_fd;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
  endtask

  // ==========================================================================
  // Scenario tables, indexed by tag and slot
  // ==========================================================================

  int  spec_sector [4][256];
  int  spec_kind   [4][256][2];   // NEVER: the stream does not answer
  int  spec_snr    [4][256][2];
  int  spec_delay  [4][256][2];   // ns after the frame-start pin edge
  longint frame_time [4][256];    // ps
  int  sweep_count [4];
  bit  sweep_b_live [4];

  // ==========================================================================
  // Record FIFO model (first-word fall-through)
  // ==========================================================================

  frame_record_t fifo [$];
  int            last_pop [4];
  int            pops = 0;

  // The outputs are updated by hand, since a queue gives no event
  initial begin
    rec_empty = 1'b1;
    rec_data  = '0;
  end

  // results load on the match alone
  always @(posedge clk)
    if (!rst && dut.open_window && dut.match[dut.tail])
      fail("record matched the window opening in the same cycle");

  always @(posedge clk)
    if (rec_en) begin
      if (rec_empty)
        fail("rec_en while the FIFO is empty");
      else begin
        last_pop[fifo[0].tag] = cycle;
        void'(fifo.pop_front());
        pops++;
        rec_empty <= fifo.size() == 0;
        rec_data  <= fifo.size() == 0 ? '0 : fifo[0];
      end
    end

  function automatic frame_record_t make_record(int tag, int slot, int stream);
    frame_record_t r;
    int kind = spec_kind[tag][slot][stream];
    r.stream  = stream[0];
    r.slot    = SLOT_BITS'(slot);
    r.tag     = TAG_BITS'(tag);
    r.kind    = kind[1:0];
    r.stamp   = 32'(1000 * slot + 4);
    r.restart = 8'(3 * tag + stream);
    if (kind == KIND_DETECT) begin
      r.peak   = 32'(1000 * slot + 300 + stream);
      r.snr    = 8'(spec_snr[tag][slot][stream]);
      r.cfo    = 16'(slot * 37 + 5 * stream + 1);
      r.offset = 16'(slot - 7 + stream);
    end else begin
      r.peak   = '0;
      r.snr    = '0;
      r.cfo    = '0;
      r.offset = '0;
    end
    return r;
  endfunction

  task automatic push_record(frame_record_t r);
    if (fifo.size() >= FIFO_DEPTH)
      fail("record FIFO overflow");
    else begin
      fifo.push_back(r);
      rec_empty = 1'b0;
      rec_data  = fifo[0];
    end
  endtask

  // ==========================================================================
  // Window messages and the clk_a responder
  // ==========================================================================
  // After each message the handshake stays busy for busy_cycles, standing in
  // for the toggle round trip. Each message makes the responder push the
  // records of the slot at their set delays after the frame start.

  int  busy_cycles = 8;
  int  most_unsent = 0;
  int  ranker_clears = 0;

  int  oldest_sent = 0;

  always @(posedge clk) begin
    if (int'(dut.unsent) > most_unsent)
      most_unsent = int'(dut.unsent);
    if (msg_valid && int'(dut.age[dut.send_index]) > oldest_sent)
      oldest_sent = int'(dut.age[dut.send_index]);
    if (msg_valid && int'(dut.age[dut.send_index]) >= dut.SEND_LIMIT)
      fail($sformatf("message sent at an age of %0d cycles", dut.age[dut.send_index]));
    if (dut.rank_in_valid && dut.rank_in_ready && dut.rank_in_clear)
      ranker_clears++;
  end

  int  busy_left   = 0;
  int  messages    = 0;
  int  expect_msg_slot [$];
  int  expect_msg_tag  [$];

  assign msg_ready = busy_left == 0 && !rst;

  task automatic respond(int tag, int slot, int stream);
    longint due;
    if (spec_kind[tag][slot][stream] == NEVER)
      return;
    if (stream == 1 && !sweep_b_live[tag])
      return;
    due = frame_time[tag][slot] + longint'(spec_delay[tag][slot][stream]) * 1000;
    fork
      begin
        if (due > $time)
          #(due - $time);
        @(negedge clk);
        push_record(make_record(tag, slot, stream));
      end
    join_none
  endtask

  always @(posedge clk) begin
    if (busy_left > 0)
      busy_left <= busy_left - 1;
    if (msg_valid) begin
      if (!msg_ready)
        fail("msg_valid while not ready");
      messages++;
      busy_left <= busy_cycles;
      if (expect_msg_slot.size() == 0)
        fail($sformatf("unexpected message slot %0d tag %0d", msg.slot, msg.tag));
      else begin
        if (msg.slot != SLOT_BITS'(expect_msg_slot[0]) || msg.tag != TAG_BITS'(expect_msg_tag[0]))
          fail($sformatf("message slot %0d tag %0d, expected slot %0d tag %0d",
                         msg.slot, msg.tag, expect_msg_slot[0], expect_msg_tag[0]));
        void'(expect_msg_slot.pop_front());
        void'(expect_msg_tag.pop_front());
      end
      respond(int'(msg.tag), int'(msg.slot), 0);
      respond(int'(msg.tag), int'(msg.slot), 1);
    end
  end

  // ==========================================================================
  // Table write monitor
  // ==========================================================================

  logic [63:0] table_model [2**TABLE_BITS];
  int          table_writes = 0;

  always @(posedge clk)
    if (dut.table_we) begin
      table_model[dut.table_addr] = dut.table_wdata;
      table_writes++;
    end

  // ==========================================================================
  // Beam-select monitor
  // ==========================================================================
  // Data may change only in the first cycle of an entry, the strobe is high
  // for exactly the second, and the radio takes the data on the strobe edge.

  int          bs_sectors [$];
  int          bs_snrs    [$];
  int          bs_cycles  [$];
  longint      bs_strobe_time [$];
  logic        strobe_prev = 1'b0;
  logic [15:0] data_prev   = '0;
  logic [15:0] data_prev2  = '0;

  always @(posedge clk) begin
    if (!rst) begin
      if (bs_strobe && {bs_sector, bs_snr} != data_prev)
        fail("beam-select data changed with the strobe rising");
      if (data_prev != data_prev2 && !bs_strobe)
        fail("beam-select data changed without a strobe in the next cycle");
      if (bs_strobe && strobe_prev)
        fail("beam-select strobe high for more than one cycle");
      if (bs_strobe && !strobe_prev) begin
        bs_sectors.push_back(int'(bs_sector));
        bs_snrs.push_back(int'(bs_snr));
        bs_cycles.push_back(cycle - 1);
        bs_strobe_time.push_back($time - PERIOD);
      end
    end
    strobe_prev <= bs_strobe;
    data_prev   <= {bs_sector, bs_snr};
    data_prev2  <= data_prev;
  end

  // ==========================================================================
  // Radio driver
  // ==========================================================================

  int starts = 0;

  // Tag the scheduler gives the next sweep
  function automatic int upcoming_tag();
    return (starts + 1) % 4;
  endfunction

  task automatic sweep_start();
    starts++;
    radio_sweep_start = 1'b1;
    #(35ns);
    radio_sweep_start = 1'b0;
  endtask

  task automatic release_host_buffer();
    @(negedge clk);
    host_release = 1'b1;
    @(negedge clk);
    host_release = 1'b0;
  endtask

  // A first release takes any completed sweep that waits, the second one
  // leaves the host with no buffer
  task automatic free_host();
    release_host_buffer();
    wait_cycles(60);
    release_host_buffer();
    wait_cycles(10);
    if (!dut.u_table.host_free || dut.u_table.handover)
      fail("host not released after two releases");
  endtask

  int   publishes = 0;
  int   publish_cycles [$];
  int   handover_cycles [$];
  logic handover_last = 1'b0;

  always @(posedge clk) begin
    if (table_published) begin
      publishes++;
      publish_cycles.push_back(cycle);
    end
    if (dut.u_table.handover && !handover_last)
      handover_cycles.push_back(cycle);
    handover_last <= dut.u_table.handover;
  end

  // The table buffer a sweep writes is read back from the scheduler
  task automatic sweep_start_buffer(output int buffer);
    sweep_start();
    wait_cycles(6);
    buffer = int'(dut.sweep_buffer);
    expect_equal("sweep tag", int'(dut.tag), starts % 4);
  endtask

  // Sector lines are valid from 10 ns before to 80 ns after the rising
  // edge and carry a different value outside that window.
  task automatic frame_start(int tag, int slot, int sector);
    radio_sector_id = 8'(sector);
    #(10ns);
    radio_frame_start = 1'b1;
    if (slot >= 0)
      frame_time[tag][slot] = $time;
    #(35ns);
    radio_frame_start = 1'b0;
    #(45ns);
    radio_sector_id = ~8'(sector);
  endtask

  // ==========================================================================
  // Reference ranking
  // ==========================================================================

  function automatic int slot_snr(int tag, int slot);
    int best = 0;
    for (int s = 0; s < 2; s++)
      if (spec_kind[tag][slot][s] == KIND_DETECT && (s == 0 || sweep_b_live[tag])
          && spec_snr[tag][slot][s] > best)
        best = spec_snr[tag][slot][s];
    return best;
  endfunction

  function automatic int slot_key(int tag, int slot);
    bit detected = 0;
    for (int s = 0; s < 2; s++)
      if (spec_kind[tag][slot][s] == KIND_DETECT && (s == 0 || sweep_b_live[tag]))
        detected = 1;
    return (int'(detected) << 8) | slot_snr(tag, slot);
  endfunction

  function automatic int effective_kind(int tag, int slot, int stream);
    if (spec_kind[tag][slot][stream] == NEVER || (stream == 1 && !sweep_b_live[tag]))
      return KIND_LOST;
    return spec_kind[tag][slot][stream];
  endfunction

  task automatic reference_order(int tag, output int order [$]);
    int count = sweep_count[tag];
    order = {};
    for (int s = 0; s < count; s++) begin
      int k = slot_key(tag, s);
      int at = order.size();
      for (int i = 0; i < order.size(); i++)
        if (k > slot_key(tag, order[i])) begin
          at = i;
          break;
        end
      order.insert(at, s);
    end
  endtask

  // ==========================================================================
  // Sweep check
  // ==========================================================================

  // Word of a slot as the table must hold it once the sweep is ranked
  function automatic logic [63:0] expected_word(int tag, int slot, int rank, int word);
    frame_record_t record [2];
    int key = slot_key(tag, slot);
    for (int stream = 0; stream < 2; stream++) begin
      record[stream] = make_record(tag, slot, stream);
      if (effective_kind(tag, slot, stream) == KIND_LOST)
        record[stream] = '0;
    end
    case (word)
      0: return {22'd0, slot == sweep_count[tag] - 1, 1'b1, sweep_b_live[tag], key[8],
                 2'(tag), 2'(effective_kind(tag, slot, 1)), 2'(effective_kind(tag, slot, 0)),
                 8'(slot_snr(tag, slot)), 8'(rank), 8'(slot), 8'(spec_sector[tag][slot])};
      1: return {16'd0, record[0].offset, record[0].cfo, record[0].snr, record[0].restart};
      2: return {16'd0, record[1].offset, record[1].cfo, record[1].snr, record[1].restart};
      default: return {record[1].peak, record[0].peak};
    endcase
  endfunction

  // A later burst may follow the checked one when followed is set. An
  // overwritten sweep is never handed over, so its table is not checked.
  task automatic check_sweep(int tag, int buffer, int burst_start, int check_latency,
                             string name, bit followed = 1'b0, bit check_table = 1'b1);
    int order [$];
    int count = sweep_count[tag];
    int beams = count < BEAMS ? count : BEAMS;
    int latency;
    reference_order(tag, order);

    // beam-select entries; a later burst may follow in back-to-back sweeps
    if (bs_sectors.size() - burst_start != beams
        && !(bs_sectors.size() - burst_start > beams
             && (followed || name.substr(0, 2) == "b2b")))
      fail($sformatf("%s: %0d beam entries, expected %0d", name,
                     bs_sectors.size() - burst_start, beams));
    else
      for (int r = 0; r < beams; r++) begin
        int s = order[r];
        if (bs_sectors[burst_start + r] != spec_sector[tag][s]
            || bs_snrs[burst_start + r] != slot_snr(tag, s))
          fail($sformatf("%s: beam entry %0d is sector %0d snr %0d, expected %0d %0d",
                         name, r, bs_sectors[burst_start + r], bs_snrs[burst_start + r],
                         spec_sector[tag][s], slot_snr(tag, s)));
        if (r > 0 && bs_cycles[burst_start + r] - bs_cycles[burst_start + r - 1] != ENTRY_CYCLES)
          fail($sformatf("%s: beam entry %0d strobe %0d cycles after the previous", name, r,
                         bs_cycles[burst_start + r] - bs_cycles[burst_start + r - 1]));
      end

    if (bs_sectors.size() - burst_start >= beams) begin
      longint last_frame = frame_time[tag][count - 1];
      longint last_strobe = bs_strobe_time[burst_start + beams - 1];
      latency = bs_cycles[burst_start + beams - 1] - last_pop[tag];
      // A push of fewer than eight entries ends two cycles earlier per entry.
      // A sweep copied while an older order streams out may first wait for
      // the ranker's output stage to empty, so its push need only end
      // within the eighth-strobe figure.
      if (check_latency != 0) begin
        int want = LATENCY - ENTRY_CYCLES * (BEAMS - beams);
        $display("%-24s last record pop to strobe %0d: %0d cycles (%0d ns)",
                 name, beams, latency, latency * PERIOD / 1000);
        if (check_latency == EXACT && latency != want)
          fail($sformatf("%s: %0d cycles from the last record to the last strobe, expected %0d",
                         name, latency, want));
        if (check_latency == WITHIN && latency > LATENCY)
          fail($sformatf("%s: %0d cycles from the last record to the last strobe, at most %0d",
                         name, latency, LATENCY));
      end
      $display("%-24s last frame start to strobe %0d: %0d ns", name, beams,
               (last_strobe - last_frame) / 1000);
    end

    if (!check_table)
      return;

    // table contents
    for (int r = 0; r < count; r++) begin
      int s = order[r];
      for (int word = 0; word < 4; word++) begin
        logic [TABLE_BITS-1:0] address;
        logic [63:0] want = expected_word(tag, s, r, word);
        address = TABLE_BITS'((buffer << ($clog2(SLOTS) + 2)) | (s << 2) | word);
        if (table_model[address] !== want)
          fail($sformatf("%s: slot %0d (rank %0d) word %0d is %h, expected %h", name, s, r, word,
                         table_model[address], want));
      end
    end

    // log for the model comparison
    $fdisplay(log_fd, "sweep %s %0d", name, count);
    for (int s = 0; s < count; s++)
      $fdisplay(log_fd, "slot %0d %0d %0d %0d %0d %0d", s, spec_sector[tag][s],
                effective_kind(tag, s, 0), spec_snr[tag][s][0],
                effective_kind(tag, s, 1), spec_snr[tag][s][1]);
    for (int r = 0; r < count; r++) begin
      logic [TABLE_BITS-1:0] base;
      base = TABLE_BITS'((buffer << ($clog2(SLOTS) + 2)) | (order[r] << 2));
      $fdisplay(log_fd, "rank %0d %0d", table_model[base][15:8], table_model[base][23:16]);
    end
    for (int r = burst_start; r < bs_sectors.size() && r < burst_start + beams; r++)
      $fdisplay(log_fd, "beam %0d %0d", bs_sectors[r], bs_snrs[r]);
    $fdisplay(log_fd, "end");
  endtask

  // The host's view of a handed-over sweep, every word through the read port
  task automatic check_host_view(int tag, string name);
    int order [$];
    int count = sweep_count[tag];
    reference_order(tag, order);
    expect_equal({name, ": host sweep tag"}, int'(dut.host_tag), tag);
    expect_equal({name, ": host sweep slot count"}, int'(dut.host_slots), count);
    for (int r = 0; r < count; r++)
      for (int word = 0; word < 4; word++) begin
        logic [63:0] want = expected_word(tag, order[r], r, word);
        @(negedge clk);
        table_rd_en   = 1'b1;
        table_rd_addr = TABLE_BITS'((host_buffer << ($clog2(SLOTS) + 2)) | (order[r] << 2) | word);
        @(negedge clk);
        table_rd_en   = 1'b0;
        @(posedge clk);
        #1;
        if (table_rd_data !== want || table_rd_single || table_rd_double)
          fail($sformatf("%s: host reads slot %0d (rank %0d) word %0d as %h (single %b, double %b), expected %h",
                         name, order[r], r, word, table_rd_data, table_rd_single,
                         table_rd_double, want));
      end
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  int next_tag = 0;
  int rng      = 12345;

  function automatic int random_below(int n);
    rng = rng * 1103515245 + 12345;
    return ((rng >>> 8) & 32'h7fffff) % n;
  endfunction

  // Detection near the nominal peak or a miss at the window close
  function automatic void set_stream(int tag, int slot, int stream, int kind, int snr);
    spec_kind[tag][slot][stream]  = kind;
    spec_snr[tag][slot][stream]   = kind == KIND_DETECT ? snr : 0;
    spec_delay[tag][slot][stream] = kind == KIND_DETECT ? 1000 + 20 * stream + slot % 5
                                                        : 1260 + 10 * stream;
  endfunction

  function automatic void random_sweep(int tag, int count, int snr_range);
    sweep_count[tag]  = count;
    sweep_b_live[tag] = 1'b1;
    for (int s = 0; s < count; s++) begin
      spec_sector[tag][s] = (s * 7 + 3 * tag + 11) & 255;
      for (int stream = 0; stream < 2; stream++)
        if (random_below(4) == 0)
          set_stream(tag, s, stream, KIND_MISS, 0);
        else
          set_stream(tag, s, stream, KIND_DETECT, 60 + random_below(snr_range));
    end
  endfunction

  // Runs the frames of a sweep 1 us apart and returns after the last one
  task automatic run_frames(int tag, int first, int last);
    for (int s = first; s <= last; s++) begin
      expect_msg_slot.push_back(s);
      expect_msg_tag.push_back(tag);
      frame_start(tag, s, spec_sector[tag][s]);
      #(1us - 90ns);
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic expect_equal(string what, int got, int want);
    if (got != want)
      fail($sformatf("%s is %0d, expected %0d", what, got, want));
  endtask

  task automatic settle();
    wait_cycles(400);
    if (expect_msg_slot.size() != 0)
      fail($sformatf("%0d window messages never sent", expect_msg_slot.size()));
    if (fifo.size() != 0)
      fail("records left in the FIFO");
  endtask

  // ==========================================================================
  // Sweep start paired with a frame start
  // ==========================================================================

  localparam int CYCLE        = 2 * (PERIOD / 2);   // clock period as generated, ps
  localparam int STRAY_SECTOR = 8'h67;

  // Cycles in which the synchronized edges are first seen
  int sweep_seen = 0;
  int frame_seen = 0;

  always @(posedge clk) begin
    if (dut.sweep_sync && !dut.sweep_prev)
      sweep_seen = cycle;
    if (dut.frame_sync && !dut.frame_prev)
      frame_seen = cycle;
  end

  // Cycles from the frame start's synchronized edge to the sweep start's,
  // for pin edges lag ps apart, the earlier one phase ps after a clock edge
  function automatic int cycles_apart(int phase, int lag);
    int later = phase + (lag < 0 ? -lag : lag);
    int apart = later / CYCLE - phase / CYCLE;
    return lag < 0 ? -apart : apart;
  endfunction

  // The sweep start rises lag ps after the frame start (before it for a
  // negative lag), and the earlier of the two phase ps after a clock edge.
  // A slot below zero marks a frame start that takes no slot.
  task automatic paired_starts(int tag, int slot, int sector, int lag, int phase,
                               output longint frame_rise);
    radio_sector_id = 8'(sector);
    #(20ns);
    @(posedge clk);
    #(phase);
    fork
      begin
        if (lag < 0)
          #(-lag);
        radio_frame_start = 1'b1;
        frame_rise = $time;
        if (slot >= 0)
          frame_time[tag][slot] = $time;
        #(35ns);
        radio_frame_start = 1'b0;
      end
      begin
        if (lag > 0)
          #(lag);
        starts++;
        radio_sweep_start = 1'b1;
        #(40ns);
        radio_sweep_start = 1'b0;
      end
    join
    if (frame_rise + 80000 > $time)
      #(frame_rise + 80000 - $time);
    radio_sector_id = ~8'(sector);
  endtask

  // A sweep of count_first slots, then the next sweep's start paired with
  // the frame start that would fill slot pair_slot of it (count_first for a
  // frame start 1 us after the sweep is complete). The outcome follows from
  // the cycles between the synchronized edges. A sweep start seen later lets
  // the frame start act first, and one seen earlier gives the frame start
  // slot 0 of the new sweep. One seen in the same cycle waits a cycle when
  // the frame start completes the sweep, and otherwise is taken alone with
  // the frame start counted as extra. The host holds no buffer at the
  // start, so the first complete sweep is handed over at once.
  task automatic pair_case(string name, int count_first, int count_next, int pair_slot,
                           int lag, int phase);
    int     tag_first, tag_next;
    int     buffer_first, buffer_next;
    int     burst_first, beams_first;
    int     abort_start, extra_start, publish_start;
    int     apart, seen;
    int     paired_tag, paired_slot, paired_sector, next_first;
    int     errors_start = errors;
    bit     on_last, completes;
    longint paired_time;

    apart     = cycles_apart(phase, lag);
    on_last   = pair_slot == count_first - 1;
    completes = pair_slot == count_first || on_last && apart >= 0;

    // Messages still expected were reported by the previous case
    expect_msg_slot.delete();
    expect_msg_tag.delete();
    free_host();
    tag_first = upcoming_tag();
    slot_count = 8'(count_first);
    random_sweep(tag_first, count_first, 40);
    extra_start   = count_extra;
    publish_start = publishes;
    burst_first   = bs_sectors.size();
    sweep_start_buffer(buffer_first);
    abort_start   = count_abort;
    #(200ns);

    // next slot count written while the first sweep runs
    slot_count = 8'(count_next);
    run_frames(tag_first, 0, pair_slot - 1);

    // paired edges
    tag_next = upcoming_tag();
    random_sweep(tag_next, count_next, 40);
    paired_tag    = tag_first;
    paired_slot   = -1;
    paired_sector = STRAY_SECTOR;
    if (apart < 0) begin
      paired_tag  = tag_next;
      paired_slot = 0;
    end else if (pair_slot < count_first && (apart > 0 || on_last))
      paired_slot = pair_slot;
    if (paired_slot >= 0) begin
      paired_sector = spec_sector[paired_tag][paired_slot];
      expect_msg_slot.push_back(paired_slot);
      expect_msg_tag.push_back(paired_tag);
    end
    paired_starts(paired_tag, paired_slot, paired_sector, lag, phase, paired_time);
    wait_cycles(2);
    seen = sweep_seen - frame_seen;
    buffer_next = int'(dut.sweep_buffer);
    expect_equal({name, ": sweep tag"}, int'(dut.tag), starts % 4);
    expect_equal({name, ": cycles from the frame start's synchronized edge to the sweep start's"},
                 seen, apart);

    // rest of the next sweep, 1 us apart
    #(paired_time + 1000000 - 10000 - $time);
    next_first = paired_tag == tag_next ? 1 : 0;
    run_frames(tag_next, next_first, count_next - 1);
    settle();

    expect_equal({name, ": aborted sweeps"}, count_abort - abort_start, completes ? 0 : 1);
    expect_equal({name, ": extra frame starts"}, count_extra - extra_start,
                 paired_slot < 0 ? 1 : 0);
    if (abort_flag)
      fail({name, ": abort flag set after a complete sweep"});

    // push, table and hand-over of both sweeps
    beams_first = count_first < BEAMS ? count_first : BEAMS;
    if (completes) begin
      check_sweep(tag_first, buffer_first, burst_first, EXACT, {name, "-1"}, 1'b1);
      check_sweep(tag_next, buffer_next, burst_first + beams_first, EXACT, {name, "-2"});
      expect_equal({name, ": host buffer after the first sweep"}, host_buffer, buffer_first);
      check_host_view(tag_first, {name, "-1"});
      expect_equal({name, ": publishes before the release"}, publishes - publish_start, 1);
      release_host_buffer();
      wait_cycles(20);
      expect_equal({name, ": publishes after the release"}, publishes - publish_start, 2);
    end else begin
      check_sweep(tag_next, buffer_next, burst_first, EXACT, {name, "-2"});
      expect_equal({name, ": publishes"}, publishes - publish_start, 1);
    end
    expect_equal({name, ": host buffer after the next sweep"}, host_buffer, buffer_next);
    check_host_view(tag_next, {name, "-2"});
    if (errors != errors_start)
      $display("%-24s %0d errors", name, errors - errors_start);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int burst;
  int tag;
  int buffer;
  int lost_before, extra_before, unmatched_before, abort_before, overwrite_before;
  int publish_before;
  int held_buffer;

  initial begin
    log_fd = $fopen(LOG, "w");
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < 256; s++)
        for (int stream = 0; stream < 2; stream++)
          spec_kind[t][s][stream] = NEVER;

    wait_cycles(10);
    rst = 1'b0;
    por = 1'b0;
    wait_cycles(10);

    // ------------------------------------------------------------------------
    // 1 Full sweep with ties, then a slot count of one; buffer hand-over
    // ------------------------------------------------------------------------
    tag = upcoming_tag();
    slot_count = 8'(SLOTS);
    random_sweep(tag, SLOTS, 6);
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    expect_equal("first sweep buffer", buffer, 0);
    #(200ns);
    run_frames(tag, 0, SLOTS - 1);
    settle();
    check_sweep(tag, buffer, burst, 1'b1, "full");
    expect_equal("count_lost", count_lost, 0);
    expect_equal("host buffer after the first sweep", host_buffer, 0);

    release_host_buffer();

    tag = upcoming_tag();
    slot_count = 8'd1;
    random_sweep(tag, 1, 100);
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    expect_equal("second sweep buffer", buffer, 1);
    #(200ns);
    run_frames(tag, 0, 0);
    settle();
    check_sweep(tag, buffer, burst, 1'b1, "single");
    expect_equal("host buffer after the second sweep", host_buffer, 1);

    // ------------------------------------------------------------------------
    // 2 Timeouts, streams that never answer; no release, so overwrite
    // ------------------------------------------------------------------------
    tag = upcoming_tag();
    slot_count = 8'd10;
    random_sweep(tag, 10, 40);
    spec_kind[tag][3][1] = NEVER;
    spec_kind[tag][7][0] = NEVER;
    spec_kind[tag][9][0] = NEVER;
    spec_kind[tag][9][1] = NEVER;
    lost_before = count_lost;
    overwrite_before = count_overwrite;
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    expect_equal("third sweep buffer", buffer, 0);
    #(200ns);
    run_frames(tag, 0, 9);
    settle();
    check_sweep(tag, buffer, burst, 1'b0, "timeout");
    expect_equal("lost records", count_lost - lost_before, 4);
    expect_equal("overwritten sweeps", count_overwrite - overwrite_before, 1);
    expect_equal("host buffer kept", host_buffer, 1);

    // ------------------------------------------------------------------------
    // 3 Abort, then a clean sweep; late records of the aborted sweep drain
    // ------------------------------------------------------------------------
    tag = upcoming_tag();
    slot_count = 8'd10;
    random_sweep(tag, 10, 40);
    abort_before = count_abort;
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    #(200ns);
    run_frames(tag, 0, 4);
    #(100ns);
    tag = upcoming_tag();
    slot_count = 8'd6;
    random_sweep(tag, 6, 40);
    sweep_start_buffer(buffer);
    if (!abort_flag)
      fail("abort flag not set");
    expect_equal("aborts", count_abort - abort_before, 1);
    #(200ns);
    run_frames(tag, 0, 5);
    settle();
    if (abort_flag)
      fail("abort flag still set after a complete sweep");
    check_sweep(tag, buffer, burst, 1'b1, "after-abort");
    expect_equal("ranker clears after the abort", ranker_clears, 1);

    // ------------------------------------------------------------------------
    // 4 Back to back, the next start with and 200 ns ahead of the last records
    // ------------------------------------------------------------------------
    for (int lead = 0; lead <= 200; lead += 200) begin
      int first_burst;
      int tag_a, tag_b;
      int buffer_a, buffer_b;
      tag_a = upcoming_tag();
      tag_b = (tag_a + 1) % 4;
      slot_count = 8'd12;
      random_sweep(tag_a, 12, 40);
      random_sweep(tag_b, 12, 40);
      for (int stream = 0; stream < 2; stream++)
        spec_delay[tag_a][11][stream] = 1000 + 5 * stream;
      first_burst = bs_sectors.size();
      free_host();
      sweep_start_buffer(buffer_a);
      #(200ns);
      run_frames(tag_a, 0, 10);
      expect_msg_slot.push_back(11);
      expect_msg_tag.push_back(tag_a);
      frame_start(tag_a, 11, spec_sector[tag_a][11]);
      #(1000ns - 80ns - 1ns * lead);
      sweep_start_buffer(buffer_b);
      // first frame of the next sweep 1 us or more after the last one
      #(lead == 0 ? 100ns : 250ns);
      run_frames(tag_b, 0, 11);
      settle();
      check_sweep(tag_a, buffer_a, first_burst, 1'b1,
                  lead == 0 ? "b2b-coincident-1" : "b2b-ahead-1");
      check_sweep(tag_b, buffer_b, first_burst + BEAMS, 1'b1,
                  lead == 0 ? "b2b-coincident-2" : "b2b-ahead-2");
      if (buffer_a == buffer_b)
        fail("back-to-back sweeps share a table buffer after a release");
      expect_equal("beam entries of both sweeps", bs_sectors.size() - first_burst, 2 * BEAMS);
    end

    // ------------------------------------------------------------------------
    // 5 Ties, extra frames, a stray record, stream B not live
    // ------------------------------------------------------------------------
    tag = upcoming_tag();
    slot_count = 8'd9;
    sweep_count[tag]  = 9;
    sweep_b_live[tag] = 1'b1;
    for (int s = 0; s < 9; s++) begin
      spec_sector[tag][s] = 200 + s;
      set_stream(tag, s, 0, s % 3 == 0 ? KIND_MISS : KIND_DETECT, 90);
      set_stream(tag, s, 1, KIND_MISS, 0);
    end
    burst = bs_sectors.size();
    extra_before = count_extra;
    unmatched_before = count_unmatched;
    sweep_start_buffer(buffer);
    #(200ns);
    run_frames(tag, 0, 8);
    frame_start(tag, -1, 77);
    #(1us);
    frame_start(tag, -1, 78);
    push_record(make_record(tag, 200, 0));
    settle();
    check_sweep(tag, buffer, burst, 1'b0, "ties");
    expect_equal("extra frames", count_extra - extra_before, 2);
    expect_equal("unmatched records", count_unmatched - unmatched_before, 1);

    tag = upcoming_tag();
    b_live = 1'b0;
    slot_count = 8'd8;
    random_sweep(tag, 8, 40);
    sweep_b_live[tag] = 1'b0;
    lost_before = count_lost;
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    #(200ns);
    run_frames(tag, 0, 7);
    settle();
    check_sweep(tag, buffer, burst, 1'b1, "b-not-live");
    expect_equal("lost records with B not live", count_lost - lost_before, 0);
    b_live = 1'b1;

    // ------------------------------------------------------------------------
    // 6 Handshake stalled across a frame start, inside the send limit
    // ------------------------------------------------------------------------
    // A stall of 90 cycles or more makes the message stale (test 9), so at
    // most one message can wait while frames are 1 us apart.
    tag = upcoming_tag();
    slot_count = 8'd6;
    random_sweep(tag, 6, 40);
    lost_before = count_lost;
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    #(200ns);
    run_frames(tag, 0, 1);
    @(negedge clk);
    busy_left = 60;
    run_frames(tag, 2, 5);
    settle();
    check_sweep(tag, buffer, burst, 1'b0, "stalled-handshake");
    expect_equal("dropped frames", count_dropped, 0);
    expect_equal("lost records with a stalled handshake", count_lost - lost_before, 0);
    if (oldest_sent < 50)
      fail($sformatf("oldest message sent at an age of %0d cycles in the stall test",
                     oldest_sent));

    // ------------------------------------------------------------------------
    // 7 Reset in mid-sweep, sweep start in the first cycle after release
    // ------------------------------------------------------------------------
    // The record FIFO is reset with the scheduler, as a pair, while the clk_a
    // side still answers its open windows, so their records arrive after the
    // release and are counted as unmatched.
    tag = upcoming_tag();
    slot_count = 8'd10;
    random_sweep(tag, 10, 40);
    sweep_start_buffer(buffer);
    #(200ns);
    run_frames(tag, 0, 2);
    @(negedge clk);
    rst = 1'b1;
    fifo.delete();
    rec_empty = 1'b1;
    rec_data  = '0;
    expect_msg_slot.delete();
    expect_msg_tag.delete();
    radio_frame_start = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (msg_valid || rec_en || bs_strobe)
        fail("scheduler active during reset");
    end
    rst = 1'b0;
    starts = 0;
    radio_sweep_start = 1'b1;
    starts++;
    @(negedge clk);
    #(35ns);
    radio_sweep_start = 1'b0;
    radio_frame_start = 1'b0;
    wait_cycles(4);
    expect_equal("tag after a sweep start in the first cycle after reset", int'(dut.tag), 1);
    expect_equal("extra frames after reset", count_extra, 0);
    expect_equal("aborts after reset", count_abort, 0);
    buffer = int'(dut.sweep_buffer);
    tag = 1;
    random_sweep(tag, 10, 40);
    #(2us);
    run_frames(tag, 0, 9);
    burst = bs_sectors.size();
    settle();
    check_sweep(tag, buffer, burst, 1'b1, "after-reset");
    $display("records of the old sweep counted as unmatched after reset: %0d", count_unmatched);

    // ------------------------------------------------------------------------
    // 8 Latest legal record, a miss held by a search on stream B's late edge
    // ------------------------------------------------------------------------
    // The record arrives LATEST_RECORD ns after the frame-start pin and must
    // be booked. One 60 ns later is past the backstop timeout and is lost.
    expect_equal("timeout cycles", dut.TIMEOUT_CYCLES, 125);
    tag = upcoming_tag();
    slot_count = 8'd2;
    random_sweep(tag, 2, 40);
    spec_kind[tag][0][1]  = KIND_DETECT;
    spec_delay[tag][0][1] = LATEST_RECORD;
    spec_kind[tag][1][1]  = NEVER;
    lost_before = count_lost;
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    #(200ns);
    run_frames(tag, 0, 0);
    expect_msg_slot.push_back(1);
    expect_msg_tag.push_back(tag);
    frame_start(tag, 1, spec_sector[tag][1]);
    spec_kind[tag][1][1] = KIND_DETECT;
    spec_delay[tag][1][1] = LATEST_RECORD + 60;
    respond(tag, 1, 1);
    spec_kind[tag][1][1] = NEVER;
    #(1us);
    settle();
    check_sweep(tag, buffer, burst, 1'b0, "latest-record");
    expect_equal("lost records around the latest legal record", count_lost - lost_before, 1);

    // ------------------------------------------------------------------------
    // 9 Window message past its send limit is never sent
    // ------------------------------------------------------------------------
    // The handshake stalls from just before frame 1 until after frame 2 has
    // been taken, so frame 1's message is stale and its window closes lost.
    tag = upcoming_tag();
    slot_count = 8'd3;
    random_sweep(tag, 3, 40);
    spec_kind[tag][1][0] = NEVER;
    spec_kind[tag][1][1] = NEVER;
    lost_before = count_lost;
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    #(200ns);
    run_frames(tag, 0, 0);
    @(negedge clk);
    busy_left = 90;
    frame_start(tag, 1, spec_sector[tag][1]);
    #(1us - 90ns);
    expect_msg_slot.push_back(2);
    expect_msg_tag.push_back(tag);
    frame_start(tag, 2, spec_sector[tag][2]);
    #(1us);
    settle();
    check_sweep(tag, buffer, burst, 1'b0, "stale-message");
    expect_equal("lost records of the stale window", count_lost - lost_before, 2);

    // ------------------------------------------------------------------------
    // 10 Release with a completed sweep waiting, ranked before the release
    // ------------------------------------------------------------------------
    free_host();
    tag = upcoming_tag();
    slot_count = 8'd2;
    random_sweep(tag, 2, 40);
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    #(200ns);
    run_frames(tag, 0, 1);
    settle();
    check_sweep(tag, buffer, burst, 1'b0, "handed-over");
    expect_equal("host buffer after a hand-over", host_buffer, buffer);

    tag = upcoming_tag();
    random_sweep(tag, 2, 40);
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    expect_equal("write buffer while the host holds", buffer, 1 - host_buffer);
    #(200ns);
    run_frames(tag, 0, 1);
    settle();
    check_sweep(tag, buffer, burst, 1'b0, "waiting");
    expect_equal("host buffer while a sweep waits", host_buffer, 1 - buffer);
    publish_before = publishes;
    release_host_buffer();
    wait_cycles(10);
    expect_equal("host buffer after a release with a sweep waiting", host_buffer, buffer);
    expect_equal("publishes at the release", publishes - publish_before, 1);

    // ------------------------------------------------------------------------
    // 11 A newer sweep start ends the wait
    // ------------------------------------------------------------------------
    tag = upcoming_tag();
    random_sweep(tag, 2, 40);
    sweep_start_buffer(buffer);
    #(200ns);
    run_frames(tag, 0, 1);
    settle();
    held_buffer = host_buffer;
    tag = upcoming_tag();
    random_sweep(tag, 2, 40);
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    publish_before = publishes;
    release_host_buffer();
    wait_cycles(10);
    expect_equal("host buffer after a release with the wait ended", host_buffer, held_buffer);
    expect_equal("publishes after a release with the wait ended", publishes - publish_before, 0);
    #(200ns);
    run_frames(tag, 0, 1);
    settle();
    check_sweep(tag, buffer, burst, 1'b0, "after-wait");
    expect_equal("host buffer after the newer sweep", host_buffer, buffer);

    // ------------------------------------------------------------------------
    // 12 clk_sys reset during a hand-over keeps the ownership
    // ------------------------------------------------------------------------
    // The last slot never answers, so the hand-over waits for its timeout
    // when the reset comes. The write buffer keeps its flip and the host is
    // released. The release level is raised during the reset and held.
    free_host();
    tag = upcoming_tag();
    random_sweep(tag, 2, 40);
    spec_kind[tag][1][0] = NEVER;
    spec_kind[tag][1][1] = NEVER;
    sweep_start_buffer(buffer);
    held_buffer = host_buffer;
    #(200ns);
    run_frames(tag, 0, 1);
    wait_cycles(20);
    if (!dut.u_table.handover)
      fail("no hand-over before the reset");
    @(negedge clk);
    rst = 1'b1;
    fifo.delete();
    rec_empty = 1'b1;
    rec_data  = '0;
    expect_msg_slot.delete();
    expect_msg_tag.delete();
    repeat (5) @(negedge clk);
    host_release = 1'b1;
    repeat (15) @(negedge clk);
    rst = 1'b0;
    wait_cycles(5);
    expect_equal("host buffer kept through the reset", host_buffer, held_buffer);
    expect_equal("write buffer kept through the reset", dut.write_buffer, 1 - buffer);
    if (dut.u_table.handover || !dut.u_table.host_free)
      fail("hand-over not cancelled by the reset");
    starts = 0;
    tag = upcoming_tag();
    random_sweep(tag, 2, 40);
    burst = bs_sectors.size();
    sweep_start_buffer(buffer);
    expect_equal("first sweep buffer after the reset", buffer, held_buffer);
    #(200ns);
    run_frames(tag, 0, 1);
    settle();
    check_sweep(tag, buffer, burst, 1'b0, "after-cancel");
    expect_equal("host buffer after the first sweep after the reset", host_buffer, buffer);

    // ------------------------------------------------------------------------
    // 13 Release held high, as the top level ties it
    // ------------------------------------------------------------------------
    for (int k = 0; k < 2; k++) begin
      tag = upcoming_tag();
      random_sweep(tag, 2, 40);
      burst = bs_sectors.size();
      sweep_start_buffer(buffer);
      #(200ns);
      run_frames(tag, 0, 1);
      settle();
      check_sweep(tag, buffer, burst, 1'b0, "release-held");
      expect_equal("host buffer with the release held", host_buffer, buffer);
    end
    host_release = 1'b0;

    // ------------------------------------------------------------------------
    // 14 Sweep waiting at a publish, release held high
    // ------------------------------------------------------------------------
    // The next sweep completes while the previous hand-over waits for its
    // ranking. The release level, still high, is ignored for the guard time
    // after the publish, and the waiting sweep is handed over after it.
    host_release = 1'b1;
    wait_cycles(50);
    tag = upcoming_tag();
    slot_count = 8'd2;
    random_sweep(tag, 2, 40);
    for (int stream = 0; stream < 2; stream++)
      spec_delay[tag][1][stream] = 1250;
    sweep_start_buffer(buffer);
    #(200ns);
    run_frames(tag, 0, 1);
    tag = upcoming_tag();
    slot_count = 8'd1;
    random_sweep(tag, 1, 40);
    sweep_start_buffer(held_buffer);
    #(200ns);
    publish_before = publishes;
    run_frames(tag, 0, 0);
    settle();
    expect_equal("publishes of two sweeps", publishes - publish_before, 2);
    if (publish_cycles.size() >= 2 && handover_cycles.size() >= 1
        && handover_cycles[$] - publish_cycles[$ - 1] <= dut.u_table.RELEASE_GUARD)
      fail($sformatf("hand-over %0d cycles after the previous publish",
                     handover_cycles[$] - publish_cycles[$ - 1]));
    else if (publish_cycles.size() >= 2 && handover_cycles.size() >= 1)
      $display("waiting sweep handed over %0d cycles after the previous publish",
               handover_cycles[$] - publish_cycles[$ - 1]);
    expect_equal("host buffer after the waiting sweep", host_buffer, held_buffer);
    host_release = 1'b0;

    // ------------------------------------------------------------------------
    // 15 Long sweep, then a one-slot sweep 1 us after its last frame
    // ------------------------------------------------------------------------
    // The one-slot sweep completes while the long order still streams out.
    // With the host released the two sweeps write different buffers. With
    // the host holding its buffer both write the same one, the long sweep
    // waits and is overwritten, and the one-slot sweep is handed over at the
    // release. Slot 0 of the long sweep ranks last, so a write-back of the
    // overwritten order after the newer sweep's would reach the slot the
    // host then reads.
    for (int holds = 0; holds < 2; holds++) begin
      automatic string name = holds ? "long-then-single-held" : "long-then-single";
      int tag_long, tag_single;
      int buffer_long, buffer_single;
      int burst_long;
      if (holds == 0)
        free_host();
      else if (dut.u_table.host_free)
        fail({name, ": host holds no buffer"});
      overwrite_before = count_overwrite;
      publish_before = publishes;

      tag_long = upcoming_tag();
      slot_count = 8'(SLOTS);
      random_sweep(tag_long, SLOTS, 40);
      set_stream(tag_long, 0, 0, KIND_MISS, 0);
      set_stream(tag_long, 0, 1, KIND_MISS, 0);
      for (int s = 1; s < SLOTS; s++)
        if (spec_kind[tag_long][s][0] != KIND_DETECT && spec_kind[tag_long][s][1] != KIND_DETECT)
          set_stream(tag_long, s, 0, KIND_DETECT, 60);
      burst_long = bs_sectors.size();
      sweep_start_buffer(buffer_long);
      #(200ns);
      run_frames(tag_long, 0, SLOTS - 2);
      expect_msg_slot.push_back(SLOTS - 1);
      expect_msg_tag.push_back(tag_long);
      frame_start(tag_long, SLOTS - 1, spec_sector[tag_long][SLOTS - 1]);

      // sweep start 280 ns and its frame 1 us after the last frame start
      #(200ns);
      tag_single = upcoming_tag();
      slot_count = 8'd1;
      random_sweep(tag_single, 1, 100);
      sweep_start_buffer(buffer_single);
      #(frame_time[tag_long][SLOTS - 1] + 1000000 - 10000 - $time);
      run_frames(tag_single, 0, 0);
      settle();

      check_sweep(tag_long, buffer_long, burst_long, EXACT, {name, "-1"}, 1'b1, holds == 0);
      check_sweep(tag_single, buffer_single, burst_long + BEAMS, WITHIN, {name, "-2"});
      expect_equal({name, ": beam entries of both sweeps"}, bs_sectors.size() - burst_long,
                   BEAMS + 1);
      if (holds == 0) begin
        if (buffer_long == buffer_single)
          fail({name, ": the sweeps share a table buffer after a release"});
        expect_equal({name, ": host buffer"}, host_buffer, buffer_long);
      end else begin
        expect_equal({name, ": buffer of the one-slot sweep"}, buffer_single, buffer_long);
        expect_equal({name, ": overwritten sweeps"}, count_overwrite - overwrite_before, 2);
        expect_equal({name, ": publishes before the release"}, publishes - publish_before, 0);
        release_host_buffer();
        wait_cycles(20);
        expect_equal({name, ": publishes at the release"}, publishes - publish_before, 1);
        expect_equal({name, ": host buffer after the release"}, host_buffer, buffer_single);
        check_host_view(tag_single, name);
      end
    end

    // ------------------------------------------------------------------------
    // 16 Sweep start a cycle after, with and a cycle before a frame start
    // ------------------------------------------------------------------------
    // Pin edges half a period after a clock edge are taken by the next one,
    // so edges one period apart are seen exactly one cycle apart.
    pair_case("after-last",  3, 2, 2,  CYCLE, CYCLE / 2);
    pair_case("with-last",   2, 2, 1,  0,     CYCLE / 2);
    pair_case("before-last", 2, 2, 1, -CYCLE, CYCLE / 2);
    pair_case("with-first",  2, 2, 0,  0,     CYCLE / 2);
    pair_case("with-next",   2, 2, 2,  0,     CYCLE / 2);
    pair_case("before-next", 2, 2, 2, -CYCLE, CYCLE / 2);

    // ------------------------------------------------------------------------
    // 17 Next sweep start 15 ns after the completing frame start
    // ------------------------------------------------------------------------
    // Slot counts 2 then 1, with the frame start at eleven phases across the
    // clock period. The synchronized edges are one cycle apart up to a phase
    // of 7.2 ns and two cycles apart above it.
    for (int step = 0; step < 11; step++)
      pair_case($sformatf("late-start-%0d", step), 2, 1, 1, 15000, 500 + 1000 * step);

    // ------------------------------------------------------------------------
    // Read port and summary
    // ------------------------------------------------------------------------
    for (int a = 0; a < 8; a++) begin
      @(negedge clk);
      table_rd_en   = 1'b1;
      table_rd_addr = TABLE_BITS'((buffer << ($clog2(SLOTS) + 2)) | a);
      @(negedge clk);
      table_rd_en   = 1'b0;
      @(posedge clk);
      #1;
      if (table_rd_data !== table_model[table_rd_addr] || table_rd_single || table_rd_double)
        fail($sformatf("read port address %0d gives %h (single %b, double %b), expected %h",
                       table_rd_addr, table_rd_data, table_rd_single, table_rd_double,
                       table_model[table_rd_addr]));
    end
    table_rd_en = 1'b0;

    $display("messages %0d, records %0d, table writes %0d, lost %0d, unmatched %0d",
             messages, pops, table_writes, count_lost, count_unmatched);
    $display("extra frames %0d, aborts %0d, overwritten %0d", count_extra, count_abort,
             count_overwrite);
    $fclose(log_fd);
    if (errors == 0)
      $display("PASS tb_sweep_scheduler SLOTS=%0d", SLOTS);
    else
      $display("FAIL tb_sweep_scheduler SLOTS=%0d: %0d errors", SLOTS, errors);
    $finish;
  end

endmodule
