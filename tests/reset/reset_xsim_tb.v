// -----------------------------------------------------------------------------
// reset_xsim_tb.v: four-state reset bench for the top level
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_xsim_tb;

  parameter       CHAINS         = 12;
  localparam real PERIOD         = 8.70;
  localparam      IDLE_CYCLES    = 2;
  localparam      RESET_CYCLES   = 4;
  localparam      RELEASE_CYCLES = 24;

  reg                clk       = 1'b0;
  reg                rst_n     = 1'b1;
  reg                in_valid  = 1'b0;
  reg  [23:0]        in_data   = 24'd0;
  reg                out_ready = 1'b1;
  reg                scan_en   = 1'b0;
  reg                test_mode = 1'b0;
  reg  [CHAINS-1:0]  scan_in   = {CHAINS{1'b0}};

  wire               in_ready;
  wire               out_valid;
  wire [63:0]        out_data;
  wire [7:0]         out_status;
  wire [CHAINS-1:0]  scan_out;

  hop_estimator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_status (out_status),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // -----------------------------------------------------------------------------
  // Sequence
  // -----------------------------------------------------------------------------
  // +no_reset keeps rst_n high throughout, the bad input that the script's
  // self-test uses.
  integer cycle;
  integer control_unknown;
  integer data_unknown;
  integer checked;
  integer ready_cycle;
  reg     apply_reset;

  initial begin
    apply_reset     = !$test$plusargs("no_reset");
    control_unknown = 0;
    data_unknown    = 0;
    checked         = 0;
    ready_cycle     = -1;

    repeat (IDLE_CYCLES) @(negedge clk);
    if (apply_reset) begin
      rst_n = 1'b0;
      $display("XSIM reset asserted at %0.2f ns", $realtime);
    end else begin
      $display("XSIM reset withheld");
    end

    // Outputs are sampled mid-cycle, from the first cycle in reset to the
    // last cycle of the window after the release.
    for (cycle = -RESET_CYCLES; cycle < RELEASE_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      @(negedge clk);
      if (cycle == -1 && apply_reset) begin
        rst_n = 1'b1;
        $display("XSIM reset released at %0.2f ns", $realtime);
      end
      checked = checked + 1;
      if (^{in_ready, out_valid, scan_out} === 1'bx) begin
        control_unknown = control_unknown + 1;
        $display("XSIM control %0d in_ready=%b out_valid=%b scan_out=%b", cycle, in_ready, out_valid, scan_out);
      end
      if (^{out_data, out_status} === 1'bx) begin
        data_unknown = data_unknown + 1;
        $display("XSIM data %0d out_status=%b out_data=%h", cycle, out_status, out_data);
      end
      if (ready_cycle < 0 && in_ready === 1'b1) ready_cycle = cycle;
    end

    $display("XSIM in_ready_rise %0d", ready_cycle);
    $display("XSIM summary cycles %0d control_unknown %0d data_unknown %0d", checked, control_unknown, data_unknown);
    $finish;
  end

endmodule
