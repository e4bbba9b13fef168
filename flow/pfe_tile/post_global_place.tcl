# Tile after global placement: clone the registers over the fanout limit, then give every cell its supplies
source [file join [file dirname [info script]] .. common clone_registers.tcl]
source [file join [file dirname [info script]] .. common connect_supplies.tcl]
