module boundary_scan_input_cell (
  input  logic tck,
  input  logic trst_n,
  input  logic capture,
  input  logic shift,
  input  logic shift_in,
  input  logic pin,
  output logic shift_out
);

  // observe only
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shift_out <= 1'b0;
    end else if (capture) begin
      shift_out <= pin;
    end else if (shift) begin
      shift_out <= shift_in;
    end
  end

endmodule
