// ----------------------------------------------------------------------------
// tb_host_calibration.sv  Calibration result copy against the capture's words
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_host_calibration;

  localparam int     LANES         = 16;
  localparam longint STREAM_PERIOD = 8333;
  localparam longint BUS_PERIOD    = 16667;
  localparam longint COPY_LIMIT    = 1_700_000;   // change to copy, late synchronizers
  localparam longint FRESH_LIMIT   = 2_000_000;   // release to every word rewritten

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  int unsigned seed = 1;

  logic src_clk = 1'b0, dst_clk = 1'b0;
  logic src_run = 1'b1;
  logic src_rst = 1'b1, dst_rst = 1'b1;

  always #(STREAM_PERIOD / 2) if (src_run) src_clk = ~src_clk;
  always #(BUS_PERIOD / 2)    dst_clk = ~dst_clk;

  // The stream's reset as clk_bus sees it
  logic [2:0] down_sync = '1;
  logic       dst_src_down;

  always @(posedge dst_clk) down_sync <= {down_sync[1:0], src_rst};
  assign dst_src_down = down_sync[2];

  // ==========================================================================
  // Capture's result port
  // ==========================================================================
  // Lane in, then the lane and its word out, each through registers as in
  // the capture. The words never read 0, so a cleared word is told apart.
  logic [31:0] lane_word [LANES];
  logic [3:0]  src_lane, read_lane_src, read_index;
  logic [31:0] read_word_src;
  logic [3:0]  src_index;
  logic [31:0] src_word;

  always @(posedge src_clk) begin
    read_lane_src <= src_lane;
    read_index    <= read_lane_src;
    read_word_src <= lane_word[read_lane_src];
    src_index     <= read_index;
    src_word      <= read_word_src;
  end

  logic [3:0]  read_lane = '0;
  logic [31:0] read_word;

  host_calibration dut (
    .src_clk      (src_clk),
    .src_rst      (src_rst),
    .src_lane     (src_lane),
    .src_index    (src_index),
    .src_word     (src_word),
    .dst_clk      (dst_clk),
    .dst_rst      (dst_rst),
    .dst_src_down (dst_src_down),
    .read_lane    (read_lane),
    .read_word    (read_word)
  );

  // ==========================================================================
  // Word history
  // ==========================================================================
  // A lane changes at most once per COPY_LIMIT, so a read may return its
  // current word, or its previous one until COPY_LIMIT after the change.
  logic [31:0] previous_word [LANES];
  longint      changed_at    [LANES];
  longint      clear_end     = 0;
  bit          clearing      = 1'b1;
  int          errors        = 0;
  longint      reads         = 0;
  longint      changes       = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, what);
  endfunction

  function automatic logic [31:0] shown(input logic [31:0] word);
    return {word[31:16], 1'b0, word[14:0]};
  endfunction

  function automatic logic [31:0] new_word();
    logic [31:0] word;
    do word = $urandom(); while (shown(word) == '0);
    return word;
  endfunction

  task automatic change_lane(input int k);
    previous_word[k] = lane_word[k];
    changed_at[k]    = $time;
    lane_word[k]     = new_word();
    changes++;
  endtask

  function automatic bit may_change(input int k);
    return $time - changed_at[k] >= COPY_LIMIT;
  endfunction

  // Checks one read of lane k at this instant
  function automatic void check_read(input int k, input logic [31:0] word, input string what);
    bit current, previous, empty;
    reads++;
    current  = word == shown(lane_word[k]);
    previous = word == shown(previous_word[k]) && $time - changed_at[k] <= COPY_LIMIT;
    empty    = word == '0 && $time - clear_end <= FRESH_LIMIT;
    if (word[15])
      fail($sformatf("%s: lane %0d word %h has reserved bit 15 set", what, k, word));
    if (clearing && word != '0)
      fail($sformatf("%s: lane %0d reads %h while its copy is cleared", what, k, word));
    else if (!clearing && !current && !previous && !empty)
      fail($sformatf("%s: lane %0d reads %h, capture holds %h (was %h until %0t)", what, k,
                     word, shown(lane_word[k]), shown(previous_word[k]), changed_at[k]));
  endfunction

  // Every lane within one clk_bus cycle, the read port being combinational
  task automatic scan(input string what, input bit expect_zero);
    @(negedge dst_clk);
    for (int k = 0; k < LANES; k++) begin
      read_lane = 4'(k);
      #100;
      check_read(k, read_word, what);
      if (expect_zero && read_word != '0)
        fail($sformatf("%s: lane %0d reads %h in the first cycle after the release", what, k,
                       read_word));
      if (!expect_zero && read_word != shown(lane_word[k]))
        fail($sformatf("%s: lane %0d reads %h, not yet %h", what, k, read_word,
                       shown(lane_word[k])));
    end
  endtask

  // A clear holds from the first clk_bus edge that samples either reset to
  // the first edge that samples both low.
  logic clear_sampled = 1'b1;

  always @(posedge dst_clk) begin
    clear_sampled <= dst_rst || dst_src_down;
    #1;
    if (clear_sampled) begin
      clearing  = 1'b1;
      clear_end = $time;
    end else if (clearing) begin
      clearing  = 1'b0;
      clear_end = $time;
    end
  end

  // One random read per clk_bus cycle outside the scans
  bit scanning = 1'b0;

  always @(negedge dst_clk)
    if (!scanning) begin : random_read
      int k;
      k = int'($urandom_range(0, LANES - 1));
      read_lane = 4'(k);
      #100;
      check_read(k, read_word, "read");
    end

  // Calibration progress: one lane at a time, and now and then every lane
  bit stirring = 1'b0;

  always @(negedge src_clk)
    if (stirring) begin : stir
      int k;
      k = int'($urandom_range(0, LANES - 1));
      if ($urandom_range(0, 99) < 2 && may_change(k))
        change_lane(k);
    end

  task automatic change_all();
    wait (stirring == 1'b0);
    for (int k = 0; k < LANES; k++)
      while (!may_change(k)) #(STREAM_PERIOD);
    for (int k = 0; k < LANES; k++) change_lane(k);
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================
  task automatic settle_and_scan(input string what);
    scanning = 1'b1;
    #(FRESH_LIMIT);
    scan(what, 1'b0);
    scanning = 1'b0;
  endtask

  // Release with an access in the first cycle after it
  task automatic release_and_scan(input string what);
    scanning = 1'b1;
    wait (!dst_rst && !dst_src_down);
    @(posedge dst_clk);
    #1;
    scan({what, " first cycle"}, 1'b1);
    scanning = 1'b0;
  endtask

  // clk_bus is released first when both resets are asserted
  task automatic reset_mid_traffic(input string what, input bit stream, input bit bus);
    stirring = 1'b1;
    #(3_000_000);
    if (stream) @(negedge src_clk) src_rst = 1'b1;
    if (bus)    @(negedge dst_clk) dst_rst = 1'b1;
    #(1_000_000);
    @(negedge dst_clk) dst_rst = 1'b0;
    if (stream && bus) #(300_000);
    @(negedge src_clk) src_rst = 1'b0;
    release_and_scan(what);
    #(10_000_000);
    stirring = 1'b0;
    settle_and_scan(what);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < LANES; k++) begin
      lane_word[k]     = new_word();
      previous_word[k] = lane_word[k];
      changed_at[k]    = -COPY_LIMIT;
    end

    // stream first, then clk_bus
    #(20 * BUS_PERIOD);
    @(negedge src_clk) src_rst = 1'b0;
    #(7 * STREAM_PERIOD);
    @(negedge dst_clk) dst_rst = 1'b0;
    release_and_scan("power-on");
    settle_and_scan("power-on");

    // traffic
    stirring = 1'b1;
    #(40_000_000);
    stirring = 1'b0;
    change_all();
    settle_and_scan("every lane changed");

    reset_mid_traffic("stream reset", 1'b1, 1'b0);
    reset_mid_traffic("clk_bus reset", 1'b0, 1'b1);
    reset_mid_traffic("both resets", 1'b1, 1'b1);

    // stream clock stopped before its loss is seen: the copy holds
    stirring = 1'b1;
    #(2_000_000);
    stirring = 1'b0;
    #(COPY_LIMIT);
    src_run = 1'b0;
    scanning = 1'b1;
    #(3_000_000);
    scan("clock stopped", 1'b0);
    scanning = 1'b0;
    src_run = 1'b1;
    #(5_000_000);

    $display("%0d reads, %0d word changes", reads, changes);
    if (reads < 1000 || changes < 100)
      fail($sformatf("only %0d reads and %0d changes", reads, changes));
    if (errors == 0) $display("PASS tb_host_calibration seed %0d", seed);
    else             $display("FAIL tb_host_calibration seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
