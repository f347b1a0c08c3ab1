# Equivalence job of one level: tclsh tools/eqcheck_job.tcl TOP FOLDER REFERENCE NETLIST STAGES LIBERTY...
# eqcheck refuses a path through a link and inputs in its own folder, so the job sits in the
# real folder and its inputs one level below it.
lassign $argv top folder reference netlist stages
set libraries [lrange $argv 5 end]
set folder [file normalize $folder]
set inputs $folder/in
file delete -force $inputs
file mkdir $inputs

# Reference and its boxes as written
file copy $reference $inputs/ref.v
file copy $reference.boxes $inputs/ref.v.boxes

# Netlist without the scan outputs, which the reference leaves out
set handle [open $netlist]
set text [read $handle]
close $handle
regsub -all {\moutput(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text
regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out\s*([,)])} $text {\1\2} text
set handle [open $inputs/net.v w]
puts -nonewline $handle $text
close $handle

# Stages of the synthesis that guide the proof
if {[file isdirectory $stages]} { file copy $stages $inputs/stages }

# Job
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' [file normalize $library] ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'ring_clk'\]"
# Two clocks: the glitch and crossing guards are left to the crossing checks of sign-off.
puts $job "control_rule: off"
# Scan is compared in functional mode, with shifting off.
puts $job "constants: {scan_en: 0}"
if {[file isdirectory $inputs/stages]} { puts $job "hints: \['in/stages'\]" }
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "budget_wall_s: 1200"
close $job
