# Tile after global placement

# Clone the registers over the fanout limit
source [file join [file dirname [info script]] .. common clone_registers.tcl]

# Connect the supplies of every cell
source [file join [file dirname [info script]] .. common connect_supplies.tcl]
