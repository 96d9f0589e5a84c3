# Kept nets refuse new pins, so their dont_touch is lifted around the change.
proc reconnect {iterm net} {
    set kept {}
    foreach touched [list [$iterm getNet] $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            lappend kept $touched
            $touched setDoNotTouch 0
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach touched $kept { $touched setDoNotTouch 1 }
}
