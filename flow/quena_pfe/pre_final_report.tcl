# Top before the final report

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out, so the final report's drop analysis runs over the top's mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
