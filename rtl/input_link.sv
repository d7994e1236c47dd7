// -----------------------------------------------------------------------------
// input_link.sv: input word decode, hop and dwell framing
// -----------------------------------------------------------------------------
module input_link
  import tde_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        started,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [23:0] in_data,
  input  logic        write_free,
  input  logic        spare_free,
  output logic        sample_write,
  output logic [7:0]  sample_address,
  output logic [15:0] sample_data,
  output logic        sample_chip,
  output logic        hop_complete,
  output logic        hop_first,
  output logic        hop_last,
  output logic        hop_apply,
  output logic        hop_error,
  output logic        config_error,
  output logic        clipped,
  output logic        clip_sample,
  output logic        config_write,
  output logic        config_read,
  output logic [5:0]  config_address,
  output logic [15:0] config_value,
  input  logic        write_ignored,
  input  logic        commit_pending,
  input  logic [8:0]  dwell_length,
  output logic        select_set,
  output logic        dwell_bank,
  input  logic        reply_taken
);

  localparam logic [1:0] SAMPLE_WORD = 2'b00;
  localparam logic [1:0] WRITE_WORD  = 2'b01;
  localparam logic [1:0] READ_WORD   = 2'b10;
  localparam int         LAST_SAMPLE = HOP_SAMPLES - 1;

  // Input register
  logic        accept;
  logic        word_valid;
  logic [23:0] word;
  logic        word_clk;

  assign accept = in_valid && in_ready;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge reset_n) begin
    if (!reset_n) begin
      word <= '0;
    end else begin
      word <= in_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  // Word fields
  logic is_sample;
  logic hop_start;
  logic hop_end;

  assign is_sample      = word_valid && (word[23:22] == SAMPLE_WORD);
  assign hop_start      = word[21];
  assign hop_end        = word[20];
  assign sample_chip    = word[19];
  assign sample_data    = word[15:0];
  assign config_write   = word_valid && (word[23:22] == WRITE_WORD);
  assign config_read    = word_valid && (word[23:22] == READ_WORD);
  assign config_address = word[21:16];
  assign config_value   = word[15:0];

  // Hop framing
  // Every hop start opens a new hop, so framing recovers after a lost word.
  logic       in_hop;
  logic [7:0] sample_count;
  logic       last_sample;
  logic       hop_dropped;

  assign sample_address = hop_start ? 8'd0 : sample_count;
  assign sample_write   = is_sample && (hop_start || in_hop);
  assign last_sample    = (sample_address == 8'(LAST_SAMPLE));
  assign hop_complete   = sample_write && last_sample && hop_end;
  assign hop_dropped    = (is_sample && hop_start && in_hop) || (sample_write && (hop_end != last_sample));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_hop       <= 1'b0;
      sample_count <= '0;
    end else if (sample_write) begin
      in_hop       <= !hop_end && !last_sample;
      sample_count <= sample_address + 8'd1;
    end
  end

  // Dwell framing
  logic [7:0] hop_count;
  logic       dwell_clk;

  assign hop_first  = (hop_count == '0);
  assign hop_last   = ({1'b0, hop_count} == dwell_length - 9'd1);
  assign hop_apply  = commit_pending;
  assign select_set = hop_complete && hop_first;

  clock_gate u_dwell_gate (
    .clk       (clk),
    .enable    (hop_complete),
    .scan_en   (scan_en),
    .gated_clk (dwell_clk)
  );

  always_ff @(posedge dwell_clk or negedge reset_n) begin
    if (!reset_n) begin
      hop_count  <= '0;
      dwell_bank <= 1'b0;
    end else if (hop_last) begin
      hop_count  <= '0;
      dwell_bank <= !dwell_bank;
    end else begin
      hop_count  <= hop_count + 8'd1;
    end
  end

  // Error flags of the dwell window
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hop_error    <= 1'b0;
      config_error <= 1'b0;
    end else if (hop_complete && hop_last) begin
      hop_error    <= 1'b0;
      config_error <= 1'b0;
    end else begin
      hop_error    <= hop_error || hop_dropped;
      config_error <= config_error || write_ignored;
    end
  end

  // Clip flag of the dwell window (release 1.2)
  // A sample word whose I or Q byte stands at -128 or +127 marks the
  // window, whether its hop is kept or dropped. The flag follows hop_error's
  // window; clip_sample gives the accepted word's own compare, which the
  // sample buffer ORs in when that word completes the dwell's last hop.
  function automatic logic at_extreme(input logic [7:0] value);
    return (value == 8'h80) || (value == 8'h7f);
  endfunction

  assign clip_sample = is_sample && (at_extreme(word[15:8]) || at_extreme(word[7:0]));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clipped <= 1'b0;
    end else if (hop_complete && hop_last) begin
      clipped <= 1'b0;
    end else begin
      clipped <= clipped || clip_sample;
    end
  end

  // Handshake
  // A read holds the link from its acceptance until its reply leaves the
  // reply register, and the word completing a hop looks ahead to the next bank.
  logic reply_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reply_pending <= 1'b0;
    end else if (accept && (in_data[23:22] == READ_WORD)) begin
      reply_pending <= 1'b1;
    end else if (reply_taken) begin
      reply_pending <= 1'b0;
    end
  end

  assign in_ready = started && !reply_pending && (hop_complete ? spare_free : write_free);

endmodule
