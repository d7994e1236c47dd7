// -----------------------------------------------------------------------------
// divider.sv: sequential restoring divider for discriminators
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
  logic [33:0]              remainder;
  logic [STEPS-1:0]         shift;
  logic [34:0]              trial;
  logic [33:0]              difference;
  logic                     fits;

  // Iteration
  // The numerator is below the denominator, so half of it is a valid first
  // remainder and its last bit is brought down in the first step.
  assign trial      = {remainder, shift[STEPS-1]};
  assign difference = trial[33:0] - divisor;
  assign fits       = (trial >= {1'b0, divisor});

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
      remainder <= {3'b000, magnitude[31:1]};
      shift     <= {magnitude[0], {(STEPS-1){1'b0}}};
    end else begin
      remainder <= fits ? difference : trial[33:0];
      shift     <= {shift[STEPS-2:0], fits};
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

  always_ff @(posedge clk) begin
    if (start) begin
      start_when_idle: assert (!busy && !signing);
    end
  end

endmodule
