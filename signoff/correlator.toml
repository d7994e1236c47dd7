# -----------------------------------------------------------------------------
# correlator.toml: sign-off configuration of the correlation partition
# -----------------------------------------------------------------------------
include = ["signoff/correlator.limits.toml", "signoff/correlator_sources.toml"]
design  = "$design_file"

# The power check simulates correlator_0 in place, and design_file names
# another copy's description (make power-copies).
[vars]
design_file = "designs/correlator.json"

[files]
synth = "build/correlator/1_synth.v"
odb   = "build/correlator/6_final.odb"
gds   = "build/correlator/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The top's sample buffer, simulated where the partition is tested in place
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/correlator_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/correlator_shift.sdc"]

# Port budgets of the partition, set by the plan and confirmed by flat timing
[[timing.port]]
name      = ["broadcast_*", "readout_enable", "readout_bank", "readout_address*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["readout_valid", "readout_data*"]
modes     = ["func"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 6.7]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver    = "sg13g2_buf_8"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_8"
load_ff   = 10

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the registers and the chains are stitched in the layout flow"

# Reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset, released through the partition's two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode passes rst_n around the synchronizer so that scan controls the reset"
