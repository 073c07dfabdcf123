lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

set_thread_count 4

# libraries at the slow corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $lef_dir/fakeregfile_128x64.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# every register must have a scan twin, so the Q-output flops and the latches are barred. the small cells are
# barred as in the platform, to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# registers keep their names and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# cells grouped by module, so that the netlist names each cell's unit
set_keep_hierarchy -all -across

read_rtl -top kratie_ni {*}$sources
link_design
read_sdc -read_dir /opt/signoff $sdc_file

# retry grant endpoints
# the registers that the retry grants reach in the text, by their names in the netlist. synthesis shares and
# copies the grants' logic, so the netlist alone shows fewer of them. the search starts on both sides of the
# admission unit's ports, since from the top net alone it does not reach the unit's own registers (1,630 of
# 1,961 endpoints once the grants came from a kept module).
set report [open $out_dir/retry_grant_endpoints.txt w]
foreach pin [get_fanout -from [get_nets {grant_retry_cw grant_retry_ccw u_admit/grant_retry_cw u_admit/grant_retry_ccw}] \
        -endpoints_only] {
    set name [get_full_name $pin]
    set cut [string last / $name]
    puts $report "[string map {/ .} [string range $name 0 [expr {$cut - 1}]]][string range $name $cut end]"
}
close $report

synthesize -effort high
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/kratie_ni.v

write_json -flat -paths $out_dir/kratie_ni.json


# threshold share and scan area
set cells 0
set slvt 0
set registers 0
set scan_area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        continue
    }
    set ref [get_property $cell ref_name]
    incr cells
    if {[string match *_SL $ref]} {
        incr slvt
    }
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $ref -> edge drive vt]} {
        incr registers
        set twin [lindex [get_lib_cells */SDF${edge}x${drive}_ASAP7_75t_$vt] 0]
        set scan_area [expr {$scan_area + [get_property $twin area] - [get_property $cell area]}]
    }
}
set report [open $out_dir/cell_summary.txt w]
puts $report "standard_cells $cells"
puts $report "slvt_cells $slvt"
puts $report [format "slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]
puts $report "scan_flops $registers"
puts $report [format "scan_area_added_um2 %.2f" $scan_area]
close $report
