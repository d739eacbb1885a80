// ----------------------------------------------------------------------------
// sweep_scheduler.sv  Sweep control, windows, records, table and ranking
// ----------------------------------------------------------------------------

module sweep_scheduler
  import sweep_pkg::*;
#(
  parameter int SLOTS              = SLOTS_MAX,
  parameter int WINDOWS            = 4,
  parameter int CLK_SYS_MHZ        = 90,

  // The timeout is a backstop just after the latest legal record: the stamp
  // synchronizer, the late edge of stream B's window, the record latency from
  // that sample at the receive core and the record crossing. The latest
  // record is a miss held back by a search that starts on the late edge,
  // which comes a look-ahead and a few queue cycles after a detection there
  // (55 clk_a cycles). A clk_a domain that is down (stopped clock, restart
  // or soft reset) closes windows earlier through a_down, so the timeout
  // only acts on a lost message or a clk_sys reset.
  parameter int STAMP_SYNC_NS      = 25,
  parameter int LATEST_PEAK        = (T_NOM_A > T_NOM_B ? T_NOM_A : T_NOM_B) + WIN_LATE,
  parameter int RECORD_LATENCY     = 55 + LOOKAHEAD / LANES + 4,
  parameter int RECORD_CROSSING_NS = 45,
  parameter int TIMEOUT_NS         = STAMP_SYNC_NS + (LATEST_PEAK * 1000 + 479) / 480
                                     + (RECORD_LATENCY * 1000 + 119) / 120 + RECORD_CROSSING_NS,
  parameter int TIMEOUT_CYCLES     = (TIMEOUT_NS * CLK_SYS_MHZ + 999) / 1000,

  // A message is sent only while its window is younger than the send limit,
  // so that it reaches clk_a before the next frame start, which is at least
  // 1 us after its own, and never opens a window on that frame's stamp.
  parameter int SEND_LIMIT         = 64,
  parameter int TABLE_ADDR_BITS    = $clog2(SLOTS) + 3
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       por,

  // radio control pins
  input  logic                       radio_sweep_start,
  input  logic                       radio_frame_start,
  input  logic [7:0]                 radio_sector_id,

  input  logic [7:0]                 slot_count,
  input  logic                       b_live,
  input  logic                       a_down,

  // window messages to clk_a
  output logic                       msg_valid,
  output window_msg_t                msg,
  input  logic                       msg_ready,

  // frame records from clk_a
  input  logic                       rec_empty,
  output logic                       rec_en,
  input  frame_record_t              rec_data,

  // beam-select port
  output logic [7:0]                 bs_sector,
  output logic [7:0]                 bs_snr,
  output logic                       bs_strobe,

  // table, host side
  input  logic                       host_release,
  input  logic                       snippets_done,
  output logic                       host_buffer,
  output logic                       host_holds,
  output logic                       handover_busy,
  output logic [TAG_BITS-1:0]        host_tag,
  output logic [SLOT_BITS-1:0]       host_slots,
  output logic [15:0]                handover_count,
  output logic                       sweep_active,
  output logic                       table_published,
  input  logic                       inject_arm,
  input  logic [15:0]                inject_bits,
  input  logic [1:0]                 inject_word,
  output logic                       inject_armed,
  input  logic                       table_rd_clk,
  input  logic                       table_rd_en,
  input  logic [TABLE_ADDR_BITS-1:0] table_rd_addr,
  output logic [63:0]                table_rd_data,
  output logic                       table_rd_single,
  output logic                       table_rd_double,

  // status
  output logic                       sweep_done,
  output logic                       sweep_abort,
  output logic                       abort_flag,
  output logic [15:0]                count_abort,
  output logic [15:0]                count_extra,
  output logic [15:0]                count_dropped,
  output logic [15:0]                count_lost,
  output logic [15:0]                count_unmatched,
  output logic [15:0]                count_overwrite
);

  localparam int SLOT_ADDR = $clog2(SLOTS);
  localparam int QUEUE     = $clog2(WINDOWS);
  localparam int AGE_BITS  = $clog2(TIMEOUT_CYCLES + 1);

  if (SEND_LIMIT >= TIMEOUT_CYCLES) begin : g_check_limit
    $error("sweep_scheduler: SEND_LIMIT must be below the timeout");
  end

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [TAG_BITS-1:0]  tag;
    logic                 buffer;
    logic [7:0]           sector;
    logic                 last;
    logic                 b_expected;
  } window_t;

  typedef struct packed {
    logic [1:0]              kind;
    logic [INDEX_BITS-1:0]   peak;
    logic [RESTART_BITS-1:0] restart;
    logic [7:0]              snr;
    logic [15:0]             cfo;
    logic [15:0]             offset;
  } result_t;

  typedef struct packed {
    logic [7:0] sector;
    logic [7:0] snr;
    logic [1:0] kind_a;
    logic [1:0] kind_b;
    logic       detected;
    logic       b_expected;
    logic       last;
  } info_t;

  localparam result_t LOST_RESULT = result_t'({KIND_LOST, {($bits(result_t) - 2){1'b0}}});

  // ==========================================================================
  // Radio control
  // ==========================================================================
  // The sector ID is taken one cycle after the synchronized frame-start edge.
  // It was then sampled 11 to 22 ns after the pin edge, inside its stable
  // window, so its synchronizer never sees it change. The sweep-start edge is
  // registered in the same way, so that both events act in the cycle after
  // the one in which their synchronized edges are seen.

  logic       sweep_sync, frame_sync;
  logic [7:0] sector_sync;
  logic       sweep_prev, frame_prev;
  logic       sweep_rise, frame_event;

  sync_bits #(.WIDTH(2)) u_sync_control (
    .clk (clk),
    .d   ({radio_sweep_start, radio_frame_start}),
    .q   ({sweep_sync, frame_sync})
  );

  sync_bits #(.WIDTH(8)) u_sync_sector (
    .clk (clk),
    .d   (radio_sector_id),
    .q   (sector_sync)
  );

  // A line already high at reset release gives no edge
  always_ff @(posedge clk)
    if (rst) begin
      sweep_prev  <= 1'b1;
      frame_prev  <= 1'b1;
      sweep_rise  <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      sweep_prev  <= sweep_sync;
      frame_prev  <= frame_sync;
      sweep_rise  <= sweep_sync && !sweep_prev;
      frame_event <= frame_sync && !frame_prev;
    end

  // ==========================================================================
  // Sweep state
  // ==========================================================================

  logic                 active;
  logic [TAG_BITS-1:0]  tag;
  logic [SLOT_BITS-1:0] next_slot;
  logic [SLOT_BITS-1:0] last_slot;
  logic                 sweep_buffer;
  logic                 write_buffer;
  logic                 queue_full;
  logic                 open_window;
  logic                 complete;
  logic [SLOT_BITS-1:0] count_clamped;

  always_comb
    if (slot_count == 0)
      count_clamped = 1;
    else if (int'(slot_count) > SLOTS)
      count_clamped = SLOT_BITS'(SLOTS);
    else
      count_clamped = slot_count;

  // A sweep start seen with the frame start that completes the sweep in
  // progress waits one cycle, because the radio may start its next sweep
  // any time after its last frame start. Any other frame start seen with a
  // sweep start takes no slot.
  logic sweep_go, sweep_held, completes_now;

  assign completes_now = frame_event && active && !queue_full && next_slot == last_slot;
  assign sweep_go      = sweep_rise && !completes_now || sweep_held;
  assign open_window   = frame_event && active && !sweep_go && !queue_full;
  assign complete      = open_window && next_slot == last_slot;

  always_ff @(posedge clk)
    if (rst) begin
      active      <= 1'b0;
      tag         <= '0;
      next_slot   <= '0;
      sweep_abort <= 1'b0;
      abort_flag  <= 1'b0;
      sweep_held  <= 1'b0;
    end else begin
      sweep_abort <= sweep_go && active;
      sweep_held  <= sweep_rise && completes_now;

      if (sweep_go) begin
        active       <= 1'b1;
        tag          <= tag + 1'b1;
        next_slot    <= '0;
        last_slot    <= count_clamped - 1'b1;
        sweep_buffer <= write_buffer;
        if (active)
          abort_flag <= 1'b1;
      end else if (open_window) begin
        next_slot <= next_slot + 1'b1;
        if (complete) begin
          active     <= 1'b0;
          abort_flag <= 1'b0;
        end
      end
    end

  // ==========================================================================
  // Window queue
  // ==========================================================================
  // Windows retire in the order they opened. Their deadlines are in the same
  // order, so only the head is checked for a timeout.

  window_t             win    [WINDOWS];
  result_t             res_a  [WINDOWS];
  result_t             res_b  [WINDOWS];
  logic [AGE_BITS-1:0] age    [WINDOWS];
  logic [WINDOWS-1:0]  got_a, got_b, expired, occupied;
  logic [QUEUE-1:0]    head, tail, send_index;
  logic [QUEUE:0]      used, unsent;

  logic                head_done;
  // keep holds retire as its own net. Without it the enables of the
  // retirement registers were merged with the table port arbitration into
  // one deep cone that missed 90 MHz in place.
  (* keep *)
  logic                retire;
  logic                send, stale;
  logic                ret_valid;

  if (WINDOWS != 2**QUEUE || WINDOWS < 2) begin : g_check
    $error("sweep_scheduler: WINDOWS must be a power of two");
  end

  assign queue_full = used == (QUEUE+1)'(WINDOWS);

  for (genvar e = 0; e < WINDOWS; e++) begin : g_occupied
    logic [QUEUE-1:0] offset;
    assign offset      = QUEUE'(e) - head;
    assign occupied[e] = {1'b0, offset} < used;
  end

  window_t head_window;
  /* verilator lint_off UNUSEDSIGNAL */
  window_t send_window;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_window  = win[head];
  assign head_done    = got_a[head] && (got_b[head] || !head_window.b_expected);
  assign retire       = used != 0 && (head_done || expired[head]) && !ret_valid;

  // messages
  logic sent_last;

  assign send_index  = tail - unsent[QUEUE-1:0];
  assign stale       = age[send_index] >= AGE_BITS'(SEND_LIMIT);
  assign send        = unsent != 0 && msg_ready && !sent_last && !rst && !stale
                       && !(retire && unsent == used);
  assign msg_valid   = send;
  assign send_window = win[send_index];
  assign msg         = {send_window.slot, send_window.tag, send_window.buffer};

  always_ff @(posedge clk)
    if (rst) begin
      head      <= '0;
      tail      <= '0;
      used      <= '0;
      unsent    <= '0;
      sent_last <= 1'b0;
    end else begin
      sent_last <= send;

      if (open_window) begin
        win[tail] <= {next_slot, tag, sweep_buffer, sector_sync, complete, b_live};
        tail <= tail + 1'b1;
      end

      if (retire)
        head <= head + 1'b1;

      used   <= used + (QUEUE+1)'(open_window) - (QUEUE+1)'(retire);
      // A window that retires before its message went out, or whose message
      // is stale, is never sent and closes as lost at its timeout
      unsent <= unsent + (QUEUE+1)'(open_window)
                - (QUEUE+1)'(send || unsent != 0 && (retire && unsent == used || stale));
    end

  // ==========================================================================
  // Record matching
  // ==========================================================================
  // Records are popped as soon as they appear and matched one cycle later on
  // tag, slot and stream. A record that matches the head in the cycle it
  // retires is too late for the table and is counted as unmatched.

  // The stamp is not kept in the table
  logic          rec_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  frame_record_t rec;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WINDOWS-1:0] match;

  assign rec_en = !rec_empty && !rst;

  always_ff @(posedge clk)
    if (rst)
      rec_valid <= 1'b0;
    else begin
      rec_valid <= rec_en;
      if (rec_en)
        rec <= rec_data;
    end

  for (genvar e = 0; e < WINDOWS; e++) begin : g_match
    /* verilator lint_off UNUSEDSIGNAL */
    window_t window;
    /* verilator lint_on UNUSEDSIGNAL */

    assign window   = win[e];
    assign match[e] = rec_valid && occupied[e]
                      && window.tag == rec.tag && window.slot == rec.slot
                      && (rec.stream ? !got_b[e] : !got_a[e]);

    always_ff @(posedge clk)
      if (rst) begin
        got_a[e]   <= 1'b0;
        got_b[e]   <= 1'b0;
        expired[e] <= 1'b0;
      end else if (open_window && tail == QUEUE'(e)) begin
        got_a[e]   <= 1'b0;
        got_b[e]   <= 1'b0;
        expired[e] <= 1'b0;
        age[e]     <= '0;
      end else begin
        if (!expired[e])
          age[e] <= age[e] + 1'b1;
        // A clk_a domain that is down (stopped clock, restart or soft reset)
        // freezes both streams' windows, so they close at once as lost after
        // the FIFO has drained rather than at the timeout.
        if (age[e] == AGE_BITS'(TIMEOUT_CYCLES - 1)
            || (a_down && rec_empty && !rec_valid))
          expired[e] <= 1'b1;
        if (match[e] && !rec.stream)
          got_a[e] <= 1'b1;
        if (match[e] && rec.stream)
          got_b[e] <= 1'b1;
      end

    // A window opens only below a full queue, and tail is always head plus
    // used, so the opening window is never occupied and never matches. The
    // results therefore load on the match alone, which keeps the open and
    // reset terms out of their wide enable.
    always_ff @(posedge clk) begin
      if (match[e] && !rec.stream)
        res_a[e] <= {rec.kind, rec.peak, rec.restart, rec.snr, rec.cfo, rec.offset};
      if (match[e] && rec.stream)
        res_b[e] <= {rec.kind, rec.peak, rec.restart, rec.snr, rec.cfo, rec.offset};
    end
  end

  // ==========================================================================
  // Retirement
  // ==========================================================================

  window_t             ret_win;
  result_t             ret_a, ret_b;
  result_t             ret_held_a, ret_held_b;
  logic                ret_lost_a, ret_lost_b;
  logic                ret_new;
  logic [1:0]          ret_word;
  logic                ret_written, ret_inserted;
  logic                ret_detected;
  logic [7:0]          ret_snr, snr_a, snr_b;
  logic                writer_port, writer_wants;
  logic                rank_in_valid, rank_in_ready, rank_in_clear;
  logic                rank_pending;
  logic [TAG_BITS-1:0] rank_tag;
  logic                need_clear;

  always_ff @(posedge clk)
    if (rst) begin
      ret_valid <= 1'b0;
      ret_new   <= 1'b0;
    end else begin
      ret_new <= retire;

      if (retire) begin
        ret_valid    <= 1'b1;
        ret_word     <= '0;
        ret_written  <= 1'b0;
        ret_inserted <= 1'b0;
      end else if (ret_valid) begin
        if (writer_port) begin
          ret_word <= ret_word + 1'b1;
          if (ret_word == 2'd3)
            ret_written <= 1'b1;
        end
        if (rank_in_valid && rank_in_ready && !rank_in_clear)
          ret_inserted <= 1'b1;
        if ((ret_written || (writer_port && ret_word == 2'd3))
            && (ret_inserted || (rank_in_valid && rank_in_ready && !rank_in_clear)))
          ret_valid <= 1'b0;
      end
    end

  // The head's window and results are loaded in every cycle without a
  // retirement in progress, so the cycle that retires the head loads them
  // too. Their wide enable is then one register and not the retire cone.
  // Every reader of these registers is gated by ret_valid or ret_new.
  always_ff @(posedge clk)
    if (!ret_valid) begin
      ret_win    <= head_window;
      ret_held_a <= res_a[head];
      ret_held_b <= res_b[head];
      ret_lost_a <= !got_a[head];
      ret_lost_b <= !got_b[head];
    end

  // A missing record is replaced after the register, so that the result
  // registers load plain data and synthesis builds no reset term for them
  // out of the retirement logic.
  assign ret_a        = ret_lost_a ? LOST_RESULT : ret_held_a;
  assign ret_b        = ret_lost_b ? LOST_RESULT : ret_held_b;

  assign snr_a        = ret_a.kind == KIND_DETECT ? ret_a.snr : 8'd0;
  assign snr_b        = ret_b.kind == KIND_DETECT ? ret_b.snr : 8'd0;
  assign ret_snr      = snr_a > snr_b ? snr_a : snr_b;
  assign ret_detected = ret_a.kind == KIND_DETECT || ret_b.kind == KIND_DETECT;

  // ==========================================================================
  // Ranker
  // ==========================================================================
  // Keys of an aborted sweep stay in the array until the next sweep's first
  // slot arrives, which clears them before its own insert.

  logic                 rank_out_valid, rank_out_ready, rank_out_last;
  logic [SLOT_BITS-1:0] rank_out_slot, rank_out_rank;
  logic [TAG_BITS:0]    rank_out_info;

  assign need_clear    = rank_pending && rank_tag != ret_win.tag;
  assign rank_in_valid = ret_valid && !ret_inserted;
  assign rank_in_clear = need_clear;

  always_ff @(posedge clk)
    if (rst)
      rank_pending <= 1'b0;
    else if (rank_in_valid && rank_in_ready) begin
      if (rank_in_clear)
        rank_pending <= 1'b0;
      else begin
        rank_pending <= !ret_win.last;
        rank_tag     <= ret_win.tag;
      end
    end

  ranker #(
    .SLOTS     (SLOTS),
    .INFO_BITS (TAG_BITS + 1)
  ) u_ranker (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (rank_in_valid),
    .in_ready  (rank_in_ready),
    .in_clear  (rank_in_clear),
    .in_key    ({ret_detected, ret_snr}),
    .in_slot   (ret_win.slot),
    .in_last   (ret_win.last),
    .in_info   ({ret_win.tag, ret_win.buffer}),
    .out_valid (rank_out_valid),
    .out_ready (rank_out_ready),
    .out_slot  (rank_out_slot),
    .out_rank  (rank_out_rank),
    .out_last  (rank_out_last),
    .out_info  (rank_out_info),
    .copied    (sweep_done)
  );

  // ==========================================================================
  // Slot information
  // ==========================================================================
  // Word 0 less the rank, kept per tag and slot for the write-back and the
  // beam-select port. Four banks keep a draining sweep apart from the next.

  (* syn_ramstyle = "block_ram" *)
  info_t                         info_mem [2**(TAG_BITS + SLOT_ADDR)];
  info_t                         info_read;
  logic                          info_re;
  logic [TAG_BITS+SLOT_ADDR-1:0] info_raddr;

  always_ff @(posedge clk)
    if (ret_new)
      info_mem[{ret_win.tag, ret_win.slot[SLOT_ADDR-1:0]}] <=
        {ret_win.sector, ret_snr, ret_a.kind, ret_b.kind, ret_detected,
         ret_win.b_expected, ret_win.last};

  always_ff @(posedge clk)
    if (info_re)
      info_read <= info_mem[info_raddr];

  // ==========================================================================
  // Rank write-back
  // ==========================================================================

  logic                 wb_valid, wb_last, wb_buffer, wb_beam;
  logic [SLOT_BITS-1:0] wb_slot, wb_rank;
  logic [TAG_BITS-1:0]  wb_tag;
  logic                 wb_wants, wb_port, wb_advance;
  logic                 bs_ready;

  assign rank_out_ready = !wb_valid || wb_advance;
  assign info_re        = rank_out_valid && rank_out_ready;
  assign info_raddr     = {rank_out_info[TAG_BITS:1], rank_out_slot[SLOT_ADDR-1:0]};

  always_ff @(posedge clk)
    if (rst)
      wb_valid <= 1'b0;
    else if (rank_out_ready) begin
      wb_valid  <= rank_out_valid;
      wb_slot   <= rank_out_slot;
      wb_rank   <= rank_out_rank;
      wb_last   <= rank_out_last;
      wb_beam   <= rank_out_rank < SLOT_BITS'(BEAMS);
      wb_tag    <= rank_out_info[TAG_BITS:1];
      wb_buffer <= rank_out_info[0];
    end

  // Beam entries take the table port ahead of a slot write
  assign wb_wants     = wb_valid && (!wb_beam || bs_ready);
  assign writer_wants = ret_valid && !ret_written;
  assign wb_port      = wb_wants && (wb_beam || !writer_wants);
  assign writer_port  = writer_wants && !wb_port;
  assign wb_advance   = wb_port;

  // ==========================================================================
  // Table
  // ==========================================================================

  logic [63:0]                table_words [4];
  logic [63:0]                word_ranked;
  logic                       table_we;
  logic [TABLE_ADDR_BITS-1:0] table_addr;
  logic [63:0]                table_wdata;
  logic                       overwrite, published;

  function automatic logic [63:0] word_zero(
    input logic [7:0]           sector,
    input logic [SLOT_BITS-1:0] slot,
    input logic [7:0]           rank,
    input logic [7:0]           snr,
    input logic [1:0]           kind_a,
    input logic [1:0]           kind_b,
    input logic [TAG_BITS-1:0]  sweep_tag,
    input logic                 detected,
    input logic                 b_expected,
    input logic                 ranked,
    input logic                 last);
    word_zero = {22'd0, last, ranked, b_expected, detected, sweep_tag,
                 kind_b, kind_a, snr, rank, slot, sector};
  endfunction

  assign table_words[0] = word_zero(ret_win.sector, ret_win.slot, 8'hff, ret_snr,
                                    ret_a.kind, ret_b.kind, ret_win.tag, ret_detected,
                                    ret_win.b_expected, 1'b0, ret_win.last);
  assign table_words[1] = {16'd0, ret_a.offset, ret_a.cfo, ret_a.snr, ret_a.restart};
  assign table_words[2] = {16'd0, ret_b.offset, ret_b.cfo, ret_b.snr, ret_b.restart};
  assign table_words[3] = {ret_b.peak, ret_a.peak};

  assign word_ranked = word_zero(info_read.sector, wb_slot, wb_rank, info_read.snr,
                                 info_read.kind_a, info_read.kind_b, wb_tag,
                                 info_read.detected, info_read.b_expected, 1'b1,
                                 info_read.last);

  assign table_we    = wb_port || writer_port;
  assign table_addr  = wb_port ? {wb_buffer, wb_slot[SLOT_ADDR-1:0], 2'd0}
                               : {ret_win.buffer, ret_win.slot[SLOT_ADDR-1:0], ret_word};
  assign table_wdata = wb_port ? word_ranked : table_words[ret_word];

  metric_table #(
    .SLOTS          (SLOTS),
    .ADDR_BITS      (TABLE_ADDR_BITS)
  ) u_table (
    .clk            (clk),
    .rst            (rst),
    .por            (por),
    .wr_en          (table_we),
    .wr_addr        (table_addr),
    .wr_data        (table_wdata),
    .sweep_start    (sweep_go),
    .sweep_complete (complete),
    .complete_tag   (tag),
    .sweep_ranked   (wb_advance && wb_last),
    .ranked_tag     (wb_tag),
    .host_release   (host_release),
    .snippets_done  (snippets_done),
    .writes_pending (writer_wants),
    .write_buffer   (write_buffer),
    .host_buffer    (host_buffer),
    .published      (published),
    .overwrite      (overwrite),
    .host_holds     (host_holds),
    .handover_busy  (handover_busy),
    .host_tag       (host_tag),
    .handover_count (handover_count),
    .inject_arm     (inject_arm),
    .inject_bits    (inject_bits),
    .inject_word    (inject_word),
    .inject_armed   (inject_armed),
    .rd_clk         (table_rd_clk),
    .rd_en          (table_rd_en),
    .rd_addr        (table_rd_addr),
    .rd_data        (table_rd_data),
    .rd_single      (table_rd_single),
    .rd_double      (table_rd_double)
  );

  assign table_published = published;

  // Slot count of each tag's sweep, for the host's view of its buffer
  logic [SLOT_BITS-1:0] tag_slots [2**TAG_BITS];

  always_ff @(posedge clk)
    if (sweep_go && !rst)
      tag_slots[tag + 1'b1] <= count_clamped;

  always_ff @(posedge clk)
    if (por)
      host_slots <= '0;
    else if (published)
      host_slots <= tag_slots[host_tag];

  assign sweep_active = active;

  // ==========================================================================
  // Beam-select port
  // ==========================================================================

  beam_select u_beam (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (wb_advance && wb_beam),
    .in_ready  (bs_ready),
    .in_sector (info_read.sector),
    .in_snr    (info_read.snr),
    .bs_sector (bs_sector),
    .bs_snr    (bs_snr),
    .bs_strobe (bs_strobe)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [1:0] lost_now;

  assign lost_now = retire ? 2'(!got_a[head]) + 2'(!got_b[head] && head_window.b_expected)
                           : 2'd0;

  always_ff @(posedge clk)
    if (rst) begin
      count_abort     <= '0;
      count_extra     <= '0;
      count_dropped   <= '0;
      count_lost      <= '0;
      count_unmatched <= '0;
      count_overwrite <= '0;
    end else begin
      count_abort     <= count_abort + 16'(sweep_go && active);
      count_extra     <= count_extra + 16'(frame_event && (!active || sweep_go));
      count_dropped   <= count_dropped + 16'(frame_event && active && !sweep_go && queue_full);
      count_lost      <= count_lost + 16'(lost_now);
      count_unmatched <= count_unmatched + 16'(rec_valid && match == '0)
                         + 16'(retire && match[head]);
      count_overwrite <= count_overwrite + 16'(overwrite);
    end

endmodule
