# correlation case: constraints without a clock, so that no path is timed
# and flow/1_2/correlate.tcl must stop on the empty result.
set_load 4 [all_outputs]
