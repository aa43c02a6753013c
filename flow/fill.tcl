# Filler cells ahead of detailed routing
# Plain fillers only: the kit's decap cells break the Metal1 spacing rule of its deck. Placed before
# the router runs, the fillers' rails are routed around like any cell's.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
