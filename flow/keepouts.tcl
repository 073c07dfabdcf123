set block [ord::get_db_block]

proc box_of {inst} {
    set box [$inst getBBox]
    lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}
}

# room for the retry pacing change
# a change of the retry grant rule adds about 100 cells, which are placed by the cells that they connect to
# without moving the base's cells. each box below sits where those cells stood in the placed base of this
# outline, and global placement fills it to half density, which leaves room for about 60 cells of the change.
# the blockages cover fixed taps, which legalization refuses, so they are removed again before detailed
# placement.

# retry grants
# the two grant drivers and the oldest source's flops, in the band between the macro rows east of
# u_retry_cw.u_sram_hi
create_blockage -region {64.0 38.0 72.0 42.0} -max_density 50

# slot flags
# the free-slot flag registers, at the west end of the same band
create_blockage -region {16.0 35.0 22.0 39.0} -max_density 50

# control registers
# the ADMIT field and the read data registers, west of u_rspbuf_cw.u_sram_0
create_blockage -region {13.0 8.0 19.0 12.0} -max_density 50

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

# gaps over the columns
# over a column, M2 and M4 are free only in the gap between the macro rows and beyond the rows, and the gap
# carries the wires from a strip or channel to the next at mid height. cells there are kept to a third of the
# rows, like the pin edges. filled with logic and its hold buffers, the gap over the west column overflowed at
# both its ends.
foreach lower [$block getInsts] {
    if {![[$lower getMaster] isBlock]} {
        continue
    }
    lassign [box_of $lower] left bottom right top
    foreach upper [$block getInsts] {
        if {[[$upper getMaster] isBlock] && [lindex [box_of $upper] 0] == $left && [lindex [box_of $upper] 1] > $top} {
            create_blockage -region [list $left $top $right [lindex [box_of $upper] 1]] -max_density 30
        }
    }
}
