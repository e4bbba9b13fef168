# Timing repair limit

# Cap every timing repair at REPAIR_TIMING_MAX_ITERATIONS. Note that the cap does not bound the whole repair.
# In run 010 one repair passed 1,800 iterations with a cap of 200, and TNS_END_PERCENT is what keeps the
# top's repair short.
if { [env_var_exists_and_non_empty REPAIR_TIMING_MAX_ITERATIONS] && [info commands repair_timing_unlimited] eq "" } {
  rename repair_timing_helper repair_timing_unlimited
  proc repair_timing_helper { args } {
    repair_timing_unlimited -max_iterations $::env(REPAIR_TIMING_MAX_ITERATIONS) {*}$args
  }
}
