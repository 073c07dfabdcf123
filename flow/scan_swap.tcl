set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# each plain flop becomes the scan flop of the same edge, drive and threshold, with its scan enable on scan_en. the
# scan inputs stay open until the chains are stitched after global placement. the reset synchronizer flops keep
# their asynchronous clear, which no scan flop has, and stay out of the chains.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "no scan_en net"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        utl::error FLW 902 "[$inst getName]: no scan twin for $name"
    }
    # the twin has two pins more, which swapMaster refuses, so it replaces the flop under the flop's name.
    set flop_name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${flop_name}_scan"]
    foreach pin {CLK D QN} {
        # a kept net is dont_touch, which refuses the move of its pin, so the mark is lifted for it
        set net [[$inst findITerm $pin] getNet]
        set kept_net [expr {$net ne "NULL" && [$net isDoNotTouch]}]
        if {$kept_net} {
            $net setDoNotTouch 0
        }
        [$inst findITerm $pin] disconnect
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
        if {$kept_net} {
            $net setDoNotTouch 1
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $flop_name
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $kept] != 4 || [llength [lsearch -all -not -regexp $kept {\(DFFASRHQN}]]} {
    utl::error FLW 903 "expected the four reset synchronizer flops outside the chains, found: $kept"
}
utl::info FLW 904 "Swapped $swapped flops to scan flops; kept [join $kept {, }]."
