module accumulate_bank (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hit_valid,
  input  logic [8:0]  hit_word,
  input  logic        hit_half,
  output logic        bank_idle,

  input  logic        ext_select,
  input  logic        ext_read,
  input  logic [8:0]  ext_read_word,
  input  logic        ext_write,
  input  logic [8:0]  ext_write_word,
  input  logic [31:0] ext_write_data,
  output logic [31:0] read_data
);

  logic        read_valid;
  logic [8:0]  read_word;
  logic        read_half;
  logic        read_sampled;
  logic        write_valid;
  logic [8:0]  write_word;
  logic        write_half;
  logic        written_valid;
  logic [8:0]  written_word;
  logic        match_last;
  logic        match_older;
  logic [31:0] last_data;
  logic [31:0] older_data;
  logic [31:0] macro_data;
  logic [31:0] base_data;
  logic [15:0] low_count;
  logic [15:0] high_count;
  logic [31:0] next_data;
  logic        pipe_enable;
  logic        pipe_clock;
  logic        read_clock;

  // pipeline valids and forwarding selects, free clock
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_sampled <= 1'b0;
      write_valid <= 1'b0;
      written_valid <= 1'b0;
      match_last <= 1'b0;
      match_older <= 1'b0;
    end else begin
      read_valid <= hit_valid;
      read_sampled <= ext_select ? ext_read : hit_valid;
      write_valid <= read_valid;
      written_valid <= write_valid;
      match_last <= read_valid & write_valid & (read_word == write_word);
      match_older <= read_valid & written_valid & (read_word == written_word);
    end
  end

  assign bank_idle = !read_valid & !write_valid;

  // addresses and forwarded words
  assign pipe_enable = hit_valid | read_valid | write_valid;

  clock_gate u_pipe_gate (
    .clock(clock),
    .enable(pipe_enable),
    .scan_enable(scan_en),
    .gated_clock(pipe_clock)
  );

  always_ff @(posedge pipe_clock) begin
    read_word <= hit_word;
    read_half <= hit_half;
    write_word <= read_word;
    write_half <= read_half;
    written_word <= write_word;
    last_data <= next_data;
    older_data <= last_data;
  end

  // read register at the macro pins, loaded only after a read
  clock_gate u_read_gate (
    .clock(clock),
    .enable(read_sampled),
    .scan_enable(scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

  // forward the two youngest writes, which the read missed or met on its own edge
  assign base_data = match_last ? last_data : (match_older ? older_data : read_data);

  // saturating increments
  assign low_count = (write_half || base_data[15:0] == 16'hFFFF) ? base_data[15:0] : base_data[15:0] + 16'd1;
  assign high_count = (!write_half || base_data[31:16] == 16'hFFFF) ? base_data[31:16] : base_data[31:16] + 16'd1;
  assign next_data = {high_count, low_count};

  bank_ram u_ram (
    .clock(clock),
    .read_enable(hit_valid),
    .read_word(hit_word),
    .read_data(macro_data),
    .write_enable(write_valid),
    .write_word(write_word),
    .write_data(next_data),
    .bist_select(ext_select),
    .bist_read(ext_read),
    .bist_read_word(ext_read_word),
    .bist_write(ext_write),
    .bist_write_word(ext_write_word),
    .bist_write_data(ext_write_data)
  );

endmodule
