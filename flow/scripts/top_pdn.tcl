# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps across the die hold the pins.  Metal1, Metal5 and
# TopMetal2 all run across, so upright TopMetal1 straps join the band's
# cell rails to TopMetal2; over the partitions TopMetal1 is theirs and
# the core straps stop at their edges.
#
# Each TopMetal1 pair is kept narrow and one pair is centred on the
# channel between the south partitions, whose rows it feeds.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channel_low 0
set channel_high [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(PART_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] == [[$block getDieArea] yMin] } {
    if { [$box xMin] == [[$block getDieArea] xMin] } {
      set channel_low [$box xMax]
    } else {
      set channel_high [$box xMin]
    }
  }
}
set pitch 75.60
set strap 2.20
set spacing 4.00
set pair [expr { 2 * $strap + $spacing }]
set channel_centre [expr { ($channel_low + $channel_high) / 2.0 / $dbu }]
set core_low [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set offset [expr { fmod($channel_centre - $pair / 2 - $core_low, $pitch) }]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions join from TopMetal2 onto their own TopMetal1 pins
define_pdn_grid -name partition -macro -cells $::env(PART_MASTER) -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Error SRAMs: Metal5 across their upright Metal4 supply pins, joined to
# the band's TopMetal1 straps above
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ne $::env(PART_MASTER) } {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 15.12 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
