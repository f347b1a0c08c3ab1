# Flat timing of both levels in every mode, at the slow and fast corners

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set corners {slow fast}
set modes {func shift}
set boundary [dict create bc {bc_*} bn {bn_*} rt {rt_*} ring {ring_in_* ring_out_*}]
set reports [expr { [info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "" }]
if { $reports ne "" } {
  file mkdir $reports
  file delete {*}[glob -nocomplain $reports/flat_*.rpt]
}

set failures 0
proc result { ok name text } {
  global failures
  if { $ok } {
    puts [format "ok    %-28s %s" $name $text]
  } else {
    puts [format "FAIL  %-28s %s" $name $text]
    incr failures
  }
}

read_levels $corners
set ::clock_tree_built 1

foreach mode $modes {
  link_levels $corners
  set sdc constraints/xtc_top_$mode.sdc
  if { [catch { read_sdc $sdc } message] } {
    stop "$sdc: $message"
  }
  set_propagated_clock [all_clocks]

  foreach corner $corners {
    # Whole design
    foreach {check delay} {setup max hold min} {
      set slack [worst_slack -$delay -scene $corner]
      set total [total_negative_slack -$delay -scene $corner]
      if { abs($slack) > 1e20 } {
        result 0 "${check}_${mode}_$corner" "no timed path"
      } else {
        result [expr { $slack >= 0 }] "${check}_${mode}_$corner" [format "worst %.3f ns, total %.3f ns" $slack $total]
      }
    }

    # Paths across the partition boundaries
    dict for {group patterns} $boundary {
      set pins [get_pins -quiet [lmap pattern $patterns { string cat u_part*/ $pattern }]]
      foreach {check delay} {setup max hold min} {
        set worst [worst_path -through $pins -path_delay $delay -scenes $corner]
        if { $worst eq {} } {
          result 0 "${group}_${check}_${mode}_$corner" "no timed path through [llength $pins] partition pins"
          continue
        }
        lassign $worst slack from to
        result [expr { $slack >= 0 }] "${group}_${check}_${mode}_$corner" [format "%.3f ns, %s to %s" $slack $from $to]
        if { $reports ne "" } {
          report_checks -through $pins -path_delay $delay -scenes $corner -format full_clock_expanded \
            -fields {capacitance slew fanout} -digits 3 >> $reports/flat_${mode}_${corner}_$check.rpt
        }
      }
    }

    if { $reports ne "" } {
      foreach {check delay} {setup max hold min} {
        report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format full_clock_expanded \
          -digits 3 >> $reports/flat_${mode}_${corner}_$check.rpt
      }
    }
  }
}

if { $failures > 0 } {
  puts "$failures flat timing checks failed"
  exit 1
}
puts "flat timing met in every mode and corner"
