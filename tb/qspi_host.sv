// ----------------------------------------------------------------------------
// qspi_host.sv  Quad-SPI host model for tb_top
// ----------------------------------------------------------------------------
// The host samples IO just before it raises SCK, so it takes the nibble that
// the target launched at the previous rising edge.

`timescale 1ps/1fs

module qspi_host (
  output logic       sck,
  output logic       cs_n,
  inout  wire  [3:0] io,
  input  logic       irq,
  input  logic       bus_reset,
  input  logic       published,
  input  logic       host_buffer,
  output logic       idle
);

  localparam int  MAX_PAUSES    = 8;
  localparam real OUTPUT_DELAY  = 2000.0;    // host IO change after the SCK fall
  localparam real RELEASE_CHECK = 10000.0;   // target IO released after CS_n rise

  localparam int KIND_READ  = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_OTHER = 2;
  localparam int KIND_WAIT  = 3;

  localparam int ON_TIME    = 0;
  localparam int ON_AFTER   = 1;
  localparam int ON_IRQ     = 2;
  localparam int ON_RELEASE = 3;

  localparam logic [7:0] CMD_READ  = 8'hEB;
  localparam logic [7:0] CMD_WRITE = 8'h38;
  localparam logic [7:0] READY     = 8'hA5;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic [3:0] drive_value  = '0;
  logic [3:0] drive_enable = '0;

  for (genvar line = 0; line < 4; line++) begin : g_io
    assign io[line] = drive_enable[line] ? drive_value[line] : 1'bz;
  end

  initial begin
    sck  = 1'b0;
    cs_n = 1'b1;
    idle = 1'b0;
  end

  // ==========================================================================
  // Operation
  // ==========================================================================
  typedef struct {
    int          id;
    int          trigger;
    real         trigger_ps;
    real         timeout_ps;
    int          kind;
    logic [23:0] address;
    int          count;
    logic [31:0] data;
    int          cut;
    real         tail_ps;
    real         cs_high_ps;
    int          release_edge;
    real         period_ps;
    int          retries;
    int          pauses;
    int          pause_edge [MAX_PAUSES];
    real         pause_ps   [MAX_PAUSES];
  } operation_t;

  string dir;
  int    log_fd;

  function automatic void error(input operation_t op, input int attempt, input string text);
    $fwrite(log_fd, "error %0d %0d %0.3f %s\n", op.id, attempt, $realtime, text);
  endfunction

  // Nibble the host drives for rising edge n, and which lines it drives
  function automatic logic [3:0] host_nibble(input operation_t op, input int n,
                                             output logic [3:0] enable);
    logic [7:0] command;
    int         shift;
    command = (op.kind == KIND_READ) ? CMD_READ : (op.kind == KIND_WRITE) ? CMD_WRITE : op.data[7:0];
    enable = 4'b0000;
    if (n >= 1 && n <= 8) begin
      enable = 4'b0001;
      return {3'b000, command[8 - n]};
    end
    if (n >= 9 && n <= 14) begin
      enable = 4'b1111;
      shift  = 20 - 4 * (n - 9);
      return op.address[shift +: 4];
    end
    if (op.kind == KIND_WRITE && n >= 15 && n <= 22) begin
      // Bytes in address order, high nibble first
      enable = 4'b1111;
      shift  = 8 * ((n - 15) / 2) + (((n - 15) % 2 == 0) ? 4 : 0);
      return op.data[shift +: 4];
    end
    if (op.kind == KIND_READ && n >= 15 && n <= op.release_edge) begin
      enable = 4'b1111;
      return 4'hF;
    end
    return 4'b0000;
  endfunction

  function automatic int transfer_edges(input operation_t op);
    int edges;
    case (op.kind)
      KIND_READ:  edges = 26 + 2 * op.count;
      KIND_WRITE: edges = 22 + op.count;
      KIND_OTHER: edges = 14 + op.count;
      default:    edges = 0;
    endcase
    if (op.cut >= 0 && op.cut < edges) edges = op.cut;
    return edges;
  endfunction

  // ==========================================================================
  // One transfer
  // ==========================================================================
  task automatic transfer(input operation_t op, input int attempt, output logic [7:0] ready);
    int         edges;
    real        half;
    logic [3:0] sample;
    logic [3:0] high_nibble;
    logic [3:0] enable;
    logic [3:0] value;
    real        address_done;
    real        last_rise;
    int         byte_count;

    half         = op.period_ps / 2.0;
    edges        = transfer_edges(op);
    ready        = 8'h00;
    address_done = -1.0;
    last_rise    = -1.0;
    byte_count   = 0;

    $fwrite(log_fd, "start %0d %0d %0.3f\n", op.id, attempt, $realtime);
    // IO never changes in the same time step as CS_n, because Verilator then
    // misses the change on the resolved net when the target reacts to CS_n.
    cs_n = 1'b0;
    #(OUTPUT_DELAY);
    value = host_nibble(op, 1, enable);
    drive_value  = value;
    drive_enable = enable;
    #(half - OUTPUT_DELAY);

    for (int n = 1; n <= edges; n++) begin
      sample = io;

      // Host's own lines must read back as driven
      if ((sample & drive_enable) != (drive_value & drive_enable))
        error(op, attempt, $sformatf("edge %0d IO %b against host drive %b enable %b", n,
                                     sample, drive_value, drive_enable));

      // Lines that neither side drives read the pull-ups
      if (!(op.kind == KIND_READ && n >= 25) && (sample | drive_enable) !== 4'hF)
        error(op, attempt, $sformatf("edge %0d IO %b driven by the target (host enable %b)", n,
                                     sample, drive_enable));

      if (op.kind == KIND_READ && n >= 25) begin
        if (n % 2 == 1) high_nibble = sample;
        else if (n == 26) begin
          ready = {high_nibble, sample};
          $fwrite(log_fd, "ready %0d %0d %02h %0.3f\n", op.id, attempt, ready, $realtime);
          // Not ready: eight data bytes to check that they read zero, then repeat
          if (ready != READY && edges > 26 + 16) edges = 26 + 16;
        end else begin
          $fwrite(log_fd, "byte %0d %0d %0d %02h %0.3f\n", op.id, attempt, byte_count,
                  {high_nibble, sample}, $realtime);
          byte_count++;
        end
        if (n == edges && n % 2 == 1 && n > 26)
          $fwrite(log_fd, "nibble %0d %0d %0d %01h %0.3f\n", op.id, attempt, byte_count,
                  sample, $realtime);
      end
      if (n == 14) address_done = $realtime;

      sck = 1'b1;
      last_rise = $realtime;
      if (n == edges) break;
      #(half);
      sck = 1'b0;

      for (int k = 0; k < op.pauses; k++)
        if (op.pause_edge[k] == n) #(op.pause_ps[k]);

      #(OUTPUT_DELAY);
      value = host_nibble(op, n + 1, enable);
      drive_value  = value;
      drive_enable = enable;
      #(half - OUTPUT_DELAY);
    end

    // Last rise to CS_n rise, with SCK falling at half a period at the latest
    if (op.tail_ps < half) begin
      #(op.tail_ps);
      cs_n = 1'b1;
      #(half - op.tail_ps);
      sck = 1'b0;
    end else begin
      #(half);
      sck = 1'b0;
      #(op.tail_ps - half);
      cs_n = 1'b1;
    end
    $fwrite(log_fd, "end %0d %0d %0.3f %0d %0.3f %0.3f\n", op.id, attempt, $realtime, edges,
            address_done, last_rise);
    #(OUTPUT_DELAY);
    drive_enable = 4'b0000;

    #(RELEASE_CHECK - OUTPUT_DELAY);
    if (io !== 4'hF)
      error(op, attempt, $sformatf("IO %b still driven %0.1f ns after CS_n rise", io,
                                   RELEASE_CHECK / 1000.0));
    if (op.cs_high_ps > RELEASE_CHECK) #(op.cs_high_ps - RELEASE_CHECK);
    $fflush(log_fd);
  endtask

  // ==========================================================================
  // Triggers
  // ==========================================================================
  // A module variable, because a fork may not write a task's output
  bit timed_out;

  task automatic wait_trigger(input operation_t op);
    timed_out = 1'b0;
    case (op.trigger)
      ON_TIME:
        if (op.trigger_ps > $realtime) #(op.trigger_ps - $realtime);
      ON_AFTER:
        #(op.trigger_ps);
      ON_IRQ, ON_RELEASE: begin
        fork
          begin
            if (op.trigger == ON_IRQ) begin
              if (!irq) @(posedge irq);
            end else begin
              if (!bus_reset) @(posedge bus_reset);
              @(negedge bus_reset);
            end
          end
          begin
            #(op.timeout_ps);
            timed_out = 1'b1;
          end
        join_any
        disable fork;
        if (!timed_out) #(op.trigger_ps);
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic play(input int fd);
    operation_t op;
    int         rc;
    logic [7:0] ready;

    forever begin
      rc = $fscanf(fd, "%d %d %f %f %d %h %d %h %d %f %f %d %f %d %d", op.id, op.trigger,
                   op.trigger_ps, op.timeout_ps, op.kind, op.address, op.count, op.data, op.cut,
                   op.tail_ps, op.cs_high_ps, op.release_edge, op.period_ps, op.retries,
                   op.pauses);
      if (rc != 15) break;
      if (op.pauses > MAX_PAUSES) $fatal(1, "host operation %0d: more than %0d pauses", op.id,
                                         MAX_PAUSES);
      for (int k = 0; k < op.pauses; k++)
        rc = $fscanf(fd, "%d %f", op.pause_edge[k], op.pause_ps[k]);

      wait_trigger(op);
      if (timed_out) begin
        $fwrite(log_fd, "timeout %0d %0.3f\n", op.id, $realtime);
        continue;
      end
      if (op.kind == KIND_WAIT) begin
        $fwrite(log_fd, "wait %0d %0.3f\n", op.id, $realtime);
        continue;
      end
      for (int attempt = 0; attempt <= op.retries; attempt++) begin
        transfer(op, attempt, ready);
        if (op.kind != KIND_READ || ready == READY || op.cut >= 0 && op.cut < 26) break;
      end
    end
  endtask

  initial begin
    int fd;
    if (!$value$plusargs("scenario=%s", dir)) $fatal(1, "no +scenario=<folder>");
    log_fd = $fopen({dir, "/log/host.txt"}, "w");
    if (log_fd == 0) $fatal(1, "cannot create %s/log/host.txt", dir);
    fd = $fopen({dir, "/stim/host.txt"}, "r");
    if (fd != 0) begin
      play(fd);
      $fclose(fd);
    end
    $fwrite(log_fd, "done %0.3f\n", $realtime);
    $fflush(log_fd);
    idle = 1'b1;
  end

  // ==========================================================================
  // Pins and state seen by the host
  // ==========================================================================
  always @(irq)
    if (log_fd != 0) $fwrite(log_fd, "irq %0d %0.3f\n", irq, $realtime);

  always @(posedge published)
    if (log_fd != 0) $fwrite(log_fd, "publish %0.3f\n", $realtime);

  always @(host_buffer)
    if (log_fd != 0) $fwrite(log_fd, "host_buffer %0d %0.3f\n", host_buffer, $realtime);

  final
    if (log_fd != 0) $fflush(log_fd);

endmodule
