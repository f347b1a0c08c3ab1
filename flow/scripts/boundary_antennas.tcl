# Antenna diodes at the partition boundaries

# The partition's abstract carries no antenna areas, so a net that crosses
# its edge can break the antenna rule in the GDS while the router sees no
# fault.  Each such net gets a diode beside the partition pin it enters,
# and beside each gate that a partition output drives.
set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster $::env(ANTENNA_CELL)]
set diode_pin [lindex $::env(ANTENNA_CELL_PIN) 0]
set ::boundary_diodes 0

proc add_diode { block master pin net x y } {
  global boundary_diodes
  set diode [odb::dbInst_create $block $master "boundary_diode_$boundary_diodes"]
  [$diode findITerm $pin] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr boundary_diodes
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(PART_MASTER) } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $block $diode_master $diode_pin $net [$box xMin] [$box yMin]
    } else {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if { [$load isInputSignal] && ![[$gate getMaster] isBlock] } {
          lassign [$gate getLocation] x y
          add_diode $block $diode_master $diode_pin $net $x $y
        }
      }
    }
  }
}
utl::info FLW 131 "Placed $::boundary_diodes antenna diodes at partition boundaries."

global_connect
detailed_placement
