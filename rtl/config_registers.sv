// -----------------------------------------------------------------------------
// config_registers.sv: shadow registers and per-dwell configuration sets
// -----------------------------------------------------------------------------
module config_registers
  import tde_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        config_write,
  input  logic        config_read,
  input  logic [5:0]  config_address,
  input  logic [15:0] config_value,
  output logic        write_ignored,
  output logic        commit_pending,
  input  logic        select_set,
  input  logic        dwell_bank,
  output logic [8:0]  dwell_length,
  output logic        reply_valid,
  output logic [21:0] reply_data,
  input  logic        partition_bank,
  input  logic [4:0]  partition_register,
  output logic [15:0] partition_value,
  input  logic        result_bank,
  output logic [15:0] threshold,
  output logic [7:0]  delay_gains,
  output logic [7:0]  frequency_gains,
  input  logic        peak_load,
  input  logic [3:0]  peak_bin,
  output logic [15:0] centre_below,
  output logic [15:0] centre_peak,
  output logic [15:0] centre_above
);

  // Register map
  localparam logic [5:0] DWELL_LENGTH    = 6'h10;
  localparam logic [5:0] POWER_SHIFT     = 6'h11;
  localparam logic [5:0] THRESHOLD       = 6'h12;
  localparam logic [5:0] DELAY_GAINS     = 6'h13;
  localparam logic [5:0] FREQUENCY_GAINS = 6'h14;
  localparam logic [5:0] COMMIT          = 6'h1F;

  // Reset values
  localparam logic [8:0] LENGTH_RESET = 9'd2;
  localparam logic [7:0] GAINS_RESET  = 8'h41;
  localparam int         MIN_LENGTH   = 2;
  localparam int         MAX_LENGTH   = 256;

  function automatic logic [15:0] centre_reset(int bin);
    return 16'((2 * bin - (BINS - 1)) * 128);
  endfunction

  // Write decode
  logic centre_address;
  logic length_valid;
  logic write_accepted;

  assign centre_address = (config_address[5:4] == 2'b00);
  assign length_valid   = (config_value >= 16'(MIN_LENGTH)) && (config_value <= 16'(MAX_LENGTH));

  always_comb begin
    case (config_address)
      DWELL_LENGTH:    write_accepted = length_valid;
      POWER_SHIFT,
      THRESHOLD,
      DELAY_GAINS,
      FREQUENCY_GAINS,
      COMMIT:          write_accepted = 1'b1;
      default:         write_accepted = centre_address;
    endcase
  end

  assign write_ignored = config_write && !write_accepted;

  // Commit mark
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
    end else if (select_set) begin
      commit_pending <= 1'b0;
    end else if (config_write && write_accepted) begin
      commit_pending <= (config_address == COMMIT);
    end
  end

  // Shadow registers
  logic [15:0] shadow_centre [BINS];
  logic [8:0]  shadow_length;
  logic [3:0]  shadow_shift;
  logic [15:0] shadow_threshold;
  logic [7:0]  shadow_delay_gains;
  logic [7:0]  shadow_frequency_gains;

  for (genvar bin = 0; bin < BINS; bin++) begin : gen_shadow_centre
    logic        centre_clk;
    logic [15:0] centre;

    clock_gate u_centre_gate (
      .clk       (clk),
      .enable    (config_write && centre_address && (config_address[3:0] == 4'(bin))),
      .scan_en   (scan_en),
      .gated_clk (centre_clk)
    );

    always_ff @(posedge centre_clk or negedge reset_n) begin
      if (!reset_n) begin
        centre <= centre_reset(bin);
      end else begin
        centre <= config_value;
      end
    end

    assign shadow_centre[bin] = centre;
  end

  logic length_clk;
  logic shift_clk;
  logic threshold_clk;
  logic delay_gains_clk;
  logic frequency_gains_clk;

  clock_gate u_length_gate (
    .clk       (clk),
    .enable    (config_write && (config_address == DWELL_LENGTH) && length_valid),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_length <= LENGTH_RESET;
    end else begin
      shadow_length <= config_value[8:0];
    end
  end

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (config_write && (config_address == POWER_SHIFT)),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_shift <= '0;
    end else begin
      shadow_shift <= config_value[3:0];
    end
  end

  clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (config_write && (config_address == THRESHOLD)),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_threshold <= '0;
    end else begin
      shadow_threshold <= config_value;
    end
  end

  clock_gate u_delay_gains_gate (
    .clk       (clk),
    .enable    (config_write && (config_address == DELAY_GAINS)),
    .scan_en   (scan_en),
    .gated_clk (delay_gains_clk)
  );

  always_ff @(posedge delay_gains_clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_delay_gains <= GAINS_RESET;
    end else begin
      shadow_delay_gains <= config_value[7:0];
    end
  end

  clock_gate u_frequency_gains_gate (
    .clk       (clk),
    .enable    (config_write && (config_address == FREQUENCY_GAINS)),
    .scan_en   (scan_en),
    .gated_clk (frequency_gains_clk)
  );

  always_ff @(posedge frequency_gains_clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_frequency_gains <= GAINS_RESET;
    end else begin
      shadow_frequency_gains <= config_value[7:0];
    end
  end

  // Reads into the reply path
  logic [15:0] read_value;

  always_comb begin
    case (config_address)
      DWELL_LENGTH:    read_value = {7'd0, shadow_length};
      POWER_SHIFT:     read_value = {12'd0, shadow_shift};
      THRESHOLD:       read_value = shadow_threshold;
      DELAY_GAINS:     read_value = {8'd0, shadow_delay_gains};
      FREQUENCY_GAINS: read_value = {8'd0, shadow_frequency_gains};
      COMMIT:          read_value = {15'd0, commit_pending};
      default:         read_value = centre_address ? shadow_centre[config_address[3:0]] : '0;
    endcase
  end

  logic reply_clk;

  clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (config_read),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge reset_n) begin
    if (!reset_n) begin
      reply_data <= '0;
    end else begin
      reply_data <= {config_address, read_value};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= config_read;
    end
  end

  // Configuration sets, one for each accumulator bank
  // A dwell without a pending commit keeps the set of the dwell before it,
  // which always sits in the other bank.
  logic [15:0] set_centre [2][BINS];
  logic [8:0]  set_length [2];
  logic [3:0]  set_shift [2];
  logic [15:0] set_threshold [2];
  logic [7:0]  set_delay_gains [2];
  logic [7:0]  set_frequency_gains [2];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_sets
    logic        set_clk;
    logic [15:0] centre [BINS];
    logic [8:0]  length;
    logic [3:0]  shift;
    logic [15:0] threshold_value;
    logic [7:0]  delay_gains_value;
    logic [7:0]  frequency_gains_value;

    clock_gate u_set_gate (
      .clk       (clk),
      .enable    (select_set && (dwell_bank == 1'(bank))),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk or negedge reset_n) begin
      if (!reset_n) begin
        for (int bin = 0; bin < BINS; bin++) begin
          centre[bin] <= centre_reset(bin);
        end
        length                <= LENGTH_RESET;
        shift                 <= '0;
        threshold_value       <= '0;
        delay_gains_value     <= GAINS_RESET;
        frequency_gains_value <= GAINS_RESET;
      end else if (commit_pending) begin
        centre                <= shadow_centre;
        length                <= shadow_length;
        shift                 <= shadow_shift;
        threshold_value       <= shadow_threshold;
        delay_gains_value     <= shadow_delay_gains;
        frequency_gains_value <= shadow_frequency_gains;
      end else begin
        centre                <= set_centre[1 - bank];
        length                <= set_length[1 - bank];
        shift                 <= set_shift[1 - bank];
        threshold_value       <= set_threshold[1 - bank];
        delay_gains_value     <= set_delay_gains[1 - bank];
        frequency_gains_value <= set_frequency_gains[1 - bank];
      end
    end

    assign set_centre[bank]          = centre;
    assign set_length[bank]          = length;
    assign set_shift[bank]           = shift;
    assign set_threshold[bank]       = threshold_value;
    assign set_delay_gains[bank]     = delay_gains_value;
    assign set_frequency_gains[bank] = frequency_gains_value;
  end

  assign dwell_length = set_length[dwell_bank];

  // Partition register values for the broadcast writes
  assign partition_value = (partition_register == 5'(PREG_POWER_SHIFT)) ? {12'd0, set_shift[partition_bank]}
                                                                        : set_centre[partition_bank][partition_register[3:0]];

  // Values of the dwell under search
  assign threshold       = set_threshold[result_bank];
  assign delay_gains     = set_delay_gains[result_bank];
  assign frequency_gains = set_frequency_gains[result_bank];

  // Centres around the peak, selected a cycle after the peak bin arrives
  // from the east so that the crossing is register to register.
  logic [3:0] selected_bin;
  logic       centre_load;
  logic       bin_clk;
  logic       centre_clk;

  clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (peak_load),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge bin_clk or negedge reset_n) begin
    if (!reset_n) begin
      selected_bin <= '0;
    end else begin
      selected_bin <= peak_bin;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      centre_load <= 1'b0;
    end else begin
      centre_load <= peak_load;
    end
  end

  clock_gate u_centre_gate (
    .clk       (clk),
    .enable    (centre_load),
    .scan_en   (scan_en),
    .gated_clk (centre_clk)
  );

  always_ff @(posedge centre_clk or negedge reset_n) begin
    if (!reset_n) begin
      centre_below <= '0;
      centre_peak  <= '0;
      centre_above <= '0;
    end else begin
      centre_below <= set_centre[result_bank][selected_bin - 4'd1];
      centre_peak  <= set_centre[result_bank][selected_bin];
      centre_above <= set_centre[result_bank][selected_bin + 4'd1];
    end
  end

endmodule
