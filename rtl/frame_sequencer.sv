module frame_sequencer
  import meltwater_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset_n,

  input  logic [3:0]                       start,
  input  logic [2:0]                       config_rice_k,
  input  logic [15:0]                      config_frames,

  input  logic                             tap_request,
  output logic                             tap_acknowledge,

  output logic [PARTITIONS-1:0]            cmd_valid,
  output logic [PARTITIONS-1:0][2:0]       cmd_op,
  output logic [PARTITIONS-1:0][2:0]       cfg_rice_k,
  output logic [PARTITIONS-1:0][15:0]      cfg_frames,
  input  logic [PARTITIONS-1:0]            partition_done,
  input  logic [PARTITIONS-1:0]            partition_frame,
  input  logic [PARTITIONS-1:0]            partition_overrun,
  input  logic                             frame_sent,

  output logic                             busy,
  output logic [2:0]                       operation,
  output logic [15:0]                      frames_summed,
  output logic [PARTITIONS-1:0]            overrun,
  output logic                             bist_done,

  output logic                             cause_request,
  output logic [5:0]                       cause,
  input  logic                             cause_acknowledge
);

  localparam int CAUSE_RUN = 0;
  localparam int CAUSE_READOUT = 1;
  localparam int CAUSE_CLEAR = 2;
  localparam int CAUSE_BIST = 3;
  localparam int CAUSE_OVERRUN = 4;
  localparam int CAUSE_REFUSED = 5;

  logic                             tap_request_sync;
  logic                             tap_stale;
  logic                             tap_start;
  logic [3:0]                       request;
  logic                             single;
  logic                             issue;
  logic                             refused;
  logic [2:0]                       issue_op;
  logic                             issue_valid_q;
  logic [2:0]                       issue_op_q;
  logic [PARTITIONS-1:0]            done_q;
  logic [PARTITIONS-1:0]            frame_q;
  logic                             sent_q;
  logic [PARTITIONS:0]              done_mask;
  logic                             finish;
  logic [PARTITIONS-1:0][15:0]      frame_count;
  logic                             all_ahead;
  logic [5:0]                       event_now;
  logic [5:0]                       pending;
  logic                             cause_acknowledge_sync;

  // TAP start handshake
  // the request synchronizer has no reset, so that a request left up across a core reset is seen
  // as stale and acknowledged without starting anything
  bit_sync u_tap_request_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(tap_request),
    .data_out(tap_request_sync)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_acknowledge <= 1'b0;
      tap_stale <= 1'b1;
    end else if (!tap_request_sync) begin
      tap_acknowledge <= 1'b0;
      tap_stale <= 1'b0;
    end else begin
      tap_acknowledge <= 1'b1;
    end
  end

  assign tap_start = tap_request_sync & ~tap_acknowledge & ~tap_stale;

  // start arbitration
  // equal starts in one cycle merge, so a register and a TAP BIST start give one BIST, and
  // different starts in one cycle are all refused
  assign request = start | {tap_start, 3'b000};
  assign single = (request != 4'b0000) && ((request & (request - 4'd1)) == 4'b0000);
  assign issue = single && !busy;
  assign refused = (request != 4'b0000) && (busy || !single);

  always_comb begin
    issue_op = OP_BIST;
    if (request[0]) begin
      issue_op = OP_RUN;
    end else if (request[1]) begin
      issue_op = OP_READOUT;
    end else if (request[2]) begin
      issue_op = OP_CLEAR;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid_q <= 1'b0;
      issue_op_q <= OP_NONE;
    end else begin
      issue_valid_q <= issue;
      issue_op_q <= issue_op;
    end
  end

  // command and configuration, one register at each partition
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cmd_valid <= '0;
      cmd_op <= '0;
    end else begin
      for (int q = 0; q < PARTITIONS; q++) begin
        cmd_valid[q] <= issue_valid_q;
        cmd_op[q] <= issue_op_q;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int q = 0; q < PARTITIONS; q++) begin
      cfg_rice_k[q] <= config_rice_k;
      cfg_frames[q] <= config_frames;
    end
  end

  // partition status inputs
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done_q <= '0;
      frame_q <= '0;
      overrun <= '0;
      sent_q <= 1'b0;
    end else begin
      done_q <= partition_done;
      frame_q <= partition_frame;
      overrun <= partition_overrun;
      sent_q <= frame_sent;
    end
  end

  // operation in progress
  // a readout also waits for its last beat to leave the port, a few cycles after the last
  // partition's done
  assign finish = busy && (&done_mask);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      operation <= OP_NONE;
      done_mask <= '0;
    end else if (issue) begin
      busy <= 1'b1;
      operation <= issue_op;
      done_mask <= {issue_op != OP_READOUT, {PARTITIONS{1'b0}}};
    end else if (finish) begin
      busy <= 1'b0;
      operation <= OP_NONE;
    end else begin
      done_mask <= done_mask | {sent_q, done_q};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
    end else if (finish && operation == OP_BIST) begin
      bist_done <= 1'b1;
    end
  end

  // frames summed in the run
  // no partition count is below the sum, so the sum steps on whenever all of them differ from
  // it, which needs only equality compares
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= '0;
      frames_summed <= '0;
    end else if (issue_valid_q && issue_op_q == OP_RUN) begin
      frame_count <= '0;
      frames_summed <= '0;
    end else begin
      for (int q = 0; q < PARTITIONS; q++) begin
        if (frame_q[q]) begin
          frame_count[q] <= frame_count[q] + 16'd1;
        end
      end
      if (all_ahead) begin
        frames_summed <= frames_summed + 16'd1;
      end
    end
  end

  always_comb begin
    all_ahead = 1'b1;
    for (int q = 0; q < PARTITIONS; q++) begin
      if (frame_count[q] == frames_summed) begin
        all_ahead = 1'b0;
      end
    end
  end

  // interrupt causes
  always_comb begin
    event_now = '0;
    event_now[CAUSE_RUN] = finish && (operation == OP_RUN);
    event_now[CAUSE_READOUT] = finish && (operation == OP_READOUT);
    event_now[CAUSE_CLEAR] = finish && (operation == OP_CLEAR);
    event_now[CAUSE_BIST] = finish && (operation == OP_BIST);
    event_now[CAUSE_OVERRUN] = |(partition_overrun & ~overrun);
    event_now[CAUSE_REFUSED] = refused;
  end

  // cause handshake to the fabric domain, the vector held while the request is up
  bit_sync u_cause_acknowledge_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(cause_acknowledge),
    .data_out(cause_acknowledge_sync)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= '0;
      cause <= '0;
      cause_request <= 1'b0;
    end else if (!cause_request && !cause_acknowledge_sync && (pending | event_now) != '0) begin
      cause <= pending | event_now;
      pending <= '0;
      cause_request <= 1'b1;
    end else begin
      pending <= pending | event_now;
      if (cause_acknowledge_sync) begin
        cause_request <= 1'b0;
      end
    end
  end

endmodule
