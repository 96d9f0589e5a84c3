# SCAN FLOPS
# scan_replace does not work on ASAP7, so every DFFHQN becomes the SDFH of the
# same drive and threshold here, under the same name. swapMaster refuses masters
# with other pins, so each flop is made anew. SDFH has only QN, as DFFHQN, so the
# data polarity is kept. Until the chains are stitched each scan input takes the
# flop's own output, which leaves the function unchanged whatever scan_en does.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    set kept {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        dict set nets $pin $net
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            lappend kept $net
            $net setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set feedback [dict get $nets QN]
    if {$feedback eq "NULL"} { set feedback [dict get $nets D] }
    [$scan_flop findITerm SI] connect $feedback
    foreach net $kept { $net setDoNotTouch 1 }
    incr swapped
}
puts "Swapped $swapped flops for scan flops"

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a [[$inst getMaster] getName]"
    }
}
