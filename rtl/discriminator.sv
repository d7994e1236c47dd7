// -----------------------------------------------------------------------------
// discriminator.sv: early-late and adjacent-bin discriminators
// -----------------------------------------------------------------------------
module discriminator
  import tde_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        neighbours_ready,
  input  logic [31:0] peak_value,
  input  logic [31:0] early_value,
  input  logic [31:0] late_value,
  input  logic [31:0] below_value,
  input  logic [31:0] above_value,
  input  logic [3:0]  peak_bin,
  input  logic [6:0]  peak_delay,
  input  logic [15:0] threshold,
  output logic        detected,
  output logic        saturated,
  output logic        edge_peak,
  output logic        discriminators_valid,
  output logic [15:0] delay_discriminator,
  output logic [15:0] frequency_discriminator
);

  // Missing neighbours
  logic delay_edge;
  logic frequency_edge;

  assign delay_edge     = (peak_delay == 7'd0) || (peak_delay == 7'(DELAYS - 1));
  assign frequency_edge = (peak_bin == 4'd0) || (peak_bin == 4'(BINS - 1));

  // Partial denominators, upper neighbour and detection threshold
  // The three-term sums are split over two cycles to keep each 34-bit carry
  // chain alone in its cycle.
  logic        operands_ready;
  logic [31:0] above;
  logic [32:0] peak_early;
  logic [32:0] peak_below;
  logic [15:0] level;
  logic        partial_clk;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (neighbours_ready),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge reset_n) begin
    if (!reset_n) begin
      above      <= '0;
      peak_early <= '0;
      peak_below <= '0;
      level      <= '0;
    end else begin
      above      <= above_value;
      level      <= threshold;
      peak_early <= {1'b0, peak_value} + {1'b0, early_value};
      peak_below <= {1'b0, peak_value} + {1'b0, below_value};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operands_ready <= 1'b0;
    end else begin
      operands_ready <= neighbours_ready;
    end
  end

  // Numerators and denominators
  logic        delay_negative;
  logic [31:0] delay_magnitude;
  logic [33:0] delay_denominator;
  logic        frequency_negative;
  logic [31:0] frequency_magnitude;
  logic [33:0] frequency_denominator;

  assign delay_negative = (late_value < early_value);

  always_comb begin
    if (delay_edge) begin
      delay_magnitude = '0;
    end else if (delay_negative) begin
      delay_magnitude = early_value - late_value;
    end else begin
      delay_magnitude = late_value - early_value;
    end
  end

  assign delay_denominator = {1'b0, peak_early} + {2'b00, late_value};

  assign frequency_negative = (above < below_value);

  always_comb begin
    if (frequency_edge) begin
      frequency_magnitude = '0;
    end else if (frequency_negative) begin
      frequency_magnitude = below_value - above;
    end else begin
      frequency_magnitude = above - below_value;
    end
  end

  assign frequency_denominator = {1'b0, peak_below} + {2'b00, above};

  // Detection and status
  logic detect;

  assign detect = (peak_value != '0) && (peak_value[31:16] >= level);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      detected  <= 1'b0;
      saturated <= 1'b0;
      edge_peak <= 1'b0;
    end else if (operands_ready) begin
      detected  <= detect;
      saturated <= (peak_value == '1);
      edge_peak <= detect && (delay_edge || frequency_edge);
    end
  end

  // Dividers
  logic delay_done;
  logic frequency_done;

  divider u_delay_divider (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .start       (operands_ready),
    .magnitude   (delay_magnitude),
    .negative    (delay_negative),
    .denominator (delay_denominator),
    .quotient    (delay_discriminator),
    .done        (delay_done)
  );

  divider u_frequency_divider (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .start       (operands_ready),
    .magnitude   (frequency_magnitude),
    .negative    (frequency_negative),
    .denominator (frequency_denominator),
    .quotient    (frequency_discriminator),
    .done        (frequency_done)
  );

  assign discriminators_valid = delay_done && frequency_done;

endmodule
