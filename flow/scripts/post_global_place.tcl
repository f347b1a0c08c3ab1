# Port buffers free to be legalized and sized, then the scan chains

set block [ord::get_db_block]
foreach name $::port_buffers {
  [$block findInst $name] setPlacementStatus PLACED
}
unset_dont_touch [get_cells $::port_buffers]

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
