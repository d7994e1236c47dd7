// -----------------------------------------------------------------------------
// output_link.sv: correction and reply words to the east port
// -----------------------------------------------------------------------------
module output_link (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        correction_ready,
  input  logic [63:0] correction_data,
  input  logic        lock,
  input  logic        hop_error,
  input  logic        config_error,
  input  logic        clipped,
  input  logic        saturated,
  input  logic        edge_peak,
  input  logic        reply_valid,
  input  logic [21:0] reply_data,
  output logic        reply_taken,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_status
);

  logic        correction_full;
  logic [63:0] correction_word;
  logic [5:0]  correction_flags;
  logic        correction_clipped;
  logic        reply_full;
  logic [21:0] reply_word;
  logic        output_free;
  logic        load_correction;
  logic        load_reply;
  logic        overrun;

  // Output register arbitration, correction word first
  assign output_free     = !out_valid || out_ready;
  assign load_correction = output_free && correction_full;
  assign load_reply      = output_free && !correction_full && reply_full;
  assign overrun         = correction_full && !load_correction;

  // Correction register
  logic correction_clk;

  clock_gate u_correction_gate (
    .clk       (clk),
    .enable    (correction_ready),
    .scan_en   (scan_en),
    .gated_clk (correction_clk)
  );

  always_ff @(posedge correction_clk or negedge reset_n) begin
    if (!reset_n) begin
      correction_word    <= '0;
      correction_flags   <= '0;
      correction_clipped <= 1'b0;
    end else begin
      correction_word    <= correction_data;
      correction_flags   <= {edge_peak, saturated, config_error, hop_error, overrun, lock};
      // A word that replaces one never presented keeps its clip (release 1.2)
      correction_clipped <= clipped || (overrun && correction_clipped);
    end
  end

  // Reply register
  logic reply_clk;

  clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (reply_valid),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge reset_n) begin
    if (!reset_n) begin
      reply_word <= '0;
    end else begin
      reply_word <= reply_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      correction_full <= 1'b0;
      reply_full      <= 1'b0;
      reply_taken     <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      correction_full <= correction_ready || (correction_full && !load_correction);
      reply_full      <= reply_valid || (reply_full && !load_reply);
      reply_taken     <= load_reply;
      out_valid       <= load_correction || load_reply || (out_valid && !out_ready);
      if (reply_valid) begin
        reply_register_free: assert (!reply_full);
      end
    end
  end

  // Output register
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_correction || load_reply),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data   <= '0;
      out_status <= '0;
    end else if (load_correction) begin
      out_data   <= correction_word;
      out_status <= {correction_clipped, correction_flags, 1'b0};
    end else begin
      out_data   <= {42'd0, reply_word};
      out_status <= 8'b0000_0001;
    end
  end

endmodule
