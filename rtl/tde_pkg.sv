// -----------------------------------------------------------------------------
// tde_pkg.sv: sizes and field layouts shared by both levels
// -----------------------------------------------------------------------------
package tde_pkg;

  // Lane array
  localparam int LANES           = 4;
  localparam int BINS_PER_PART   = 4;
  localparam int PARTITIONS      = 4;
  localparam int BINS            = BINS_PER_PART * PARTITIONS;
  localparam int DELAYS          = 128;
  localparam int CHIPS           = 128;
  localparam int SEGMENT         = 32;
  localparam int HOP_SAMPLES     = 256;
  localparam int PASSES_PER_HOP  = DELAYS / LANES;
  localparam int WINDOW          = CHIPS + LANES - 1;

  // Scan chains
  localparam int PARTITION_CHAINS = 3;
  localparam int TOP_CHAINS       = PARTITION_CHAINS * PARTITIONS;

  // Broadcast control field positions
  localparam int CTRL_WIDTH      = 12;
  localparam int CTRL_PASS_START = 0;
  localparam int CTRL_WRITE      = 1;
  localparam int CTRL_INDEX_LSB  = 2;
  localparam int CTRL_INDEX_MSB  = 8;
  localparam int CTRL_FIRST_HOP  = 9;
  localparam int CTRL_BANK       = 10;
  localparam int CTRL_APPLY      = 11;

  // Pass start on the partition pins to the last accumulator write of that pass
  localparam int LAST_WRITE_OFFSET = 165;

  // Partition register numbers carried in the index field of a write
  localparam int PREG_POWER_SHIFT = 16;

endpackage
