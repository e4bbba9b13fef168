# Top before global routing

source $::env(PROJECT_DIR)/flow/common/repair_limit.tcl

# Route the clock nets without their wider-spacing rule. With the band
# overflowed, the global router dropped the rule from ten nets at a time
# after each ten congestion iterations, and 247 nets carried it (run 010).
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Clock nets: wider-spacing rule taken off $cleared nets"

# Skip the incremental route when SKIP_INCREMENTAL_REPAIR is set and
# RECOVER_POWER is 0, since nothing has changed then. With the band
# overflowed, that route left no routes behind for the parasitics that follow
# (EST-0005), and without -allow_congestion it stopped with GRT-0116. The
# flow now repairs at global route, so the route runs.
if { [info commands global_route_stock] eq "" } {
  rename global_route global_route_stock
  proc global_route { args } {
    set incremental [expr { [lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0 }]
    if { $incremental && $::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0 } {
      puts "Global route: incremental route skipped, since nothing changed"
      return
    }

    # Give the incremental route the first route's limits. Without them, after the design repair at global
    # route it had not ended after 45 minutes (run 022) and 47 minutes (run 024) while overflow was left.
    if { [lsearch -exact $args -end_incremental] >= 0 } {
      lappend args -allow_congestion -congestion_iterations 10 -verbose
    }
    global_route_stock {*}$args
  }
}

# Leave out the stage's design repair, which re-estimates every net on the global route: it reached 18,000
# of 117,914 nets in 12 minutes and had repaired 101 (run 028), so about 80 minutes. The tree stage repairs
# slew, capacitance, fanout and every wire over 100 um on every signal net; sign-off's electrical check judges
# the routed top.
# Read the constraints again on the global route's parasitics, so that the port budgets count from this route's
# mean clock arrival, as sign-off counts them on the routed top. With the tree stage's reference register the
# route left 5,255 endpoints failing hold, most of them lane entries, against 1,763 (run 031).
# With CLOCK_BALANCE_GLOBAL_ROUTE set, the register groups are first balanced again on this route. It is off:
# on run 030's F2 that balance moved 787 groups with 2,427 buffers and left the registers up to 402 ps from
# their mean, and the route then read -395.0 ps with 2,663 endpoints failing setup, against -262.7 ps and
# 1,023 before it (run 032).
proc repair_design_helper { } {
  puts "Design repair at global route left out: the tree stage repaired design rules"
  if { [env_var_equals CLOCK_BALANCE_GLOBAL_ROUTE 1] } {
    source $::env(PROJECT_DIR)/flow/common/clock_branches.tcl
    balance_register_groups_on_route core_clk
  }
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
}

# With GLOBAL_ROUTE_HOLD_REPAIR set to 0, the stage repairs setup only, so that a trial reaches detailed
# route within the hour. After the setup repair on run 030's F2, the stage's hold repair found 8,550 endpoints
# inside its margin and had not ended after 7,250 iterations (about an hour): the total fell from -78.1 to
# -47.9 ns, flat after 6,550, and the worst endpoint stayed at -64.9 ps from iteration 10 (run 031).
if { [env_var_equals GLOBAL_ROUTE_HOLD_REPAIR 0] && [info commands repair_timing_both] eq "" } {
  rename repair_timing_helper repair_timing_both
  proc repair_timing_helper { args } {
    if { [lsearch -exact $args -setup] < 0 && [lsearch -exact $args -hold] < 0 } {
      lappend args -setup
    }
    repair_timing_both {*}$args
  }
}

# Write 5_1_grt.sdc without its reference pins: the detailed route and the final report load it, and the
# final report reads the project's constraints again (flow/quena_pfe/pre_final_report.tcl)
source $::env(PROJECT_DIR)/flow/common/strip_reference.tcl
strip_reference_on_write 5_1_grt.sdc
