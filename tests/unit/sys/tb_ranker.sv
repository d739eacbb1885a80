// ----------------------------------------------------------------------------
// tb_ranker.sv  Random insert and drain test of the ranker
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_ranker
  import sweep_pkg::*;
#(
  parameter int SLOTS  = SLOTS_MAX,
  parameter int SWEEPS = 60,
  parameter int PAIRS  = 48
);

  // Entries of older orders that may still leave after a sweep's last key
  // is taken, before its own first entry: the two-entry output stage and up
  // to two shifts already committed through the registered shift enable.
  localparam int DRAIN_ENTRIES = 4;

  localparam int SUBMITTED = 0;
  localparam int COMPLETED = 1;
  localparam int STARTED   = 2;
  localparam int FINISHED  = 3;
  localparam int DROPPED   = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic                 in_valid = 1'b0, in_clear = 1'b0, in_last = 1'b0;
  logic                 in_ready;
  logic [8:0]           in_key   = '0;
  logic [SLOT_BITS-1:0] in_slot  = '0;
  logic [3:0]           in_info  = '0;
  logic                 out_valid, out_ready = 1'b0, out_last, copied;
  logic [SLOT_BITS-1:0] out_slot, out_rank;
  logic [3:0]           out_info;

  ranker #(.SLOTS(SLOTS), .INFO_BITS(4)) dut (.*);

  int errors = 0;
  int rng    = 7;

  function automatic int random_below(int n);
    rng = rng * 1103515245 + 12345;
    return ((rng >>> 8) & 32'h7fffff) % n;
  endfunction

  int  errors_shown = 0;
  bit  summing      = 1'b0;

  // Only the first 40 errors in traffic are shown, every one in the summary
  task automatic fail(string text);
    errors++;
    if (errors_shown < 40 || summing) begin
      errors_shown++;
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  // ==========================================================================
  // Orders, one per sweep sent
  // ==========================================================================
  // Info bit 0 is the table buffer. Orders alive at one time carry distinct
  // info, so every output entry names its own order.

  int expected [$][$];
  int order_info     [$];
  int order_state    [$];
  int order_position [$];
  bit order_free     [$];   // a shadow was free at the last key
  int order_passed   [$];   // older entries out since the last key
  bit order_held     [$];   // preempted with entries still to go
  int completions    = 0;
  int ready_percent  = 100;

  int preempted      = 0;
  int resumed        = 0;
  int held_dropped   = 0;
  int dropped        = 0;
  int dropped_unseen = 0;
  int both_busy      = 0;

  function automatic bit alive(int o);
    return order_state[o] == COMPLETED || order_state[o] == STARTED;
  endfunction

  function automatic int owner(int info);
    for (int o = 0; o < order_state.size(); o++)
      if (alive(o) && order_info[o] == info)
        return o;
    return -1;
  endfunction

  // ==========================================================================
  // Output check
  // ==========================================================================

  task automatic take();
    int o = owner(int'(out_info));
    if (o < 0) begin
      for (int e = order_state.size() - 1; e >= 0; e--)
        if (order_state[e] == DROPPED && order_info[e] == int'(out_info)) begin
          fail($sformatf("order %0d rank %0d out after a newer copy of the same buffer dropped it",
                         e, out_rank));
          return;
        end
      fail($sformatf("slot %0d rank %0d info %0d belongs to no order in the ranker",
                     out_slot, out_rank, out_info));
      return;
    end

    // newest order first
    for (int n = o + 1; n < order_state.size(); n++)
      if (order_state[n] == STARTED)
        fail($sformatf("order %0d rank %0d out while the newer order %0d is at rank %0d",
                       o, out_rank, n, order_position[n]));

    if (order_state[o] == COMPLETED) begin
      // copy: what is left of an older order of the same buffer is dropped
      for (int e = 0; e < o; e++)
        if (alive(e) && order_info[e][0] == order_info[o][0]) begin
          if (order_state[e] == STARTED)
            dropped++;
          else
            dropped_unseen++;
          if (order_held[e])
            held_dropped++;
          order_held[e]  = 1'b0;
          order_state[e] = DROPPED;
        end else if (order_state[e] == STARTED && order_position[e] > 0 && !order_held[e]) begin
          order_held[e] = 1'b1;
          preempted++;
        end
      order_state[o] = STARTED;
    end

    if (order_held[o]) begin
      order_held[o] = 1'b0;
      resumed++;
    end

    begin
      int position = order_position[o];
      bit last = position == expected[o].size() - 1;
      if (int'(out_slot) != expected[o][position] || int'(out_rank) != position
          || out_last != last)
        fail($sformatf("order %0d: slot %0d rank %0d last %0b, expected slot %0d rank %0d last %0b",
                       o, out_slot, out_rank, out_last, expected[o][position], position, last));
      order_position[o] = position + 1;
      if (last)
        order_state[o] = FINISHED;
    end

    // a newer order with a free shadow must get ahead within the drain
    for (int n = o + 1; n < order_state.size(); n++)
      if (order_state[n] == COMPLETED && order_free[n]) begin
        order_passed[n]++;
        if (order_passed[n] == DRAIN_ENTRIES + 1)
          fail($sformatf("order %0d: %0d entries of older orders out after its last key, at most %0d",
                         n, order_passed[n], DRAIN_ENTRIES));
      end
  endtask

  // The sweeps complete in the order they are sent
  task automatic complete();
    int busy = 0;
    int o = completions++;
    if (o >= order_state.size()) begin
      fail("last key taken with no sweep sent");
      return;
    end
    for (int e = 0; e < o; e++)
      if (alive(e))
        busy++;
    order_state[o] = COMPLETED;
    order_free[o]  = busy < 2;
    if (busy >= 2)
      both_busy++;
  endtask

  always @(posedge clk) begin
    if (out_valid && out_ready)
      take();
    if (in_valid && in_ready && in_last && !in_clear)
      complete();
    out_ready <= random_below(100) < ready_percent;
  end

  // ==========================================================================
  // Insert side
  // ==========================================================================

  task automatic send(bit clear, int key, int slot, bit last, int info, int gap = 3);
    @(negedge clk);
    in_valid = 1'b1;
    in_clear = clear;
    in_key   = 9'(key);
    in_slot  = SLOT_BITS'(slot);
    in_last  = last;
    in_info  = 4'(info);
    @(posedge clk);
    while (!in_ready)
      @(posedge clk);
    @(negedge clk);
    in_valid = 1'b0;
    repeat (random_below(gap)) @(negedge clk);
  endtask

  function automatic void reference(int keys [], int count, ref int order [$]);
    order = {};
    for (int s = 0; s < count; s++) begin
      int at = order.size();
      for (int i = 0; i < order.size(); i++)
        if (keys[s] > keys[order[i]]) begin
          at = i;
          break;
        end
      order.insert(at, s);
    end
  endfunction

  // keys from a narrow range give many ties; slots go in shuffled
  task automatic send_sweep(int count, int info, bit flat, int gap = 3);
    int keys [] = new[count];
    int slots [$];
    int order [$];
    for (int s = 0; s < count; s++) begin
      keys[s] = flat ? 256 + 40 : random_below(2) * 256 + 60 + random_below(6);
      slots.push_back(s);
    end
    slots.shuffle();
    reference(keys, count, order);
    expected.push_back(order);
    order_info.push_back(info);
    order_state.push_back(SUBMITTED);
    order_position.push_back(0);
    order_free.push_back(1'b0);
    order_passed.push_back(0);
    order_held.push_back(1'b0);
    for (int i = 0; i < count; i++)
      send(1'b0, keys[slots[i]], slots[i], i == count - 1, info, gap);
  endtask

  function automatic int orders_left();
    int left = 0;
    foreach (order_state[o])
      if (order_state[o] != FINISHED && order_state[o] != DROPPED)
        left++;
    return left;
  endfunction

  // An order lost inside the ranker ends the run here
  task automatic wait_drained();
    int limit = 20 * SLOTS;
    while (orders_left() != 0 && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (orders_left() != 0)
      summary();
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic summary();
    summing = 1'b1;
    if (errors > errors_shown)
      $display("%0d further errors not shown", errors - errors_shown);
    foreach (order_state[o])
      if (order_state[o] != FINISHED && order_state[o] != DROPPED)
        fail($sformatf("order %0d %s at rank %0d of %0d", o,
                       order_state[o] == SUBMITTED ? "never completed" : "not drained",
                       order_position[o], expected[o].size()));
    if (resumed < PAIRS / 8)
      fail($sformatf("%0d older orders resumed after a newer one, expected at least %0d", resumed,
                     PAIRS / 8));
    if (resumed + held_dropped != preempted)
      fail($sformatf("%0d of %0d preempted orders resumed and %0d dropped", resumed, preempted,
                     held_dropped));
    if (dropped < PAIRS / 8)
      fail($sformatf("%0d older orders of the same buffer dropped part-way, expected at least %0d",
                     dropped, PAIRS / 8));
    $display("orders %0d, preempted %0d, resumed %0d, dropped part-way %0d (%0d of them preempted)",
             order_state.size(), preempted, resumed, dropped, held_dropped);
    $display("dropped before their first entry %0d", dropped_unseen);
    $display("copies that found both shadows busy %0d", both_busy);
    if (errors == 0)
      $display("PASS tb_ranker SLOTS=%0d, %0d sweeps", SLOTS, order_state.size());
    else
      $display("FAIL tb_ranker SLOTS=%0d: %0d errors", SLOTS, errors);
    $finish;
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  initial begin
    repeat (5) @(posedge clk);
    rst = 1'b0;

    // ------------------------------------------------------------------------
    // Back-to-back sweeps of random length
    // ------------------------------------------------------------------------
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      automatic int count = sweep % 10 == 0 ? SLOTS : 1 + random_below(sweep % 3 == 0 ? 12 : SLOTS);
      ready_percent = sweep % 4 == 0 ? 100 : 20 + random_below(80);

      // a partial sweep that is then cleared, as after an abort
      if (sweep % 7 == 3) begin
        for (int s = 0; s < 5; s++)
          send(1'b0, 511 - s, s, 1'b0, 0);
        send(1'b1, 0, 0, 1'b0, 0);
      end

      send_sweep(count, sweep % 16, sweep % 5 == 1);
    end
    ready_percent = 100;
    wait_drained();

    // ------------------------------------------------------------------------
    // Short sweeps that complete while a long order streams out slowly
    // ------------------------------------------------------------------------
    // Even pairs keep the buffer, so the short sweep overwrites the long
    // one. Every fourth pair adds a second short sweep, which can find both
    // shadows busy.
    for (int pair = 0; pair < PAIRS; pair++) begin
      automatic int buffer = random_below(2);
      automatic int count  = SLOTS - random_below(SLOTS / 4);
      automatic int wait_cycles;
      ready_percent = 100;
      send_sweep(count, ((3 * pair) % 8) << 1 | buffer, pair % 5 == 2, 1);

      ready_percent = 10 + random_below(40);
      wait_cycles = pair % 3 == 0 ? 0 : random_below(count * 100 / ready_percent);
      repeat (wait_cycles) @(posedge clk);
      buffer = pair % 2 == 0 ? buffer : 1 - buffer;
      send_sweep(pair % 3 == 1 ? 1 : 1 + random_below(12), ((3 * pair + 1) % 8) << 1 | buffer,
                 1'b0);
      if (pair % 4 == 3)
        send_sweep(1 + random_below(4), ((3 * pair + 2) % 8) << 1 | random_below(2), 1'b0);

      if (pair % 2 == 1) begin
        ready_percent = 100;
        wait_drained();
      end
    end

    ready_percent = 100;
    wait_drained();

    summary();
  end

  // A stalled ranker would otherwise hang the insert loop
  initial begin
    #(50ms);
    $display("FAIL tb_ranker SLOTS=%0d: time-out with %0d of %0d sweeps complete", SLOTS,
             completions, order_state.size());
    $finish;
  end

endmodule
