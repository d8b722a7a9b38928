module codeword_parser
  import meltwater_pkg::*;
(
  input  logic clock,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [WINDOW_BITS-1:0] window,
  input  logic [WINDOW_COUNT_BITS-1:0] window_bits,
  output logic window_ahead,
  output logic word_done,
  input  logic run_start,
  input  logic [RICE_K_BITS-1:0] run_rice_k,
  input  logic [FRAME_COUNT_BITS-1:0] run_frames,
  input  logic group_ready,
  output logic group_valid,
  output logic [DECODE_WIDTH-1:0] slot_valid,
  output logic [DECODE_WIDTH-1:0] slot_end_code,
  output logic [DECODE_WIDTH-1:0] slot_escape,
  output logic [DECODE_WIDTH:0][POSITION_BITS-1:0] slot_position,
  output logic [GROUP_WINDOW_BITS-1:0] group_window,
  output logic [RICE_K_BITS-1:0] rice_k,
  output logic frame_end,
  output logic run_active
);

  localparam int OFFSETS = LANE_BITS;
  localparam int LENGTH_BITS = $clog2(MAX_CODEWORD_BITS + 1);
  localparam int RUN_BITS = $clog2(ESCAPE_ONES + 1);
  localparam int END_CODE_BITS = ESCAPE_ONES + 1;
  localparam int LONGEST_ORDINARY = ESCAPE_ONES + (1 << RICE_K_BITS) - 1;
  localparam int PLACES = 2 * LANE_BITS + 1;
  localparam int PADDING = LANE_BITS;

  logic next_word_present;
  logic [RICE_K_BITS-1:0] length_k;
  logic [RUN_BITS-1:0] ones_run [OFFSETS];
  logic [LENGTH_BITS-1:0] length_next [OFFSETS];
  logic [OFFSETS-1:0] complete_next;
  logic [OFFSETS-1:0] end_code_next;
  logic [OFFSETS-1:0] escape_next;

  logic table_clock;
  logic table_load;
  logic table_valid;
  logic table_next;
  logic [LENGTH_BITS-1:0] table_length [OFFSETS];
  logic [OFFSETS-1:0] table_complete;
  logic [OFFSETS-1:0] table_end_code;
  logic [OFFSETS-1:0] table_escape;
  logic [GROUP_WINDOW_BITS-1:0] table_window;

  logic [OFFSETS-1:0] move [1:LONGEST_ORDINARY];
  logic [OFFSETS-1:0] escape_move;
  logic [OFFSETS-1:0] end_move;
  logic [LANE_BITS:0] start;
  logic [PLACES-1:0] place [DECODE_WIDTH+1];
  logic [LANE_BITS:0] next_start;
  logic word_end;
  logic [DECODE_WIDTH-1:0] slot_valid_now;
  logic [DECODE_WIDTH-1:0] slot_end_now;
  logic [DECODE_WIDTH-1:0] slot_escape_now;
  logic [DECODE_WIDTH:0][POSITION_BITS-1:0] position_now;

  logic stuck;
  logic refresh;
  logic load_now;
  logic go;
  logic end_issued;
  logic group_clock;
  logic group_load;
  logic [FRAME_COUNT_BITS-1:0] frames_left;

  // codeword length at every offset
  // a run's first table is built with its own k in the cycle of run_start
  assign next_word_present = window_bits == WINDOW_COUNT_BITS'(WINDOW_BITS);
  assign length_k = run_start ? run_rice_k : rice_k;

  always_comb begin
    for (int p = 0; p < OFFSETS; p++) begin
      ones_run[p] = RUN_BITS'(ESCAPE_ONES);
      for (int b = ESCAPE_ONES - 1; b >= 0; b--) begin
        if (!window[p+b]) begin
          ones_run[p] = RUN_BITS'(b);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < OFFSETS; p++) begin
      end_code_next[p] = ones_run[p][RUN_BITS-1] && window[p+ESCAPE_ONES];
      escape_next[p] = ones_run[p][RUN_BITS-1] && !window[p+ESCAPE_ONES];
      if (end_code_next[p]) begin
        length_next[p] = LENGTH_BITS'(END_CODE_BITS);
      end else if (escape_next[p]) begin
        length_next[p] = LENGTH_BITS'(MAX_CODEWORD_BITS);
      end else begin
        length_next[p] = LENGTH_BITS'(ones_run[p]) + LENGTH_BITS'(length_k) + LENGTH_BITS'(1);
      end
      complete_next[p] = next_word_present || int'(length_next[p]) + p <= LANE_BITS;
    end
  end

  // length table (edge 2)
  // it loads once a word, and once more when the next word arrives under a stalled chain
  clock_gate u_table_gate (.clock(clock), .enable(table_load), .scan_enable(scan_en), .gated_clock(table_clock));

  always_ff @(posedge table_clock) begin
    table_length <= length_next;
    table_complete <= complete_next;
    table_end_code <= end_code_next;
    table_escape <= escape_next;
    table_window <= window[GROUP_WINDOW_BITS-1:0];
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_next <= 1'b0;
    end else begin
      if (run_start || table_load) begin
        table_valid <= window_bits != '0;
      end
      if (table_load) begin
        table_next <= next_word_present;
      end
    end
  end

  // chain moves
  always_comb begin
    for (int p = 0; p < OFFSETS; p++) begin
      end_move[p] = table_complete[p] && table_end_code[p];
      escape_move[p] = table_complete[p] && table_escape[p];
      for (int d = 1; d <= LONGEST_ORDINARY; d++) begin
        move[d][p] = table_complete[p] && !table_end_code[p] && table_length[p] == LENGTH_BITS'(d);
      end
    end
  end

  // boundary chain
  // this loop closes in one cycle, so places are one-hot and each move is a single and-or select.
  // an incomplete codeword keeps its place, and so does every place past the current word.
  // place 32 is bit 0 of the next word, and place 64 is bit 0 of the word after it, which an end code
  // that crosses into the next word leaves as padding.
  always_comb begin
    place[0] = PLACES'(start);
    for (int i = 0; i < DECODE_WIDTH; i++) begin
      place[i+1] = '0;
      for (int j = OFFSETS; j < PLACES; j++) begin
        place[i+1][j] = place[i][j];
      end
      for (int p = 0; p < OFFSETS; p++) begin
        place[i+1][p] = place[i+1][p] | (place[i][p] && !table_complete[p]);
        for (int d = 1; d <= LONGEST_ORDINARY; d++) begin
          place[i+1][p+d] = place[i+1][p+d] | (place[i][p] && move[d][p]);
        end
        place[i+1][p+MAX_CODEWORD_BITS] = place[i+1][p+MAX_CODEWORD_BITS] | (place[i][p] && escape_move[p]);
        if (p + END_CODE_BITS <= LANE_BITS) begin
          place[i+1][LANE_BITS] = place[i+1][LANE_BITS] | (place[i][p] && end_move[p]);
        end else begin
          place[i+1][2*LANE_BITS] = place[i+1][2*LANE_BITS] | (place[i][p] && end_move[p]);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DECODE_WIDTH; i++) begin
      slot_valid_now[i] = |(place[i][OFFSETS-1:0] & table_complete);
      slot_end_now[i] = |(place[i][OFFSETS-1:0] & end_move);
      slot_escape_now[i] = |(place[i][OFFSETS-1:0] & escape_move);
    end
  end

  always_comb begin
    for (int i = 0; i <= DECODE_WIDTH; i++) begin
      position_now[i] = '0;
      for (int j = 1; j < 2 * LANE_BITS; j++) begin
        position_now[i] = position_now[i] | ({POSITION_BITS{place[i][j]}} & POSITION_BITS'(j));
      end
    end
  end

  assign word_end = |place[DECODE_WIDTH][PLACES-1:LANE_BITS];

  always_comb begin
    for (int j = 0; j < LANE_BITS; j++) begin
      next_start[j] = place[DECODE_WIDTH][j] || place[DECODE_WIDTH][j+LANE_BITS];
    end
    next_start[PADDING] = place[DECODE_WIDTH][2*LANE_BITS];
  end

  // chain control
  // the length stage works one word ahead, so the window advances without a bubble. a chain that stops
  // at a codeword running into a word the table lacks waits one cycle while the table reloads.
  assign stuck = |(start[OFFSETS-1:0] & ~table_complete);
  assign refresh = table_valid && !table_next && stuck;
  assign window_ahead = table_valid && !refresh && !run_start;
  assign load_now = table_valid && !run_start ? refresh && next_word_present : window_bits != '0;
  assign go = table_valid && !refresh && !run_start && group_ready && (run_active || start[PADDING]);
  assign word_done = go && word_end;
  assign table_load = load_now || word_done;
  assign end_issued = go && |slot_end_now;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      start <= (LANE_BITS+1)'(1);
    end else if (go) begin
      start <= next_start;
    end
  end

  // group register (edge 3)
  assign group_load = group_ready && go && !stuck;

  clock_gate u_group_gate (.clock(clock), .enable(group_load), .scan_enable(scan_en), .gated_clock(group_clock));

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      slot_valid <= '0;
    end else if (group_ready) begin
      group_valid <= go && slot_valid_now[0];
      slot_valid <= go ? slot_valid_now : '0;
    end
  end

  always_ff @(posedge group_clock) begin
    slot_end_code <= slot_end_now;
    slot_escape <= slot_escape_now;
    slot_position <= position_now;
    group_window <= table_window;
  end

  // run control
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      frames_left <= '0;
      run_active <= 1'b0;
      frame_end <= 1'b0;
      rice_k <= '0;
    end else begin
      if (run_start) begin
        frames_left <= run_frames;
        run_active <= run_frames != '0;
        rice_k <= run_rice_k;
      end else if (end_issued) begin
        frames_left <= frames_left - FRAME_COUNT_BITS'(1);
        run_active <= frames_left != FRAME_COUNT_BITS'(1);
      end
      frame_end <= end_issued;
    end
  end

endmodule
