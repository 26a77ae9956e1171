# before detailed routing: filler cells without decap (decap cells break Metal1 spacing of
# the kit's rules), so that the router sees the final rows; they take their supplies at once
filler_placement $::env(TSE_FILL_CELLS)
global_connect
check_placement
