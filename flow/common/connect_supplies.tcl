# Supply connection

# Connect the new cells' supply pins
global_connect
