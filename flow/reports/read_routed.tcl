# Reads the routed block at one corner with its extracted parasitics and
# returns the number of drivers that the SPEF leaves without parasitics.
# The caller defines fail.
proc read_routed {corner def spef} {
    set libraries [dict create \
        slow "$::env(WC_NLDM_LIB_FILES) $::env(SRAM_LIB)" \
        typical "$::env(TC_NLDM_LIB_FILES) $::env(SRAM_LIB)" \
        fast "$::env(BC_NLDM_LIB_FILES) $::env(SRAM_LIB)"]
    if {![dict exists $libraries $corner]} { fail "unknown corner $corner" }
    foreach library [dict get $libraries $corner] { read_liberty $library }
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_def $def

    # The port budgets follow the mean clock arrival, which the constraints
    # measure as they are read, so the parasitics come first.
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $spef
    sta::with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "no parasitic annotation report" }
    return $unannotated
}
