// -----------------------------------------------------------------------------
// accumulator_pipeline.sv: hop power accumulation and readout of two banks
// -----------------------------------------------------------------------------
module accumulator_pipeline
  import tde_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  input  logic                                  pass_start,
  input  logic [6:0]                            pass_index,
  input  logic                                  first_hop,
  input  logic                                  bank,
  input  logic [3:0]                            power_shift,
  input  logic                                  results_ready,
  input  logic [BINS_PER_PART*LANES-1:0][28:0] hop_power,
  input  logic                                  readout_enable,
  input  logic                                  readout_bank,
  input  logic [8:0]                            readout_address,
  output logic                                  readout_valid,
  output logic [31:0]                           readout_data
);

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int BASE_BITS  = 7 - LANE_BITS;
  localparam int ITEM_BITS  = $clog2(BINS_PER_PART * LANES);
  localparam int SLOT_BITS  = ITEM_BITS + 1;

  // Control of the pass being correlated
  logic                 next_clk;
  logic [BASE_BITS-1:0] next_base;
  logic                 next_first_hop;
  logic                 next_bank;

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (pass_start),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk or negedge reset_n) begin
    if (!reset_n) begin
      next_base      <= '0;
      next_first_hop <= 1'b0;
      next_bank      <= 1'b0;
    end else begin
      next_base      <= pass_index[6:LANE_BITS];
      next_first_hop <= first_hop;
      next_bank      <= bank;
    end
  end

  // Control of the pass being drained
  // The next pass can start before this pass's hop powers are ready, so the
  // control and the active power shift are copied when the drain starts, one
  // cycle ahead of the earliest next pass start, and held until its last write.
  logic                 drain_start;
  logic                 drain_clk;
  logic [BASE_BITS-1:0] drain_base;
  logic                 drain_first_hop;
  logic                 drain_bank;
  logic [3:0]           drain_shift;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_start <= 1'b0;
    end else begin
      drain_start <= results_ready;
    end
  end

  clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain_start),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_base      <= '0;
      drain_first_hop <= 1'b0;
      drain_bank      <= 1'b0;
      drain_shift     <= '0;
    end else begin
      drain_base      <= next_base;
      drain_first_hop <= next_first_hop;
      drain_bank      <= next_bank;
      drain_shift     <= power_shift;
    end
  end

  // Drain schedule
  // Slots repeat in fours: read item 2m, read item 2m + 1, write item 2m,
  // write item 2m + 1. Items run bin by bin, lane by lane, and each hop power
  // is selected in the slot after its read.
  logic                 drain_active;
  logic [SLOT_BITS-1:0] slot;
  logic [ITEM_BITS-1:0] access_item;
  logic [ITEM_BITS-1:0] select_item;
  logic                 write_slot;
  logic                 last_write;

  assign access_item = {slot[SLOT_BITS-1:2], slot[0]};
  assign select_item = {slot[SLOT_BITS-1:2], slot[1]};
  assign write_slot  = slot[1];
  assign last_write  = drain_active && (slot == '1);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_active <= 1'b0;
      slot         <= '0;
    end else begin
      drain_active <= drain_start || (drain_active && !last_write);
      slot         <= slot + SLOT_BITS'(drain_active);
    end
  end

  // Hop power of the selected item
  // The hop power and the stored value are read only by the drain's
  // writes, so both registers are clocked only while the drain is active.
  logic        value_clk;
  logic [28:0] power_value;

  clock_gate u_value_gate (
    .clk       (clk),
    .enable    (drain_active),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk or negedge reset_n) begin
    if (!reset_n) begin
      power_value <= '0;
    end else begin
      power_value <= hop_power[select_item] >> drain_shift;
    end
  end

  // Accumulator banks
  logic        drain_access;
  logic [8:0]  drain_address;
  logic [1:0]  drain_here;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [31:0] read_data [2];
  logic [31:0] write_data;

  assign drain_access  = drain_active && (write_slot || !drain_first_hop);
  assign drain_address = {access_item[ITEM_BITS-1:LANE_BITS], drain_base, access_item[LANE_BITS-1:0]};

  // The drain owns a bank in the cycles it accesses it, so a readout of the
  // accumulating bank then returns whatever the macro last read.
  for (genvar index = 0; index < 2; index++) begin : g_bank_select
    assign drain_here[index]   = drain_access && (drain_bank == 1'(index));
    assign bank_enable[index]  = drain_here[index] || (readout_enable && (readout_bank == 1'(index)));
    assign bank_write[index]   = drain_here[index] && write_slot;
    assign bank_address[index] = drain_here[index] ? drain_address : readout_address;
  end

  sram_512x32 u_bank0_ram (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  sram_512x32 u_bank1_ram (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  // Read, add and saturate
  logic [31:0] stored_value;
  logic [32:0] total;

  always_ff @(posedge value_clk or negedge reset_n) begin
    if (!reset_n) begin
      stored_value <= '0;
    end else begin
      stored_value <= drain_bank ? read_data[1] : read_data[0];
    end
  end

  assign total = 33'(stored_value) + 33'(power_value);

  always_comb begin
    if (drain_first_hop) begin
      write_data = 32'(power_value);
    end else if (total[32]) begin
      write_data = '1;
    end else begin
      write_data = total[31:0];
    end
  end

  // Readout capture beside the macros, then the output register at the pins
  // The SRAM's 6.7 ns clock-to-output leaves no time for the wire to the
  // south edge, so the read is captured here and sent on a cycle later.
  logic        readout_pending;
  logic        readout_select;
  logic        readout_captured;
  logic        capture_clk;
  logic        readout_clk;
  logic [31:0] readout_capture;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      readout_pending  <= 1'b0;
      readout_select   <= 1'b0;
      readout_captured <= 1'b0;
      readout_valid    <= 1'b0;
    end else begin
      readout_pending  <= readout_enable;
      readout_select   <= readout_bank;
      readout_captured <= readout_pending;
      readout_valid    <= readout_captured;
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (readout_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      readout_capture <= '0;
    end else begin
      readout_capture <= readout_select ? read_data[1] : read_data[0];
    end
  end

  clock_gate u_readout_gate (
    .clk       (clk),
    .enable    (readout_captured),
    .scan_en   (scan_en),
    .gated_clk (readout_clk)
  );

  always_ff @(posedge readout_clk or negedge reset_n) begin
    if (!reset_n) begin
      readout_data <= '0;
    end else begin
      readout_data <= readout_capture;
    end
  end

  // Protocol checks
  // The top releases sample banks and starts the search from the package's
  // offset, counted from the pass start on the pins to the pass's last write.
  // The checks hold only out of reset, since registers without a reset
  // start at random values in the gate-level runs.
  /* verilator lint_off TICKCOUNT */
  always_ff @(posedge clk) begin
    if (reset_n && last_write) begin
      last_write_offset: assert ($past(pass_start, LAST_WRITE_OFFSET - 1));
    end
    if (reset_n && pass_start) begin
      pass_on_lane_boundary: assert (pass_index[LANE_BITS-1:0] == '0);
    end
    if (reset_n && drain_start) begin
      drain_after_drain: assert (!drain_active);
    end
  end
  /* verilator lint_on TICKCOUNT */

endmodule
