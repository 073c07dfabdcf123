set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# bits of a bus in index order, or the port itself.
proc bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bit [$bterm getName]
        if {$bit eq $name} {
            return [list $bit]
        }
        if {[regexp "^${name}\\\[(\\d+)\\\]$" $bit -> index]} {
            lappend found [list $index $bit]
        }
    }
    if {![llength $found]} {
        error "no port $name"
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# spreads the ports evenly over the layer's tracks between two distances (um) along an edge, in list order.
proc place_along {edge layer ports from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {west east}} {
        set tracks [lmap t [$grid getGridY] {ord::dbu_to_microns $t}]
    } else {
        set tracks [lmap t [$grid getGridX] {ord::dbu_to_microns $t}]
    }
    set usable [lsearch -all -inline -exact -not [lmap t $tracks {expr {$t >= $from && $t <= $to ? $t : ""}}] ""]
    set count [llength $ports]
    set step [expr {double([llength $usable]) / $count}]
    if {$step < 2} {
        error "$count pins do not fit on $layer between $from and $to um of the $edge edge"
    }
    for {set i 0} {$i < $count} {incr i} {
        set along [lindex $usable [expr {int(($i + 0.5) * $step)}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
    }
}

# ring pins
# bit i of a ring bus leaves a tile at the height where it enters the next one, so the east edge repeats the
# west edge's heights. header bits lie north, nearest the admission logic.
set west_ports {}
set east_ports {}
foreach inbound [concat ring_cw_in_valid [bits ring_cw_in_flit]] outbound [concat ring_ccw_out_valid [bits ring_ccw_out_flit]] {
    lappend west_ports $inbound $outbound
    lappend east_ports [string map {_in_ _out_} $inbound] [string map {_out_ _in_} $outbound]
}
set west_ports [lreverse $west_ports]
set east_ports [lreverse $east_ports]
place_along west M4 $west_ports 2 [expr {$die_height - 2}]
place_along east M4 $east_ports 2 [expr {$die_height - 2}]

# slice pins
# the response port takes the middle, above the converging read buses of both buffer halves.
set request [concat slc_req_valid slc_req_ready [bits slc_req_data] slc_trk_release]
set response [concat slc_rsp_valid slc_rsp_ready [bits slc_rsp_side] [bits slc_rsp_data]]
set inject [concat slc_inj_valid slc_inj_ready slc_inj_rsp_ready [bits slc_inj_flit]]
set middle [expr {$die_width / 2}]
place_along north M5 $request 2 [expr {$middle - 37}]
place_along north M5 $response [expr {$middle - 36}] [expr {$middle + 36}]
place_along north M5 $inject [expr {$middle + 37}] [expr {$die_width - 2}]

# south pins
# both clocks enter at the middle, between the write and read channels of the AXI4-Lite port.
set axi_write [concat s_axi_awvalid s_axi_awready [bits s_axi_awaddr] s_axi_wvalid s_axi_wready [bits s_axi_wdata] \
    [bits s_axi_wstrb] s_axi_bvalid s_axi_bready [bits s_axi_bresp]]
set axi_read [concat s_axi_arvalid s_axi_arready [bits s_axi_araddr] s_axi_rvalid s_axi_rready [bits s_axi_rdata] \
    [bits s_axi_rresp]]
set scan_west [concat [lrange [bits scan_in] 0 5] [lrange [bits scan_out] 0 5]]
set scan_east [concat [lrange [bits scan_in] 6 11] [lrange [bits scan_out] 6 11]]
place_along south M5 $scan_west 10 40
place_along south M5 [concat [bits tile_id] rst_n] 42 52
place_along south M5 $axi_write [expr {$middle - 32}] [expr {$middle - 2}]
place_along south M5 {clk aclk} [expr {$middle - 1}] [expr {$middle + 1}]
place_along south M5 $axi_read [expr {$middle + 2}] [expr {$middle + 30}]
place_along south M5 {aresetn scan_en} [expr {$middle + 32}] [expr {$middle + 36}]
place_along south M5 $scan_east [expr {$die_width - 40}] [expr {$die_width - 10}]

source $::env(KRATIE_FLOW)/kept_nets.tcl
