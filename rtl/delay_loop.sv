// -----------------------------------------------------------------------------
// delay_loop.sv: second-order delay-locked loop
// -----------------------------------------------------------------------------
module delay_loop (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        prepare,
  input  logic        start,
  input  logic        detected,
  input  logic [15:0] discriminator,
  input  logic [6:0]  peak_delay,
  input  logic [7:0]  gains,
  output logic [19:0] tau
);

  // Measured delay in 1/256 chip
  logic signed [6:0]  delay;
  logic signed [19:0] fraction;
  logic signed [19:0] measured;

  assign delay    = {~peak_delay[6], peak_delay[5:0]};
  assign fraction = 20'($signed(discriminator)) >>> 7;
  assign measured = {{5{delay[6]}}, delay, 8'd0} + fraction;

  // Gains of the dwell, captured before the discriminator is ready
  logic [3:0] proportional_shift;
  logic [3:0] integral_shift;
  logic       prepare_clk;

  clock_gate u_prepare_gate (
    .clk       (clk),
    .enable    (prepare),
    .scan_en   (scan_en),
    .gated_clk (prepare_clk)
  );

  always_ff @(posedge prepare_clk or negedge reset_n) begin
    if (!reset_n) begin
      proportional_shift <= '0;
      integral_shift     <= '0;
    end else begin
      proportional_shift <= gains[3:0];
      integral_shift     <= gains[7:4];
    end
  end

  // Pipeline steps
  logic scaled;
  logic summed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scaled <= 1'b0;
      summed <= 1'b0;
    end else begin
      scaled <= start;
      summed <= scaled;
    end
  end

  // Gain shifts
  logic signed [19:0] proportional;
  logic signed [19:0] integral;
  logic               scale_clk;

  clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge reset_n) begin
    if (!reset_n) begin
      proportional <= '0;
      integral     <= '0;
    end else begin
      proportional <= measured >>> proportional_shift;
      integral     <= measured >>> integral_shift;
    end
  end

  // Rate state and partial timing sum
  logic [19:0] rho;
  logic [19:0] partial;
  logic        rate_clk;
  logic        partial_clk;

  clock_gate u_rate_gate (
    .clk       (clk),
    .enable    (scaled && detected),
    .scan_en   (scan_en),
    .gated_clk (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge reset_n) begin
    if (!reset_n) begin
      rho <= '0;
    end else begin
      rho <= rho + integral;
    end
  end

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (scaled),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge reset_n) begin
    if (!reset_n) begin
      partial <= '0;
    end else begin
      partial <= tau + proportional;
    end
  end

  // Timing state
  logic timing_clk;

  clock_gate u_timing_gate (
    .clk       (clk),
    .enable    (summed && detected),
    .scan_en   (scan_en),
    .gated_clk (timing_clk)
  );

  always_ff @(posedge timing_clk or negedge reset_n) begin
    if (!reset_n) begin
      tau <= '0;
    end else begin
      tau <= partial + rho;
    end
  end

endmodule
