set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_width [ord::dbu_to_microns [$die xMax]]
set ::die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# The rxd_ band takes the south 45% of the west and east edges.
set band_split [expr {$core_bottom + 0.45 * ($core_top - $core_bottom)}]

proc ports_matching {args} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spreads the ports evenly over one stretch of an edge, from high to low, and
# alternates the layers so that neighbours sit on different metals.
proc place_band {ports edge low high layers} {
    set step [expr {($high - $low) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set position [expr {$high - ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $::die_width $position] }
            north { set location [list $position $::die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# WEST: INGRESS AND RXD_IN
set ingress [concat \
    [ports_matching ing_valid ing_ready ing_kind* ing_stream* ing_barrier] \
    [ports_matching ing_addr*] \
    [ports_matching ing_dw_en* ing_first_be* ing_last_be*] \
    [ports_matching ing_rd_*] \
    [ports_matching ing_data*]]
place_band $ingress west $band_split $core_top {M4 M6}
place_band [ports_matching rxd_in*] west $core_bottom $band_split {M4 M6}

# EAST: EGRESS, CREDITS AND RXD_OUT
set egress [concat \
    [ports_matching egr_valid egr_sop egr_eop egr_cr_*] \
    [ports_matching egr_hdr*] \
    [ports_matching egr_data*]]
place_band $egress east $band_split $core_top {M4 M6}
place_band [ports_matching rxd_out*] east $core_bottom $band_split {M4 M6}

# NORTH: CLOCKS, RESETS AND SCAN
set width [expr {$core_right - $core_left}]
set core_scan {}
set pcie_scan {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain < 26} {
        lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend pcie_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
place_band $core_scan north [expr {$core_left + 0.05 * $width}] [expr {$core_left + 0.40 * $width}] {M5 M7}
place_band {rst_core_n clk_core scan_en} north [expr {$core_left + 0.42 * $width}] [expr {$core_left + 0.48 * $width}] {M5 M7}
place_band {clk_pcie rst_pcie_n} north [expr {$core_left + 0.80 * $width}] [expr {$core_left + 0.84 * $width}] {M5 M7}
place_band $pcie_scan north [expr {$core_left + 0.86 * $width}] [expr {$core_left + 0.95 * $width}] {M5 M7}
