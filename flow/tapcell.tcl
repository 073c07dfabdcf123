set tap_master $::env(TAP_CELL_NAME)

# rows stop 0.5 um short of the macros' sides and two rows above and below them, so cells leave the M4 pin
# stubs free and every channel row stays 15 um long.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 0.5 -halo_width_y 0.54

# row pieces without taps
# the kit's rule puts every cell within 30 um of a tap. a row piece that the tap step left without one, or with a
# stretch too far from its taps, gets a tap in its middle here.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_master]
set reach [ord::microns_to_dbu 30]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps {}
    foreach x [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}] {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
            lappend taps $x
        }
    }
    set covered 1
    set last [expr {[$box xMin] - $reach}]
    foreach x [lsort -integer $taps] {
        if {$x - $last > 2 * $reach} {
            set covered 0
        }
        set last $x
    }
    if {[$box xMax] - $last > $reach} {
        set covered 0
    }
    if {$covered} {
        continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (([$box xMax] - [$box xMin]) / 2 / $site) * $site}]
    set inst [odb::dbInst_create $block $master "TAP_ROW_[$row getName]_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
}
utl::info FLW 900 "Added $added taps to row pieces that lacked them."
