module boundary_scan_output_cell (
  input  logic tck,
  input  logic trst_n,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic clear,
  input  logic extest,
  input  logic shift_in,
  output logic shift_out,
  input  logic core,
  output logic pin
);

  logic update_stage;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shift_out <= 1'b0;
    end else if (capture) begin
      shift_out <= core;
    end else if (shift) begin
      shift_out <= shift_in;
    end
  end

  // update stage on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      update_stage <= 1'b0;
    end else if (clear) begin
      update_stage <= 1'b0;
    end else if (update) begin
      update_stage <= shift_out;
    end
  end

  // one select between the output register and the pin
  assign pin = extest ? update_stage : core;

endmodule
