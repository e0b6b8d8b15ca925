# The sign-off's antenna check, run on the routed DEF by the open timer's own command
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(ANTENNA_DEF)
puts "antenna violations: [check_antennas -report_file $::env(ANTENNA_REPORT)]"
