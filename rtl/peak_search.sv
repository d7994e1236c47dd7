// -----------------------------------------------------------------------------
// peak_search.sv: accumulator readout and peak search
// -----------------------------------------------------------------------------
module peak_search
  import tde_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic                             dwell_end,
  input  logic                             result_bank,
  output logic                             readout_enable,
  output logic                             readout_bank,
  output logic [8:0]                       readout_address,
  input  logic [PARTITIONS-1:0]            readout_valid,
  input  logic [PARTITIONS-1:0][31:0]      readout_data,
  output logic                             peak_ready,
  output logic [3:0]                       peak_bin,
  output logic [6:0]                       peak_delay,
  output logic                             neighbours_ready,
  output logic [31:0]                      peak_value,
  output logic [31:0]                      early_value,
  output logic [31:0]                      late_value,
  output logic [31:0]                      below_value,
  output logic [31:0]                      above_value
);

  localparam logic [8:0] LAST_ADDRESS = 9'(BINS_PER_PART * DELAYS - 1);

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_SCAN,
    ISSUE_BELOW,
    ISSUE_ABOVE
  } issue_state_t;

  // Dwell end from the west
  logic search_start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_start <= 1'b0;
    end else begin
      search_start <= dwell_end;
    end
  end

  // Readout requests, the same address to every partition
  // The scan runs bin-major, so each partition's stream passes the early and
  // late neighbours of its peak just before and after it.
  issue_state_t issue;
  logic [8:0]   below_address;
  logic [8:0]   above_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue           <= ISSUE_IDLE;
      readout_enable  <= 1'b0;
      readout_bank    <= 1'b0;
      readout_address <= '0;
    end else begin
      case (issue)
        ISSUE_IDLE: begin
          if (search_start) begin
            issue           <= ISSUE_SCAN;
            readout_enable  <= 1'b1;
            readout_bank    <= result_bank;
            readout_address <= '0;
          end else if (peak_ready) begin
            issue           <= ISSUE_BELOW;
            readout_enable  <= 1'b1;
            readout_address <= below_address;
          end
        end
        ISSUE_SCAN: begin
          if (readout_address == LAST_ADDRESS) begin
            issue          <= ISSUE_IDLE;
            readout_enable <= 1'b0;
          end else begin
            readout_address <= readout_address + 9'd1;
          end
        end
        ISSUE_BELOW: begin
          issue           <= ISSUE_ABOVE;
          readout_address <= above_address;
        end
        default: begin
          issue          <= ISSUE_IDLE;
          readout_enable <= 1'b0;
        end
      endcase
    end
  end

  // Capture registers
  logic                        capture_valid;
  logic [PARTITIONS-1:0][31:0] capture;
  logic [9:0]                  capture_count;
  logic                        capture_clk;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (readout_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= '0;
    end else begin
      capture <= readout_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_count <= '0;
    end else begin
      capture_valid <= readout_valid[0];
      if (search_start) begin
        capture_count <= '0;
      end else if (capture_valid) begin
        capture_count <= capture_count + 10'd1;
      end
    end
  end

  // Previous value of each stream, the early neighbour of a new peak
  logic [PARTITIONS-1:0][31:0] previous;
  logic                        previous_clk;

  clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge reset_n) begin
    if (!reset_n) begin
      previous <= '0;
    end else begin
      previous <= capture;
    end
  end

  // Running peak of each partition
  // A strictly greater value replaces the peak, so ties keep the lowest address.
  logic                        scan_value;
  logic [8:0]                  scan_address;
  logic [PARTITIONS-1:0][31:0] peak;
  logic [PARTITIONS-1:0][8:0]  peak_address;
  logic [PARTITIONS-1:0][31:0] early;
  logic [PARTITIONS-1:0][31:0] late;
  logic [PARTITIONS-1:0]       late_pending;
  logic [PARTITIONS-1:0]       greater;
  logic [PARTITIONS-1:0]       late_take;

  assign scan_value   = capture_valid && !capture_count[9];
  assign scan_address = capture_count[8:0];

  for (genvar part = 0; part < PARTITIONS; part++) begin : gen_running
    logic        peak_clk;
    logic        late_clk;
    logic [31:0] peak_value_part;
    logic [8:0]  peak_address_part;
    logic [31:0] early_part;
    logic [31:0] late_part;

    assign greater[part]   = scan_value && ((scan_address == '0) || (capture[part] > peak[part]));
    assign late_take[part] = scan_value && !greater[part] && late_pending[part];

    clock_gate u_peak_gate (
      .clk       (clk),
      .enable    (greater[part]),
      .scan_en   (scan_en),
      .gated_clk (peak_clk)
    );

    always_ff @(posedge peak_clk or negedge reset_n) begin
      if (!reset_n) begin
        peak_value_part   <= '0;
        peak_address_part <= '0;
        early_part        <= '0;
      end else begin
        peak_value_part   <= capture[part];
        peak_address_part <= scan_address;
        early_part        <= previous[part];
      end
    end

    clock_gate u_late_gate (
      .clk       (clk),
      .enable    (late_take[part]),
      .scan_en   (scan_en),
      .gated_clk (late_clk)
    );

    always_ff @(posedge late_clk or negedge reset_n) begin
      if (!reset_n) begin
        late_part <= '0;
      end else begin
        late_part <= capture[part];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        late_pending[part] <= 1'b0;
      end else if (greater[part]) begin
        late_pending[part] <= 1'b1;
      end else if (late_take[part]) begin
        late_pending[part] <= 1'b0;
      end
    end

    assign peak[part]         = peak_value_part;
    assign peak_address[part] = peak_address_part;
    assign early[part]        = early_part;
    assign late[part]         = late_part;
  end

  // Final compare in two stages, ties to the lower partition
  logic       compare_pairs;
  logic       compare_final;
  logic       lower_winner;
  logic       upper_winner;
  logic [1:0] lower_index;
  logic [1:0] upper_index;
  logic [1:0] peak_partition;

  assign lower_index = {1'b0, lower_winner};
  assign upper_index = {1'b1, upper_winner};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      compare_pairs  <= 1'b0;
      compare_final  <= 1'b0;
      peak_ready     <= 1'b0;
      lower_winner   <= 1'b0;
      upper_winner   <= 1'b0;
      peak_partition <= '0;
    end else begin
      compare_pairs <= scan_value && (scan_address == LAST_ADDRESS);
      compare_final <= compare_pairs;
      peak_ready    <= compare_final;
      if (compare_pairs) begin
        lower_winner <= (peak[1] > peak[0]);
        upper_winner <= (peak[3] > peak[2]);
      end
      if (compare_final) begin
        peak_partition <= (peak[upper_index] > peak[lower_index]) ? upper_index : lower_index;
      end
      lockstep_readout: assert ((readout_valid == '0) || (readout_valid == '1));
      if (search_start) begin
        search_idle: assert (issue == ISSUE_IDLE);
      end
    end
  end

  // Peak and its neighbours
  // The values are copied a cycle after the compare, so the partition index
  // that selects them comes straight from a register.
  logic [8:0] final_address;
  logic [3:0] below_bin;
  logic [3:0] above_bin;
  logic       final_clk;

  assign final_address = peak_address[peak_partition];
  assign peak_bin      = {peak_partition, final_address[8:7]};
  assign peak_delay    = final_address[6:0];
  assign below_bin     = peak_bin - 4'd1;
  assign above_bin     = peak_bin + 4'd1;
  assign below_address = {below_bin[1:0], peak_delay};
  assign above_address = {above_bin[1:0], peak_delay};

  clock_gate u_final_gate (
    .clk       (clk),
    .enable    (peak_ready),
    .scan_en   (scan_en),
    .gated_clk (final_clk)
  );

  always_ff @(posedge final_clk or negedge reset_n) begin
    if (!reset_n) begin
      peak_value  <= '0;
      early_value <= '0;
      late_value  <= '0;
    end else begin
      peak_value  <= peak[peak_partition];
      early_value <= early[peak_partition];
      late_value  <= late[peak_partition];
    end
  end

  // Adjacent-bin rereads
  logic below_clk;

  clock_gate u_below_gate (
    .clk       (clk),
    .enable    (capture_valid && (capture_count == 10'(BINS_PER_PART * DELAYS))),
    .scan_en   (scan_en),
    .gated_clk (below_clk)
  );

  always_ff @(posedge below_clk or negedge reset_n) begin
    if (!reset_n) begin
      below_value <= '0;
    end else begin
      below_value <= capture[below_bin[3:2]];
    end
  end

  assign neighbours_ready = capture_valid && (capture_count == 10'(BINS_PER_PART * DELAYS + 1));
  assign above_value      = capture[above_bin[3:2]];

endmodule
