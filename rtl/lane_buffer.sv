module lane_buffer
  import meltwater_pkg::*;
(
  input  logic clock,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [LANE_BITS-1:0] lane_data,
  input  logic lane_valid,
  output logic lane_credit,
  input  logic window_ahead,
  input  logic word_done,
  output logic [WINDOW_BITS-1:0] window,
  output logic [WINDOW_COUNT_BITS-1:0] window_bits
);

  localparam int DEPTH = CREDIT_LIMIT;
  localparam int HELD_BITS = $clog2(DEPTH + 1);

  logic [LANE_BITS-1:0] input_data;
  logic input_valid;
  logic [LANE_BITS-1:0] store [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [HELD_BITS-1:0] held;
  logic [DEPTH-1:0] low_select;
  logic [DEPTH-1:0] high_select;
  logic low_from_store;
  logic high_from_store;
  logic low_from_input;
  logic high_from_input;
  logic [LANE_BITS-1:0] low_word;
  logic [LANE_BITS-1:0] high_word;

  // input register at the pins
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  always_ff @(posedge clock) begin
    input_data <= lane_data;
  end

  // word store
  for (genvar i = 0; i < DEPTH; i++) begin : store_word
    logic write_enable;
    logic write_clock;
    logic [LANE_BITS-1:0] word;

    assign write_enable = input_valid && write_select[i];

    clock_gate u_write_gate (.clock(clock), .enable(write_enable), .scan_enable(scan_en), .gated_clock(write_clock));

    always_ff @(posedge write_clock) begin
      word <= input_data;
    end

    assign store[i] = word;
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      held <= '0;
      lane_credit <= 1'b0;
    end else begin
      if (input_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (word_done) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      held <= held + HELD_BITS'(input_valid) - HELD_BITS'(word_done);
      lane_credit <= word_done;
    end
  end

  // window words
  // the held words come first in age order, then the word in the input register
  always_comb begin
    if (window_ahead) begin
      low_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      high_select = {read_select[DEPTH-3:0], read_select[DEPTH-1:DEPTH-2]};
      low_from_store = held > HELD_BITS'(1);
      high_from_store = held > HELD_BITS'(2);
      low_from_input = input_valid && held == HELD_BITS'(1);
      high_from_input = input_valid && held == HELD_BITS'(2);
    end else begin
      low_select = read_select;
      high_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      low_from_store = held > HELD_BITS'(0);
      high_from_store = held > HELD_BITS'(1);
      low_from_input = input_valid && held == HELD_BITS'(0);
      high_from_input = input_valid && held == HELD_BITS'(1);
    end
  end

  always_comb begin
    low_word = {LANE_BITS{low_from_input}} & input_data;
    high_word = {LANE_BITS{high_from_input}} & input_data;
    for (int i = 0; i < DEPTH; i++) begin
      low_word = low_word | ({LANE_BITS{low_from_store && low_select[i]}} & store[i]);
      high_word = high_word | ({LANE_BITS{high_from_store && high_select[i]}} & store[i]);
    end
  end

  assign window = {high_word, low_word};

  always_comb begin
    if (!(low_from_store || low_from_input)) begin
      window_bits = '0;
    end else if (!(high_from_store || high_from_input)) begin
      window_bits = WINDOW_COUNT_BITS'(LANE_BITS);
    end else begin
      window_bits = WINDOW_COUNT_BITS'(WINDOW_BITS);
    end
  end

endmodule
