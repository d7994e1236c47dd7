// -----------------------------------------------------------------------------
// power_unit.sv: segment powers and hop power of one bin
// -----------------------------------------------------------------------------
module power_unit
  import tde_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0][13:0] partial_i,
  input  logic [LANES-1:0][13:0] partial_q,
  input  logic [LANES-1:0]       capture,
  input  logic [LANES-1:0]       first,
  input  logic [LANES-1:0]       last,
  output logic [LANES-1:0][28:0] hop_power
);

  // Folded square: bit r of the value adds {value[12:r+1], 0, 1} << 2r, so
  // each cross product appears once and the adder array is half a multiplier.
  function automatic logic [26:0] folded_square(input logic [12:0] value);
    logic [26:0] total;
    total = '0;
    for (int row = 0; row < 13; row++) begin
      total = total + ({27{value[row]}} & (27'({value >> (row + 1), 2'b01}) << (2 * row)));
    end
    return total;
  endfunction

  // Lane select and magnitude
  logic signed [13:0] selected_i;
  logic signed [13:0] selected_q;
  logic [12:0]        magnitude_i;
  logic [12:0]        magnitude_q;
  logic [LANES-1:0]   square_lane;
  logic               square_first;
  logic               square_last;

  always_comb begin
    selected_i = '0;
    selected_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_i = selected_i | ({14{capture[lane]}} & partial_i[lane]);
      selected_q = selected_q | ({14{capture[lane]}} & partial_q[lane]);
    end
  end

  // The magnitudes and the segment power are read only in the cycle after
  // a capture, so their registers are clocked only then. Between captures
  // they hold their last value.
  logic magnitude_clk;

  clock_gate u_magnitude_gate (
    .clk       (clk),
    .enable    (|capture),
    .scan_en   (scan_en),
    .gated_clk (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_i <= '0;
      magnitude_q <= '0;
    end else begin
      magnitude_i <= 13'(selected_i[13] ? -selected_i : selected_i);
      magnitude_q <= 13'(selected_q[13] ? -selected_q : selected_q);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      square_lane  <= '0;
      square_first <= 1'b0;
      square_last  <= 1'b0;
    end else begin
      square_lane  <= capture;
      square_first <= |first;
      square_last  <= |last;
    end
  end

  // Segment power
  logic [26:0]      segment_power;
  logic [LANES-1:0] sum_lane;
  logic             sum_first;
  logic             sum_last;

  logic             segment_clk;

  clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (|square_lane),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge reset_n) begin
    if (!reset_n) begin
      segment_power <= '0;
    end else begin
      segment_power <= folded_square(magnitude_i) + folded_square(magnitude_q);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_lane  <= '0;
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_lane  <= square_lane;
      sum_first <= square_first;
      sum_last  <= square_last;
    end
  end

  // Running sum per lane, hop power after the fourth segment
  logic [28:0] running_sum [LANES];
  logic [28:0] previous_sum;
  logic [28:0] new_sum;

  always_comb begin
    previous_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      previous_sum = previous_sum | ({29{sum_lane[lane]}} & running_sum[lane]);
    end
  end

  assign new_sum = (sum_first ? 29'd0 : previous_sum) + 29'(segment_power);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        running_clk;
    logic        result_clk;
    logic [28:0] running;
    logic [28:0] result;

    clock_gate u_running_gate (
      .clk       (clk),
      .enable    (sum_lane[lane] && !sum_last),
      .scan_en   (scan_en),
      .gated_clk (running_clk)
    );

    clock_gate u_result_gate (
      .clk       (clk),
      .enable    (sum_lane[lane] && sum_last),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge running_clk or negedge reset_n) begin
      if (!reset_n) begin
        running <= '0;
      end else begin
        running <= new_sum;
      end
    end

    always_ff @(posedge result_clk or negedge reset_n) begin
      if (!reset_n) begin
        result <= '0;
      end else begin
        result <= new_sum;
      end
    end

    assign running_sum[lane] = running;
    assign hop_power[lane]   = result;
  end

endmodule
