# Procedures that the ECO's sessions share

# A scratch session's design: the flow's LEFs and the DEF that VARIABLE names
proc eco_read_def { variable } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env($variable)
  set_thread_count $::env(NUM_CORES)
}

# The shapes of a routed net's wire, each as {LAYER X1 Y1 X2 Y2 VIA X Y}: the
# layer of a segment, or the bottom layer of a via with the via and the via's
# origin; VIA is empty for a segment
proc eco_wire_shapes { wire } {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set result {}
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      # The shape's box is the via's box placed at the via's origin
      set bbox [$via getBBox]
      lappend result [list [$via getBottomLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $via \
        [expr { [$shape xMin] - [$bbox xMin] }] [expr { [$shape yMin] - [$bbox yMin] }]]
    } else {
      lappend result [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "" 0 0]
    }
  }
  return $result
}
