// -----------------------------------------------------------------------------
// sample_buffer.sv: ping-pong hop buffer with reference chips
// -----------------------------------------------------------------------------
module sample_buffer
  import tde_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        sample_write,
  input  logic [7:0]  sample_address,
  input  logic [15:0] sample_data,
  input  logic        sample_chip,
  input  logic        hop_complete,
  input  logic        hop_first,
  input  logic        hop_last,
  input  logic        hop_bank,
  input  logic        hop_apply,
  input  logic        hop_error,
  input  logic        config_error,
  input  logic        clipped,
  input  logic        clip_sample,
  output logic        write_free,
  output logic        spare_free,
  output logic        replay_ready,
  output logic        replay_first,
  output logic        replay_last,
  output logic        replay_bank,
  output logic        replay_apply,
  output logic        replay_hop_error,
  output logic        replay_config_error,
  output logic        replay_clipped,
  input  logic        replay_take,
  input  logic        replay_release,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic [7:0]  chip_position,
  output logic [15:0] replay_sample,
  output logic        replay_chip
);

  localparam int FIRST_CHIP_SAMPLE = (HOP_SAMPLES - CHIPS) / 2;

  // Bank state
  // Banks fill, replay and release in turn, so three pointers follow them.
  logic       write_bank;
  logic       take_bank;
  logic       release_bank;
  logic       read_bank;
  logic [1:0] bank_full;
  logic [1:0] bank_queued;

  assign read_bank = !take_bank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_bank   <= 1'b0;
      take_bank    <= 1'b0;
      release_bank <= 1'b0;
      bank_full    <= '0;
      bank_queued  <= '0;
    end else begin
      if (hop_complete) begin
        write_bank <= !write_bank;
      end
      if (replay_take) begin
        take_bank <= !take_bank;
      end
      if (replay_release) begin
        release_bank <= !release_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (hop_complete && (write_bank == 1'(bank))) begin
          bank_full[bank]   <= 1'b1;
          bank_queued[bank] <= 1'b1;
        end else begin
          if (replay_release && (release_bank == 1'(bank))) begin
            bank_full[bank] <= 1'b0;
          end
          if (replay_take && (take_bank == 1'(bank))) begin
            bank_queued[bank] <= 1'b0;
          end
        end
      end
      if (sample_write) begin
        write_to_free_bank: assert (!bank_full[write_bank]);
      end
      if (replay_take) begin
        take_queued_bank: assert (bank_queued[take_bank]);
      end
      if (replay_release) begin
        release_replayed_bank: assert (bank_full[release_bank] && !bank_queued[release_bank]);
      end
    end
  end

  assign write_free   = !bank_full[write_bank];
  assign spare_free   = !bank_full[!write_bank];
  assign replay_ready = bank_queued[take_bank];

  // Hop descriptors
  logic [1:0] info_first;
  logic [1:0] info_last;
  logic [1:0] info_bank;
  logic [1:0] info_apply;
  logic [1:0] info_hop_error;
  logic [1:0] info_config_error;
  logic [1:0] info_clipped;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      info_first        <= '0;
      info_last         <= '0;
      info_bank         <= '0;
      info_apply        <= '0;
      info_hop_error    <= '0;
      info_config_error <= '0;
      info_clipped      <= '0;
    end else if (hop_complete) begin
      info_first[write_bank]        <= hop_first;
      info_last[write_bank]         <= hop_last;
      info_bank[write_bank]         <= hop_bank;
      info_apply[write_bank]        <= hop_apply;
      info_hop_error[write_bank]    <= hop_error;
      info_config_error[write_bank] <= config_error;
      // The completing word's own compare is ORed in, since the input link
      // clears its flag in this cycle (release 1.2).
      info_clipped[write_bank]      <= clipped || clip_sample;
    end
  end

  assign replay_first        = info_first[take_bank];
  assign replay_last         = info_last[take_bank];
  assign replay_bank         = info_bank[take_bank];
  assign replay_apply        = info_apply[take_bank];
  assign replay_hop_error    = info_hop_error[take_bank];
  assign replay_config_error = info_config_error[take_bank];
  assign replay_clipped      = info_clipped[take_bank];

  // Reference chips of samples 64 to 191, shifted in as they arrive
  logic         chip_sample;
  logic [127:0] chips [2];

  assign chip_sample = (sample_address >= 8'(FIRST_CHIP_SAMPLE))
                    && (sample_address < 8'(FIRST_CHIP_SAMPLE + CHIPS));

  for (genvar bank = 0; bank < 2; bank++) begin : gen_chips
    logic         chip_clk;
    logic [127:0] bank_chips;

    clock_gate u_chip_gate (
      .clk       (clk),
      .enable    (sample_write && chip_sample && (write_bank == 1'(bank))),
      .scan_en   (scan_en),
      .gated_clk (chip_clk)
    );

    always_ff @(posedge chip_clk or negedge reset_n) begin
      if (!reset_n) begin
        bank_chips <= '0;
      end else begin
        bank_chips <= {sample_chip, bank_chips[127:1]};
      end
    end

    assign chips[bank] = bank_chips;
  end

  // Sample memories
  logic        write_enable [2];
  logic        read_select [2];
  logic [15:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_ports
    assign write_enable[bank] = sample_write && (write_bank == 1'(bank));
    assign read_select[bank]  = read_enable && (read_bank == 1'(bank));
  end

  sram_512x16 u_buffer0_ram (
    .clk        (clk),
    .enable     (write_enable[0] || read_select[0]),
    .write      (write_enable[0]),
    .address    ({1'b0, write_enable[0] ? sample_address : read_address}),
    .write_data (sample_data),
    .read_data  (read_data[0])
  );

  sram_512x16 u_buffer1_ram (
    .clk        (clk),
    .enable     (write_enable[1] || read_select[1]),
    .write      (write_enable[1]),
    .address    ({1'b0, write_enable[1] ? sample_address : read_address}),
    .write_data (sample_data),
    .read_data  (read_data[1])
  );

  // Replay registers beside the macros
  logic read_pending;
  logic read_source;
  logic chip_early;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_source  <= 1'b0;
      chip_early   <= 1'b0;
      replay_chip  <= 1'b0;
    end else begin
      read_pending <= read_enable;
      read_source  <= read_bank;
      chip_early   <= !chip_position[7] && chips[read_bank][chip_position[6:0]];
      replay_chip  <= chip_early;
    end
  end

  logic sample_clk;

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge reset_n) begin
    if (!reset_n) begin
      replay_sample <= '0;
    end else begin
      replay_sample <= read_data[read_source];
    end
  end

endmodule
