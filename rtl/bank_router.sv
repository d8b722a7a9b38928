module bank_router
  import meltwater_pkg::*;
(
  input  logic clock,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [DECODE_WIDTH-1:0] hit_valid,
  input  logic [DECODE_WIDTH-1:0][PIXEL_BITS-1:0] hit_address,
  output logic group_ready,
  output logic [BANKS-1:0] bank_hit_valid,
  output logic [BANKS-1:0][BANK_WORD_BITS-1:0] bank_hit_word,
  output logic [BANKS-1:0] bank_hit_half,
  output logic router_empty
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int SLOT_BITS = $clog2(BANK_QUEUE_DEPTH);
  localparam int FILL_BITS = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int ENTRY_BITS = BANK_WORD_BITS + 1;
  localparam int RANK_BITS = $clog2(DECODE_WIDTH + 1);
  localparam int COLUMNS = DECODE_WIDTH <= BANK_QUEUE_DEPTH / 2 ? BANK_QUEUE_DEPTH / 2 : BANK_QUEUE_DEPTH;

  logic [ENTRY_BITS-1:0] queue [BANKS][BANK_QUEUE_DEPTH];
  logic [SLOT_BITS-1:0] head [BANKS];
  logic [SLOT_BITS-1:0] tail [BANKS];
  logic [FILL_BITS-1:0] fill [BANKS];
  logic [BANK_BITS-1:0] hit_bank [DECODE_WIDTH];
  logic [ENTRY_BITS-1:0] hit_entry [DECODE_WIDTH];
  logic [RANK_BITS-1:0] rank [DECODE_WIDTH];
  logic [RANK_BITS-1:0] arriving [BANKS];
  logic [BANKS-1:0] leaving;
  logic [FILL_BITS-1:0] space [BANKS];
  logic [BANKS-1:0] room;
  logic [SLOT_BITS-1:0] place [DECODE_WIDTH];
  logic [COLUMNS-1:0] column_write [BANKS];
  logic [SLOT_BITS-1:0] column_slot [BANKS][COLUMNS];
  logic [ENTRY_BITS-1:0] column_data [BANKS][COLUMNS];

  // sort the group by bank
  always_comb begin
    for (int i = 0; i < DECODE_WIDTH; i++) begin
      hit_bank[i] = hit_address[i][BANK_BITS-1:0];
      hit_entry[i] = {hit_address[i][PIXEL_BITS-1:BANK_BITS+1], hit_address[i][BANK_BITS]};
      rank[i] = '0;
      for (int j = 0; j < i; j++) begin
        if (hit_valid[j] && hit_bank[j] == hit_bank[i]) begin
          rank[i] = rank[i] + RANK_BITS'(1);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      arriving[b] = '0;
      for (int i = 0; i < DECODE_WIDTH; i++) begin
        if (hit_valid[i] && hit_bank[i] == BANK_BITS'(b)) begin
          arriving[b] = arriving[b] + RANK_BITS'(1);
        end
      end
      leaving[b] = fill[b] != '0;
      space[b] = FILL_BITS'(BANK_QUEUE_DEPTH) - fill[b] + FILL_BITS'(leaving[b]);
      room[b] = FILL_BITS'(arriving[b]) <= space[b];
    end
  end

  // the whole group enters or the front end stalls
  assign group_ready = &room;

  // bank queues (edge 5)
  // entries sit in columns by their index modulo the column count. the hits of one group land in
  // different columns, so each column has one data select for all of its entries.
  always_comb begin
    for (int i = 0; i < DECODE_WIDTH; i++) begin
      place[i] = tail[hit_bank[i]] + SLOT_BITS'(rank[i]);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        column_write[b][c] = 1'b0;
        column_slot[b][c] = '0;
        column_data[b][c] = '0;
        for (int i = 0; i < DECODE_WIDTH; i++) begin
          if (hit_valid[i] && hit_bank[i] == BANK_BITS'(b) && int'(place[i]) % COLUMNS == c) begin
            column_write[b][c] = 1'b1;
            column_slot[b][c] = column_slot[b][c] | place[i];
            column_data[b][c] = column_data[b][c] | hit_entry[i];
          end
        end
      end
    end
  end

  // a bank with room writes its hits into free entries even while another bank stalls the group, which
  // keeps the wide stall fanout off the queue. the group is written again when it is accepted.
  for (genvar b = 0; b < BANKS; b++) begin : bank_queue
    for (genvar e = 0; e < BANK_QUEUE_DEPTH; e++) begin : entry
      logic write_enable;
      logic write_clock;
      logic [ENTRY_BITS-1:0] hit;

      assign write_enable = room[b] && column_write[b][e%COLUMNS] && column_slot[b][e%COLUMNS] == SLOT_BITS'(e);

      clock_gate u_write_gate (.clock(clock), .enable(write_enable), .scan_enable(scan_en), .gated_clock(write_clock));

      always_ff @(posedge write_clock) begin
        hit <= column_data[b][e%COLUMNS];
      end

      assign queue[b][e] = hit;
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        head[b] <= '0;
        tail[b] <= '0;
        fill[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (leaving[b]) begin
          head[b] <= head[b] + SLOT_BITS'(1);
        end
        if (group_ready) begin
          tail[b] <= tail[b] + SLOT_BITS'(arriving[b]);
          fill[b] <= fill[b] + FILL_BITS'(arriving[b]) - FILL_BITS'(leaving[b]);
        end else begin
          fill[b] <= fill[b] - FILL_BITS'(leaving[b]);
        end
      end
    end
  end

  // transport registers (edge 6)
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      bank_hit_valid <= '0;
    end else begin
      bank_hit_valid <= leaving;
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < BANKS; b++) begin
      if (leaving[b]) begin
        {bank_hit_word[b], bank_hit_half[b]} <= queue[b][head[b]];
      end
    end
  end

  assign router_empty = !(|leaving) && !(|bank_hit_valid);

endmodule
