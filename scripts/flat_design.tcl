# Both levels linked flat from their final netlists, with each level's parasitics
#
# Environment: CHECK_TOP_NETLIST, CHECK_PART_NETLIST, CHECK_TOP_PARASITICS and
# CHECK_PART_PARASITICS (the folders that hold each corner's CORNER.spef), and
# CHECK_SCRATCH for copies.

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

# Corners of the specification
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C
        RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C
       RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C
        RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C}]
set corner_spef [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]

proc stop { text } {
  puts "FAIL  $text"
  exit 1
}

proc require_variables { variables } {
  foreach variable $variables {
    if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
      stop "$variable is not set"
    }
  }
}

proc input_file { variable {name ""} } {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    stop "$variable is not set"
  }
  set path [file join $::env($variable) $name]
  if { ![file isfile $path] || ![file readable $path] } {
    stop "cannot read $path"
  }
  return $path
}

proc read_levels { corners } {
  global kit_lib corner_libs
  if { [llength $corners] > 1 } {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach name [dict get $corner_libs $corner] {
      set path $kit_lib/$name.lib
      if { ![file readable $path] } {
        stop "cannot read $path"
      }
      if { [llength $corners] > 1 } {
        read_liberty -corner $corner $path
      } else {
        read_liberty $path
      }
    }
  }
  foreach variable {CHECK_PART_NETLIST CHECK_TOP_NETLIST} {
    if { [catch { read_verilog [input_file $variable] } message] } {
      stop "$::env($variable): $message"
    }
  }
}

# Some extractions write a net such as scan_in[0]_scan without escaping its
# brackets. Where no port is on the net, read_spef -path then looks for a bit of
# a bus and finds no net, so a copy with those brackets escaped is read instead.
proc escaped_spef { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set count 0
  foreach {line index name bit rest} [regexp -all -inline -line \
      {^\*([0-9]+) ([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\](_[A-Za-z0-9_]+)$} $text] {
    set head [string first "\n*D_NET *$index " $text]
    set tail [string first "\n*CAP" $text $head]
    if { $head < 0 || [string first "\n*P " [string range $text $head $tail]] >= 0 } {
      continue
    }
    set at [string first "\n$line\n" $text]
    set text [string replace $text [expr { $at + 1 }] [expr { $at + [string length $line] }] "*$index $name\\\[$bit\\\]$rest"]
    incr count
  }
  if { $count == 0 } {
    return $path
  }
  file mkdir $::env(CHECK_SCRATCH)
  set copy [file join $::env(CHECK_SCRATCH) [file tail $path]]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Link the top, then put each partition's parasitics under its instance.
# Linking again deletes the parasitics, so every mode calls this afresh.
proc link_levels { corners } {
  global corner_spef
  if { [catch { link_design -no_black_boxes xtc_top } linked] } {
    stop "xtc_top does not link: $linked"
  }
  if { $linked != 1 } {
    stop "xtc_top does not link: a module or cell is missing, such as xtc_part from the partition's netlist"
  }
  set partitions [get_cells -filter "ref_name == xtc_part" *]
  if { [llength $partitions] != 4 } {
    stop "[llength $partitions] instances of xtc_part in the top's netlist, not 4"
  }
  foreach corner $corners {
    set options [expr { [llength $corners] > 1 ? [list -corner $corner] : {} }]
    set part_spef [escaped_spef [input_file CHECK_PART_PARASITICS [dict get $corner_spef $corner].spef]]
    set top_spef [input_file CHECK_TOP_PARASITICS [dict get $corner_spef $corner].spef]
    foreach partition $partitions {
      if { [catch { read_spef {*}$options -path [get_name $partition] $part_spef } message] } {
        stop "$part_spef under [get_name $partition]: $message"
      }
    }
    if { [catch { read_spef {*}$options $top_spef } message] } {
      stop "$top_spef: $message"
    }
  }

  require_annotation
}

# Every driver of a loaded net needs its wire, tie cells aside
proc require_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 1 } {
      if { [string match *tie* [get_property [get_property $pin instance] ref_name]] } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if { [llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      lappend missing $name
    }
  }
  if { [llength $missing] > 0 } {
    stop "[llength $missing] loaded nets have no parasitics, such as the one driven by [lindex $missing 0]"
  }
}

# Worst path that report_checks finds with these options, as {slack startpoint endpoint}
# in ns; empty without a path. Checks at registers, output delays and path delays alike.
proc worst_path { args } {
  with_output_to_variable text {
    report_checks {*}$args -format json
  }
  set worst {}
  foreach check [lrange [split [string map [list {"type": "} \x01] $text] \x01] 1 end] {
    if { ![regexp {"slack": ([-+0-9.eE]+)} $check -> slack] } {
      continue
    }
    regexp {"startpoint": "([^"]*)"} $check -> from
    regexp {"endpoint": "([^"]*)"} $check -> to
    set slack [expr { $slack * 1e9 }]
    if { $worst eq {} || $slack < [lindex $worst 0] } {
      set worst [list $slack $from $to]
    }
  }
  return $worst
}
