set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(FLOW_DEF)

# display controls need the interactive viewer, so the grid is taken out of this copy to show the cells.
if {!$::env(FLOW_IMAGE_GRID)} {
    foreach net [[ord::get_db_block] getNets] {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}
save_image -resolution 0.1 $::env(FLOW_IMAGE)
