# Timing repair on the extracted routed layout

# The router's own repair times the routed wires as extracted, at both
# corners, and routes the nets it changes again. Routing detours cost the
# crossbar's output ports up to 30 ps over the global route's estimate.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args "-exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
