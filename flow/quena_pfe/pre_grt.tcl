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
proc repair_design_helper { } {
  puts "Design repair at global route left out: the tree stage repaired design rules"
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
}
