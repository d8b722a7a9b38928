module mbist_controller (
  input  logic         clock,
  input  logic         rst_n,
  input  logic         start,
  output logic         finished,

  output logic         bist_read,
  output logic         bist_write,
  output logic [8:0]   bist_word,
  output logic         bist_ones,
  input  logic [127:0] bank_read_data,

  output logic [3:0]   fail,
  output logic [35:0]  fail_address
);

  logic       running;
  logic [8:0] address;
  logic [2:0] element;
  logic [2:0] operation;
  logic [2:0] step;
  logic       operation_read;
  logic       operation_ones;
  logic       element_end;
  logic       descending;
  logic       word_end;
  logic       check_sampled;
  logic       ones_sampled;
  logic [8:0] word_sampled;
  logic       check_loaded;
  logic       ones_loaded;
  logic [8:0] word_loaded;
  logic [3:0] mismatch;

  // operation codes {read, ones, last of the element}
  localparam logic [2:0] R0 = 3'b100;
  localparam logic [2:0] R1 = 3'b110;
  localparam logic [2:0] W0 = 3'b000;
  localparam logic [2:0] W1 = 3'b010;
  localparam logic [2:0] W0_LAST = 3'b001;
  localparam logic [2:0] W1_LAST = 3'b011;

  // March B: {any(w0); up(r0,w1,r1,w0,r0,w1); up(r1,w0,w1); down(r1,w0,w1,w0); down(r0,w1,w0)}
  always_comb begin
    case ({element, operation})
      {3'd0, 3'd0}: step = W0_LAST;
      {3'd1, 3'd0}: step = R0;
      {3'd1, 3'd1}: step = W1;
      {3'd1, 3'd2}: step = R1;
      {3'd1, 3'd3}: step = W0;
      {3'd1, 3'd4}: step = R0;
      {3'd1, 3'd5}: step = W1_LAST;
      {3'd2, 3'd0}: step = R1;
      {3'd2, 3'd1}: step = W0;
      {3'd2, 3'd2}: step = W1_LAST;
      {3'd3, 3'd0}: step = R1;
      {3'd3, 3'd1}: step = W0;
      {3'd3, 3'd2}: step = W1;
      {3'd3, 3'd3}: step = W0_LAST;
      {3'd4, 3'd0}: step = R0;
      {3'd4, 3'd1}: step = W1;
      default: step = W0_LAST;
    endcase
  end

  assign {operation_read, operation_ones, element_end} = step;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign word_end = descending ? (address == 9'd0) : (address == 9'd511);

  // sequencer, one operation a cycle
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      operation <= 3'd0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_ones <= 1'b0;
      bist_word <= 9'd0;
      address <= 9'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      operation <= 3'd0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_ones <= 1'b0;
      bist_word <= 9'd0;
      address <= 9'd0;
    end else begin
      bist_read <= running & operation_read;
      bist_write <= running & !operation_read;
      bist_ones <= operation_ones;
      bist_word <= address;
      if (running) begin
        if (!element_end) begin
          operation <= operation + 3'd1;
        end else begin
          operation <= 3'd0;
          if (!word_end) begin
            address <= descending ? address - 9'd1 : address + 9'd1;
          end else if (element == 3'd4) begin
            running <= 1'b0;
          end else begin
            element <= element + 3'd1;
            address <= element[1] ? 9'd511 : 9'd0;
          end
        end
      end
    end
  end

  // compare pipeline, aligned with the banks' read registers
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      check_sampled <= 1'b0;
      check_loaded <= 1'b0;
    end else if (start) begin
      check_sampled <= 1'b0;
      check_loaded <= 1'b0;
    end else begin
      check_sampled <= bist_read;
      check_loaded <= check_sampled;
    end
  end

  always_ff @(posedge clock) begin
    ones_sampled <= bist_ones;
    word_sampled <= bist_word;
    ones_loaded <= ones_sampled;
    word_loaded <= word_sampled;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      mismatch[bank] = check_loaded & (bank_read_data[32 * bank +: 32] != {32{ones_loaded}});
    end
  end

  // first failing word of each bank
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 4'd0;
      fail_address <= 36'd0;
    end else if (start) begin
      fail <= 4'd0;
      fail_address <= 36'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (mismatch[bank] && !fail[bank]) begin
          fail[bank] <= 1'b1;
          fail_address[9 * bank +: 9] <= word_loaded;
        end
      end
    end
  end

  assign finished = !running & !bist_read & !bist_write & !check_sampled & !check_loaded;

endmodule
