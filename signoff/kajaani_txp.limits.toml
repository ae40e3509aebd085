# ------------------------------------------------------------------------------
# kajaani_txp.limits.toml
# Sign-off limits of the Kajaani-TXP specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64  = 1.5
macro_mw.fakeram7_128x64 = 1.5

# Held-data handshake and reset inputs
[timing]
max_delay_ns = 1.25

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_half"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_quarter"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Divided clocks are bypassed in shift and need no clock of their own there
[[timing.clock]]
name           = "clk_half"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]
optional       = true

[[timing.clock]]
name           = "clk_quarter"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]
optional       = true

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# West, host port, clk_core
[[timing.port]]
name      = "div_sync"
modes     = ["func"]
input_ns  = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "host_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# South, fetch port, clk_half
[[timing.port]]
name      = "fch_ready"
modes     = ["func"]
input_ns  = [0.0, 1.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "fch_*"
modes     = ["func"]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# North, hint port, clk_quarter
[[timing.port]]
name      = "hint_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# East, ring, clk_ring
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Every other port, clocks included
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_core_cycles_per_line"
max    = 2.0

[[goal]]
figure = "bench_half_cycles_per_fetch"
max    = 1.0

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# Bounding box of the L: 158.004 x 200.340 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 31655
