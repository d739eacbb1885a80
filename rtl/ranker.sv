// ----------------------------------------------------------------------------
// ranker.sv  Sorted insertion array with shadow order
// ----------------------------------------------------------------------------

module ranker
  import sweep_pkg::*;
#(
  parameter int SLOTS     = SLOTS_MAX,
  parameter int GROUP     = 16,
  parameter int INFO_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst,

  // insert and clear
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic                 in_clear,
  input  logic [8:0]           in_key,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic                 in_last,
  input  logic [INFO_BITS-1:0] in_info,

  // order, best first
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic [SLOT_BITS-1:0] out_rank,
  output logic                 out_last,
  output logic [INFO_BITS-1:0] out_info,
  output logic                 copied
);

  localparam int GROUPS = (SLOTS + GROUP - 1) / GROUP;
  localparam int WIDTH  = 9 + SLOT_BITS;

  // ==========================================================================
  // Command intake
  // ==========================================================================
  // An entry is {key, ~slot}, so one unsigned compare gives the whole order.
  // Slot numbers stay below 2^SLOT_BITS - 1, so ~slot is never zero and an
  // empty cell (all zero) loses to every entry. Cells hold the entry
  // inverted, because the compare then maps onto a bare carry chain (the
  // carry of value + ~entry is value > entry).

  if (SLOTS >= 2**SLOT_BITS - 1 || SLOTS < 1) begin : g_check
    $error("ranker: SLOTS must lie in 1 .. 2^SLOT_BITS - 2");
  end

  logic                 copy_pending;
  logic [INFO_BITS-1:0] pending_info;
  logic [SLOT_BITS:0]   inserted;
  logic [1:0][SLOT_BITS:0] remaining;
  logic [1:0]           empty_bank;
  logic                 copy_wait;
  logic [1:0]           held;
  logic                 copy_issue;
  logic                 copy_bank;
  logic                 drop_other;
  logic                 accept;
  logic                 shift_control;

  // Copy target
  // A copy goes to the empty shadow. Before it the stream stops and the
  // output stage empties, so the stage never holds entries of two orders.
  assign in_ready   = !copy_pending;
  assign accept     = in_valid && in_ready;
  assign copy_bank  = !empty_bank[0];
  assign copy_wait  = copy_pending && (empty_bank[0] || empty_bank[1]);
  assign copy_issue = copy_wait && held == 0 && !shift_control;

  always_ff @(posedge clk)
    if (rst) begin
      copy_pending <= 1'b0;
      inserted     <= '0;
    end else begin
      if (accept && in_clear)
        inserted <= '0;
      else if (accept)
        inserted <= inserted + 1'b1;

      if (accept && !in_clear && in_last) begin
        copy_pending <= 1'b1;
        pending_info <= in_info;
      end

      if (copy_issue) begin
        copy_pending <= 1'b0;
        inserted     <= '0;
      end
    end

  // ==========================================================================
  // Cell groups
  // ==========================================================================
  // Each group has its own copy of the broadcast registers and of the shadow
  // shift enables, so neither fan-out sits on a critical path. The copies are
  // local to the group and their processes carry keep, because synthesis
  // would otherwise merge them back into one.
  //
  // The cells are cleared by a registered copy of rst as well, one cycle
  // late. The shared reset missed 90 MHz in place on the route to the
  // cells. Nothing reads the cells in the cycle after rst rises, because
  // copy_stage and the group registers are cleared by rst itself, and in the
  // cycle after rst falls insert is still low, so the cells hold their
  // cleared value either way.

  logic [WIDTH-1:0]     entry_n [SLOTS];
  logic [SLOTS-1:0]     better;
  logic [SLOT_BITS-1:0] shadow  [2][SLOTS];
  logic                 shift_next;
  logic                 shift_bank_next;
  logic                 copy_stage;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] value;
    logic             insert;
    logic             flush;
    logic             copy;
    logic [1:0]       load;
    logic [1:0]       shift;
    logic             rst_cells;

    (* keep *)
    always_ff @(posedge clk)
      rst_cells <= rst;

    (* keep *)
    always_ff @(posedge clk)
      if (rst) begin
        insert <= 1'b0;
        flush  <= 1'b0;
        copy   <= 1'b0;
        load   <= '0;
        shift  <= '0;
      end else begin
        insert <= accept && !in_clear;
        flush  <= accept && in_clear;
        copy   <= copy_issue;
        load   <= {copy_issue && copy_bank, copy_issue && !copy_bank};
        shift  <= {shift_next && shift_bank_next, shift_next && !shift_bank_next};
      end

    (* keep *)
    always_ff @(posedge clk)
      value <= {in_key, ~in_slot};

    for (genvar k = g * GROUP; k < (g + 1) * GROUP && k < SLOTS; k++) begin : g_cell
      logic [WIDTH:0] sum;

      assign sum       = {1'b0, value} + {1'b0, entry_n[k]};
      assign better[k] = sum[WIDTH];

      always_ff @(posedge clk)
        if (rst_cells || flush || copy)
          entry_n[k] <= '1;
        else if (insert && better[k]) begin
          if (k > 0 && better[(k > 0) ? k - 1 : 0])
            entry_n[k] <= entry_n[(k > 0) ? k - 1 : 0];
          else
            entry_n[k] <= ~value;
        end

      for (genvar b = 0; b < 2; b++) begin : g_bank
        always_ff @(posedge clk)
          if (load[b])
            shadow[b][k] <= (k + 1 < SLOTS) ? entry_n[(k + 1 < SLOTS) ? k + 1 : k][SLOT_BITS-1:0] : '0;
          else if (shift[b])
            shadow[b][k] <= (k + 1 < SLOTS) ? shadow[b][(k + 1 < SLOTS) ? k + 1 : k] : '0;
      end
    end
  end

  // ==========================================================================
  // Shadow order
  // ==========================================================================
  // The best entry goes straight to the output stage at the copy and the
  // shadow takes the rest. The shadow then shifts into a two-entry output
  // stage on a registered enable, which keeps the consumer's ready off the
  // 1,000-flop enable net. The newest order streams first, and an older
  // one resumes when it is out. A copy into the buffer of the other order
  // drops the rest of that order, a waiting sweep that was overwritten.

  logic [SLOT_BITS:0]   copy_count;
  logic                 copy_one;
  logic                 stage_bank;
  logic                 bank;
  logic                 push_bank;
  logic                 push, take;
  logic [1:0]           held_next;
  logic [1:0][SLOT_BITS:0]   remaining_next;
  logic [1:0]           empty_next;
  logic [1:0]           one_left;
  logic [1:0][SLOT_BITS-1:0] next_rank;
  logic [1:0][INFO_BITS-1:0] bank_info;
  logic [SLOT_BITS-1:0] skid_slot, skid_rank;
  logic [INFO_BITS-1:0] skid_info;
  logic                 skid_last;
  logic                 push_last;

  logic                 other_buffer;

  assign other_buffer    = copy_bank ? bank_info[0][0] : bank_info[1][0];
  assign drop_other      = !empty_bank[!copy_bank] && other_buffer == pending_info[0];
  assign push       = shift_control;
  assign take       = held != 0 && out_ready;
  assign held_next  = copy_stage ? 2'd1 : held + 2'(push) - 2'(take);
  assign push_last  = one_left[push_bank];

  always_comb
    for (int b = 0; b < 2; b++)
      if (copy_stage && int'(stage_bank) == b)
        remaining_next[b] = copy_count - 1'b1;
      else if (copy_issue && drop_other && int'(copy_bank) != b)
        remaining_next[b] = '0;
      else
        remaining_next[b] = remaining[b] - (SLOT_BITS+1)'(push && int'(push_bank) == b);

  // Empty tests of the next counts
  // The stream decision takes them from registered flags of the counts
  // instead of from remaining_next, whose borrow chain and zero test put
  // twelve cells before the group shift enables and missed 90 MHz in place.
  always_comb
    for (int b = 0; b < 2; b++)
      if (copy_stage && int'(stage_bank) == b)
        empty_next[b] = copy_one;
      else if (copy_issue && drop_other && int'(copy_bank) != b)
        empty_next[b] = 1'b1;
      else if (push && int'(push_bank) == b)
        empty_next[b] = one_left[b];
      else
        empty_next[b] = empty_bank[b];

  // The stream follows the bank of the last copy and turns to the other
  // bank once that one is out. It pauses while a copy waits for the output
  // stage, but not while the copy waits for a shadow to empty.
  assign shift_bank_next = copy_stage ? stage_bank
                           : (empty_next[bank] ? !bank : bank);
  assign shift_next      = !copy_wait && !empty_next[shift_bank_next] && held_next != 2'd2;

  always_ff @(posedge clk)
    if (rst) begin
      remaining     <= '0;
      empty_bank    <= '1;
      one_left      <= '0;
      held          <= '0;
      shift_control <= 1'b0;
      copy_stage    <= 1'b0;
      copied        <= 1'b0;
      bank          <= 1'b0;
    end else begin
      copy_stage    <= copy_issue;
      copied        <= copy_stage;
      shift_control <= shift_next;
      remaining     <= remaining_next;
      empty_bank    <= empty_next;
      for (int b = 0; b < 2; b++)
        one_left[b] <= remaining_next[b] == (SLOT_BITS+1)'(1);
      held          <= held_next;
      bank          <= shift_bank_next;
    end

  always_ff @(posedge clk) begin
    push_bank <= shift_bank_next;

    if (copy_issue) begin
      copy_count            <= inserted;
      copy_one              <= inserted == (SLOT_BITS+1)'(1);
      stage_bank            <= copy_bank;
      bank_info[copy_bank]  <= pending_info;
    end

    if (copy_stage) begin
      out_slot              <= entry_n[0][SLOT_BITS-1:0];
      out_rank              <= '0;
      out_last              <= copy_one;
      out_info              <= bank_info[stage_bank];
      next_rank[stage_bank] <= 1;
    end else begin
      if (push)
        next_rank[push_bank] <= next_rank[push_bank] + 1'b1;

      // head and skid registers
      if (take && (held == 2'd2 || !push)) begin
        out_slot  <= skid_slot;
        out_rank  <= skid_rank;
        out_last  <= skid_last;
        out_info  <= skid_info;
      end
      if (push && (held == 2'd0 || (held == 2'd1 && take))) begin
        out_slot  <= shadow[push_bank][0];
        out_rank  <= next_rank[push_bank];
        out_last  <= push_last;
        out_info  <= bank_info[push_bank];
      end else if (push) begin
        skid_slot <= shadow[push_bank][0];
        skid_rank <= next_rank[push_bank];
        skid_last <= push_last;
        skid_info <= bank_info[push_bank];
      end
    end
  end

  assign out_valid = held != 0;

endmodule
