# PARASITICS AND LAYERS
# Crowding Metal2 slows the router most on this kit, so the estimates reserve more of Metal2 and Metal3 than of
# the layers above.
set_corner_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CELLS AND CONSTRAINTS
# The platform's barred cells, less the scan clock gate that synthesis infers, and the weakest buffer. Placement's
# repair_design built its fan-out trees of sg13g2_buf_1 (4,329 of them in run final-8), whose 0.3 pF limit the
# routed wires then broke: in run signoff-6 one drove 434 fF at 2.7 ns of slew on the worst setup path (from
# u_frame_buffer.dsp_restart, -1.49 ns), and five in a row set the reset tree's recovery paths at up to 1.4 ns of
# slew. Repair now builds from sg13g2_buf_2 and up, which keep their limit with twice the wire.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
read_sdc $::env(FLOW_SDC)
