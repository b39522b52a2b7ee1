# Router-specific steps that the layout hooks call by a neutral name

# Routing layers for the given nets. The routers keep to them as far as the pins allow.
proc riu_route_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Repair that values slack over cell area. At its default price of area the router's repair stopped 25 ps
# short of the flow's setup margin on the routed top, with two thirds of the spine's rows still free.
proc riu_repair_for_slack {} {
  set_opt_config -area_per_period 20
}
