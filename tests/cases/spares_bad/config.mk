# Settings of a small layout with bad spare cells

export DIE_HEIGHT = 40
export START_UTILIZATION = 53
export MAX_ROUTING_LAYER = M6
export SRAM_HALO = 1.08
export SCAN_CHAINS = clk 0 0
export SPARE_GROUP_CELLS = 2
