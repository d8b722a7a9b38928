module prefix_sum
  import meltwater_pkg::*;
(
  input  logic clock,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run_start,
  input  logic group_valid,
  input  logic [DECODE_WIDTH-1:0] slot_valid,
  input  logic [DECODE_WIDTH-1:0] slot_end_code,
  input  logic [DECODE_WIDTH-1:0] slot_escape,
  input  logic [DECODE_WIDTH:0][POSITION_BITS-1:0] slot_position,
  input  logic [GROUP_WINDOW_BITS-1:0] group_window,
  input  logic [RICE_K_BITS-1:0] rice_k,
  input  logic group_ready,
  output logic [DECODE_WIDTH-1:0] hit_valid,
  output logic [DECODE_WIDTH-1:0][PIXEL_BITS-1:0] hit_address,
  output logic overrun,
  output logic prefix_empty
);

  localparam int QUOTIENT_BITS = $clog2(ESCAPE_ONES);

  logic [GROUP_WINDOW_BITS+RAW_GAP_BITS-1:0] padded_window;
  logic [GROUP_WINDOW_BITS+RAW_GAP_BITS-1:0] shifted [DECODE_WIDTH];
  logic [RAW_GAP_BITS-1:0] field [DECODE_WIDTH];
  logic [POSITION_BITS-1:0] length [DECODE_WIDTH];
  logic [QUOTIENT_BITS-1:0] quotient [DECODE_WIDTH];
  logic [RAW_GAP_BITS-1:0] remainder_mask;
  logic [RAW_GAP_BITS-1:0] gap [DECODE_WIDTH];
  logic [DECODE_WIDTH-1:0] slot_hit;
  logic [ADDRESS_BITS-1:0] base;
  logic frame_first;
  logic base_beyond;
  logic [ADDRESS_BITS-1:0] origin;
  logic [ADDRESS_BITS-1:0] address [DECODE_WIDTH];
  logic [DECODE_WIDTH-1:0] address_valid;
  logic [ADDRESS_BITS-1:0] address_held [DECODE_WIDTH];
  logic [DECODE_WIDTH-1:0] held_beyond;
  logic [ADDRESS_BITS-1:0] last_address;
  logic accept;

  // gap of every slot
  // the 12 bits before a codeword's end, most significant first in stream order, give an escape's raw gap,
  // and their low k bits give the remainder
  assign padded_window = {group_window, RAW_GAP_BITS'(0)};
  assign remainder_mask = ~(RAW_GAP_BITS'('1) << rice_k);

  always_comb begin
    for (int i = 0; i < DECODE_WIDTH; i++) begin
      shifted[i] = padded_window >> slot_position[i+1];
      for (int b = 0; b < RAW_GAP_BITS; b++) begin
        field[i][b] = shifted[i][RAW_GAP_BITS-1-b];
      end
      length[i] = slot_position[i+1] - slot_position[i];
      quotient[i] = QUOTIENT_BITS'(length[i] - POSITION_BITS'(rice_k) - POSITION_BITS'(1));
      if (slot_escape[i]) begin
        gap[i] = field[i];
      end else begin
        gap[i] = (RAW_GAP_BITS'(quotient[i]) << rice_k) | (field[i] & remainder_mask);
      end
    end
  end

  // running address
  // base holds the last hit's address, and slot i of a group adds its gap and every earlier one plus i + 1
  // to it, while the first hit of a frame counts from zero
  assign slot_hit = slot_valid & ~slot_end_code;
  assign origin = frame_first ? '0 : base;
  assign base_beyond = |base[ADDRESS_BITS-1:PIXEL_BITS];

  always_comb begin
    for (int i = 0; i < DECODE_WIDTH; i++) begin
      address[i] = origin + ADDRESS_BITS'(i) + ADDRESS_BITS'(!frame_first);
      for (int j = 0; j <= i; j++) begin
        address[i] = address[i] + ADDRESS_BITS'(gap[j]);
      end
    end
  end

  always_comb begin
    last_address = base;
    for (int i = 0; i < DECODE_WIDTH; i++) begin
      if (slot_hit[i]) begin
        last_address = address[i];
      end
    end
  end

  // overrun
  // each address is compared with the partition size after the address register, to keep the compare off
  // the adder path. a base beyond the partition stays until the end code, and addresses only grow within a
  // frame, so every later hit of the frame is dropped too.
  assign accept = group_ready && group_valid;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      frame_first <= 1'b1;
    end else if (run_start || (accept && |(slot_valid & slot_end_code))) begin
      base <= '0;
      frame_first <= 1'b1;
    end else if (accept && |slot_hit && !base_beyond) begin
      base <= last_address;
      frame_first <= 1'b0;
    end
  end

  // address register (edge 4)
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= '0;
    end else if (group_ready) begin
      address_valid <= group_valid && !base_beyond ? slot_hit : '0;
    end
  end

  for (genvar i = 0; i < DECODE_WIDTH; i++) begin : slot_address
    logic load;
    logic load_clock;
    logic [ADDRESS_BITS-1:0] value;

    assign load = group_ready && slot_hit[i];

    clock_gate u_load_gate (.clock(clock), .enable(load), .scan_enable(scan_en), .gated_clock(load_clock));

    always_ff @(posedge load_clock) begin
      value <= address[i];
    end

    assign address_held[i] = value;
  end

  always_comb begin
    for (int i = 0; i < DECODE_WIDTH; i++) begin
      held_beyond[i] = |address_held[i][ADDRESS_BITS-1:PIXEL_BITS];
      hit_address[i] = address_held[i][PIXEL_BITS-1:0];
    end
  end

  assign hit_valid = address_valid & ~held_beyond;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (run_start) begin
      overrun <= 1'b0;
    end else if (|(address_valid & held_beyond)) begin
      overrun <= 1'b1;
    end
  end

  assign prefix_empty = !group_valid && !(|address_valid);

endmodule
