module readout_engine (
  input  logic         clock,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start_readout,
  input  logic         start_clear,
  input  logic         start_bist,
  output logic         operation_done,

  input  logic         readout_permit,
  output logic [63:0]  readout_data,
  output logic         readout_valid,
  output logic         readout_last,

  output logic         ext_select,
  output logic         ext_read,
  output logic [8:0]   ext_read_word,
  output logic         ext_write,
  output logic [8:0]   ext_write_word,
  output logic [31:0]  ext_write_data,
  input  logic [127:0] bank_read_data,

  output logic [3:0]   bist_fail,
  output logic [35:0]  bist_fail_address
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_READOUT = 2'd1;
  localparam logic [1:0] MODE_CLEAR = 2'd2;
  localparam logic [1:0] MODE_BIST = 2'd3;

  logic [1:0]  mode;
  logic        engine_enable;
  logic        engine_clock;
  logic [9:0]  word_count;
  logic [9:0]  beat_count;
  logic        ending;
  logic        copy_read;
  logic [8:0]  copy_read_word;
  logic        copy_write;
  logic [8:0]  copy_write_word;
  logic        read_landing;
  logic        read_held;
  logic [1:0]  beats_held;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  tail_next;
  logic [63:0] beat_slot [3];
  logic [63:0] head_beat;
  logic [63:0] low_beat;
  logic [63:0] high_beat;
  logic        beat_pop;
  logic        word_move;
  logic [1:0]  beats_after_pop;
  logic [1:0]  beats_next;
  logic        held_next;
  logic [2:0]  beats_committed;
  logic        read_issue;
  logic        words_left;
  logic        finish;
  logic        bist_finished;
  logic        bist_read;
  logic        bist_write;
  logic [8:0]  bist_word;
  logic        bist_ones;

  // operation control
  assign words_left = (word_count != 10'd512);
  assign finish = (mode == MODE_READOUT && ending)
                || (mode == MODE_CLEAR && !words_left)
                || (mode == MODE_BIST && bist_finished);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      operation_done <= 1'b0;
    end else begin
      operation_done <= finish;
      if (finish) begin
        mode <= MODE_IDLE;
      end else if (mode == MODE_IDLE) begin
        if (start_readout) begin
          mode <= MODE_READOUT;
        end else if (start_clear) begin
          mode <= MODE_CLEAR;
        end else if (start_bist) begin
          mode <= MODE_BIST;
        end
      end
    end
  end

  assign engine_enable = (mode != MODE_IDLE);

  clock_gate u_engine_gate (
    .clock(clock),
    .enable(engine_enable),
    .scan_enable(scan_en),
    .gated_clock(engine_clock)
  );

  // beat slots behind the banks' read registers
  // a read is issued only when its word will find room even if no beat leaves meanwhile, and three
  // slots are the fewest that still give one beat a cycle
  assign beat_pop = (mode == MODE_READOUT) & readout_permit & (beats_held != 2'd0);
  assign beats_after_pop = beats_held - {1'b0, beat_pop};
  assign word_move = read_held & (beats_after_pop <= 2'd1);
  assign beats_next = beats_after_pop + {word_move, 1'b0};
  assign held_next = read_landing | (read_held & !word_move);
  assign beats_committed = {1'b0, beats_next} + {1'b0, held_next, 1'b0} + {1'b0, copy_read, 1'b0};
  assign read_issue = (mode == MODE_READOUT) & words_left & (beats_committed <= 3'd3);
  assign tail_next = (tail == 2'd2) ? 2'd0 : tail + 2'd1;

  always_comb begin
    case (head)
      2'd1: head_beat = beat_slot[1];
      2'd2: head_beat = beat_slot[2];
      default: head_beat = beat_slot[0];
    endcase
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      low_beat[16 * bank +: 16] = bank_read_data[32 * bank +: 16];
      high_beat[16 * bank +: 16] = bank_read_data[32 * bank + 16 +: 16];
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 10'd0;
      beat_count <= 10'd0;
      ending <= 1'b0;
      copy_read <= 1'b0;
      copy_write <= 1'b0;
      read_landing <= 1'b0;
      read_held <= 1'b0;
      beats_held <= 2'd0;
      head <= 2'd0;
      tail <= 2'd0;
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
    end else if (mode == MODE_IDLE) begin
      word_count <= 10'd0;
      beat_count <= 10'd0;
      ending <= 1'b0;
      copy_read <= 1'b0;
      copy_write <= 1'b0;
      read_landing <= 1'b0;
      read_held <= 1'b0;
      beats_held <= 2'd0;
      head <= 2'd0;
      tail <= 2'd0;
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
    end else if (mode == MODE_CLEAR) begin
      copy_write <= words_left;
      if (words_left) begin
        word_count <= word_count + 10'd1;
      end
    end else if (mode == MODE_READOUT) begin
      copy_read <= read_issue;
      read_landing <= copy_read;
      read_held <= held_next;
      beats_held <= beats_next;
      readout_valid <= beat_pop;
      readout_last <= beat_pop & (beat_count == 10'd1023);
      copy_write <= beat_pop & beat_count[0];
      if (read_issue) begin
        word_count <= word_count + 10'd1;
      end
      if (beat_pop) begin
        beat_count <= beat_count + 10'd1;
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
        ending <= (beat_count == 10'd1023);
      end
      if (word_move) begin
        tail <= (tail_next == 2'd2) ? 2'd0 : tail_next + 2'd1;
      end
    end
  end

  // beat slots and word addresses
  always_ff @(posedge engine_clock) begin
    if (beat_pop) begin
      readout_data <= head_beat;
    end
    for (int slot = 0; slot < 3; slot++) begin
      if (word_move && tail == 2'(slot)) begin
        beat_slot[slot] <= low_beat;
      end else if (word_move && tail_next == 2'(slot)) begin
        beat_slot[slot] <= high_beat;
      end
    end
    if (mode == MODE_CLEAR) begin
      copy_write_word <= word_count[8:0];
    end else if (beat_pop) begin
      copy_write_word <= beat_count[9:1];
    end
    if (read_issue) begin
      copy_read_word <= word_count[8:0];
    end
  end

  mbist_controller u_mbist (
    .clock(clock),
    .rst_n(rst_n),
    .start(start_bist && mode == MODE_IDLE),
    .finished(bist_finished),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_word(bist_word),
    .bist_ones(bist_ones),
    .bank_read_data(bank_read_data),
    .fail(bist_fail),
    .fail_address(bist_fail_address)
  );

  // test access bus to the four banks
  assign ext_select = (mode != MODE_IDLE);
  assign ext_read = (mode == MODE_BIST) ? bist_read : copy_read;
  assign ext_read_word = (mode == MODE_BIST) ? bist_word : copy_read_word;
  assign ext_write = (mode == MODE_BIST) ? bist_write : copy_write;
  assign ext_write_word = (mode == MODE_BIST) ? bist_word : copy_write_word;
  assign ext_write_data = {32{(mode == MODE_BIST) & bist_ones}};

endmodule
