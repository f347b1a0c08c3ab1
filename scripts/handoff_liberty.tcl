# Timing view of one level at one corner, from sign-off's netlists and parasitics
#
# Environment: VIEW_LEVEL (xtc_part or xtc_top), VIEW_CORNER (slow, typ or fast),
# VIEW_LIBERTY (the file to write), and the variables of flat_design.tcl, whose
# CHECK_SCRATCH also takes the constraints as read.

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

require_variables {VIEW_LEVEL VIEW_CORNER VIEW_LIBERTY}
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
if { ![dict exists $corner_spef $corner] } {
  stop "no corner $corner"
}

# One corner alone in the session, so that no arc takes another corner's delays
read_levels [list $corner]
set ::clock_tree_built 1
if { $level eq "xtc_top" } {
  link_levels [list $corner]
} elseif { $level eq "xtc_part" } {
  if { [catch { link_design -no_black_boxes xtc_part } linked] || $linked != 1 } {
    stop "xtc_part does not link"
  }
  read_spef [escaped_spef [input_file CHECK_PART_PARASITICS [dict get $corner_spef $corner].spef]]
  require_annotation
} else {
  stop "no level $level"
}

# Supply pins as the layout has them, since the netlist links without supplies
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  $net setSpecial
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
}

# The level's layout constraints, with the files they source taken in and the
# driving cells left out: write_timing_model would count a driving cell into every arc.
proc constraint_text { path } {
  set file [open $path]
  set text {}
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner] } {
      append text [constraint_text $inner]
    } elseif { ![regexp {^\s*set_driving_cell\M} $line] } {
      append text $line "\n"
    }
  }
  close $file
  return $text
}
file mkdir $::env(CHECK_SCRATCH)
set sdc [file join $::env(CHECK_SCRATCH) ${level}_${corner}_views.sdc]
set file [open $sdc w]
puts -nonewline $file [constraint_text constraints/${level}_flow.sdc]
close $file
if { [catch { read_sdc $sdc } message] } {
  stop "$sdc: $message"
}
set_propagated_clock [all_clocks]

file delete $::env(VIEW_LIBERTY)
write_timing_model -cell_name $level $::env(VIEW_LIBERTY)
if { ![file exists $::env(VIEW_LIBERTY)] || [file size $::env(VIEW_LIBERTY)] == 0 } {
  stop "no timing view written to $::env(VIEW_LIBERTY)"
}
puts "ok    $level $corner timing view: $::env(VIEW_LIBERTY)"
