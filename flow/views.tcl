source $::env(VARS_TCL)

# ONE CORNER
# A timing view is written in a session with its own corner alone, because
# with several loaded the fast view takes the slow clock-to-output times.
set corner $::env(VIEW_CORNER)
set libraries [dict get [dict create \
    slow "$::env(WC_NLDM_LIB_FILES) $::env(SRAM_LIB)" \
    typical "$::env(TC_NLDM_LIB_FILES) $::env(SRAM_LIB)" \
    fast "$::env(BC_NLDM_LIB_FILES) $::env(SRAM_LIB)"] $corner]
foreach library $libraries { read_liberty $library }
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
set folder $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
write_spef $folder/${design}_$corner.spef
read_spef $folder/${design}_$corner.spef

# TIMING VIEW
# The model would otherwise carry the clock ports' source latency twice.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL] $folder/$design.v
}
