set block [ord::get_db_block]
set core [$block getCoreArea]

# ring port registers
# each ring stop's input register and the other ring's output register stand in a column along their pins' edge, so
# that each ring pin meets its register within a few microns. left alone, the placer pulls the counterclockwise
# output register towards the injection port in the north east and leaves the output wires to cross the macro rows
# at their pins' heights. the column starts 2 um inside the core, which leaves the port buffers room between the
# pins and their registers.
set inset [ord::microns_to_dbu 2.0]
set width [ord::microns_to_dbu 5.0]
set west [list [expr {[$core xMin] + $inset}] [$core yMin] [expr {[$core xMin] + $inset + $width}] [$core yMax]]
set east [list [expr {[$core xMax] - $inset - $width}] [$core yMin] [expr {[$core xMax] - $inset}] [$core yMax]]

proc fence {name box patterns count} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set found 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr found
                break
            }
        }
    }
    if {$found != $count} {
        utl::error FLW 930 "region $name holds $found registers, not $count"
    }
    utl::info FLW 931 "Region $name holds $found registers."
}

fence west_ring_registers $west {u_stop_cw.in_flit_q* u_stop_ccw.out_flit* u_stop_ccw.out_valid*} 705
fence east_ring_registers $east {u_stop_ccw.in_flit_q* u_stop_cw.out_flit* u_stop_cw.out_valid*} 705

# crossing registers
# the clockwise middle register, the counterclockwise middle register and the counterclockwise injection holding
# registers, for requests and for responses, each feed an output register on the far edge. in a band across the
# north of the block, their buses cross above the macros, where M2, M4 and M6 are free, and climb and fall in the
# strips, rather than filling M6 over the macros, which is the only horizontal layer there. the band starts 8 um above the macros, so that the channels'
# own wires leave northwards below it, and is 16 um tall, so that the four buses spread over that many tracks.
set macro_left [$core xMax]
set macro_right [$core xMin]
set macro_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_left [expr {min($macro_left, [$box xMin])}]
        set macro_right [expr {max($macro_right, [$box xMax])}]
        set macro_top [expr {max($macro_top, [$box yMax])}]
    }
}
set band_bottom [expr {$macro_top + [ord::microns_to_dbu 8.0]}]
set band [list $macro_left $band_bottom $macro_right [expr {$band_bottom + [ord::microns_to_dbu 16.0]}]]
# the holding registers leave out flit bits 15 and 47, which the slot gives.
fence crossing_registers $band {u_stop_cw.middle_flit* u_stop_ccw.middle_flit* u_inject.ccw_hold_flit*
    u_inject.ccw_rsp_hold_flit*} 1404
