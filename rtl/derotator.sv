// -----------------------------------------------------------------------------
// derotator.sv: Doppler derotator for one bin
// -----------------------------------------------------------------------------
module derotator (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               valid,
  input  logic               pass_start,
  input  logic [15:0]        centre,
  input  logic [3:0][2:0]    digits_i,
  input  logic [3:0][2:0]    digits_q,
  output logic signed [8:0]  rotated_i,
  output logic signed [8:0]  rotated_q
);

  // Phase accumulator
  logic        phase_clk;
  logic [15:0] phase;

  clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (valid),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (pass_start) begin
      phase <= '0;
    end else begin
      phase <= phase + centre;
    end
  end

  // Table lookup
  logic signed [7:0] table_cosine;
  logic signed [7:0] table_sine;
  logic signed [7:0] cosine;
  logic signed [7:0] sine;

  sincos_table u_table (
    .index  (phase[15:8]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cosine <= '0;
      sine   <= '0;
    end else begin
      cosine <= table_cosine;
      sine   <= table_sine;
    end
  end

  // Complex multiply
  // The sample arrives as radix-4 Booth digits {negative, one, two}, so each
  // product is four rows of 0, C or 2C, inverted for a negative digit with its
  // one added in the sum. Flipping the sign flag of I gives the rows of -I x S.
  function automatic logic signed [15:0] booth_row(input logic [2:0] digit, input logic negate,
                                                   input logic signed [7:0] multiplicand, input int position);
    logic signed [8:0] magnitude;
    logic signed [8:0] row;
    magnitude = digit[1] ? 9'(multiplicand) : (digit[0] ? 9'(multiplicand) <<< 1 : 9'sd0);
    row       = (digit[2] ^ negate) ? ~magnitude : magnitude;
    return 16'(row) <<< (2 * position);
  endfunction

  function automatic logic [15:0] negative_ones(input logic [3:0] negative);
    logic [15:0] ones;
    ones = '0;
    for (int position = 0; position < 4; position++) begin
      ones[2 * position] = negative[position];
    end
    return ones;
  endfunction

  logic [3:0]         negative_i;
  logic [3:0]         negative_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;

  for (genvar position = 0; position < 4; position++) begin : g_sign
    assign negative_i[position] = digits_i[position][2];
    assign negative_q[position] = digits_q[position][2];
  end

  always_comb begin
    sum_i = negative_ones(negative_i) + negative_ones(negative_q);
    sum_q = negative_ones(negative_q) + negative_ones(~negative_i);
    for (int position = 0; position < 4; position++) begin
      sum_i = sum_i + booth_row(digits_i[position], 1'b0, cosine, position) + booth_row(digits_q[position], 1'b0, sine, position);
      sum_q = sum_q + booth_row(digits_q[position], 1'b0, cosine, position) + booth_row(digits_i[position], 1'b1, sine, position);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_i <= 9'(sum_i >>> 7);
      rotated_q <= 9'(sum_q >>> 7);
    end
  end

endmodule
