read_db $::env(HANDOFF_DB)

# fillers and taps have no signal pins and stay out, as they do in the netlist without supply pins
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_OUT)/kratie_ni_power.v
