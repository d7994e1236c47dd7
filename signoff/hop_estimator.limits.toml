# Top level of the hop-timing and Doppler estimator: the specification's targets.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # ceiling: twice the top's own estimate of 13,000 cells

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% static IR-drop limit; the partition has 2.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.70            # raw reset to every synchronizer within one period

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

# West link: the channelizer abuts
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# East link: the NCO is across the die
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock, reset and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_8"
load_ff = 10

# Every port in scan shift at 20 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"
load_ff = 10

# Throughput and correction latency from the workload run of the bench
[[goal]]
figure = "bench_hop_cycles"
max = 4600

[[goal]]
figure = "bench_correction_latency_cycles"
max = 561

# Outline fixed at RTL freeze: 3,830 x 1,532 um, 2.5:1 around the partitions
[[goal]]
figure = "die_area_um2"
max = 5867560
