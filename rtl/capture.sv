// ----------------------------------------------------------------------------
// capture.sv  Lane deskew calibration, lane alignment and sample words
// ----------------------------------------------------------------------------
// One calibration engine serves the sixteen lanes in turn: a probe multiplexer
// picks the aligned bits of the lane under test for the PRBS-7 self-check and
// for the comparison against lane 0. Each lane passes through a delay of
// lane_sel bits (0 to 15), lane 0 sits at SEL_REF, so offsets of -8 to +7
// bits against lane 0 can be corrected.
//
// rst_por clears the calibration. rst alone clears the datapath and the
// engine but keeps the lane delays, the DELAYF settings and the calibrated
// flag, so capture resumes without training after a clock loss. A
// calibration cut short by rst starts again after its release, unless an
// earlier calibration has passed: the lanes then return to that one.
//
// Every lane is swept and left at the centre of its widest run, also after
// a lane has failed, and each lane's result stays readable on the result
// port until the next calibration starts.

module capture #(
  parameter int CAL_DWELL    = 1024,
  parameter int EYE_MIN_TAPS = sweep_pkg::EYE_MIN_TAPS
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_por,
  input  logic [63:0] raw,
  output logic        delay_loadn,
  output logic [15:0] delay_move,
  output logic [15:0] delay_direction,
  input  logic [15:0] delay_cflag,
  input  logic        cal_start,
  output logic [63:0] words,
  output logic        valid,
  output logic        calibrated,
  output logic        cal_error,
  output logic        cal_fallback,
  input  logic [3:0]  result_lane,
  output logic [3:0]  result_index,
  output logic [31:0] result_word
);

  // Local reset copies
  // The capture sits by its LVDS bank while the reset synchronizers do not,
  // so both resets are taken through a register of their own, one cycle late.
  /* verilator lint_off PROCASSINIT */
  logic rst_local = 1'b1;
  logic por_local = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always_ff @(posedge clk) begin
    rst_local <= rst;
    por_local <= rst_por;
  end

  localparam int         DATA_LANES = 16;
  localparam int         SETTLE     = 15;
  localparam int         LOAD_TIME  = 7;
  localparam int         FILL       = 7;
  localparam logic [6:0] LAST_TAP   = 7'd127;
  localparam logic [3:0] SEL_REF    = 4'd7;
  localparam int         COUNT_BITS = $clog2(CAL_DWELL + SETTLE + 2);

  // ==========================================================================
  // Lane delay
  // ==========================================================================
  // A lane is delayed by lane_sel[1:0] bits inside the cycle and by
  // lane_sel[3:2] whole cycles. Bit 0 of every nibble is the oldest.
  logic [3:0] lane_sel  [DATA_LANES];
  logic [3:0] prev_bits [DATA_LANES];
  logic [3:0] line      [DATA_LANES][4];
  logic [3:0] lane_out  [DATA_LANES];

  always_ff @(posedge clk) begin
    for (int k = 0; k < DATA_LANES; k++) begin
      logic [7:0] window;
      window       = {raw[4*k +: 4], prev_bits[k]};
      prev_bits[k] <= raw[4*k +: 4];
      for (int j = 0; j < 4; j++)
        line[k][0][j] <= window[3'(4 + j) - 3'(lane_sel[k][1:0])];
      for (int c = 1; c < 4; c++)
        line[k][c] <= line[k][c-1];
      lane_out[k] <= line[k][lane_sel[k][3:2]];
    end
  end

  // ==========================================================================
  // Sample words
  // ==========================================================================
  logic                    valid_next;
  logic [$clog2(FILL+1)-1:0] fill;

  assign valid_next = calibrated && fill == FILL[$clog2(FILL+1)-1:0];

  always_ff @(posedge clk) begin
    if (rst_local || !calibrated) fill <= '0;
    else if (!valid_next)   fill <= fill + 1'b1;

    valid <= valid_next;
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < DATA_LANES; k++)
        words[16*i + k] <= valid_next & lane_out[k][i];

    if (rst_local) begin
      valid <= 1'b0;
      words <= '0;
    end
  end

  // ==========================================================================
  // Probe and checks
  // ==========================================================================
  logic [3:0] lane;
  logic [3:0] probe, probe_1, probe_2, probe_ref;
  logic [11:0] history;
  logic       prbs_error, lane_mismatch, lane_active;

  always_ff @(posedge clk) begin
    probe     <= lane_out[lane];
    probe_ref <= lane_out[0];
    probe_1   <= probe;
    probe_2   <= probe_1;
  end

  // x^7 + x^6 + 1: every bit equals the XOR of the bits six and seven before it
  assign history = {probe, probe_1, probe_2};

  always_comb begin
    prbs_error = 1'b0;
    for (int j = 0; j < 4; j++)
      prbs_error |= history[8+j] ^ history[2+j] ^ history[1+j];
  end

  assign lane_mismatch = probe != probe_ref;
  assign lane_active   = probe != 4'b0000;

  // ==========================================================================
  // Calibration engine
  // ==========================================================================
  typedef enum logic [4:0] {
    IDLE, LOAD, SETTLING, DWELL, EYE_STEP, MOVE_UP, CENTRE, MOVE_DOWN,
    NEXT_LANE, ALIGN_WAIT, ALIGN_PICK, ALIGN_STEP, ALIGN_NEXT, FINISH,
    RETURN_LOAD, RETURN_STEP, RETURN_SETTLE, RETURN_END
  } state_t;

  state_t               state;
  logic                 cal_pending;
  logic                 aligning;
  logic [1:0]           pulse;
  logic [COUNT_BITS-1:0] count;
  logic [6:0]           tap, target;
  logic [3:0]           trial_sel;
  logic                 seen_error, seen_active;
  logic [6:0]           run_start, best_start;
  logic [7:0]           run_length, best_length, run_next;
  logic                 run_empty, run_longer;
  logic                 tap_good;
  logic [DATA_LANES-1:0] swept, eye_pass, align_done, aligned;
  logic                 done, all_aligned;

  // Copy of the last passing calibration
  logic                 fallback_valid, return_pending;
  logic                 saved_bank, shown_bank;
  logic [3:0]           saved_sel  [DATA_LANES];
  logic [6:0]           return_tap [DATA_LANES];
  logic [DATA_LANES-1:0] step_due;
  logic [6:0]           step;
  logic [21:0]          run_entry;

  // The verdict of a dwell is registered with its last cycle, so that the
  // steps after it read one flop and not the error and activity terms.
  always_ff @(posedge clk)
    if (state == DWELL && count == COUNT_BITS'(CAL_DWELL - 1))
      tap_good <= !(seen_error || (aligning ? lane_mismatch : prbs_error))
                  && (seen_active || lane_active);

  // The tap count of the line is fixed, so CFLAG carries nothing new here.
  logic unused_cflag;
  assign unused_cflag = ^delay_cflag;

  // The run's next length and its compare with the best are registered
  // every cycle, to keep the add and compare off the best registers' enable,
  // and so is the decode of the lane under test, for the lane delay enables
  // and the last-lane tests. The lengths change only at EYE_STEP, LOAD and
  // NEXT_LANE, and at least SETTLE + CAL_DWELL cycles pass before the next
  // EYE_STEP or NEXT_LANE reads them. The same holds for the trial delay
  // tests and ALIGN_STEP. The lane changes at NEXT_LANE and ALIGN_NEXT, and
  // ALIGN_WAIT gives the decodes their cycle before ALIGN_PICK.
  logic [DATA_LANES-1:0] lane_hot;
  logic [3:0]            trial_next;
  logic                  trial_last;
  logic                  lane_passed;

  always_ff @(posedge clk) begin
    run_next    <= run_length + 1'b1;
    run_empty   <= run_length == 8'd0;
    run_longer  <= run_length + 8'd1 > best_length;
    trial_next  <= trial_sel + 1'b1;
    trial_last  <= trial_sel == 4'd15;
    all_aligned <= &aligned;
    lane_passed <= eye_pass[lane];
    for (int k = 0; k < DATA_LANES; k++)
      lane_hot[k] <= lane == 4'(k);
  end

  // Lane delays
  logic       sel_reset, sel_write;
  logic [3:0] sel_value;

  assign sel_reset = por_local || (state == IDLE && cal_pending);
  assign sel_write = (state == ALIGN_PICK && lane_passed) || (state == ALIGN_STEP && !tap_good);
  assign sel_value = state == ALIGN_PICK ? 4'd0 : trial_last ? SEL_REF : trial_next;

  always_ff @(posedge clk)
    for (int k = 0; k < DATA_LANES; k++)
      if (sel_reset)                     lane_sel[k] <= SEL_REF;
      else if (state == RETURN_LOAD)     lane_sel[k] <= saved_sel[k];
      else if (sel_write && lane_hot[k]) lane_sel[k] <= sel_value;

  // Taps of the copy, shifted in from lane_run, and the slot compare one
  // slot ahead of its MOVE
  always_ff @(posedge clk) begin
    if (state == RETURN_LOAD) begin
      for (int k = 0; k < DATA_LANES - 1; k++) return_tap[k] <= return_tap[k+1];
      return_tap[DATA_LANES-1] <= run_entry[6:0];
    end
    for (int k = 0; k < DATA_LANES; k++)
      step_due[k] <= return_tap[k] > step;
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (cal_pending) begin
          state           <= LOAD;
          count           <= '0;
          delay_loadn     <= 1'b0;
          delay_direction <= '0;
          lane            <= '0;
          aligning        <= 1'b0;
          swept           <= '0;
          eye_pass        <= '0;
          align_done      <= '0;
          aligned         <= '0;
          done            <= 1'b0;
          shown_bank      <= !saved_bank;
        end else if (return_pending) begin
          state           <= RETURN_LOAD;
          count           <= '0;
          delay_loadn     <= 1'b0;
          delay_direction <= '0;
          swept           <= '0;
          eye_pass        <= '0;
          align_done      <= '0;
          aligned         <= '0;
          done            <= 1'b0;
        end
      end

      // all lines back to tap 0
      LOAD: begin
        count <= count + 1'b1;
        if (count == COUNT_BITS'(LOAD_TIME)) begin
          delay_loadn <= 1'b1;
          tap         <= '0;
          run_length  <= '0;
          best_length <= '0;
          count       <= '0;
          state       <= SETTLING;
        end
      end

      SETTLING: begin
        count <= count + 1'b1;
        if (count == COUNT_BITS'(SETTLE)) begin
          count       <= '0;
          seen_error  <= 1'b0;
          seen_active <= 1'b0;
          state       <= DWELL;
        end
      end

      DWELL: begin
        count <= count + 1'b1;
        if (aligning) seen_error <= seen_error | lane_mismatch;
        else          seen_error <= seen_error | prbs_error;
        seen_active <= seen_active | lane_active;
        if (count == COUNT_BITS'(CAL_DWELL - 1)) begin
          count <= '0;
          if (aligning) state <= ALIGN_STEP;
          else          state <= EYE_STEP;
        end
      end

      // widest error-free run of taps
      EYE_STEP: begin
        if (tap_good) begin
          run_length <= run_next;
          if (run_empty) run_start <= tap;
          if (run_longer) begin
            best_length <= run_next;
            best_start  <= run_empty ? tap : run_start;
          end
        end else begin
          run_length <= '0;
        end
        if (tap == LAST_TAP) state <= CENTRE;
        else                 state <= MOVE_UP;
      end

      // one tap per pulse, taken at the falling edge of MOVE
      MOVE_UP: begin
        pulse <= pulse + 1'b1;
        if (pulse == 2'd0) delay_move[lane] <= 1'b1;
        if (pulse == 2'd1) delay_move       <= '0;
        if (pulse == 2'd2) begin
          pulse <= '0;
          tap   <= tap + 1'b1;
          state <= SETTLING;
        end
      end

      // a lane without a good tap goes back to tap 0
      CENTRE: begin
        target             <= best_start + 7'(best_length >> 1);
        delay_direction    <= '1;
        state              <= MOVE_DOWN;
        if (best_length == 8'd0) target <= '0;
      end

      MOVE_DOWN: begin
        pulse <= pulse + 1'b1;
        if (pulse == 2'd0) begin
          if (tap == target) begin
            pulse           <= '0;
            delay_direction <= '0;
            state           <= NEXT_LANE;
          end else begin
            delay_move[lane] <= 1'b1;
          end
        end
        if (pulse == 2'd1) delay_move <= '0;
        if (pulse == 2'd2) begin
          pulse <= '0;
          tap   <= tap - 1'b1;
        end
      end

      NEXT_LANE: begin
        tap         <= '0;
        run_length  <= '0;
        best_length <= '0;
        count       <= '0;
        for (int k = 0; k < DATA_LANES; k++)
          if (lane_hot[k]) begin
            swept[k]    <= 1'b1;
            eye_pass[k] <= best_length >= 8'(EYE_MIN_TAPS);
          end
        if (!lane_hot[15]) begin
          lane  <= lane + 1'b1;
          state <= SETTLING;
        end else if (eye_pass[0]) begin
          aligning      <= 1'b1;
          aligned[0]    <= 1'b1;
          align_done[0] <= 1'b1;
          lane          <= 4'd1;
          state         <= ALIGN_WAIT;
        end else begin
          state <= FINISH;
        end
      end

      // first lane delay at which the lane matches lane 0, lanes whose eye
      // failed are skipped
      ALIGN_WAIT: state <= ALIGN_PICK;

      ALIGN_PICK: begin
        if (lane_passed) begin
          trial_sel <= '0;
          count     <= '0;
          state     <= SETTLING;
        end else begin
          state <= ALIGN_NEXT;
        end
      end

      ALIGN_STEP: begin
        count <= '0;
        if (tap_good) begin
          state <= ALIGN_NEXT;
          for (int k = 0; k < DATA_LANES; k++)
            if (lane_hot[k]) begin
              aligned[k]    <= 1'b1;
              align_done[k] <= 1'b1;
            end
        end else if (trial_last) begin
          state <= ALIGN_NEXT;
          for (int k = 0; k < DATA_LANES; k++)
            if (lane_hot[k]) align_done[k] <= 1'b1;
        end else begin
          state     <= SETTLING;
          trial_sel <= trial_next;
        end
      end

      ALIGN_NEXT: begin
        if (lane_hot[15]) begin
          state <= FINISH;
        end else begin
          lane  <= lane + 1'b1;
          state <= ALIGN_WAIT;
        end
      end

      FINISH: begin
        calibrated  <= all_aligned;
        cal_error   <= !all_aligned;
        done        <= 1'b1;
        cal_pending <= 1'b0;
        state       <= IDLE;
        if (all_aligned) begin
          fallback_valid <= 1'b1;
          saved_bank     <= !saved_bank;
          for (int k = 0; k < DATA_LANES; k++) saved_sel[k] <= lane_sel[k];
        end
      end

      // Return to the copy: taps read one lane per cycle while LOADN is low
      RETURN_LOAD: begin
        count <= count + 1'b1;
        if (count == COUNT_BITS'(DATA_LANES - 1)) begin
          delay_loadn <= 1'b1;
          count       <= '0;
          pulse       <= '0;
          step        <= '0;
          state       <= RETURN_STEP;
        end
      end

      // Slot 0 leaves LOADN high for three cycles before the first MOVE.
      // In every later slot all lanes still short of their tap step together.
      RETURN_STEP: begin
        pulse <= pulse + 1'b1;
        if (pulse == 2'd0) delay_move <= '0;
        if (pulse == 2'd2) begin
          pulse      <= '0;
          step       <= step + 1'b1;
          delay_move <= step_due;
          if (step == LAST_TAP) state <= RETURN_SETTLE;
        end
      end

      RETURN_SETTLE: begin
        count <= count + 1'b1;
        if (count == COUNT_BITS'(SETTLE)) begin
          count <= '0;
          state <= RETURN_END;
        end
      end

      RETURN_END: begin
        calibrated     <= 1'b1;
        swept          <= '1;
        eye_pass       <= '1;
        align_done     <= '1;
        aligned        <= '1;
        done           <= 1'b1;
        shown_bank     <= saved_bank;
        return_pending <= 1'b0;
        state          <= IDLE;
      end

      default: state <= IDLE;
    endcase

    // A request can land inside a DELAYF step, so the step ends here too.
    // LOAD then returns every line to tap 0, also after a last MOVE fall.
    if (cal_start && !rst_local) begin
      cal_pending    <= 1'b1;
      calibrated     <= 1'b0;
      cal_error      <= 1'b0;
      cal_fallback   <= 1'b0;
      return_pending <= 1'b0;
      state          <= IDLE;
      delay_move     <= '0;
      pulse          <= '0;
    end

    // A reset in FINISH lets the calibration end with its own result
    if (rst_local && cal_pending && fallback_valid && state != FINISH) begin
      cal_pending    <= 1'b0;
      return_pending <= 1'b1;
      cal_fallback   <= 1'b1;
    end

    // rst keeps the result and any pending request
    if (rst_local || por_local) begin
      state           <= IDLE;
      count           <= '0;
      delay_loadn     <= 1'b1;
      delay_move      <= '0;
      delay_direction <= '0;
      lane            <= '0;
      aligning        <= 1'b0;
      pulse           <= '0;
    end

    if (por_local) begin
      cal_pending    <= 1'b1;
      calibrated     <= 1'b0;
      cal_error      <= 1'b0;
      cal_fallback   <= 1'b0;
      fallback_valid <= 1'b0;
      return_pending <= 1'b0;
      saved_bank     <= 1'b0;
      shown_bank     <= 1'b1;
      swept       <= '0;
      eye_pass    <= '0;
      align_done  <= '0;
      aligned     <= '0;
      done        <= 1'b0;
    end
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================
  // Run and tap of each lane, written as the lane leaves its sweep at its
  // tap. The flags above say which entries belong to this calibration.
  // best_start keeps the last lane's value when no tap was good, because a
  // reset of it would add terms to its enable, a path near the clk_a limit.
  // Two banks: a calibration writes the one that does not hold the copy.
  logic [21:0] lane_run [2*DATA_LANES];
  logic [6:0]  run_first;
  logic [4:0]  run_address;

  assign run_first = best_length == 8'd0 ? 7'd0 : best_start;

  always_ff @(posedge clk)
    if (state == NEXT_LANE)
      lane_run[{!saved_bank, lane}] <= {best_length, run_first, target};

  // Result port, one lane per cycle
  // The host port sits across the die, so the lane number and the word each
  // pass a register with no logic behind it on their way, and the selects
  // stay beside the lane flags.
  logic [3:0]  read_lane, read_index;
  logic [21:0] run_read;
  logic [3:0]  delay_read;
  logic [31:0] read_word;

  // The return takes the read port for its load, while every flag is clear
  assign run_address = state == RETURN_LOAD ? {saved_bank, count[3:0]} : {shown_bank, read_lane};
  assign run_entry   = lane_run[run_address];
  assign run_read    = swept[read_lane] ? run_entry : '0;
  assign delay_read  = (align_done[read_lane] || done) ? lane_sel[read_lane] : '0;

  always_ff @(posedge clk) begin
    read_lane    <= result_lane;
    read_index   <= read_lane;
    read_word    <= {done, align_done[read_lane], swept[read_lane], aligned[read_lane],
                     delay_read, run_read[21:14], 1'b0, run_read[13:7], eye_pass[read_lane],
                     run_read[6:0]};
    result_index <= read_index;
    result_word  <= read_word;
  end

endmodule
