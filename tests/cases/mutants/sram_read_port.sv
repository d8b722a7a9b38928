// Stands in for the SRAM macro in equivalence proofs of the partition. The array is the black box
// sram_contents, whose read data is free in every cycle, and only the read register is modelled: it
// loads at an enabled read and holds otherwise, as the macro's does. Every pin that the array sees
// is a pin of the box, gated by its enable, so two designs that drive the macro differently are
// told apart and never given the same contents by mistake.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic        read;
  logic        write;
  logic [31:0] data;

  // bank_ram ties the macro's own BIST port off, port A only reads and port B only writes
  assign read = A_MEN & A_REN & !A_WEN;
  assign write = B_MEN & B_WEN;

  sram_contents u_contents (
    .read(read),
    .read_word(read ? A_ADDR : 9'd0),
    .write(write),
    .write_word(write ? B_ADDR : 9'd0),
    .write_data(write ? B_DIN : 32'd0),
    .tied({A_DLY, B_DLY, A_BM, B_BM, A_BIST_EN, B_BIST_EN, B_REN, A_WEN}),
    .data(data)
  );

  always_ff @(posedge A_CLK) begin
    if (read) begin
      A_DOUT <= data;
    end
  end

  assign B_DOUT = '0;

endmodule

module sram_contents (
  input  logic        read,
  input  logic [8:0]  read_word,
  input  logic        write,
  input  logic [8:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [69:0] tied,
  output logic [31:0] data
);
endmodule
