# SRAM CLOCK PINS
# The tree builder would give the SRAMs an early tree of their own, so their
# clock pins leave the clock nets here and join the register tree afterwards.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set ::sram_clock_pins {}
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    incr sram_count
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $clock_ports} { set port [$bterm getName] }
        }
        if {$port eq ""} continue
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $port]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] != 2 * $sram_count} {
    error "found [llength $::sram_clock_pins] SRAM clock pins on the clock ports, expected [expr {2 * $sram_count}]"
}
puts "Took [llength $::sram_clock_pins] clock pins of $sram_count SRAMs off the clock nets"
