set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054

# the macros' pins are on M4 at multiples of 0.096 um from their origin. with the origin on a multiple of 2.16 um
# they land on the M4 tracks (0.048 um pitch) and on a row boundary.
set pin_grid 2.16

# macros of one unit, in the order of their names.
proc unit_macros {unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${unit}.*" [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# the first point of the grid (origin plus multiples of step) at or above value, in whole nanometres.
proc snap_up {value origin step} {
    expr {round(($origin + ceil(($value - $origin) / $step - 1e-6) * $step) * 1000) / 1000.0}
}

set response_cw [unit_macros u_rspbuf_cw]
set response_ccw [unit_macros u_rspbuf_ccw]
set retry_cw [unit_macros u_retry_cw]
set retry_ccw [unit_macros u_retry_ccw]
set starve [unit_macros u_starve]
foreach {group count} [list $response_cw 5 $response_ccw 5 $retry_cw 2 $retry_ccw 2 $starve 2] {
    if {[llength $group] != $count} {
        error "expected $count macros, found [llength $group]: [lmap m $group {$m getName}]"
    }
}
set macro_width [ord::dbu_to_microns [[[lindex $starve 0] getMaster] getWidth]]

# columns
# eight columns between the west and east strips. columns face each other in pairs across four channels, and the
# backs of neighbouring pairs abut, so the pin edges (left in R0) alternate east, west. the macros' obstructions
# cover their whole width on M1 to M3, so abutted backs keep those layers' spacing of 18 nm, which the site grid
# rounds up to 64 nm; a back 10 nm from the next one is a spacing violation for the router.
set channel 16.0
set back_spacing 0.018
set offsets {0}
for {set c 1} {$c < 8} {incr c} {
    set gap [expr {$c % 2 ? $channel : $back_spacing}]
    lappend offsets [snap_up [expr {[lindex $offsets end] + $macro_width + $gap}] 0 $site_width]
}
set span [expr {[lindex $offsets end] + $macro_width}]
set first [snap_up [expr {$core_left + ($core_right - $core_left - $span) / 2}] $core_left $site_width]
set column_x [lmap offset $offsets {expr {round(($first + $offset) * 1000) / 1000.0}}]
if {$first - $core_left < 14.5} {
    utl::error FLW 906 "strips of [expr {$first - $core_left}] um leave row pieces under 14 um; the core is too narrow"
}
set column_orient {MY R0 MY R0 MY R0 MY R0}

# rows
# the north row ends as high as the southern two thirds allow, and the south row leaves a band of at least 5.4 um
# for the control registers below it. the gap between the rows joins the channels.
set tallest [ord::dbu_to_microns [[[lindex $retry_cw 0] getMaster] getHeight]]
set south [snap_up [expr {$core_bottom + 5.4}] 0 $pin_grid]
set north [expr {floor(($core_bottom + 2.0 * ($core_top - $core_bottom) / 3.0 - $tallest) / $pin_grid + 1e-6) * $pin_grid}]
set north [expr {round($north * 1000) / 1000.0}]
set gap [expr {$north - $south - [ord::dbu_to_microns [[[lindex $starve 0] getMaster] getHeight]]}]
if {$gap < 2.0} {
    utl::error FLW 905 "the macro rows leave a gap of $gap um between them; the core is too low"
}
set row_y [list $south $north]

# assignment
# clockwise buffers in the west half and counterclockwise ones mirrored in the east half. the retry banks sit in the
# north row beside the middle channels, nearest the admission logic, and the anti-starvation pair takes the two
# centre columns.
set south_row [list [lindex $response_cw 0] [lindex $response_cw 1] [lindex $response_cw 2] [lindex $starve 0] \
                    [lindex $starve 1] [lindex $response_ccw 2] [lindex $response_ccw 1] [lindex $response_ccw 0]]
set north_row [list [lindex $response_cw 3] [lindex $response_cw 4] [lindex $retry_cw 0] [lindex $retry_cw 1] \
                    [lindex $retry_ccw 1] [lindex $retry_ccw 0] [lindex $response_ccw 4] [lindex $response_ccw 3]]

foreach row [list $south_row $north_row] y $row_y {
    foreach inst $row x $column_x orient $column_orient {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    }
}

