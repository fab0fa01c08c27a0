read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply mesh on M8 and M9 covers the whole block, so the supply wires
# are left out of every picture.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

set width $::env(IMAGE_WIDTH)
set png $::env(IMAGE_PNG)
file mkdir [file dirname $png]

switch $::env(IMAGE_KIND) {
  placed -
  routed {
    save_image -width $width $png
  }
  congestion {
    # The router that made the layout keeps its congestion map to itself,
    # so the placed cells are routed again here, for the picture alone.
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -allow_congestion
    save_image -width $width -display_option {{Heat Maps/Routing Congestion} true} $png
  }
  default {
    error "IMAGE_KIND is placed, routed or congestion"
  }
}
