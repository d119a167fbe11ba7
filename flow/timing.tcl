# PARASITICS AND LAYERS
# Crowding Metal2 slows the router most on this kit, so the estimates reserve more of Metal2 and Metal3 than of
# the layers above.
set_corner_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CELLS AND CONSTRAINTS
# The platform's barred cells, less the scan clock gate that synthesis infers.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
read_sdc $::env(FLOW_SDC)
