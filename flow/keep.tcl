# KEPT NETS
# The stream predecode's two bit-0 lines stay as nets of their own for the pair
# mode of the next revision, so no repair may buffer, merge or rename them.
set kept [get_nets -quiet *list_bit0_*]
if {[llength $kept] != 2} {
    error "expected the two stream predecode bit-0 nets, found [llength $kept]"
}
set_dont_touch $kept
