# ------------------------------------------------------------------------------
# kajaani_txp_1_3.toml
# Sign-off configuration of release 1.3, the 1 GHz grade
# ------------------------------------------------------------------------------

# The grade's modes read its own constraint files (1.0 ns clk_core), and its
# design description gives clk_core at 1.0 ns and clk_ring at 10 ns, so
# that the bench, the gate simulation and the power workload run at the
# grade's clocks.
include = ["signoff/kajaani_txp.limits.toml", "signoff/power_sources.toml", "signoff/kajaani_txp_1_3.common.toml"]
name    = "kajaani_txp_1_3"
design  = "grade/design.json"

[vars]
synth_dir = "build/synth_1_3"
final_dir = "build/final_1_3"

[files]
synth = "$synth_dir/kajaani_txp.v"
def   = "$final_dir/kajaani_txp.def"
gds   = "$final_dir/kajaani_txp.gds"

# ------------------------------------------------------------------------------
# Abstract kept from 1.1
# ------------------------------------------------------------------------------

[frozen]
start  = "build/final_1_1/kajaani_txp.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "1.3 is the 1 GHz grade of the function of 1.1 in its abstract, so that it drops into the same chip floorplan."

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 1.0

[[goal]]
figure = "bench_combined_polls_per_16_slots"
min    = 15

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The grade's testbench is tb/ with eco/tb.patch and grade/tb.patch applied
# (make grade_tb_sources). Each broken design below patches the RTL of the
# copy, and make then rebuilds the patched sources of 1.1 and the grade's
# testbench beside them. Each must fail the bench run of the check that it
# was written for, with that check's own message.

[[fault]]
name  = "ring_gate_removed"
patch = "tests/cases/bench_1_3/ring_gate_removed.patch"
build = "make grade_tb_sources"
fails = "bench:run/test=reset_transfer"
says  = "ring_out_valid high in ring reset"

[[fault]]
name  = "first_walk_skipped"
patch = "tests/cases/bench_1_3/first_walk_skipped.patch"
build = "make grade_tb_sources"
fails = "bench:run/test=counterexamples"
says  = "later than 2^4 = 16 walks"

[[fault]]
name  = "lost_line_pending"
patch = "tests/cases/bench_1_3/lost_line_pending.patch"
build = "make grade_tb_sources"
fails = "bench:run/test=counterexamples"
says  = "differs from the line counted as timed out"
