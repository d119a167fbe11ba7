read_db $::env(FLOW_BUILD)/$::env(STAGE).odb
source [file join [file dirname [info script]] libraries.tcl]

# PARASITICS
# In a session of its own, since extraction drops the router's patches from the database in memory, and a
# later detailed route in the same session stops on the wires it leaves (DRT-1010).
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_corner_spef $::env(FLOW_BUILD)/$::env(STAGE).spef
