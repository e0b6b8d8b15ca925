# SETTINGS
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# LIBRARIES
foreach lib $env(SLOW_LIBS) { read_liberty $lib }
read_lef -tech $env(TECH_LEF)
foreach lef [concat $env(CELL_LEF) $env(SRAM_LEFS)] { read_lef $lef }
set_dont_use $env(DONT_USE)

# DESIGN
# Registers stay one for one with the RTL (constant and equal ones too), so the RTL comparison
# at sign-off can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n axil_rst_n pix_rst_n}
read_rtl -top $top {*}$env(SYNTH_FILES)
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir constraints $env(SYNTH_SDC)

# The clock gates are instantiated in the wrappers; an always-open one would otherwise go.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Instantiated reset bypass muxes must stay the only path from a reset port. Release 1.1's RTL has
# none; the next release's reset synchronizers instantiate them.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.v
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -format end > $out/ends.txt
report_checks -path_count 3 > $out/paths.txt
