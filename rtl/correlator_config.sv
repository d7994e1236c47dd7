// -----------------------------------------------------------------------------
// correlator_config.sv: bin centres and power shift of the partition
// -----------------------------------------------------------------------------
module correlator_config
  import tde_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic [1:0]                     partition_index,
  input  logic                           write,
  input  logic [6:0]                     register_number,
  input  logic [15:0]                    value,
  input  logic                           apply,
  output logic [BINS_PER_PART-1:0][15:0] centre,
  output logic [3:0]                     power_shift
);

  // Centres are held as their difference (XOR) from the reset centre, so that
  // a cleared register stands for the reset value of this partition's bins.
  function automatic logic [15:0] reset_centre(input logic [1:0] partition, input int bin);
    return 16'((2 * (BINS_PER_PART * int'(partition) + bin) - (BINS - 1)) * 128);
  endfunction

  // Write decode
  logic                     bin_register;
  logic [BINS_PER_PART-1:0] centre_write;
  logic                     shift_write;

  assign bin_register = (register_number < 7'(BINS)) && (register_number[3:2] == partition_index);
  assign shift_write  = write && (register_number == 7'(PREG_POWER_SHIFT));

  // Shadow registers
  logic [15:0] shadow_centre [BINS_PER_PART];
  logic [3:0]  shadow_shift;

  for (genvar bin = 0; bin < BINS_PER_PART; bin++) begin : g_shadow
    logic        shadow_clk;
    logic [15:0] shadow;

    assign centre_write[bin] = write && bin_register && (register_number[1:0] == 2'(bin));

    clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (centre_write[bin]),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge reset_n) begin
      if (!reset_n) begin
        shadow <= '0;
      end else begin
        shadow <= value ^ reset_centre(partition_index, bin);
      end
    end

    assign shadow_centre[bin] = shadow;
  end

  logic shift_clk;

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift_write),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_shift <= '0;
    end else begin
      shadow_shift <= value[3:0];
    end
  end

  // Active registers, loaded by a pass start with the apply flag
  logic active_clk;

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (apply),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  for (genvar bin = 0; bin < BINS_PER_PART; bin++) begin : g_active
    logic [15:0] active;

    always_ff @(posedge active_clk or negedge reset_n) begin
      if (!reset_n) begin
        active <= '0;
      end else begin
        active <= shadow_centre[bin];
      end
    end

    assign centre[bin] = active ^ reset_centre(partition_index, bin);
  end

  always_ff @(posedge active_clk or negedge reset_n) begin
    if (!reset_n) begin
      power_shift <= '0;
    end else begin
      power_shift <= shadow_shift;
    end
  end

endmodule
