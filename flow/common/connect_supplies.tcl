# Supply connection

# Connect the supply pins of the cells that placement and repair added, by the grid's own rules.
global_connect
