# Before global routing of the top

source $::env(FLOW_SCRIPTS)/global_route_layers.tcl
source $::env(FLOW_SCRIPTS)/boundary_antennas.tcl
