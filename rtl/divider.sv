// -----------------------------------------------------------------------------
// divider.sv: sequential divider for the discriminators
// -----------------------------------------------------------------------------
module divider (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] magnitude,
  input  logic        negative,
  input  logic [33:0] denominator,
  output logic [15:0] quotient,
  output logic        done
);

  localparam int STEPS     = 16;
  localparam int STEP_BITS = $clog2(STEPS);

  logic                     busy;
  logic                     signing;
  logic [STEP_BITS-1:0]     step;
  logic [33:0]              divisor;
  logic                     result_negative;
  logic signed [34:0]       remainder;
  logic [STEPS-1:0]         shift;
  logic signed [35:0]       trial;
  logic signed [35:0]       next_remainder;

  // Iteration
  // A negative partial remainder is kept instead of restored, and the next
  // step adds the divisor back. The quotient bits equal those of a restoring
  // divider, and no select follows the carry chain.
  assign trial          = {remainder, shift[STEPS-1]};
  assign next_remainder = remainder[34] ? trial + {2'b00, divisor} : trial - {2'b00, divisor};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy    <= 1'b0;
      signing <= 1'b0;
      step    <= '0;
      done    <= 1'b0;
    end else begin
      done    <= signing;
      signing <= busy && (step == STEP_BITS'(STEPS - 1));
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= (step != STEP_BITS'(STEPS - 1));
        step <= step + 1'b1;
      end
      if (start) begin
        start_when_idle: assert (!busy && !signing);
      end
    end
  end

  // Operands
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge reset_n) begin
    if (!reset_n) begin
      divisor         <= '0;
      result_negative <= 1'b0;
    end else begin
      divisor         <= denominator;
      result_negative <= negative;
    end
  end

  // Partial remainder and quotient bits
  // The numerator is below the denominator, so half of it is a valid first
  // remainder, and its last bit is brought down in the first step.
  logic iterate_clk;

  clock_gate u_iterate_gate (
    .clk       (clk),
    .enable    (start || busy),
    .scan_en   (scan_en),
    .gated_clk (iterate_clk)
  );

  always_ff @(posedge iterate_clk or negedge reset_n) begin
    if (!reset_n) begin
      remainder <= '0;
      shift     <= '0;
    end else if (start) begin
      remainder <= {4'b0000, magnitude[31:1]};
      shift     <= {magnitude[0], {(STEPS-1){1'b0}}};
    end else begin
      remainder <= next_remainder[34:0];
      shift     <= {shift[STEPS-2:0], !next_remainder[35]};
    end
  end

  // Signed result
  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (signing),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge reset_n) begin
    if (!reset_n) begin
      quotient <= '0;
    end else begin
      quotient <= result_negative ? -shift : shift;
    end
  end

endmodule
