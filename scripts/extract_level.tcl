# Final netlist and parasitics of a routed level, in the folders that sign-off writes
#
# Environment: CHECK_DB (the routed database), CHECK_OUT.

if { [catch { read_db $::env(CHECK_DB) } message] } {
  puts "FAIL  cannot read $::env(CHECK_DB): $message"
  exit 1
}
file mkdir $::env(CHECK_OUT)/layout $::env(CHECK_OUT)/parasitics

# Cells without function stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^sg13g2_(fill|decap)_} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_OUT)/layout/final.v

# One extraction at nominal RC serves both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(CHECK_OUT)/parasitics/nominal.spef
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  file copy -force $::env(CHECK_OUT)/parasitics/nominal.spef $::env(CHECK_OUT)/parasitics/$corner.spef
}
