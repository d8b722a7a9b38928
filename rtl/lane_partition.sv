module lane_partition
  import meltwater_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out,

  input  logic [LANE_BITS-1:0]        lane_data,
  input  logic                        lane_valid,
  output logic                        lane_credit,

  output logic [READOUT_BITS-1:0]     readout_data,
  output logic                        readout_valid,
  output logic                        readout_last,
  input  logic                        readout_ready,

  input  logic                        cmd_valid,
  input  logic [2:0]                  cmd_op,
  input  logic [RICE_K_BITS-1:0]      cfg_rice_k,
  input  logic [FRAME_COUNT_BITS-1:0] cfg_frames,
  output logic                        status_busy,
  output logic                        status_done,
  output logic                        status_frame,
  output logic                        status_overrun,
  output logic [BANKS-1:0]            status_bist_fail,
  output logic [BANKS*BANK_WORD_BITS-1:0] status_bist_address
);

  logic                                    reset_n;
  logic                                    command_valid;
  logic [2:0]                              command_op;
  logic [RICE_K_BITS-1:0]                  rice_k_in;
  logic [FRAME_COUNT_BITS-1:0]             frames_in;
  logic                                    readout_permit;
  logic [2:0]                              operation;
  logic                                    accept;
  logic                                    run_start;
  logic                                    start_readout;
  logic                                    start_clear;
  logic                                    start_bist;
  logic                                    run_drained;
  logic                                    operation_end;
  logic                                    engine_done;
  logic [WINDOW_BITS-1:0]                  window;
  logic [WINDOW_COUNT_BITS-1:0]            window_bits;
  logic                                    window_ahead;
  logic                                    word_done;
  logic                                    group_ready;
  logic                                    group_valid;
  logic [DECODE_WIDTH-1:0]                 slot_valid;
  logic [DECODE_WIDTH-1:0]                 slot_end_code;
  logic [DECODE_WIDTH-1:0]                 slot_escape;
  logic [DECODE_WIDTH:0][POSITION_BITS-1:0] slot_position;
  logic [GROUP_WINDOW_BITS-1:0]            group_window;
  logic [RICE_K_BITS-1:0]                  rice_k;
  logic                                    frame_end;
  logic                                    run_active;
  logic [DECODE_WIDTH-1:0]                 hit_valid;
  logic [DECODE_WIDTH-1:0][PIXEL_BITS-1:0] hit_address;
  logic                                    overrun;
  logic                                    prefix_empty;
  logic [BANKS-1:0]                        bank_hit_valid;
  logic [BANKS-1:0][BANK_WORD_BITS-1:0]    bank_hit_word;
  logic [BANKS-1:0]                        bank_hit_half;
  logic                                    router_empty;
  logic [BANKS-1:0]                        bank_idle;
  logic                                    ext_select;
  logic                                    ext_read;
  logic [BANK_WORD_BITS-1:0]               ext_read_word;
  logic                                    ext_write;
  logic [BANK_WORD_BITS-1:0]               ext_write_word;
  logic [BANK_DATA_BITS-1:0]               ext_write_data;
  logic [BANKS*BANK_DATA_BITS-1:0]         bank_read_data;

  reset_sync u_reset_sync (
    .clock(core_clk),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(reset_n)
  );

  // chains are stitched in layout
  assign scan_out = '0;

  // input registers
  // readout_ready is registered like every input, so a beat goes out two cycles after the ready
  // that allows it, and the consumer must take every beat shown with readout_valid
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      readout_permit <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      readout_permit <= readout_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    command_op <= cmd_op;
    rice_k_in <= cfg_rice_k;
    frames_in <= cfg_frames;
  end

  // command decoder, one operation at a time
  assign accept = command_valid && operation == OP_NONE;
  assign run_start = accept && command_op == OP_RUN;
  assign start_readout = accept && command_op == OP_READOUT;
  assign start_clear = accept && command_op == OP_CLEAR;
  assign start_bist = accept && command_op == OP_BIST;

  // a run ends once its last end code is parsed and every hit has been written
  assign run_drained = !run_active && prefix_empty && router_empty && (&bank_idle);
  assign operation_end = (operation == OP_RUN) ? run_drained : engine_done;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      operation <= OP_NONE;
      status_busy <= 1'b0;
      status_done <= 1'b0;
    end else begin
      if (run_start || start_readout || start_clear || start_bist) begin
        operation <= command_op;
        status_busy <= 1'b1;
        status_done <= 1'b0;
      end else if (operation != OP_NONE && operation_end) begin
        operation <= OP_NONE;
        status_busy <= 1'b0;
        status_done <= 1'b1;
      end else begin
        status_done <= 1'b0;
      end
    end
  end

  // status registers
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_frame <= 1'b0;
      status_overrun <= 1'b0;
    end else begin
      status_frame <= frame_end;
      status_overrun <= overrun;
    end
  end

  // front end
  lane_buffer u_lane_buffer (
    .clock(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_credit(lane_credit),
    .window_ahead(window_ahead),
    .word_done(word_done),
    .window(window),
    .window_bits(window_bits)
  );

  codeword_parser u_parser (
    .clock(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .window(window),
    .window_bits(window_bits),
    .window_ahead(window_ahead),
    .word_done(word_done),
    .run_start(run_start),
    .run_rice_k(rice_k_in),
    .run_frames(frames_in),
    .group_ready(group_ready),
    .group_valid(group_valid),
    .slot_valid(slot_valid),
    .slot_end_code(slot_end_code),
    .slot_escape(slot_escape),
    .slot_position(slot_position),
    .group_window(group_window),
    .rice_k(rice_k),
    .frame_end(frame_end),
    .run_active(run_active)
  );

  prefix_sum u_prefix_sum (
    .clock(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .run_start(run_start),
    .group_valid(group_valid),
    .slot_valid(slot_valid),
    .slot_end_code(slot_end_code),
    .slot_escape(slot_escape),
    .slot_position(slot_position),
    .group_window(group_window),
    .rice_k(rice_k),
    .group_ready(group_ready),
    .hit_valid(hit_valid),
    .hit_address(hit_address),
    .overrun(overrun),
    .prefix_empty(prefix_empty)
  );

  bank_router u_router (
    .clock(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .hit_valid(hit_valid),
    .hit_address(hit_address),
    .group_ready(group_ready),
    .bank_hit_valid(bank_hit_valid),
    .bank_hit_word(bank_hit_word),
    .bank_hit_half(bank_hit_half),
    .router_empty(router_empty)
  );

  // banks
  accumulate_bank u_bank0 (
    .clock(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .hit_valid(bank_hit_valid[0]),
    .hit_word(bank_hit_word[0]),
    .hit_half(bank_hit_half[0]),
    .bank_idle(bank_idle[0]),
    .ext_select(ext_select),
    .ext_read(ext_read),
    .ext_read_word(ext_read_word),
    .ext_write(ext_write),
    .ext_write_word(ext_write_word),
    .ext_write_data(ext_write_data),
    .read_data(bank_read_data[0 +: BANK_DATA_BITS])
  );

  accumulate_bank u_bank1 (
    .clock(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .hit_valid(bank_hit_valid[1]),
    .hit_word(bank_hit_word[1]),
    .hit_half(bank_hit_half[1]),
    .bank_idle(bank_idle[1]),
    .ext_select(ext_select),
    .ext_read(ext_read),
    .ext_read_word(ext_read_word),
    .ext_write(ext_write),
    .ext_write_word(ext_write_word),
    .ext_write_data(ext_write_data),
    .read_data(bank_read_data[BANK_DATA_BITS +: BANK_DATA_BITS])
  );

  accumulate_bank u_bank2 (
    .clock(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .hit_valid(bank_hit_valid[2]),
    .hit_word(bank_hit_word[2]),
    .hit_half(bank_hit_half[2]),
    .bank_idle(bank_idle[2]),
    .ext_select(ext_select),
    .ext_read(ext_read),
    .ext_read_word(ext_read_word),
    .ext_write(ext_write),
    .ext_write_word(ext_write_word),
    .ext_write_data(ext_write_data),
    .read_data(bank_read_data[2 * BANK_DATA_BITS +: BANK_DATA_BITS])
  );

  accumulate_bank u_bank3 (
    .clock(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .hit_valid(bank_hit_valid[3]),
    .hit_word(bank_hit_word[3]),
    .hit_half(bank_hit_half[3]),
    .bank_idle(bank_idle[3]),
    .ext_select(ext_select),
    .ext_read(ext_read),
    .ext_read_word(ext_read_word),
    .ext_write(ext_write),
    .ext_write_word(ext_write_word),
    .ext_write_data(ext_write_data),
    .read_data(bank_read_data[3 * BANK_DATA_BITS +: BANK_DATA_BITS])
  );

  // readout, clear and March B
  readout_engine u_readout_engine (
    .clock(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start_readout(start_readout),
    .start_clear(start_clear),
    .start_bist(start_bist),
    .operation_done(engine_done),
    .readout_permit(readout_permit),
    .readout_data(readout_data),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .ext_select(ext_select),
    .ext_read(ext_read),
    .ext_read_word(ext_read_word),
    .ext_write(ext_write),
    .ext_write_word(ext_write_word),
    .ext_write_data(ext_write_data),
    .bank_read_data(bank_read_data),
    .bist_fail(status_bist_fail),
    .bist_fail_address(status_bist_address)
  );

endmodule
