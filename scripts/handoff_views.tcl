set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# libraries of this corner alone
# the settings list no typical libraries, so that corner takes the platform's TT cells and the register files'
# only view
define_corners $corner
foreach variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typ {TC_NLDM_LIB_FILES MACRO_LIBS}} $corner] {
    foreach library $::env($variable) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(HANDOFF_DB)

# parasitics
# the platform's rules hold one model, so the wires are the same at every corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/kratie_ni_$corner.spef
read_spef -corner $corner $out/kratie_ni_$corner.spef

# constraints
# the port delays count from the registers' mean clock arrival, which the constraints measure only on a tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name kratie_ni_$corner $out/kratie_ni_$corner.lib
