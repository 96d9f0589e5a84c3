set block [ord::get_db_block]
set core [$block getCoreArea]
set ::core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# SRAMS BY QUERY
set line_buffer_data {}
set line_buffer_mask {}
set fifo_data {}
set fifo_header {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set name [$inst getName]
    if {[string match *line_buffer* $name]} {
        if {[string match *mask* $name]} {
            lappend line_buffer_mask $name
        } else {
            lappend line_buffer_data $name
        }
    } elseif {[string match *egress_fifo* $name]} {
        if {[regexp {header|hdr} $name]} {
            lappend fifo_header $name
        } else {
            lappend fifo_data $name
        }
    } else {
        error "SRAM $name belongs to neither the line buffer nor the egress FIFO"
    }
}
if {[llength $line_buffer_data] != 8 || [llength $line_buffer_mask] != 1 ||
    [llength $fifo_data] != 8 || [llength $fifo_header] != 2} {
    error "expected 8 + 1 line-buffer and 8 + 2 FIFO SRAMs"
}
set line_buffer_data [lsort -dictionary $line_buffer_data]
set fifo_data [lsort -dictionary $fifo_data]
set fifo_header [lsort -dictionary $fifo_header]

# COLUMNS
# Rows stand 28.08 um apart, so that every SRAM sits on the row grid and its
# M4 pins on the M4 tracks. Both grids start at the die's origin and together
# repeat every 2.16 um. The top row lies as close under the north core edge as
# that grid allows.
set macro_width 8.36
set ::row_pitch 28.08
set grid 2.16
set core_top [expr {$core_bottom + $core_height}]
set ::top_row [expr {floor(($core_top - 28.0) / $grid) * $grid}]

proc site_snap {x} {
    return [expr {$::core_left + round(($x - $::core_left) / 0.054) * 0.054}]
}

# The line buffer stands west of the centre and the FIFO east of it. The outer
# column of each pair keeps its pins west (R0) and the inner one east (MY), so
# the pins face the write stage, the drain and the egress port in turn.
set line_buffer_west [site_snap [expr {$::core_left + 0.30 * $core_width}]]
set fifo_west [site_snap [expr {$::core_left + 0.60 * $core_width}]]
set ::columns [dict create \
    line_buffer_west [list $line_buffer_west R0] \
    line_buffer_east [list [expr {$line_buffer_west + $macro_width}] MY] \
    fifo_west [list $fifo_west R0] \
    fifo_east [list [expr {$fifo_west + $macro_width}] MY]]

proc place_in_column {name column row} {
    lassign [dict get $::columns $column] x orientation
    set y [expr {$::top_row - $row * $::row_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Lane k of the line buffer sits at the height of lane k of the data FIFO.
for {set lane 0} {$lane < 8} {incr lane} {
    set side [expr {$lane < 4 ? "west" : "east"}]
    place_in_column [lindex $line_buffer_data $lane] line_buffer_$side [expr {$lane % 4}]
    place_in_column [lindex $fifo_data $lane] fifo_$side [expr {$lane % 4}]
}
place_in_column [lindex $line_buffer_mask 0] line_buffer_west 4
place_in_column [lindex $fifo_header 0] fifo_west 4
place_in_column [lindex $fifo_header 1] fifo_east 4
