# Sourced by the flow's routing stages (FLOW_ROUTE_HOOK). set_routing_layers -clock binds only the
# clock nets that reach no register, so a trunk net that drives registers beside the next level's
# buffers or clock gates would be left free; laypnr's set_net_routing holds every trunk net found by
# flow/clock_nets.tcl to the trunk layers.
set trunk_names {}
foreach net [clock_trunk_nets] {
    lappend trunk_names [$net getName]
}
set_net_routing -layers [join $rules_trunk_layers -] [get_nets $trunk_names]
puts "trunk layers: [llength $trunk_names] nets held to [join $rules_trunk_layers -]"
