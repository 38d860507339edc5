# Gannet-SF, flat IHP SG13G2 block: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# planned size is about 32,000 placed cells; the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# compute clock, three times the 40.079 MHz bunch-crossing clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

# fabric clock from the configuration link, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

# scan shift and scan capture, every clock driven by the tester
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# hits and seeds, north, from the adjacent receiver
[[timing.port]]
name = ["hit_*", "seed_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# segments, south, to the sector merger across the die
[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# readout bus, west to east
[[timing.port]]
name = ["rdo_in", "rdo_out"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# AHB-Lite slave, south, on the fabric clock; hresetn is released synchronously to hclk
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan data pins
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# every other port in scan shift and scan capture
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# sustained rate: one 32-hit road per 300 compute cycles
[[goal]]
figure = "bench_road_cycles"
max = 300

# outline fixed at RTL freeze: 1.5:1 west to east at 53% starting utilization of the
# 12-column netlist, 2080.92 x 1387.26 um
[[goal]]
figure = "die_area_um2"
min = 2886200
max = 2887400

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.499
max = 1.501
