# Clock gate mapping

# Replace each pfe_clock_gate by the kit's ICG cell before the hierarchy is flattened.
# The wrapper's latch and AND gate are for simulation, and would leave the clock unchecked.
# Slang gives every instance its own copy of the module, so retype all copies first.
set gate_modules [tee -q -s result.string select -list-mod pfe_clock_gate*]
foreach module $gate_modules {
  chtype -map $module pfe_clock_gate
}
techmap -map $::env(PROJECT_DIR)/flow/common/pfe_clock_gate_map.v
select -assert-none t:pfe_clock_gate*
puts "Clock gates mapped to ICGx1_ASAP7_75t_R: [llength [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]]"

# Drop black-box parameters
# The hardened tile is built once with its defaults, and OpenROAD's netlist reader takes no parameters on an instance.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  foreach cell [tee -q -s result.string select -list t:$module] {
    foreach line [split [tee -q -s result.string dump $cell] "\n"] {
      if { [regexp {^\s*parameter\s+\\(\S+)} $line -> parameter] } {
        setparam -unset $parameter $cell
      }
    }
  }
}
