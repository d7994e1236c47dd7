// -----------------------------------------------------------------------------
// bin_correlator.sv: derotator, delay lanes and power unit of one bin
// -----------------------------------------------------------------------------
module bin_correlator
  import tde_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   valid,
  input  logic                   pass_start,
  input  logic [15:0]            centre,
  input  logic [3:0][2:0]        digits_i,
  input  logic [3:0][2:0]        digits_q,
  input  logic                   lane_enable,
  input  logic [LANES-1:0]       lane_chip,
  input  logic [LANES-1:0]       lane_load,
  input  logic [LANES-1:0]       lane_capture,
  input  logic [LANES-1:0]       lane_first,
  input  logic [LANES-1:0]       lane_last,
  output logic [LANES-1:0][28:0] hop_power
);

  // Derotation
  logic signed [8:0] rotated_i;
  logic signed [8:0] rotated_q;

  derotator u_derotator (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .valid          (valid),
    .pass_start     (pass_start),
    .centre         (centre),
    .digits_i       (digits_i),
    .digits_q       (digits_q),
    .rotated_i      (rotated_i),
    .rotated_q      (rotated_q)
  );

  // Delay lanes
  logic                   lane_clk;
  logic [LANES-1:0][13:0] partial_i;
  logic [LANES-1:0][13:0] partial_q;

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    delay_lane u_lane (
      .clk       (lane_clk),
      .reset_n   (reset_n),
      .chip      (lane_chip[lane]),
      .load      (lane_load[lane]),
      .rotated_i (rotated_i),
      .rotated_q (rotated_q),
      .partial_i (partial_i[lane]),
      .partial_q (partial_q[lane])
    );
  end

  // Segment and hop powers
  power_unit u_power (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .partial_i (partial_i),
    .partial_q (partial_q),
    .capture   (lane_capture),
    .first     (lane_first),
    .last      (lane_last),
    .hop_power (hop_power)
  );

endmodule
