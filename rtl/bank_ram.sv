module bank_ram (
  input  logic        clock,

  input  logic        read_enable,
  input  logic [8:0]  read_word,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_word,
  input  logic [31:0] write_data,

  input  logic        bist_select,
  input  logic        bist_read,
  input  logic [8:0]  bist_read_word,
  input  logic        bist_write,
  input  logic [8:0]  bist_write_word,
  input  logic [31:0] bist_write_data
);

  logic        port_a_enable;
  logic [8:0]  port_a_word;
  logic        port_b_enable;
  logic [8:0]  port_b_word;
  logic [31:0] port_b_data;

  // test access select
  assign port_a_enable = bist_select ? bist_read : read_enable;
  assign port_a_word = bist_select ? bist_read_word : read_word;
  assign port_b_enable = bist_select ? bist_write : write_enable;
  assign port_b_word = bist_select ? bist_write_word : write_word;
  assign port_b_data = bist_select ? bist_write_data : write_data;

  // port A reads and port B writes, with the macro's own test inputs off
  // A_DLY and B_DLY are tied high, the setting that the kit asks for
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clock),
    .A_MEN(port_a_enable),
    .A_WEN(1'b0),
    .A_REN(port_a_enable),
    .A_ADDR(port_a_word),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clock),
    .B_MEN(port_b_enable),
    .B_WEN(port_b_enable),
    .B_REN(1'b0),
    .B_ADDR(port_b_word),
    .B_DIN(port_b_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
