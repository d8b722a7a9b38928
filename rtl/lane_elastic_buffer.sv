module lane_elastic_buffer
  import meltwater_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic [LANE_BITS-1:0] laneq_data,
  input  logic                 laneq_valid,
  output logic                 laneq_ready,

  output logic [LANE_BITS-1:0] lane_data,
  output logic                 lane_valid,
  input  logic                 lane_credit
);

  localparam int CREDIT_BITS = $clog2(CREDIT_LIMIT + 1);

  logic                  accept;
  logic [CREDIT_BITS-1:0] outstanding;
  logic [CREDIT_BITS-1:0] outstanding_next;

  assign accept = laneq_valid & laneq_ready;

  // south-edge input register
  always_ff @(posedge clock) begin
    lane_data <= laneq_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= accept;
    end
  end

  // words held by the partition
  always_comb begin
    outstanding_next = outstanding;
    if (lane_valid && !lane_credit) begin
      outstanding_next = outstanding + 1'b1;
    end else if (!lane_valid && lane_credit) begin
      outstanding_next = outstanding - 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // ready also counts the word in the input register, so that word already holds a credit and
  // leaves on the next edge, and no FIFO is needed behind it. laneq_valid only selects between
  // two compares, to keep the lane input path short
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      laneq_ready <= 1'b0;
    end else if (accept) begin
      laneq_ready <= (outstanding_next < CREDIT_BITS'(CREDIT_LIMIT - 1));
    end else begin
      laneq_ready <= (outstanding_next < CREDIT_BITS'(CREDIT_LIMIT));
    end
  end

endmodule
