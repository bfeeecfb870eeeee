# Top-level constraints with port budgets from the ideal clock edge

# Read the constraints as if no clock tree stood, so that every port delay
# counts from the ideal edge and not from the registers' mean arrival.
set ::clock_tree_built 0
source constraints/rx_pma.sdc
