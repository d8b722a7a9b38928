module register_file
  import meltwater_pkg::*;
(
  input  logic                                     clock,
  input  logic                                     reset_n,

  input  logic                                     request,
  input  logic [4:0]                               request_index,
  input  logic                                     request_write,
  input  logic [31:0]                              request_data,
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
  logic        stale;
  logic        perform;
  logic [31:0] read_value;

  // the request synchronizer has no reset, so that a request left up across a core reset is
  // answered with an error and never performed
  bit_sync u_request_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(request),
    .data_out(request_sync)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
      stale <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
      stale <= 1'b0;
    end else if (!acknowledge) begin
      acknowledge <= 1'b1;
    end
  end

  // the answer has no reset, because a core reset drops the acknowledge at once but the fabric
  // side sees that two of its edges later and may take the answer in between
  always_ff @(posedge clock) begin
    if (request_sync && !acknowledge) begin
      acknowledge_error <= stale;
    end
  end

  assign perform = request_sync & ~acknowledge & ~stale;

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
