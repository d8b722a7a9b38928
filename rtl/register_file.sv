module register_file
  import meltwater_pkg::*;
(
  input  logic                                     clock,
  input  logic                                     reset_n,

  input  logic                                     request,
  input  logic [4:0]                               request_index,
  input  logic                                     request_write,
  input  logic [31:0]                              request_data,
  output logic                                     request_seen,
  output logic                                     acknowledge,
  output logic                                     acknowledge_error,
  output logic [31:0]                              read_data,

  output logic [3:0]                               start,
  output logic [2:0]                               config_rice_k,
  output logic [15:0]                              config_frames,

  input  logic                                     busy,
  input  logic [2:0]                               operation,
  input  logic [15:0]                              frames_summed,
  input  logic [PARTITIONS-1:0]                    overrun,
  input  logic                                     bist_done,
  input  logic [PARTITIONS*BANKS-1:0]              bist_fail,
  input  logic [PARTITIONS*BANKS-1:0][BANK_WORD_BITS-1:0] bist_address
);

  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_CONTROL = 5'd1;
  localparam logic [4:0] INDEX_CONFIG = 5'd2;
  localparam logic [4:0] INDEX_STATUS = 5'd3;
  localparam logic [4:0] INDEX_BIST_RESULT = 5'd6;
  localparam logic [31:0] ID_VALUE = 32'h4D57_0100;

  logic        request_sync;
  logic [2:0]  quiet;
  logic        stale;
  logic        take;
  logic        perform;
  logic [31:0] read_value;

  bit_sync u_request_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(request),
    .data_out(request_sync)
  );

  // answer side of the handshake
  // request_seen and acknowledge_error have no reset, so that a request is answered while the core
  // is held in reset. request_seen also tells the fabric side that a dropped request has been seen
  always_ff @(posedge clock) begin
    request_seen <= request_sync;
  end

  assign take = request_sync & ~request_seen;

  // the fabric side can raise a request up to three of its cycles after this reset is asserted,
  // before it sees the reset, and after a short reset that request reaches the core only once the
  // reset is over. every new request is refused for seven cycles after the release, so that it is
  // answered with an error and never performed
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      quiet <= 3'd7;
    end else if (quiet != 3'd0) begin
      quiet <= quiet - 3'd1;
    end
  end

  assign stale = (quiet != 3'd0);
  assign perform = take & ~stale;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync & (acknowledge | perform);
    end
  end

  // error answer, also for a request performed before a reset that has since undone it
  always_ff @(posedge clock) begin
    acknowledge_error <= request_sync & (acknowledge_error | stale);
  end

  // reads
  always_comb begin
    read_value = '0;
    if (request_index[4]) begin
      read_value[BANK_WORD_BITS-1:0] = bist_address[request_index[3:0]];
    end else begin
      case (request_index)
        INDEX_ID: read_value = ID_VALUE;
        INDEX_CONFIG: read_value = {config_frames, 13'd0, config_rice_k};
        INDEX_STATUS: read_value = {frames_summed, 4'd0, overrun, 4'd0, operation, busy};
        INDEX_BIST_RESULT: read_value = {15'd0, bist_done, bist_fail};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (perform && !request_write) begin
      read_data <= read_value;
    end
  end

  // writes
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      config_rice_k <= '0;
      config_frames <= '0;
    end else if (perform && request_write && request_index == INDEX_CONFIG) begin
      config_rice_k <= request_data[2:0];
      config_frames <= request_data[31:16];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start <= '0;
    end else if (perform && request_write && request_index == INDEX_CONTROL) begin
      start <= request_data[3:0];
    end else begin
      start <= '0;
    end
  end

endmodule
