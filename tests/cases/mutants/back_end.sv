// The partition's four banks and readout engine, connected as in lane_partition, with every input
// that the front end, the command decoder and the reset synchronizer drive left free. A proof of a
// mutant inside them at this level holds in the partition too, and is far smaller.
module back_end
  import meltwater_pkg::*;
(
  input  logic                               clock,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               start_readout,
  input  logic                               start_clear,
  input  logic                               start_bist,
  input  logic                               readout_permit,
  input  logic [BANKS-1:0]                   hit_valid,
  input  logic [BANKS-1:0][BANK_WORD_BITS-1:0] hit_word,
  input  logic [BANKS-1:0]                   hit_half,
  output logic [BANKS-1:0]                   bank_idle,
  output logic                               operation_done,
  output logic [READOUT_BITS-1:0]            readout_data,
  output logic                               readout_valid,
  output logic                               readout_last,
  output logic [BANKS-1:0]                   bist_fail,
  output logic [BANKS*BANK_WORD_BITS-1:0]    bist_fail_address
);

  logic                            ext_select;
  logic                            ext_read;
  logic [BANK_WORD_BITS-1:0]       ext_read_word;
  logic                            ext_write;
  logic [BANK_WORD_BITS-1:0]       ext_write_word;
  logic [BANK_DATA_BITS-1:0]       ext_write_data;
  logic [BANKS*BANK_DATA_BITS-1:0] bank_read_data;

  accumulate_bank u_bank0 (
    .clock(clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hit_valid(hit_valid[0]),
    .hit_word(hit_word[0]),
    .hit_half(hit_half[0]),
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
    .clock(clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hit_valid(hit_valid[1]),
    .hit_word(hit_word[1]),
    .hit_half(hit_half[1]),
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
    .clock(clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hit_valid(hit_valid[2]),
    .hit_word(hit_word[2]),
    .hit_half(hit_half[2]),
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
    .clock(clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hit_valid(hit_valid[3]),
    .hit_word(hit_word[3]),
    .hit_half(hit_half[3]),
    .bank_idle(bank_idle[3]),
    .ext_select(ext_select),
    .ext_read(ext_read),
    .ext_read_word(ext_read_word),
    .ext_write(ext_write),
    .ext_write_word(ext_write_word),
    .ext_write_data(ext_write_data),
    .read_data(bank_read_data[3 * BANK_DATA_BITS +: BANK_DATA_BITS])
  );

  readout_engine u_readout_engine (
    .clock(clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start_readout(start_readout),
    .start_clear(start_clear),
    .start_bist(start_bist),
    .operation_done(operation_done),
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
    .bist_fail(bist_fail),
    .bist_fail_address(bist_fail_address)
  );

endmodule
