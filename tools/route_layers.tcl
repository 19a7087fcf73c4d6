# LONG CLOCK NETS
# The router keeps the nets that flow/route.tcl lists in trunk_nets on met4 and met5, where their wide rule
# applies.
set_net_routing -layers met4-met5 [get_nets $trunk_nets]
