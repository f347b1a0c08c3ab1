# Scan flops in place of plain flops

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 101 "Port $::env(SCAN_ENABLE_PORT) has no net."
}

# The scan flop keeps the name, place and nets of the flop it replaces.
# Its scan data input loops back from its own output until the chains
# are stitched after global placement, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $::env(SCAN_FLOP_MAP) $master_name] } {
    continue
  }
  set scan_master [$db findMaster [dict get $::env(SCAN_FLOP_MAP) $master_name]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  set output [[$scan findITerm Q] getNet]
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  incr swapped
}
utl::info FLW 102 "Replaced $swapped flops with scan flops."
