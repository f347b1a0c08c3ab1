# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT FILE_LIST [BLACK_BOX ...]
lassign $argv top out file_list
set boxes [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count 4

# Libraries: the slow corner sets the units, macros come last
set cells_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_liberty -dont_use $cells_dont_use $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
foreach box $boxes {
    if {[info exists ::env(BOX_LIB_$box)] && [file exists $::env(BOX_LIB_$box)]} {
        read_liberty $::env(BOX_LIB_$box)
    }
}

# Wires from the technology, not from a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_lef -library $kit/sg13g2_sram/lef/$sram.lef
}
foreach box $boxes {
    if {[info exists ::env(BOX_LEF_$box)] && [file exists $::env(BOX_LEF_$box)]} {
        read_lef -library $::env(BOX_LEF_$box)
    }
}

# Registers as written
# Every register of the RTL keeps its name and its polarity, so that the sign-off comparison
# with the RTL and the equivalence proof pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}

# Design
set handle [open $file_list]
set files [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set options {}
foreach box $boxes { lappend options -blackbox $box }
read_rtl -top $top {*}$options {*}$files
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# Instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
