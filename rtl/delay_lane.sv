// -----------------------------------------------------------------------------
// delay_lane.sv: I and Q segment correlation of one delay
// -----------------------------------------------------------------------------
module delay_lane (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               chip,
  input  logic               load,
  input  logic signed [8:0]  rotated_i,
  input  logic signed [8:0]  rotated_q,
  output logic signed [13:0] partial_i,
  output logic signed [13:0] partial_q
);

  logic signed [13:0] base_i;
  logic signed [13:0] base_q;
  logic signed [13:0] term_i;
  logic signed [13:0] term_q;

  // A set chip subtracts: invert the term and add one through the carry
  assign base_i = load ? '0 : partial_i;
  assign base_q = load ? '0 : partial_q;
  assign term_i = 14'(rotated_i) ^ {14{chip}};
  assign term_q = 14'(rotated_q) ^ {14{chip}};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partial_i <= '0;
      partial_q <= '0;
    end else begin
      partial_i <= base_i + term_i + 14'(chip);
      partial_q <= base_q + term_q + 14'(chip);
    end
  end

endmodule
