# Settings of a small bad layout

export DIE_HEIGHT = 40
export START_UTILIZATION = 53
export MAX_ROUTING_LAYER = M6
export SRAM_HALO = 1.08
export SCAN_CHAINS = clk 0 0
