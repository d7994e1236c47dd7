// -----------------------------------------------------------------------------
// chip_delay_line.sv: reference chips and segment marks for the lanes
// -----------------------------------------------------------------------------
module chip_delay_line
  import tde_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              valid,
  input  logic              pass_start,
  input  logic              chip,
  output logic              lane_enable,
  output logic [LANES-1:0]  lane_chip,
  output logic [LANES-1:0]  lane_load,
  output logic [LANES-1:0]  lane_capture,
  output logic [LANES-1:0]  lane_first,
  output logic [LANES-1:0]  lane_last
);

  // Alignment with the derotator output
  logic       chip_aligned;
  logic       valid_aligned;
  logic       start_aligned;
  logic       chip_marked;
  logic       valid_marked;
  logic [7:0] position;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      chip_aligned  <= 1'b0;
      valid_aligned <= 1'b0;
      start_aligned <= 1'b0;
      chip_marked   <= 1'b0;
      valid_marked  <= 1'b0;
    end else begin
      chip_aligned  <= chip;
      valid_aligned <= valid;
      start_aligned <= pass_start;
      chip_marked   <= chip_aligned;
      valid_marked  <= valid_aligned;
    end
  end

  // Window position
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position <= '0;
    end else if (start_aligned) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // Segment boundaries at positions 0, 32, 64, 96 and 128
  logic boundary;
  logic load;
  logic capture;
  logic first;
  logic last;

  assign boundary = valid_marked && (position[4:0] == 5'd0) && (position <= 8'(CHIPS));
  assign load     = boundary && (position < 8'(CHIPS));
  assign capture  = boundary && (position != 8'd0);
  assign first    = boundary && (position == 8'(SEGMENT));
  assign last     = boundary && (position == 8'(CHIPS));

  // Lane taps, lane k one cycle behind lane k - 1
  // Each lane loads at its own first chip, so chips left over from the
  // previous pass are never summed and the line is not cleared.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_enable  <= 1'b0;
      lane_chip    <= '0;
      lane_load    <= '0;
      lane_capture <= '0;
      lane_first   <= '0;
      lane_last    <= '0;
    end else begin
      lane_enable  <= valid_marked;
      lane_chip    <= {lane_chip[LANES-2:0], chip_marked};
      lane_load    <= {lane_load[LANES-2:0], load};
      lane_capture <= {lane_capture[LANES-2:0], capture};
      lane_first   <= {lane_first[LANES-2:0], first};
      lane_last    <= {lane_last[LANES-2:0], last};
    end
  end

endmodule
