source flow/common.tcl

load_stage scan_swap
set_dont_use [env_list DONT_USE_CELLS]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PLACEMENT
global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

save_stage global_place
