# Top before the final report

# Give M8 and M9 a resistance, which the platform leaves out, so the final
# report's drop analysis runs over the top's mesh. Both take sign-off's 0.4 ohm
# a square (1.0e-2 kohm/um at the 0.04 um minimum width), above the extraction
# rules' 8.4e-3 and 8.9e-3, so the flow's figure is not the kinder one.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
