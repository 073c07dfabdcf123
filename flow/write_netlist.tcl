# the netlist of a stage for the equivalence check. the scan outputs, which the RTL ties low, are left out.
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_OUT)
