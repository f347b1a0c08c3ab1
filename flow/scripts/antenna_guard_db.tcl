# The route stage's antenna guard on a routed database

read_db $::env(GUARD_DB)
source $::env(FLOW_SCRIPTS)/antenna_guard.tcl
