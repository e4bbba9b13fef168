# Scan helpers

proc scan_excluded { name } {
  foreach pattern [env_var_or_empty SCAN_EXCLUDE] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc scan_enable_net { block } {
  set port [$block findBTerm scan_en]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    utl::error FLW 801 "scan_en port or its net is missing"
  }
  return [$port getNet]
}
