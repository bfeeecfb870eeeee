# Global routing capacity

# Keep back the share of every layer's tracks that the level's settings name
# for detailed routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GRT_LAYER_ADJUSTMENT)

# cells that repair may use
source $::env(PROJECT_DIR)/flow/dont_use.tcl
