# Abstract of a routed level: its pins, supply pins and obstructions
#
# Environment: VIEW_DB (the routed database) and VIEW_LEF (the file to write).

foreach variable {VIEW_DB VIEW_LEF} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    puts "FAIL  $variable is not set"
    exit 1
  }
}
read_db $::env(VIEW_DB)

file delete $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
if { ![file exists $::env(VIEW_LEF)] || [file size $::env(VIEW_LEF)] == 0 } {
  puts "FAIL  no abstract written to $::env(VIEW_LEF)"
  exit 1
}
puts "ok    abstract of [[ord::get_db_block] getName]: $::env(VIEW_LEF)"
