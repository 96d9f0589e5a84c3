# 1 GHz speed grade, shift mode: scan shift at 100 MHz on both clocks, as for the
# 900 MHz part.
source [file join [file dirname [info script]] shift.sdc]
