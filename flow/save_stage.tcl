read_db $::env(RESULTS_DIR)/$::env(STAGE_DB).odb
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
file copy -force $::env(RESULTS_DIR)/$::env(STAGE_SDC) $::env(STAGE_OUT).sdc
