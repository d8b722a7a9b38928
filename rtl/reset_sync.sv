module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan bypass, so that shifting through these flops never resets the chains
  sg13g2_mux2_1 u_bypass (
    .A0(second_stage),
    .A1(reset_in_n),
    .S(scan_mode),
    .X(reset_out_n)
  );

endmodule
