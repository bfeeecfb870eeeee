# Cells that repair may not use

# The floorplan's and the post-placement repair read no list of their own.
set_dont_use $::env(DONT_USE_CELLS)
