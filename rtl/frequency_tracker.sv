// -----------------------------------------------------------------------------
// frequency_tracker.sv: frequency and frequency-rate tracker
// -----------------------------------------------------------------------------
module frequency_tracker (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        prepare,
  input  logic [15:0] centre_below,
  input  logic [15:0] centre_peak,
  input  logic [15:0] centre_above,
  input  logic        start,
  input  logic        detected,
  input  logic [15:0] discriminator,
  input  logic [7:0]  gains,
  output logic [23:0] frequency,
  output logic [19:0] rate,
  output logic        done
);

  // Bin spacings around the peak and the dwell's gains
  logic signed [16:0] spacing_below;
  logic signed [16:0] spacing_above;
  logic        [15:0] centre;
  logic        [3:0]  proportional_shift;
  logic        [3:0]  integral_shift;
  logic               prepare_clk;

  clock_gate u_prepare_gate (
    .clk       (clk),
    .enable    (prepare),
    .scan_en   (scan_en),
    .gated_clk (prepare_clk)
  );

  always_ff @(posedge prepare_clk or negedge reset_n) begin
    if (!reset_n) begin
      spacing_below      <= '0;
      spacing_above      <= '0;
      centre             <= '0;
      proportional_shift <= '0;
      integral_shift     <= '0;
    end else begin
      spacing_below      <= {centre_peak[15], centre_peak} - {centre_below[15], centre_below};
      spacing_above      <= {centre_above[15], centre_above} - {centre_peak[15], centre_peak};
      centre             <= centre_peak;
      proportional_shift <= gains[3:0];
      integral_shift     <= gains[7:4];
    end
  end

  // Pipeline steps
  logic multiplied;
  logic measured_valid;
  logic rate_updated;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      multiplied     <= 1'b0;
      measured_valid <= 1'b0;
      rate_updated   <= 1'b0;
      done           <= 1'b0;
    end else begin
      multiplied     <= start;
      measured_valid <= multiplied;
      rate_updated   <= measured_valid;
      done           <= rate_updated;
    end
  end

  // Spacing times discriminator, split into two 17x8 partial products
  logic signed [16:0] spacing;
  logic signed [24:0] product_high;
  logic signed [25:0] product_low;
  logic               product_clk;

  assign spacing = discriminator[15] ? spacing_below : spacing_above;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk or negedge reset_n) begin
    if (!reset_n) begin
      product_high <= '0;
      product_low  <= '0;
    end else begin
      product_high <= spacing * $signed(discriminator[15:8]);
      product_low  <= spacing * $signed({1'b0, discriminator[7:0]});
    end
  end

  // Measured frequency in 2^-24 cycles per sample
  // The centre is placed above the 7 bits that the shift drops, so one sum
  // gives the centre term plus the floored product.
  logic signed [23:0] measured_sum;
  logic signed [23:0] measured;
  logic               measured_clk;

  assign measured_sum = 24'(($signed({centre, 15'd0}) + (31'(product_high) <<< 8) + 31'(product_low)) >>> 7);

  clock_gate u_measured_gate (
    .clk       (clk),
    .enable    (multiplied),
    .scan_en   (scan_en),
    .gated_clk (measured_clk)
  );

  always_ff @(posedge measured_clk or negedge reset_n) begin
    if (!reset_n) begin
      measured <= '0;
    end else begin
      measured <= measured_sum;
    end
  end

  // Rate state and partial frequency sum
  logic [19:0] integral;
  logic [23:0] proportional;
  logic [23:0] partial;
  logic        rate_clk;
  logic        partial_clk;

  assign integral     = 20'(measured >>> integral_shift);
  assign proportional = measured >>> proportional_shift;

  clock_gate u_rate_gate (
    .clk       (clk),
    .enable    (measured_valid && detected),
    .scan_en   (scan_en),
    .gated_clk (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge reset_n) begin
    if (!reset_n) begin
      rate <= '0;
    end else begin
      rate <= rate + integral;
    end
  end

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (measured_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge reset_n) begin
    if (!reset_n) begin
      partial <= '0;
    end else begin
      partial <= frequency + proportional;
    end
  end

  // Frequency state
  logic frequency_clk;

  clock_gate u_frequency_gate (
    .clk       (clk),
    .enable    (rate_updated && detected),
    .scan_en   (scan_en),
    .gated_clk (frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge reset_n) begin
    if (!reset_n) begin
      frequency <= '0;
    end else begin
      frequency <= partial + {{4{rate[19]}}, rate};
    end
  end

endmodule
