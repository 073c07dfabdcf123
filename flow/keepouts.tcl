set block [ord::get_db_block]
set core [$block getCoreArea]

proc box_of {inst} {
    set box [$inst getBBox]
    lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}
}

proc unit_boxes {unit} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${unit}.*" [$inst getName]]} {
            lappend boxes [box_of $inst]
        }
    }
    lsort -real -index 0 $boxes
}

# room for the retry pacing change. global placement fills these areas to half density, so the change's gates
# and the spares placed there fit without moving neighbours. the blockages cover fixed taps, which legalization
# refuses, so they are removed again before detailed placement.

# retry read enables
# both retry macros of a direction face one middle channel, with their read enable pins 2 um below their tops.
set retry_top 0
foreach unit {u_retry_cw u_retry_ccw} {
    lassign [unit_boxes $unit] west east
    set top [lindex $west 3]
    set retry_top [expr {max($retry_top, $top)}]
    create_blockage -region [list [lindex $west 2] [expr {$top - 10.0}] [lindex $east 0] [expr {$top + 4.0}]] -max_density 50
}

# admission flags
# the threshold selects among the registered flags of the admission logic, above the anti-starvation pair.
lassign [unit_boxes u_starve] west east
create_blockage -region [list [lindex $west 0] $retry_top [lindex $east 2] [expr {$retry_top + 6.0}]] -max_density 50

# control registers
# the new threshold field joins ADMIT at the south middle, in the band below the macro rows.
set middle [expr {([lindex $west 0] + [lindex $east 2]) / 2}]
set band_bottom [ord::dbu_to_microns [$core yMin]]
create_blockage -region [list [expr {$middle - 12.0}] $band_bottom [expr {$middle + 12.0}] [lindex $west 1]] -max_density 50

# register file pin edges
# every pin of a register file is on one M4 edge, and the first gcell beside it carries the pins' wires and the
# wires over the column. cells there are kept to a third of the rows, so that global routing has the tracks.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_of $inst] left bottom right top
    if {[$inst getOrient] eq "MY"} {
        create_blockage -region [list $right $bottom [expr {$right + 1.5}] $top] -max_density 30
    } else {
        create_blockage -region [list [expr {$left - 1.5}] $bottom $left $top] -max_density 30
    }
}
