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
