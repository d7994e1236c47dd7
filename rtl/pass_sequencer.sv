// -----------------------------------------------------------------------------
// pass_sequencer.sv: hop replay schedule and broadcast launch
// -----------------------------------------------------------------------------
module pass_sequencer
  import tde_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  replay_ready,
  input  logic                  replay_first,
  input  logic                  replay_last,
  input  logic                  replay_bank,
  input  logic                  replay_apply,
  input  logic                  replay_hop_error,
  input  logic                  replay_config_error,
  input  logic                  replay_clipped,
  output logic                  replay_take,
  output logic                  replay_release,
  output logic                  read_enable,
  output logic [7:0]            read_address,
  output logic [7:0]            chip_position,
  input  logic [15:0]           replay_sample,
  input  logic                  replay_chip,
  output logic                  partition_bank,
  output logic [4:0]            partition_register,
  input  logic [15:0]           partition_value,
  output logic                  broadcast_valid,
  output logic [15:0]           broadcast_sample,
  output logic                  broadcast_chip,
  output logic [CTRL_WIDTH-1:0] broadcast_control,
  output logic                  dwell_end,
  output logic                  result_bank,
  output logic                  result_hop_error,
  output logic                  result_config_error,
  output logic                  result_clipped
);

  localparam int PREAMBLE_CYCLES   = 16;
  localparam int PARTITION_WRITES  = BINS + 1;
  localparam int TURNAROUND_CYCLES = 2;
  localparam int PASS_BITS         = $clog2(PASSES_PER_HOP);
  localparam int INDEX_BITS        = CTRL_INDEX_MSB - CTRL_INDEX_LSB + 1;
  localparam int LAST_PASS_INDEX   = (PASSES_PER_HOP - 1) * LANES;
  localparam int COUNTDOWN_BITS    = $clog2(LAST_WRITE_OFFSET);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    WRITE,
    PASS,
    TURNAROUND
  } sequence_state_t;

  // Descriptor of the hop being replayed
  logic current_first;
  logic current_last;
  logic current_bank;
  logic current_apply;
  logic current_hop_error;
  logic current_config_error;
  logic current_clipped;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      current_first        <= 1'b0;
      current_last         <= 1'b0;
      current_bank         <= 1'b0;
      current_apply        <= 1'b0;
      current_hop_error    <= 1'b0;
      current_config_error <= 1'b0;
      current_clipped      <= 1'b0;
    end else if (replay_take) begin
      current_first        <= replay_first;
      current_last         <= replay_last;
      current_bank         <= replay_bank;
      current_apply        <= replay_apply;
      current_hop_error    <= replay_hop_error;
      current_config_error <= replay_config_error;
      current_clipped      <= replay_clipped;
    end
  end

  // Hop schedule
  sequence_state_t      state;
  logic [7:0]           step;
  logic [PASS_BITS-1:0] pass;

  assign replay_take = (state == IDLE) && replay_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      step  <= '0;
      pass  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (replay_ready) begin
            state <= PREAMBLE;
            step  <= 8'(PREAMBLE_CYCLES - 2);
          end
        end
        PREAMBLE: begin
          if (step == 8'd0) begin
            state <= (current_first && current_apply) ? WRITE : PASS;
            pass  <= '0;
          end else begin
            step <= step - 8'd1;
          end
        end
        WRITE: begin
          if (step == 8'(PARTITION_WRITES - 1)) begin
            state <= PASS;
            step  <= '0;
          end else begin
            step <= step + 8'd1;
          end
        end
        PASS: begin
          if (step == 8'(WINDOW - 1)) begin
            state <= TURNAROUND;
            step  <= '0;
          end else begin
            step <= step + 8'd1;
          end
        end
        TURNAROUND: begin
          if (step != 8'(TURNAROUND_CYCLES - 1)) begin
            step <= step + 8'd1;
          end else if (pass == PASS_BITS'(PASSES_PER_HOP - 1)) begin
            state <= IDLE;
          end else begin
            state <= PASS;
            step  <= '0;
            pass  <= pass + 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read requests and control pipeline
  // Three stages match the sample memory read and its output register.
  logic                  issue_valid;
  logic                  issue_start;
  logic                  issue_write;
  logic [INDEX_BITS-1:0] issue_index;
  logic [INDEX_BITS+2:0] control_pipe [3];

  assign issue_valid = (state == PASS);
  assign issue_start = issue_valid && (step == 8'd0);
  assign issue_write = (state == WRITE);

  always_comb begin
    if (issue_write) begin
      issue_index = INDEX_BITS'(step);
    end else if (issue_start) begin
      issue_index = INDEX_BITS'(pass * LANES);
    end else begin
      issue_index = '0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_enable     <= 1'b0;
      read_address    <= '0;
      chip_position   <= '0;
      control_pipe[0] <= '0;
      control_pipe[1] <= '0;
      control_pipe[2] <= '0;
    end else begin
      read_enable     <= issue_valid;
      read_address    <= 8'(pass * LANES) + step;
      chip_position   <= step;
      control_pipe[0] <= {issue_valid, issue_start, issue_write, issue_index};
      control_pipe[1] <= control_pipe[0];
      control_pipe[2] <= control_pipe[1];
    end
  end

  // Broadcast launch registers
  logic                  launch_valid;
  logic                  launch_start;
  logic                  launch_write;
  logic [INDEX_BITS-1:0] launch_index;
  logic                  launch_apply;
  logic [CTRL_WIDTH-1:0] control;

  assign {launch_valid, launch_start, launch_write, launch_index} = control_pipe[2];
  assign launch_apply       = launch_start && (launch_index == '0) && current_first && current_apply;
  assign partition_register = launch_index[4:0];
  assign partition_bank     = current_bank;

  always_comb begin
    control                                = '0;
    control[CTRL_PASS_START]               = launch_start;
    control[CTRL_WRITE]                    = launch_write;
    control[CTRL_INDEX_MSB:CTRL_INDEX_LSB] = launch_index;
    control[CTRL_FIRST_HOP]                = launch_start && current_first;
    control[CTRL_BANK]                     = launch_start && current_bank;
    control[CTRL_APPLY]                    = launch_apply;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      broadcast_valid   <= 1'b0;
      broadcast_chip    <= 1'b0;
      broadcast_control <= '0;
    end else begin
      broadcast_valid   <= launch_valid;
      broadcast_chip    <= launch_valid && replay_chip;
      broadcast_control <= control;
    end
  end

  logic sample_clk;

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (launch_valid || launch_write),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge reset_n) begin
    if (!reset_n) begin
      broadcast_sample <= '0;
    end else begin
      broadcast_sample <= launch_write ? partition_value : replay_sample;
    end
  end

  // Last accumulator write of the hop
  // The count starts as the last pass start is launched, so it reaches zero
  // one cycle before that pass's last accumulator write in the partitions.
  logic                      last_launch;
  logic                      counting;
  logic                      ending_last;
  logic [COUNTDOWN_BITS-1:0] countdown;

  assign last_launch = launch_start && (launch_index == INDEX_BITS'(LAST_PASS_INDEX));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      counting       <= 1'b0;
      ending_last    <= 1'b0;
      countdown      <= '0;
      dwell_end      <= 1'b0;
      replay_release <= 1'b0;
    end else begin
      if (last_launch) begin
        counting    <= 1'b1;
        ending_last <= current_last;
        countdown   <= COUNTDOWN_BITS'(LAST_WRITE_OFFSET - 1);
      end else if (counting) begin
        counting  <= (countdown != '0);
        countdown <= countdown - 1'b1;
      end
      dwell_end      <= counting && ending_last && (countdown == COUNTDOWN_BITS'(1));
      replay_release <= counting && (countdown == '0);
      if (last_launch) begin
        countdown_free: assert (!counting);
      end
    end
  end

  // Dwell results held for the search and the correction word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_bank         <= 1'b0;
      result_hop_error    <= 1'b0;
      result_config_error <= 1'b0;
      result_clipped      <= 1'b0;
    end else if (last_launch && current_last) begin
      result_bank         <= current_bank;
      result_hop_error    <= current_hop_error;
      result_config_error <= current_config_error;
      result_clipped      <= current_clipped;
    end
  end

endmodule
