# -----------------------------------------------------------------------------
# hop_estimator_common.toml: top-level sign-off settings of every variant
# -----------------------------------------------------------------------------
include = ["signoff/hop_estimator.limits.toml", "signoff/hop_estimator_sources.toml"]
design  = "design.json"

[files]
synth = "build/hop_estimator/1_synth.v"
odb   = "build/hop_estimator/6_final.odb"
gds   = "build/hop_estimator/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "correlator"
lef  = "build/correlator/views/correlator.lef"
gds  = "build/correlator/6_final.gds"
lib  = { slow = "build/correlator/views/correlator_slow.lib", typical = "build/correlator/views/correlator_typ.lib", fast = "build/correlator/views/correlator_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hop_estimator_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hop_estimator_shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the registers and the chains are stitched in the layout flow"

# Reset
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["correlator_*"]
modes  = ["func"]
reason = "each partition synchronizes rst_n behind its own pin, which the partition's own run checks as a reset crossing"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset, released through the top's synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode passes rst_n around the synchronizers so that scan controls the reset"

# Power
[power]
workload = "test=workload"

# Lockup latches where a top chain enters a partition's clock tree
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold scan data for half a cycle where a chain crosses from the top's clock tree to a partition's"
