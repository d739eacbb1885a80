// ----------------------------------------------------------------------------
// host_bus.sv  Host port back end, register bus and crossings
// ----------------------------------------------------------------------------

module host_bus
  import sweep_pkg::*;
#(
  parameter int SLOTS            = SLOTS_MAX,
  parameter int SLOT_COUNT_RESET = 140,
  parameter int TABLE_ADDR_BITS  = $clog2(SLOTS) + 3
) (
  // clk_bus
  input  logic                       clk_bus,
  input  logic                       rst_bus,
  input  logic                       por_bus,
  output logic                       host_irq,

  // soft-reset holds, clk_bus flops cleared at power-on only
  output logic                       hold_a,
  output logic                       hold_b,
  output logic                       hold_sys,
  output logic                       hold_bus,

  // commands and readout FIFO of the quad-SPI target
  input  logic                       cmd_valid,
  input  logic                       cmd_write,
  input  logic [23:0]                cmd_addr,
  input  logic [31:0]                cmd_data,
  input  logic                       cmd_end,
  output logic                       rd_push,
  output logic [31:0]                rd_word,
  input  logic                       rd_full,

  // clk_sys
  input  logic                       clk_sys,
  input  logic                       rst_sys,
  input  logic                       por_sys,
  output logic [7:0]                 slot_count_sys,
  output logic                       release_level,
  output logic                       inject_arm_sys,
  output logic [15:0]                inject_bits_sys,
  output logic [1:0]                 inject_word_sys,
  output logic                       clear_loss_sys,
  input  logic                       inject_armed_sys,
  input  logic                       published_sys,
  input  logic                       host_buffer_sys,
  input  logic [15:0]                status_sys,        // STATUS bit positions
  input  logic [15:0]                counters_sys [10], // HOST_SWEEP low and high, 0x20 to 0x34,
                                                        // CLOCK_LOSSES, CLOCK_EDGES
  // clk_a
  input  logic                       clk_a,
  input  logic                       rst_a,
  output logic                       cal_start_a,
  input  logic [17:0]                status_a,          // STATUS bit positions
  input  logic [15:0]                counters_a [14],   // 0x38 to 0x60, SLIPS_B,
                                                        // snippet copies cut A and B
  input  logic [15:0]                restarts_a,        // RESTARTS, held in clk_sys
  output logic [3:0]                 cal_lane_a,
  input  logic [3:0]                 cal_index_a,
  input  logic [31:0]                cal_word_a,

  // clk_b
  input  logic                       clk_b,
  input  logic                       rst_b,
  output logic                       cal_start_b,
  input  logic [17:0]                status_b,          // STATUS bit positions
  output logic [3:0]                 cal_lane_b,
  input  logic [3:0]                 cal_index_b,
  input  logic [31:0]                cal_word_b,

  // metric table read port, {buffer, slot, word}
  output logic                       table_rd_en,
  output logic [TABLE_ADDR_BITS-1:0] table_rd_addr,
  input  logic [63:0]                table_rd_data,
  input  logic                       table_rd_single,
  input  logic                       table_rd_double,

  // snippet store read ports
  output logic                       snip_rd_en,
  output logic                       snip_rd_buffer,
  output logic [SLOT_BITS-1:0]       snip_rd_slot,
  output logic [6:0]                 snip_rd_word,
  input  logic [31:0]                snip_a_rd_data,
  input  logic [31:0]                snip_b_rd_data
);

  // ==========================================================================
  // Address map in 32-bit words
  // ==========================================================================
  localparam int WORD_BITS       = 22;
  localparam int TABLE_BASE      = 64;
  localparam int SNIPPET_WORDS   = 96 * SLOTS;
  localparam int A_BASE          = TABLE_BASE + 8 * SLOTS;
  localparam int B_BASE          = A_BASE + SNIPPET_WORDS;
  localparam int CAL_BASE        = B_BASE + SNIPPET_WORDS;
  localparam int MAP_END         = CAL_BASE + 32;
  localparam int TABLE_SLOT_BITS = $clog2(SLOTS);
  localparam int OFFSET_BITS     = $clog2(SNIPPET_WORDS);
  localparam int BLOCK_BITS      = OFFSET_BITS - 5;
  localparam int DEPTH           = 4;

  if (SLOTS < 2 || SLOTS > 2**SLOT_BITS || TABLE_ADDR_BITS != TABLE_SLOT_BITS + 3
      || MAP_END >= 2**WORD_BITS) begin : g_check
    $error("host_bus: SLOTS outside 2 .. 2^SLOT_BITS or table address width wrong");
  end

  typedef enum logic [2:0] {
    REGISTERS,
    TABLE,
    SNIPPETS_A,
    SNIPPETS_B,
    CALIBRATION,
    UNMAPPED
  } region_t;

  typedef struct packed {
    logic        clear_loss;
    logic        inject;
    logic        slot_count;
    logic [17:0] data;
  } sys_command_t;

  typedef enum logic [2:0] {
    FROM_REGISTER,
    FROM_TABLE_LOW,
    FROM_TABLE_HIGH,
    FROM_TABLE_HELD,
    FROM_SNIPPET_A,
    FROM_SNIPPET_B,
    FROM_CALIBRATION,
    FROM_ZERO
  } source_t;

  // Quotient and remainder by 3, restoring division one bit per step. Each
  // step needs only the last remainder and one bit, so two steps fit one
  // LUT and no multiplier is inferred.
  function automatic logic [BLOCK_BITS+1:0] divide_by_three(input logic [BLOCK_BITS-1:0] value);
    logic [BLOCK_BITS-1:0] quotient;
    logic [1:0]            remainder;
    logic [2:0]            partial;

    remainder = '0;
    for (int i = BLOCK_BITS - 1; i >= 0; i--) begin
      partial     = {remainder, value[i]};
      quotient[i] = partial >= 3'd3;
      remainder   = quotient[i] ? 2'(partial - 3'd3) : partial[1:0];
    end
    return {remainder, quotient};
  endfunction

  // ==========================================================================
  // Commands
  // ==========================================================================
  // A read starts from the target's command register in the cycle of
  // cmd_valid. A write is taken into flops first and done in the next cycle.
  logic                 start;
  logic                 stop;
  logic [WORD_BITS-1:0] command_address;
  logic                 write_en;
  logic [5:0]           write_index;
  logic [17:0]          write_data;

  assign start         = cmd_valid && !cmd_write;
  assign stop          = cmd_valid || cmd_end;
  assign command_address = cmd_addr[23:2];

  always_ff @(posedge clk_bus) begin
    if (rst_bus)
      write_en <= 1'b0;
    else
      write_en <= cmd_valid && cmd_write && cmd_addr[23:8] == '0;

    if (cmd_valid) begin
      write_index <= cmd_addr[7:2];
      write_data  <= cmd_data[17:0];
    end
  end

  // ==========================================================================
  // Start address to region, slot and word
  // ==========================================================================
  region_t                    start_region;
  logic [SLOT_BITS-1:0]       start_slot;
  logic [6:0]                 start_word;
  logic [TABLE_SLOT_BITS+2:0] table_offset;
  logic [SLOT_BITS-1:0]       table_slot;
  logic [6:0]                 table_word;
  logic [OFFSET_BITS-1:0]     snippet_offset;
  logic [BLOCK_BITS+1:0]      block_split;
  logic [SLOT_BITS-1:0]       snippet_slot;
  logic [6:0]                 snippet_word;

  assign table_offset   = (TABLE_SLOT_BITS+3)'(command_address) - (TABLE_SLOT_BITS+3)'(TABLE_BASE);
  assign table_slot     = SLOT_BITS'(table_offset[TABLE_SLOT_BITS+2:3]);
  assign table_word     = {4'b0, table_offset[2:0]};
  assign snippet_offset = command_address < WORD_BITS'(B_BASE)
                          ? OFFSET_BITS'(command_address) - OFFSET_BITS'(A_BASE)
                          : OFFSET_BITS'(command_address) - OFFSET_BITS'(B_BASE);
  assign block_split    = divide_by_three(snippet_offset[OFFSET_BITS-1:5]);
  assign snippet_slot   = SLOT_BITS'(block_split[BLOCK_BITS-1:0]);
  assign snippet_word   = {block_split[BLOCK_BITS+1:BLOCK_BITS], snippet_offset[4:0]};

  always_comb
    if (command_address < WORD_BITS'(TABLE_BASE)) begin
      start_region = REGISTERS;
      start_slot   = '0;
      start_word   = '0;
    end else if (command_address < WORD_BITS'(A_BASE)) begin
      start_region = TABLE;
      start_slot   = table_slot;
      start_word   = table_word;
    end else if (command_address < WORD_BITS'(B_BASE)) begin
      start_region = SNIPPETS_A;
      start_slot   = snippet_slot;
      start_word   = snippet_word;
    end else if (command_address < WORD_BITS'(CAL_BASE)) begin
      start_region = SNIPPETS_B;
      start_slot   = snippet_slot;
      start_word   = snippet_word;
    end else if (command_address < WORD_BITS'(MAP_END)) begin
      start_region = CALIBRATION;
      start_slot   = '0;
      start_word   = '0;
    end else begin
      start_region = UNMAPPED;
      start_slot   = '0;
      start_word   = '0;
    end

  // ==========================================================================
  // Read sequence
  // ==========================================================================
  logic                 active;
  logic                 first;
  region_t              region;
  logic [SLOT_BITS-1:0] slot;
  logic [6:0]           word;
  logic [WORD_BITS-1:0] address;
  logic                 issue;
  logic                 table_fetch;
  logic                 odd_word;
  source_t              issue_source;
  logic                 last_slot;
  logic [2:0]           queue_level;
  logic                 valid_1, valid_2, valid_3;
  logic                 host_buffer;
  logic [31:0]          register_data;
  logic [4:0]           calibration_offset;

  assign calibration_offset = 5'(address) - 5'(CAL_BASE);

  assign last_slot   = slot == SLOT_BITS'(SLOTS - 1);
  assign issue       = active && !stop
                       && 3'(queue_level + {2'b0, valid_1} + {2'b0, valid_2} + {2'b0, valid_3})
                          < 3'(DEPTH);
  assign table_fetch = region == TABLE && (first || !odd_word);

  assign odd_word = word[0];

  always_comb
    case (region)
      REGISTERS:   issue_source = FROM_REGISTER;
      TABLE:
        if (!odd_word)  issue_source = FROM_TABLE_LOW;
        else if (first) issue_source = FROM_TABLE_HIGH;
        else            issue_source = FROM_TABLE_HELD;
      SNIPPETS_A:  issue_source = FROM_SNIPPET_A;
      SNIPPETS_B:  issue_source = FROM_SNIPPET_B;
      CALIBRATION: issue_source = FROM_CALIBRATION;
      default:     issue_source = FROM_ZERO;
    endcase

  always_ff @(posedge clk_bus)
    if (rst_bus) begin
      active  <= 1'b0;
      first   <= 1'b0;
      region  <= REGISTERS;
      slot    <= '0;
      word    <= '0;
      address <= '0;
    end else if (start) begin
      active  <= 1'b1;
      first   <= 1'b1;
      region  <= start_region;
      slot    <= start_slot;
      word    <= start_word;
      address <= command_address;
    end else if (stop) begin
      active <= 1'b0;
      first  <= 1'b0;
    end else if (issue) begin
      first   <= 1'b0;
      address <= address + 1'b1;
      case (region)
        REGISTERS:
          if (address[5:0] == 6'd63) begin
            region <= TABLE;
            slot   <= '0;
            word   <= '0;
          end
        TABLE:
          if (word[2:0] == 3'd7) begin
            word <= '0;
            slot <= last_slot ? '0 : slot + 1'b1;
            if (last_slot)
              region <= SNIPPETS_A;
          end else
            word <= word + 1'b1;
        SNIPPETS_A, SNIPPETS_B:
          if (word == 7'd95) begin
            word <= '0;
            slot <= last_slot ? '0 : slot + 1'b1;
            if (last_slot && region == SNIPPETS_A)
              region <= SNIPPETS_B;
            else if (last_slot)
              region <= CALIBRATION;
          end else
            word <= word + 1'b1;
        CALIBRATION:
          if (calibration_offset == 5'd31)
            region <= UNMAPPED;
        default:
          if (address == '1)
            region <= REGISTERS;
      endcase
    end

  // RAM read ports
  assign table_rd_en    = issue && table_fetch;
  assign table_rd_addr  = {host_buffer, slot[TABLE_SLOT_BITS-1:0], word[2:1]};
  assign snip_rd_en     = issue && (region == SNIPPETS_A || region == SNIPPETS_B);
  assign snip_rd_buffer = host_buffer;
  assign snip_rd_slot   = slot;
  assign snip_rd_word   = word;

  // ==========================================================================
  // Read pipeline, two cycles to match the RAM ports, then a register
  // The snippet stores sit at the two sides of the die, so their data are
  // registered once here before the output queue.
  // ==========================================================================
  // A stop drops the words in flight, but a table word already read is
  // still checked, so every table word read on the port is counted.
  logic        fetch_1, fetch_2;
  source_t     source_1, source_2;
  logic [31:0] value_1, value_2;
  logic [31:0] held_high;
  logic [31:0] data_2, data_3;
  logic [31:0] table_low, table_high;
  logic        ecc_single, ecc_double;
  logic [4:0]  calibration_1;
  logic [31:0] calibration_2;
  logic [31:0] calibration_a, calibration_b;

  always_ff @(posedge clk_bus) begin
    if (rst_bus) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
    end else begin
      valid_1 <= issue;
      valid_2 <= valid_1 && !stop;
      valid_3 <= valid_2 && !stop;
      fetch_1 <= issue && table_fetch;
      fetch_2 <= fetch_1;
    end

    source_1 <= issue_source;
    source_2 <= source_1;
    value_1  <= register_data;
    value_2  <= value_1;
    if (fetch_2)
      held_high <= table_high;
    data_3 <= data_2;

    calibration_1 <= calibration_offset;
    calibration_2 <= calibration_1[4] ? calibration_b : calibration_a;
  end

  assign ecc_single = fetch_2 && table_rd_single;
  assign ecc_double = fetch_2 && table_rd_double;

  assign table_low  = table_rd_data[31:0];
  assign table_high = table_rd_data[63:32];

  always_comb
    case (source_2)
      FROM_REGISTER:    data_2 = value_2;
      FROM_TABLE_LOW:   data_2 = table_low;
      FROM_TABLE_HIGH:  data_2 = table_high;
      FROM_TABLE_HELD:  data_2 = held_high;
      FROM_SNIPPET_A:   data_2 = snip_a_rd_data;
      FROM_SNIPPET_B:   data_2 = snip_b_rd_data;
      FROM_CALIBRATION: data_2 = calibration_2;
      default:          data_2 = '0;
    endcase

  // ==========================================================================
  // Output queue
  // ==========================================================================
  // The issue count leaves room for every word in flight, so a rising
  // rd_full never loses one. A word that finds the queue empty goes to the
  // FIFO in the cycle it leaves the RAM, which saves a cycle on the first
  // word of a read.
  logic [31:0] queue [DEPTH];
  logic [1:0]  queue_write, queue_read;
  logic        queue_empty, bypass, queue_push, queue_pop;

  assign queue_empty = queue_level == '0;
  assign rd_push     = (valid_3 || !queue_empty) && !rd_full && !stop;
  assign rd_word     = queue_empty ? data_3 : queue[queue_read];
  assign bypass      = queue_empty && rd_push;
  assign queue_push  = valid_3 && !bypass;
  assign queue_pop   = rd_push && !bypass;

  always_ff @(posedge clk_bus) begin
    if (rst_bus || stop) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_level <= '0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      queue_level <= queue_level + {2'b0, queue_push} - {2'b0, queue_pop};
    end

    if (queue_push)
      queue[queue_write] <= data_3;
  end

  // ==========================================================================
  // Snapshots from clk_sys and clk_a (C13)
  // ==========================================================================
  // Payloads: counters, STATUS bits, then the registers kept in clk_sys
  localparam int SYS_WIDTH = 16 * 10 + 16 + 16 + 8 + 16 + 19;
  localparam int A_WIDTH   = 16 * 14 + 18;

  logic [15:0]          bus_resets_sys;
  logic [15:0]          restarts_sys;
  logic [SYS_WIDTH-1:0] sys_payload, sys_held;
  logic                 sys_update, sys_fresh, sys_down;
  logic [15:0]          sys_status_bus;
  logic [15:0]          sys_counts_bus [10];
  logic [15:0]          restarts_bus;
  logic [7:0]           slot_count_bus;
  logic [15:0]          bus_resets_bus;
  logic [18:0]          ecc_inject_bus;

  assign sys_payload = {status_sys, restarts_sys, slot_count_sys, bus_resets_sys, inject_armed_sys,
                        inject_word_sys, inject_bits_sys, counters_sys[9], counters_sys[8],
                        counters_sys[7], counters_sys[6], counters_sys[5], counters_sys[4],
                        counters_sys[3], counters_sys[2], counters_sys[1], counters_sys[0]};

  host_snapshot #(.WIDTH(SYS_WIDTH)) u_snapshot_sys (
    .src_clk      (clk_sys),
    .src_rst      (rst_sys),
    .src_data     (sys_payload),
    .dst_clk      (clk_bus),
    .dst_rst      (rst_bus),
    .dst_data     (sys_held),
    .dst_update   (sys_update),
    .dst_fresh    (sys_fresh),
    .dst_src_down (sys_down)
  );

  assign {sys_status_bus, restarts_bus, slot_count_bus, bus_resets_bus, ecc_inject_bus}
           = sys_held[SYS_WIDTH-1:160];

  for (genvar i = 0; i < 10; i++) begin : g_sys_counts
    assign sys_counts_bus[i] = sys_held[16*i +: 16];
  end

  logic [A_WIDTH-1:0] a_payload, a_held;
  logic               a_fresh, a_down;
  logic               a_update;
  logic [17:0]        a_status_bus;
  logic [15:0]        a_counts_bus [14];

  assign a_payload[A_WIDTH-1:224] = status_a;

  for (genvar i = 0; i < 14; i++) begin : g_a_counts
    assign a_payload[16*i +: 16] = counters_a[i];
    assign a_counts_bus[i]       = a_held[16*i +: 16];
  end

  // The clk_a payload loads in groups of 16, each on its own enable
  host_snapshot #(
    .WIDTH      (A_WIDTH),
    .HOLD_GROUP (16)
  ) u_snapshot_a (
    .src_clk      (clk_a),
    .src_rst      (rst_a),
    .src_data     (a_payload),
    .dst_clk      (clk_bus),
    .dst_rst      (rst_bus),
    .dst_data     (a_held),
    .dst_update   (a_update),
    .dst_fresh    (a_fresh),
    .dst_src_down (a_down)
  );

  assign a_status_bus = a_held[A_WIDTH-1:224];

  // Quasi-static status of clk_b and the domain's reset
  logic [2:0]  b_bits;
  logic        b_down;
  logic [17:0] b_status_bus;

  sync_bits #(.WIDTH(4)) u_sync_b (
    .clk (clk_bus),
    .d   ({rst_b, status_b[17], status_b[8], status_b[6]}),
    .q   ({b_down, b_bits})
  );

  assign b_status_bus = {b_bits[2], 8'b0, b_bits[1], 1'b0, b_bits[0], 6'b0};

  // Host buffer and publish events from clk_sys
  logic publish_toggle_sys, publish_toggle_bus, publish_toggle_last;
  logic publish;

  always_ff @(posedge clk_sys)
    if (por_sys)
      publish_toggle_sys <= 1'b0;
    else if (published_sys)
      publish_toggle_sys <= !publish_toggle_sys;

  sync_bits #(.WIDTH(2)) u_sync_publish (
    .clk (clk_bus),
    .d   ({host_buffer_sys, publish_toggle_sys}),
    .q   ({host_buffer, publish_toggle_bus})
  );

  // The last value follows the toggle during a clk_bus reset as well, so
  // that no publish is seen at the release.
  always_ff @(posedge clk_bus)
    publish_toggle_last <= publish_toggle_bus;

  assign publish = publish_toggle_bus != publish_toggle_last && !rst_bus;

  // ==========================================================================
  // Calibration results from clk_a and clk_b (C18)
  // ==========================================================================
  host_calibration u_cal_a (
    .src_clk      (clk_a),
    .src_rst      (rst_a),
    .src_lane     (cal_lane_a),
    .src_index    (cal_index_a),
    .src_word     (cal_word_a),
    .dst_clk      (clk_bus),
    .dst_rst      (rst_bus),
    .dst_src_down (a_down),
    .read_lane    (calibration_1[3:0]),
    .read_word    (calibration_a)
  );

  host_calibration u_cal_b (
    .src_clk      (clk_b),
    .src_rst      (rst_b),
    .src_lane     (cal_lane_b),
    .src_index    (cal_index_b),
    .src_word     (cal_word_b),
    .dst_clk      (clk_bus),
    .dst_rst      (rst_bus),
    .dst_src_down (b_down),
    .read_lane    (calibration_1[3:0]),
    .read_word    (calibration_b)
  );

  // ==========================================================================
  // Requests into clk_sys, clk_a and clk_b (C12)
  // ==========================================================================
  logic         sys_valid, sys_slot_count, sys_inject, sys_clear_loss;
  logic [17:0]  sys_data;
  logic         sys_ready_raw;
  logic         command_valid_sys;
  sys_command_t command_sys;
  logic         calibrate_a, calibrate_b;
  logic         calibrate_a_ready, calibrate_b_ready;
  logic         calibrate_a_data, calibrate_b_data;

  toggle_handshake #(.WIDTH($bits(sys_command_t))) u_command_sys (
    .src_clk   (clk_bus),
    .src_rst   (rst_bus),
    .src_valid (sys_valid),
    .src_data  ({sys_clear_loss, sys_inject, sys_slot_count, sys_data}),
    .src_ready (sys_ready_raw),
    .dst_clk   (clk_sys),
    .dst_rst   (rst_sys),
    .dst_valid (command_valid_sys),
    .dst_data  (command_sys)
  );

  toggle_handshake #(.WIDTH(1)) u_calibrate_a (
    .src_clk   (clk_bus),
    .src_rst   (rst_bus),
    .src_valid (calibrate_a),
    .src_data  (1'b1),
    .src_ready (calibrate_a_ready),
    .dst_clk   (clk_a),
    .dst_rst   (rst_a),
    .dst_valid (cal_start_a),
    .dst_data  (calibrate_a_data)
  );

  toggle_handshake #(.WIDTH(1)) u_calibrate_b (
    .src_clk   (clk_bus),
    .src_rst   (rst_bus),
    .src_valid (calibrate_b),
    .src_data  (1'b1),
    .src_ready (calibrate_b_ready),
    .dst_clk   (clk_b),
    .dst_rst   (rst_b),
    .dst_valid (cal_start_b),
    .dst_data  (calibrate_b_data)
  );

  // Registers written in clk_sys
  always_ff @(posedge clk_sys)
    if (rst_sys) begin
      slot_count_sys  <= 8'(SLOT_COUNT_RESET);
      inject_bits_sys <= '0;
      inject_word_sys <= '0;
      inject_arm_sys  <= 1'b0;
      clear_loss_sys  <= 1'b0;
    end else begin
      inject_arm_sys <= 1'b0;
      clear_loss_sys <= 1'b0;
      if (command_valid_sys) begin
        if (command_sys.slot_count)
          slot_count_sys <= command_sys.data[7:0];
        if (command_sys.inject) begin
          inject_bits_sys <= command_sys.data[15:0];
          inject_word_sys <= command_sys.data[17:16];
          inject_arm_sys  <= 1'b1;
        end
        if (command_sys.clear_loss)
          clear_loss_sys <= 1'b1;
      end
    end

  // Restart counts, from clk_a into clk_sys
  // The last value is held in clk_sys, so that RESTARTS still reads while
  // clock A is stopped and shows the new count once the stream is back.
  logic restarts_ready, restarts_valid;

  toggle_handshake #(.WIDTH(16)) u_restarts (
    .src_clk   (clk_a),
    .src_rst   (rst_a),
    .src_valid (1'b1),
    .src_data  (restarts_a),
    .src_ready (restarts_ready),
    .dst_clk   (clk_sys),
    .dst_rst   (rst_sys),
    .dst_valid (restarts_valid),
    .dst_data  (restarts_sys)
  );

  // clk_bus resets seen in clk_sys
  logic bus_reset_sys, bus_reset_last;

  sync_bits #(.WIDTH(1)) u_sync_bus_reset (
    .clk (clk_sys),
    .d   (rst_bus),
    .q   (bus_reset_sys)
  );

  always_ff @(posedge clk_sys)
    if (por_sys) begin
      bus_resets_sys <= '0;
      bus_reset_last <= 1'b1;
    end else begin
      bus_reset_last <= bus_reset_sys;
      if (bus_reset_sys && !bus_reset_last)
        bus_resets_sys <= bus_resets_sys + 1'b1;
    end

  // ==========================================================================
  // Domain state
  // ==========================================================================
  // A domain is ready once its snapshot is fresh and its write crossing has
  // been seen open since the domain's last reset. Writes need the crossing
  // open now.
  logic [2:0] accept, ready, opened;
  logic [2:0] down;

  assign down   = {b_down, a_down, sys_down};
  assign accept = {calibrate_b_ready, calibrate_a_ready, sys_ready_raw} & ~down;
  assign ready  = {opened[2], opened[1] && a_fresh, opened[0] && sys_fresh};

  always_ff @(posedge clk_bus)
    for (int i = 0; i < 3; i++)
      if (rst_bus || down[i])
        opened[i] <= 1'b0;
      else if (accept[i])
        opened[i] <= 1'b1;

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [2:0] hold;

  host_registers u_registers (
    .clk            (clk_bus),
    .rst            (rst_bus),
    .por            (por_bus),
    .write_en       (write_en),
    .write_index    (write_index),
    .write_data     (write_data),
    .read_index     (address[5:0]),
    .read_data      (register_data),
    .ready          (ready),
    .accept         (accept),
    .sys_fresh      (sys_fresh),
    .sys_update     (sys_update),
    .sys_status     (sys_status_bus),
    .sys_counts     (sys_counts_bus),
    .restarts       (restarts_bus),
    .slot_count     (slot_count_bus),
    .bus_resets     (bus_resets_bus),
    .ecc_inject     (ecc_inject_bus),
    .publish        (publish),
    .a_status       (a_status_bus),
    .a_counts       (a_counts_bus),
    .b_status       (b_status_bus),
    .ecc_single     (ecc_single),
    .ecc_double     (ecc_double),
    .sys_valid      (sys_valid),
    .sys_slot_count (sys_slot_count),
    .sys_inject     (sys_inject),
    .sys_clear_loss (sys_clear_loss),
    .sys_data       (sys_data),
    .calibrate_a    (calibrate_a),
    .calibrate_b    (calibrate_b),
    .release_level  (release_level),
    .hold           (hold),
    .hold_bus       (hold_bus),
    .host_irq       (host_irq)
  );

  assign {hold_sys, hold_b, hold_a} = hold;

  logic unused;

  assign unused = ^{cmd_addr[1:0], cmd_data[31:18], a_update, calibrate_a_data, calibrate_b_data,
                    restarts_ready, restarts_valid, status_b[16:9], status_b[7], status_b[5:0]};

endmodule
