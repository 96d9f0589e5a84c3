# Run as: gatesyn tools/synth.tcl, with the variables that tools/tools.mk exports.
set top $env(DESIGN_NAME)
set out $env(SYNTH_DIR)

# LIBRARIES
# The standard cells come first, because the first library sets the time unit.
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $env(SYNTH_DONT_USE)

# Tie cells from RVT, as the layout's own, so that they don't count against the
# share of LVT and SLVT cells.
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $env(SYNTH_THREADS)
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_lef $env(MACRO_LEF)

# SOURCES
set files {}
foreach line [split [string trim $env(SYNTH_FILES)]] {
    if {$line ne ""} { lappend files $line }
}
read_rtl -top $top -ignore_assertions {*}$files

# REGISTERS
# Registers keep their names, values and polarity, so that the RTL check and the
# equivalence job pair them one to one with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_cell_usage -flat > $out/synth_cells_flat.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/registers.tsv
