# Correlation partition, placed four times: the specification's targets.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # ceiling: twice the partition's estimate of 18,000 cells

[limits]
ir_drop_pct = 2.0              # the partition's share of the 3% static IR-drop limit; the top has 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.70            # raw reset to the partition's synchronizer within one period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# Outline fixed at RTL freeze: 780 x 1,350 um for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1053000
