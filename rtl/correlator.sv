// -----------------------------------------------------------------------------
// correlator.sv: correlation partition, four Doppler bins
// -----------------------------------------------------------------------------
module correlator
  import tde_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  partition_index,
  input  logic                        broadcast_valid,
  input  logic [15:0]                 broadcast_sample,
  input  logic                        broadcast_chip,
  input  logic [CTRL_WIDTH-1:0]       broadcast_control,
  input  logic                        readout_enable,
  input  logic                        readout_bank,
  input  logic [8:0]                  readout_address,
  output logic                        readout_valid,
  output logic [31:0]                 readout_data,
  input  logic                        scan_en,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PARTITION_CHAINS-1:0] scan_out
);

  // Reset
  logic reset_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Input port registers
  logic [1:0]            partition_index_q;
  logic                  valid_q;
  logic [15:0]           sample_q;
  logic                  chip_q;
  logic [CTRL_WIDTH-1:0] control_q;
  logic                  readout_enable_q;
  logic                  readout_bank_q;
  logic [8:0]            readout_address_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partition_index_q <= '0;
      valid_q           <= 1'b0;
      sample_q          <= '0;
      chip_q            <= 1'b0;
      control_q         <= '0;
      readout_enable_q  <= 1'b0;
      readout_bank_q    <= 1'b0;
      readout_address_q <= '0;
    end else begin
      partition_index_q <= partition_index;
      valid_q           <= broadcast_valid;
      sample_q          <= broadcast_sample;
      chip_q            <= broadcast_chip;
      control_q         <= broadcast_control;
      readout_enable_q  <= readout_enable;
      readout_bank_q    <= readout_bank;
      readout_address_q <= readout_address;
    end
  end

  // Broadcast control fields
  logic       pass_start;
  logic       register_write;
  logic [6:0] control_index;
  logic       apply;

  assign pass_start     = control_q[CTRL_PASS_START];
  assign register_write = control_q[CTRL_WRITE];
  assign control_index  = control_q[CTRL_INDEX_MSB:CTRL_INDEX_LSB];
  assign apply          = pass_start && control_q[CTRL_APPLY];

  // Partition registers
  logic [BINS_PER_PART-1:0][15:0] centre;
  logic [3:0]                     power_shift;

  correlator_config u_config (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .partition_index (partition_index_q),
    .write           (register_write),
    .register_number (control_index),
    .value           (sample_q),
    .apply           (apply),
    .centre          (centre),
    .power_shift     (power_shift)
  );

  // Sample delay and Booth recoding for the derotator multipliers
  // The phase register of every bin is loaded from the port registers, so the
  // sample waits two cycles for its table entry. It is recoded once here for
  // the four bins.
  function automatic logic [3:0][2:0] booth_digits(input logic [7:0] value);
    logic [8:0]      extended;
    logic [2:0]      bits;
    logic [3:0][2:0] digits;
    extended = {value, 1'b0};
    for (int position = 0; position < 4; position++) begin
      bits             = extended[2 * position +: 3];
      digits[position] = {bits[2], bits[1] ^ bits[0], (bits[2] != bits[1]) && (bits[1] == bits[0])};
    end
    return digits;
  endfunction

  logic [15:0]      sample_aligned;
  logic [3:0][2:0]  digits_i;
  logic [3:0][2:0]  digits_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_aligned <= '0;
      digits_i       <= '0;
      digits_q       <= '0;
    end else begin
      sample_aligned <= sample_q;
      digits_i       <= booth_digits(sample_aligned[7:0]);
      digits_q       <= booth_digits(sample_aligned[15:8]);
    end
  end

  // Chips and segment marks
  logic             lane_enable;
  logic [LANES-1:0] lane_chip;
  logic [LANES-1:0] lane_load;
  logic [LANES-1:0] lane_capture;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;

  chip_delay_line u_chip_line (
    .clk          (clk),
    .reset_n      (reset_n),
    .valid        (valid_q),
    .pass_start   (pass_start),
    .chip         (chip_q),
    .lane_enable  (lane_enable),
    .lane_chip    (lane_chip),
    .lane_load    (lane_load),
    .lane_capture (lane_capture),
    .lane_first   (lane_first),
    .lane_last    (lane_last)
  );

  // Bins
  logic [BINS_PER_PART*LANES-1:0][28:0] hop_power;

  for (genvar bin = 0; bin < BINS_PER_PART; bin++) begin : g_bin
    bin_correlator u_bin (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .valid          (valid_q),
      .pass_start     (pass_start),
      .centre         (centre[bin]),
      .digits_i       (digits_i),
      .digits_q       (digits_q),
      .lane_enable    (lane_enable),
      .lane_chip      (lane_chip),
      .lane_load      (lane_load),
      .lane_capture   (lane_capture),
      .lane_first     (lane_first),
      .lane_last      (lane_last),
      .hop_power      (hop_power[bin * LANES +: LANES])
    );
  end

  // Accumulation and readout
  accumulator_pipeline u_accumulator (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_index      (control_index),
    .first_hop       (control_q[CTRL_FIRST_HOP]),
    .bank            (control_q[CTRL_BANK]),
    .power_shift     (power_shift),
    .results_ready   (lane_last[0]),
    .hop_power       (hop_power),
    .readout_enable  (readout_enable_q),
    .readout_bank    (readout_bank_q),
    .readout_address (readout_address_q),
    .readout_valid   (readout_valid),
    .readout_data    (readout_data)
  );

endmodule
