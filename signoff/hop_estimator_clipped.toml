# -----------------------------------------------------------------------------
# hop_estimator_clipped.toml: sign-off of release 1.2, the ECO'd top
# -----------------------------------------------------------------------------
# Release 1.2 adds the clip flag on out_status[7] by an ECO on the routed top
# of release 1.1 (specification, section on the release 1.2 ECO). The
# design is the patched copy that make eco-src lays in build/eco/src; the
# netlist for the equivalence check is that copy synthesized on its own,
# and the layout is the ECO stage's. Everything else is the top's
# configuration of release 1.1, less the reserved bit's constant output.
include = ["signoff/hop_estimator.limits.toml", "signoff/hop_estimator_sources.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/1_synth.v"
odb   = "build/hop_estimator_clipped/6_final.odb"
gds   = "build/hop_estimator_clipped/6_final.gds"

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
reason = "scan flops replace the registers and the chains are stitched in the layout flow; the ECO stitches each new flop after its counterpart"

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

# Decks: the kit's extra rules are left out, as for the top of release 1.1
# (hop_estimator.toml).
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# The ECO's bounds
# -----------------------------------------------------------------------------
# The routed top of release 1.1 is the start. Ports, pin shapes, pin order,
# outline and the place of every cell stay; the only cell removed is the tie
# cell that held the reserved out_status[7] low.
[frozen]
start  = "build/hop_estimator/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["hop_estimator"]
reason = "the tie cell (instance hop_estimator, sg13g2_tielo) drove the reserved out_status[7] low; the new output register and its port buffer drive the port"

# Planned counts (specification, section 11): 49 cells added, with room for
# four antenna diodes that repair may add on the rerouted nets; the tie cell
# removed; no cell moved. The ECO script routes 103 nets again, and the
# detailed router moves some neighbours of theirs to make room (51 in run
# 27), so the bound allows 103 and up to about half as many again.
[[goal]]
figure = "cells_added"
max = 53

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 160
