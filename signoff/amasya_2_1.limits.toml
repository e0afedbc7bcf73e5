# Amasya-SCP revision 2.1: the 120 MHz grade of the 128-tag part, whole chip
# with pad ring, one sign-off level.
# The targets of revision 2.0 with the core and command clocks at 120 MHz
# (8.333 ns) in func, capture and mbist; scan shift and SPI as before. The
# port budgets are the host's and the board's figures in ns and do not scale.
# The grade is pin-compatible with 2.0: the same die, pad ring and pinout.
kind = "block"
kit = "ihp-sg13g2"

# Revision 2.0 placed about 43,000 cells at 128 tags (40,000 in its trial);
# this ceiling is about twice that, because synthesis settings alone move the
# count by half.
cells = 80000

[limits]
# Static drop is linear in current: 2% at 1.25 times the sustained workload's
# power is 1.6% at the workload's own power, which is what is measured.
ir_drop_pct = 1.6

[routing]
# Signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid and pads.
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# A filled chip.
density = true

[timing]
# Longest bound on a crossing or an asynchronous port: one core period.
max_delay_ns = 8.333

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks: the first entry that matches a clock and mode binds.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 8.333

[[timing.clock]]
name = ["cmd_clk"]
modes = ["shift"]
period_ns = 40
optional = true

[[timing.clock]]
name = ["cmd_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 8.333

[[timing.clock]]
name = ["spi_clk", "spi_sclk"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40

[[timing.clock]]
name = ["rsp_clk"]
modes = ["shift"]
period_ns = 40
optional = true

[[timing.clock]]
name = ["rsp_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 8.333
optional = true

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
uncertainty_ns = [0.05, 0.3]

# Ports: budgets at the pad pins against the clock's own pin.
[[timing.port]]
name = ["cmd_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["rsp_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 4.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["spi_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
load_ff = 10000
against = "pin"

# Every other port, and the shared scan pins in shift: 40% of its clock's
# period each way, the share that the SPI port has, into the same board load.
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 10000
against = "pin"

# Sustained eight-table workload: one retired command every two core cycles,
# 60 million commands per second at 120 MHz.
[[goal]]
figure = "bench_retire_cycles"
max = 2.0

# First command beat in the core domain to first response beat at the output
# register, without contention.
[[goal]]
figure = "bench_latency_cycles"
max = 16

# Pin-compatible with revision 2.0: its die, 2,922.72 x 3,152.52 um
# (9,213,933 um2), given to the floorplan, not derived again.
[[goal]]
figure = "die_area_um2"
max = 9214000
