set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)

# libraries and parasitics of every corner
# the port delays count from the register nearest the mean clock arrival at all corners, so one file serves
# each of them
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typ {TC_NLDM_LIB_FILES MACRO_LIBS}} $corner] {
        foreach library $::env($variable) {
            read_liberty -corner $corner $library
        }
    }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
    read_spef -corner $corner $out/kratie_ni_$corner.spef
}

# constraints of the mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/kratie_ni_$mode.sdc
