// -----------------------------------------------------------------------------
// hop_estimator.sv: hop-timing and Doppler estimator top level
// -----------------------------------------------------------------------------
module hop_estimator
  import tde_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [23:0]           in_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [63:0]           out_data,
  output logic [7:0]            out_status,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int STARTUP_CYCLES = 8;
  localparam int LATENCY_LIMIT  = 561;

  // ---------------------------------------------------------------------------
  // Reset and start-up
  // ---------------------------------------------------------------------------
  // The link stays closed for eight cycles after the reset release so that
  // every partition synchronizer has released first.
  logic       reset_n;
  logic [3:0] startup_count;
  logic       started;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  assign started = (startup_count == 4'(STARTUP_CYCLES));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      startup_count <= '0;
    end else if (!started) begin
      startup_count <= startup_count + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // West: input link, configuration, sample buffer, pass sequencer
  // ---------------------------------------------------------------------------
  logic        write_free;
  logic        spare_free;
  logic        sample_write;
  logic [7:0]  sample_address;
  logic [15:0] sample_data;
  logic        sample_chip;
  logic        hop_complete;
  logic        hop_first;
  logic        hop_last;
  logic        hop_apply;
  logic        hop_error;
  logic        config_error;
  logic        clipped;
  logic        clip_sample;
  logic        config_write;
  logic        config_read;
  logic [5:0]  config_address;
  logic [15:0] config_value;
  logic        write_ignored;
  logic        commit_pending;
  logic [8:0]  dwell_length;
  logic        select_set;
  logic        dwell_bank;
  logic        reply_taken;

  input_link u_input_link (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .started        (started),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .write_free     (write_free),
    .spare_free     (spare_free),
    .sample_write   (sample_write),
    .sample_address (sample_address),
    .sample_data    (sample_data),
    .sample_chip    (sample_chip),
    .hop_complete   (hop_complete),
    .hop_first      (hop_first),
    .hop_last       (hop_last),
    .hop_apply      (hop_apply),
    .hop_error      (hop_error),
    .config_error   (config_error),
    .clipped        (clipped),
    .clip_sample    (clip_sample),
    .config_write   (config_write),
    .config_read    (config_read),
    .config_address (config_address),
    .config_value   (config_value),
    .write_ignored  (write_ignored),
    .commit_pending (commit_pending),
    .dwell_length   (dwell_length),
    .select_set     (select_set),
    .dwell_bank     (dwell_bank),
    .reply_taken    (reply_taken)
  );

  logic        reply_valid;
  logic [21:0] reply_data;
  logic        partition_bank;
  logic [4:0]  partition_register;
  logic [15:0] partition_value;
  logic        result_bank;
  logic [15:0] threshold;
  logic [7:0]  delay_gains;
  logic [7:0]  frequency_gains;
  logic        peak_ready;
  logic [3:0]  peak_bin;
  logic [15:0] centre_below;
  logic [15:0] centre_peak;
  logic [15:0] centre_above;

  config_registers u_config_registers (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .config_write       (config_write),
    .config_read        (config_read),
    .config_address     (config_address),
    .config_value       (config_value),
    .write_ignored      (write_ignored),
    .commit_pending     (commit_pending),
    .select_set         (select_set),
    .dwell_bank         (dwell_bank),
    .dwell_length       (dwell_length),
    .reply_valid        (reply_valid),
    .reply_data         (reply_data),
    .partition_bank     (partition_bank),
    .partition_register (partition_register),
    .partition_value    (partition_value),
    .result_bank        (result_bank),
    .threshold          (threshold),
    .delay_gains        (delay_gains),
    .frequency_gains    (frequency_gains),
    .peak_load          (peak_ready),
    .peak_bin           (peak_bin),
    .centre_below       (centre_below),
    .centre_peak        (centre_peak),
    .centre_above       (centre_above)
  );

  logic        replay_ready;
  logic        replay_first;
  logic        replay_last;
  logic        replay_bank;
  logic        replay_apply;
  logic        replay_hop_error;
  logic        replay_config_error;
  logic        replay_clipped;
  logic        replay_take;
  logic        replay_release;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [7:0]  chip_position;
  logic [15:0] replay_sample;
  logic        replay_chip;

  sample_buffer u_sample_buffer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .sample_write        (sample_write),
    .sample_address      (sample_address),
    .sample_data         (sample_data),
    .sample_chip         (sample_chip),
    .hop_complete        (hop_complete),
    .hop_first           (hop_first),
    .hop_last            (hop_last),
    .hop_bank            (dwell_bank),
    .hop_apply           (hop_apply),
    .hop_error           (hop_error),
    .config_error        (config_error),
    .clipped             (clipped),
    .clip_sample         (clip_sample),
    .write_free          (write_free),
    .spare_free          (spare_free),
    .replay_ready        (replay_ready),
    .replay_first        (replay_first),
    .replay_last         (replay_last),
    .replay_bank         (replay_bank),
    .replay_apply        (replay_apply),
    .replay_hop_error    (replay_hop_error),
    .replay_config_error (replay_config_error),
    .replay_clipped      (replay_clipped),
    .replay_take         (replay_take),
    .replay_release      (replay_release),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .chip_position       (chip_position),
    .replay_sample       (replay_sample),
    .replay_chip         (replay_chip)
  );

  logic                  broadcast_valid;
  logic [15:0]           broadcast_sample;
  logic                  broadcast_chip;
  logic [CTRL_WIDTH-1:0] broadcast_control;
  logic                  dwell_end;
  logic                  result_hop_error;
  logic                  result_config_error;
  logic                  result_clipped;

  pass_sequencer u_pass_sequencer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .replay_ready        (replay_ready),
    .replay_first        (replay_first),
    .replay_last         (replay_last),
    .replay_bank         (replay_bank),
    .replay_apply        (replay_apply),
    .replay_hop_error    (replay_hop_error),
    .replay_config_error (replay_config_error),
    .replay_clipped      (replay_clipped),
    .replay_take         (replay_take),
    .replay_release      (replay_release),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .chip_position       (chip_position),
    .replay_sample       (replay_sample),
    .replay_chip         (replay_chip),
    .partition_bank      (partition_bank),
    .partition_register  (partition_register),
    .partition_value     (partition_value),
    .broadcast_valid     (broadcast_valid),
    .broadcast_sample    (broadcast_sample),
    .broadcast_chip      (broadcast_chip),
    .broadcast_control   (broadcast_control),
    .dwell_end           (dwell_end),
    .result_bank         (result_bank),
    .result_hop_error    (result_hop_error),
    .result_config_error (result_config_error),
    .result_clipped      (result_clipped)
  );

  // ---------------------------------------------------------------------------
  // Correlator partitions, west to east
  // ---------------------------------------------------------------------------
  logic                        readout_enable;
  logic                        readout_bank;
  logic [8:0]                  readout_address;
  logic [PARTITIONS-1:0]       readout_valid;
  logic [PARTITIONS-1:0][31:0] readout_data;

  correlator correlator_0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_index   (2'd0),
    .broadcast_valid   (broadcast_valid),
    .broadcast_sample  (broadcast_sample),
    .broadcast_chip    (broadcast_chip),
    .broadcast_control (broadcast_control),
    .readout_enable    (readout_enable),
    .readout_bank      (readout_bank),
    .readout_address   (readout_address),
    .readout_valid     (readout_valid[0]),
    .readout_data      (readout_data[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out          (scan_out[0*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  correlator correlator_1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_index   (2'd1),
    .broadcast_valid   (broadcast_valid),
    .broadcast_sample  (broadcast_sample),
    .broadcast_chip    (broadcast_chip),
    .broadcast_control (broadcast_control),
    .readout_enable    (readout_enable),
    .readout_bank      (readout_bank),
    .readout_address   (readout_address),
    .readout_valid     (readout_valid[1]),
    .readout_data      (readout_data[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out          (scan_out[1*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  correlator correlator_2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_index   (2'd2),
    .broadcast_valid   (broadcast_valid),
    .broadcast_sample  (broadcast_sample),
    .broadcast_chip    (broadcast_chip),
    .broadcast_control (broadcast_control),
    .readout_enable    (readout_enable),
    .readout_bank      (readout_bank),
    .readout_address   (readout_address),
    .readout_valid     (readout_valid[2]),
    .readout_data      (readout_data[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out          (scan_out[2*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  correlator correlator_3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_index   (2'd3),
    .broadcast_valid   (broadcast_valid),
    .broadcast_sample  (broadcast_sample),
    .broadcast_chip    (broadcast_chip),
    .broadcast_control (broadcast_control),
    .readout_enable    (readout_enable),
    .readout_bank      (readout_bank),
    .readout_address   (readout_address),
    .readout_valid     (readout_valid[3]),
    .readout_data      (readout_data[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out          (scan_out[3*PARTITION_CHAINS +: PARTITION_CHAINS])
  );

  // ---------------------------------------------------------------------------
  // East: search, discriminators, loops, output link
  // ---------------------------------------------------------------------------
  logic [6:0]  peak_delay;
  logic        neighbours_ready;
  logic [31:0] peak_value;
  logic [31:0] early_value;
  logic [31:0] late_value;
  logic [31:0] below_value;
  logic [31:0] above_value;

  peak_search u_peak_search (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .dwell_end        (dwell_end),
    .result_bank      (result_bank),
    .readout_enable   (readout_enable),
    .readout_bank     (readout_bank),
    .readout_address  (readout_address),
    .readout_valid    (readout_valid),
    .readout_data     (readout_data),
    .peak_ready       (peak_ready),
    .peak_bin         (peak_bin),
    .peak_delay       (peak_delay),
    .neighbours_ready (neighbours_ready),
    .peak_value       (peak_value),
    .early_value      (early_value),
    .late_value       (late_value),
    .below_value      (below_value),
    .above_value      (above_value)
  );

  logic        detected;
  logic        saturated;
  logic        edge_peak;
  logic        discriminators_valid;
  logic [15:0] delay_discriminator;
  logic [15:0] frequency_discriminator;

  discriminator u_discriminator (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (scan_en),
    .neighbours_ready        (neighbours_ready),
    .peak_value              (peak_value),
    .early_value             (early_value),
    .late_value              (late_value),
    .below_value             (below_value),
    .above_value             (above_value),
    .peak_bin                (peak_bin),
    .peak_delay              (peak_delay),
    .threshold               (threshold),
    .detected                (detected),
    .saturated               (saturated),
    .edge_peak               (edge_peak),
    .discriminators_valid    (discriminators_valid),
    .delay_discriminator     (delay_discriminator),
    .frequency_discriminator (frequency_discriminator)
  );

  logic [19:0] tau;

  delay_loop u_delay_loop (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .prepare       (neighbours_ready),
    .start         (discriminators_valid),
    .detected      (detected),
    .discriminator (delay_discriminator),
    .peak_delay    (peak_delay),
    .gains         (delay_gains),
    .tau           (tau)
  );

  logic [23:0] frequency;
  logic [19:0] rate;
  logic        correction_ready;

  frequency_tracker u_frequency_tracker (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .prepare       (neighbours_ready),
    .centre_below  (centre_below),
    .centre_peak   (centre_peak),
    .centre_above  (centre_above),
    .start         (discriminators_valid),
    .detected      (detected),
    .discriminator (frequency_discriminator),
    .gains         (frequency_gains),
    .frequency     (frequency),
    .rate          (rate),
    .done          (correction_ready)
  );

  output_link u_output_link (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .correction_ready (correction_ready),
    .correction_data  ({tau, frequency, rate}),
    .lock             (detected),
    .hop_error        (result_hop_error),
    .config_error     (result_config_error),
    .clipped          (result_clipped),
    .saturated        (saturated),
    .edge_peak        (edge_peak),
    .reply_valid      (reply_valid),
    .reply_data       (reply_data),
    .reply_taken      (reply_taken),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_status       (out_status)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The count runs from the last accumulator write of a dwell. The correction
  // register must be loaded two cycles before the limit, so that out_valid
  // rises within it when the output register is free.
  logic       latency_counting;
  logic [9:0] latency_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      latency_counting <= 1'b0;
      latency_count    <= '0;
    end else begin
      if (dwell_end) begin
        latency_counting <= 1'b1;
        latency_count    <= '0;
      end else if (correction_ready) begin
        latency_counting <= 1'b0;
      end else if (latency_counting) begin
        latency_count <= latency_count + 10'd1;
      end
      correction_latency: assert (!latency_counting || (latency_count <= 10'(LATENCY_LIMIT - 2)));
      quiet_start_up: assert (started || (!broadcast_valid && (broadcast_control == '0) && !readout_enable));
    end
  end

endmodule
