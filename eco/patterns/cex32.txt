# counterexample from a cone check of an earlier patch (the check that eco/cone_check.py makes), kept as a draw of the patch finder
port_s_axi_araddr_10_ 0
port_s_axi_araddr_11_ 0
port_s_axi_araddr_2_ 0
port_s_axi_araddr_3_ 1
port_s_axi_araddr_4_ 0
port_s_axi_araddr_5_ 1
port_s_axi_araddr_6_ 0
port_s_axi_araddr_7_ 0
port_s_axi_araddr_8_ 0
port_s_axi_araddr_9_ 0
port_s_axi_arvalid 1
port_slc_req_ready 0
reg_u_admit_as_before_ccw_QN 1
reg_u_admit_as_before_cw_QN 1
reg_u_admit_cw_before_ccw_QN 1
reg_u_admit_free_ge_1__QN 0
reg_u_admit_free_ge_2__QN 0
reg_u_admit_free_ge_3__QN 1
reg_u_admit_free_ge_4__QN 0
reg_u_admit_free_ge_5__QN 0
reg_u_admit_free_ge_6__QN 0
reg_u_admit_free_ge_7__QN 0
reg_u_admit_oldest_source_0__QN 1
reg_u_admit_oldest_source_1__QN 0
reg_u_admit_oldest_source_2__QN 0
reg_u_admit_release_q_QN 1
reg_u_admit_retry_threshold_0__QN 0
reg_u_admit_retry_threshold_1__QN 0
reg_u_admit_spare_ge_1__QN 0
reg_u_admit_spare_ge_2__QN 0
reg_u_admit_spare_ge_3__QN 0
reg_u_admit_spare_ge_4__QN 0
reg_u_admit_spare_ge_5__QN 0
reg_u_admit_used_count_0__QN 0
reg_u_admit_used_count_1__QN 0
reg_u_admit_used_count_2__QN 1
reg_u_admit_used_count_3__QN 1
reg_u_admit_used_count_4__QN 1
reg_u_admit_used_count_5__QN 0
reg_u_csr_deflect_ccw_count_13__QN 1
reg_u_csr_deflect_cw_count_0__QN 0
reg_u_csr_deflect_cw_count_10__QN 0
reg_u_csr_deflect_cw_count_11__QN 0
reg_u_csr_deflect_cw_count_12__QN 0
reg_u_csr_deflect_cw_count_13__QN 1
reg_u_csr_deflect_cw_count_1__QN 0
reg_u_csr_deflect_cw_count_2__QN 0
reg_u_csr_deflect_cw_count_3__QN 0
reg_u_csr_deflect_cw_count_4__QN 0
reg_u_csr_deflect_cw_count_5__QN 0
reg_u_csr_deflect_cw_count_6__QN 0
reg_u_csr_deflect_cw_count_7__QN 0
reg_u_csr_deflect_cw_count_8__QN 0
reg_u_csr_deflect_cw_count_9__QN 0
reg_u_csr_deflect_cw_event_QN 0
reg_u_csr_drop_ccw_count_13__QN 0
reg_u_csr_drop_cw_count_13__QN 0
reg_u_csr_grant_count_13__QN 1
reg_u_csr_park_ccw_count_13__QN 1
reg_u_csr_park_cw_count_13__QN 1
reg_u_csr_rdata_13__QN 1
reg_u_csr_read_ready_QN 0
reg_u_csr_retry_threshold_1__QN 1
reg_u_csr_rsp_beat_count_13__QN 1
reg_u_csr_trk_slots_0__QN 1
reg_u_csr_trk_slots_1__QN 0
reg_u_csr_trk_slots_2__QN 0
reg_u_csr_trk_slots_3__QN 0
reg_u_csr_trk_slots_4__QN 1
reg_u_csr_trk_slots_5__QN 0
reg_u_inject_ccw_hold_starved_QN 1
reg_u_inject_ccw_park_data_16__QN 0
reg_u_inject_ccw_park_data_17__QN 0
reg_u_inject_ccw_park_data_18__QN 0
reg_u_inject_ccw_park_data_19__QN 0
reg_u_inject_ccw_park_data_20__QN 0
reg_u_inject_ccw_park_data_21__QN 0
reg_u_inject_ccw_park_data_22__QN 1
reg_u_inject_ccw_park_data_23__QN 0
reg_u_inject_ccw_park_data_24__QN 0
reg_u_inject_ccw_park_data_25__QN 0
reg_u_inject_ccw_park_data_26__QN 1
reg_u_inject_ccw_park_data_27__QN 1
reg_u_inject_ccw_park_data_28__QN 0
reg_u_inject_ccw_park_data_29__QN 1
reg_u_inject_ccw_park_data_30__QN 0
reg_u_inject_ccw_park_data_31__QN 0
reg_u_inject_ccw_park_valid_QN 1
reg_u_inject_cw_hold_starved_QN 1
reg_u_inject_cw_park_data_16__QN 0
reg_u_inject_cw_park_data_17__QN 0
reg_u_inject_cw_park_data_18__QN 0
reg_u_inject_cw_park_data_19__QN 1
reg_u_inject_cw_park_data_20__QN 1
reg_u_inject_cw_park_data_21__QN 0
reg_u_inject_cw_park_data_22__QN 0
reg_u_inject_cw_park_data_23__QN 1
reg_u_inject_cw_park_data_24__QN 0
reg_u_inject_cw_park_data_25__QN 1
reg_u_inject_cw_park_data_26__QN 0
reg_u_inject_cw_park_data_27__QN 1
reg_u_inject_cw_park_data_28__QN 0
reg_u_inject_cw_park_data_29__QN 1
reg_u_inject_cw_park_data_30__QN 0
reg_u_inject_cw_park_data_31__QN 1
reg_u_inject_cw_park_valid_QN 1
reg_u_req_count_0__0__QN 0
reg_u_req_count_0__1__QN 1
reg_u_req_count_1__0__QN 0
reg_u_req_count_1__1__QN 1
reg_u_req_count_2__0__QN 1
reg_u_req_count_2__1__QN 1
reg_u_req_count_3__0__QN 1
reg_u_req_count_3__1__QN 1
reg_u_req_count_4__0__QN 1
reg_u_req_count_4__1__QN 1
reg_u_req_entry_0_1__102__QN 0
reg_u_req_entry_0_1__10__QN 0
reg_u_req_entry_0_1__117__QN 0
reg_u_req_entry_0_1__124__QN 1
reg_u_req_entry_0_1__16__QN 0
reg_u_req_entry_0_1__21__QN 0
reg_u_req_entry_0_1__23__QN 0
reg_u_req_entry_0_1__28__QN 1
reg_u_req_entry_0_1__30__QN 1
reg_u_req_entry_0_1__38__QN 1
reg_u_req_entry_0_1__45__QN 0
reg_u_req_entry_0_1__52__QN 0
reg_u_req_entry_0_1__5__QN 1
reg_u_req_entry_0_1__67__QN 1
reg_u_req_entry_0_1__74__QN 1
reg_u_req_entry_0_1__81__QN 0
reg_u_req_entry_0_1__89__QN 0
reg_u_req_entry_0_1__96__QN 0
reg_u_req_entry_0_2__102__QN 0
reg_u_req_entry_0_2__10__QN 0
reg_u_req_entry_0_2__117__QN 0
reg_u_req_entry_0_2__124__QN 0
reg_u_req_entry_0_2__16__QN 0
reg_u_req_entry_0_2__21__QN 1
reg_u_req_entry_0_2__23__QN 0
reg_u_req_entry_0_2__28__QN 1
reg_u_req_entry_0_2__30__QN 1
reg_u_req_entry_0_2__38__QN 1
reg_u_req_entry_0_2__45__QN 1
reg_u_req_entry_0_2__52__QN 0
reg_u_req_entry_0_2__5__QN 1
reg_u_req_entry_0_2__67__QN 0
reg_u_req_entry_0_2__74__QN 1
reg_u_req_entry_0_2__81__QN 0
reg_u_req_entry_0_2__89__QN 0
reg_u_req_entry_0_2__96__QN 0
reg_u_req_entry_1_1__102__QN 1
reg_u_req_entry_1_1__10__QN 0
reg_u_req_entry_1_1__117__QN 1
reg_u_req_entry_1_1__124__QN 0
reg_u_req_entry_1_1__16__QN 1
reg_u_req_entry_1_1__21__QN 0
reg_u_req_entry_1_1__23__QN 1
reg_u_req_entry_1_1__28__QN 0
reg_u_req_entry_1_1__30__QN 0
reg_u_req_entry_1_1__38__QN 1
reg_u_req_entry_1_1__45__QN 1
reg_u_req_entry_1_1__52__QN 0
reg_u_req_entry_1_1__5__QN 1
reg_u_req_entry_1_1__67__QN 0
reg_u_req_entry_1_1__74__QN 0
reg_u_req_entry_1_1__81__QN 1
reg_u_req_entry_1_1__89__QN 0
reg_u_req_entry_1_1__96__QN 1
reg_u_req_entry_1_2__102__QN 1
reg_u_req_entry_1_2__10__QN 1
reg_u_req_entry_1_2__117__QN 1
reg_u_req_entry_1_2__124__QN 1
reg_u_req_entry_1_2__16__QN 1
reg_u_req_entry_1_2__21__QN 1
reg_u_req_entry_1_2__23__QN 0
reg_u_req_entry_1_2__28__QN 1
reg_u_req_entry_1_2__30__QN 0
reg_u_req_entry_1_2__38__QN 0
reg_u_req_entry_1_2__45__QN 0
reg_u_req_entry_1_2__52__QN 0
reg_u_req_entry_1_2__5__QN 0
reg_u_req_entry_1_2__67__QN 1
reg_u_req_entry_1_2__74__QN 0
reg_u_req_entry_1_2__81__QN 1
reg_u_req_entry_1_2__89__QN 0
reg_u_req_entry_1_2__96__QN 0
reg_u_req_head_stamp_0__0__QN 1
reg_u_req_head_stamp_0__10__QN 1
reg_u_req_head_stamp_0__11__QN 0
reg_u_req_head_stamp_0__12__QN 0
reg_u_req_head_stamp_0__13__QN 0
reg_u_req_head_stamp_0__14__QN 1
reg_u_req_head_stamp_0__15__QN 1
reg_u_req_head_stamp_0__1__QN 0
reg_u_req_head_stamp_0__2__QN 0
reg_u_req_head_stamp_0__3__QN 1
reg_u_req_head_stamp_0__4__QN 1
reg_u_req_head_stamp_0__5__QN 0
reg_u_req_head_stamp_0__6__QN 1
reg_u_req_head_stamp_0__7__QN 0
reg_u_req_head_stamp_0__8__QN 1
reg_u_req_head_stamp_0__9__QN 1
reg_u_req_head_stamp_1__0__QN 1
reg_u_req_head_stamp_1__10__QN 1
reg_u_req_head_stamp_1__11__QN 0
reg_u_req_head_stamp_1__12__QN 0
reg_u_req_head_stamp_1__13__QN 0
reg_u_req_head_stamp_1__14__QN 1
reg_u_req_head_stamp_1__15__QN 0
reg_u_req_head_stamp_1__1__QN 0
reg_u_req_head_stamp_1__2__QN 0
reg_u_req_head_stamp_1__3__QN 0
reg_u_req_head_stamp_1__4__QN 1
reg_u_req_head_stamp_1__5__QN 0
reg_u_req_head_stamp_1__6__QN 1
reg_u_req_head_stamp_1__7__QN 0
reg_u_req_head_stamp_1__8__QN 1
reg_u_req_head_stamp_1__9__QN 1
reg_u_req_head_stamp_2__0__QN 0
reg_u_req_head_stamp_2__10__QN 1
reg_u_req_head_stamp_2__11__QN 0
reg_u_req_head_stamp_2__12__QN 0
reg_u_req_head_stamp_2__13__QN 0
reg_u_req_head_stamp_2__14__QN 1
reg_u_req_head_stamp_2__15__QN 1
reg_u_req_head_stamp_2__1__QN 0
reg_u_req_head_stamp_2__2__QN 0
reg_u_req_head_stamp_2__3__QN 0
reg_u_req_head_stamp_2__4__QN 0
reg_u_req_head_stamp_2__5__QN 1
reg_u_req_head_stamp_2__6__QN 0
reg_u_req_head_stamp_2__7__QN 0
reg_u_req_head_stamp_2__8__QN 1
reg_u_req_head_stamp_2__9__QN 1
reg_u_req_head_stamp_3__0__QN 0
reg_u_req_head_stamp_3__10__QN 1
reg_u_req_head_stamp_3__11__QN 0
reg_u_req_head_stamp_3__12__QN 0
reg_u_req_head_stamp_3__13__QN 0
reg_u_req_head_stamp_3__14__QN 0
reg_u_req_head_stamp_3__15__QN 1
reg_u_req_head_stamp_3__1__QN 0
reg_u_req_head_stamp_3__2__QN 0
reg_u_req_head_stamp_3__3__QN 0
reg_u_req_head_stamp_3__4__QN 0
reg_u_req_head_stamp_3__5__QN 1
reg_u_req_head_stamp_3__6__QN 1
reg_u_req_head_stamp_3__7__QN 0
reg_u_req_head_stamp_3__8__QN 1
reg_u_req_head_stamp_3__9__QN 1
reg_u_req_head_stamp_4__0__QN 1
reg_u_req_head_stamp_4__10__QN 0
reg_u_req_head_stamp_4__11__QN 0
reg_u_req_head_stamp_4__12__QN 0
reg_u_req_head_stamp_4__13__QN 1
reg_u_req_head_stamp_4__14__QN 0
reg_u_req_head_stamp_4__15__QN 1
reg_u_req_head_stamp_4__1__QN 0
reg_u_req_head_stamp_4__2__QN 1
reg_u_req_head_stamp_4__3__QN 0
reg_u_req_head_stamp_4__4__QN 1
reg_u_req_head_stamp_4__5__QN 1
reg_u_req_head_stamp_4__6__QN 0
reg_u_req_head_stamp_4__7__QN 0
reg_u_req_head_stamp_4__8__QN 1
reg_u_req_head_stamp_4__9__QN 1
reg_u_req_read_slot_1__QN 1
reg_u_req_read_slot_2__QN 1
reg_u_req_slc_req_valid_QN 0
reg_u_req_write_slot_1__QN 0
reg_u_req_write_slot_2__QN 1
reg_u_reset_aclk_reset_hold_QN 1
reg_u_reset_clk_reset_hold_QN 0
reg_u_retry_ccw_head_valid_QN 0
reg_u_retry_ccw_head_word_102__QN 1
reg_u_retry_ccw_head_word_10__QN 0
reg_u_retry_ccw_head_word_117__QN 0
reg_u_retry_ccw_head_word_124__QN 0
reg_u_retry_ccw_head_word_16__QN 0
reg_u_retry_ccw_head_word_17__QN 0
reg_u_retry_ccw_head_word_18__QN 0
reg_u_retry_ccw_head_word_19__QN 0
reg_u_retry_ccw_head_word_20__QN 0
reg_u_retry_ccw_head_word_21__QN 1
reg_u_retry_ccw_head_word_22__QN 0
reg_u_retry_ccw_head_word_23__QN 0
reg_u_retry_ccw_head_word_24__QN 0
reg_u_retry_ccw_head_word_25__QN 0
reg_u_retry_ccw_head_word_26__QN 0
reg_u_retry_ccw_head_word_27__QN 0
reg_u_retry_ccw_head_word_28__QN 0
reg_u_retry_ccw_head_word_29__QN 0
reg_u_retry_ccw_head_word_30__QN 1
reg_u_retry_ccw_head_word_31__QN 0
reg_u_retry_ccw_head_word_38__QN 1
reg_u_retry_ccw_head_word_45__QN 1
reg_u_retry_ccw_head_word_52__QN 0
reg_u_retry_ccw_head_word_5__QN 0
reg_u_retry_ccw_head_word_67__QN 0
reg_u_retry_ccw_head_word_74__QN 0
reg_u_retry_ccw_head_word_81__QN 0
reg_u_retry_ccw_head_word_89__QN 0
reg_u_retry_ccw_head_word_96__QN 0
reg_u_retry_ccw_level_0__QN 0
reg_u_retry_ccw_level_1__QN 1
reg_u_retry_ccw_level_2__QN 1
reg_u_retry_ccw_level_3__QN 1
reg_u_retry_ccw_level_4__QN 1
reg_u_retry_ccw_level_5__QN 0
reg_u_retry_ccw_level_6__QN 1
reg_u_retry_ccw_level_7__QN 0
reg_u_retry_ccw_next_valid_QN 1
reg_u_retry_ccw_next_word_0__QN 1
reg_u_retry_ccw_next_word_107__QN 1
reg_u_retry_ccw_next_word_114__QN 1
reg_u_retry_ccw_next_word_121__QN 0
reg_u_retry_ccw_next_word_13__QN 1
reg_u_retry_ccw_next_word_20__QN 1
reg_u_retry_ccw_next_word_28__QN 1
reg_u_retry_ccw_next_word_35__QN 1
reg_u_retry_ccw_next_word_42__QN 1
reg_u_retry_ccw_next_word_4__QN 1
reg_u_retry_ccw_next_word_57__QN 1
reg_u_retry_ccw_next_word_64__QN 1
reg_u_retry_ccw_next_word_71__QN 1
reg_u_retry_ccw_next_word_79__QN 1
reg_u_retry_ccw_next_word_86__QN 1
reg_u_retry_ccw_next_word_93__QN 1
reg_u_retry_ccw_pending_valid_QN 0
reg_u_retry_ccw_pending_word_106__QN 0
reg_u_retry_ccw_pending_word_113__QN 1
reg_u_retry_ccw_pending_word_120__QN 0
reg_u_retry_ccw_pending_word_12__QN 0
reg_u_retry_ccw_pending_word_1__QN 0
reg_u_retry_ccw_pending_word_27__QN 1
reg_u_retry_ccw_pending_word_34__QN 1
reg_u_retry_ccw_pending_word_41__QN 0
reg_u_retry_ccw_pending_word_49__QN 1
reg_u_retry_ccw_pending_word_56__QN 1
reg_u_retry_ccw_pending_word_63__QN 0
reg_u_retry_ccw_pending_word_70__QN 0
reg_u_retry_ccw_pending_word_78__QN 1
reg_u_retry_ccw_pending_word_85__QN 0
reg_u_retry_ccw_pending_word_92__QN 1
reg_u_retry_ccw_pending_word_9__QN 0
reg_u_retry_ccw_read_pointer_0__QN 0
reg_u_retry_ccw_read_pointer_1__QN 0
reg_u_retry_ccw_read_pointer_2__QN 0
reg_u_retry_ccw_read_pointer_3__QN 0
reg_u_retry_ccw_read_pointer_4__QN 1
reg_u_retry_ccw_read_pointer_5__QN 1
reg_u_retry_ccw_read_pointer_6__QN 0
reg_u_retry_ccw_read_pointer_7__QN 1
reg_u_retry_ccw_reading_QN 1
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_0_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_14_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_15_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_21_ 1
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_22_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_28_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_29_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_42_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_43_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_49_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_50_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_56_ 1
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_57_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_6_ 1
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_7_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_0_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_12_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_13_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_1_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_20_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_27_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_28_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_34_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_35_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_41_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_42_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_49_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_4_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_56_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_57_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_63_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_9_ 1
reg_u_retry_ccw_write_pointer_0__QN 0
reg_u_retry_ccw_write_pointer_1__QN 0
reg_u_retry_ccw_write_pointer_2__QN 0
reg_u_retry_ccw_write_pointer_3__QN 0
reg_u_retry_ccw_write_pointer_4__QN 1
reg_u_retry_ccw_write_pointer_5__QN 0
reg_u_retry_ccw_write_pointer_6__QN 0
reg_u_retry_ccw_write_pointer_7__QN 1
reg_u_retry_cw_head_valid_QN 0
reg_u_retry_cw_head_word_102__QN 1
reg_u_retry_cw_head_word_10__QN 1
reg_u_retry_cw_head_word_117__QN 0
reg_u_retry_cw_head_word_124__QN 1
reg_u_retry_cw_head_word_16__QN 1
reg_u_retry_cw_head_word_17__QN 0
reg_u_retry_cw_head_word_18__QN 1
reg_u_retry_cw_head_word_19__QN 1
reg_u_retry_cw_head_word_20__QN 0
reg_u_retry_cw_head_word_21__QN 0
reg_u_retry_cw_head_word_22__QN 0
reg_u_retry_cw_head_word_23__QN 0
reg_u_retry_cw_head_word_24__QN 1
reg_u_retry_cw_head_word_25__QN 0
reg_u_retry_cw_head_word_26__QN 1
reg_u_retry_cw_head_word_27__QN 1
reg_u_retry_cw_head_word_28__QN 1
reg_u_retry_cw_head_word_29__QN 1
reg_u_retry_cw_head_word_30__QN 1
reg_u_retry_cw_head_word_31__QN 1
reg_u_retry_cw_head_word_38__QN 1
reg_u_retry_cw_head_word_45__QN 1
reg_u_retry_cw_head_word_52__QN 1
reg_u_retry_cw_head_word_5__QN 1
reg_u_retry_cw_head_word_67__QN 1
reg_u_retry_cw_head_word_74__QN 1
reg_u_retry_cw_head_word_81__QN 1
reg_u_retry_cw_head_word_89__QN 1
reg_u_retry_cw_head_word_96__QN 1
reg_u_retry_cw_level_0__QN 0
reg_u_retry_cw_level_1__QN 1
reg_u_retry_cw_level_2__QN 0
reg_u_retry_cw_level_3__QN 0
reg_u_retry_cw_level_4__QN 0
reg_u_retry_cw_level_5__QN 0
reg_u_retry_cw_level_6__QN 0
reg_u_retry_cw_level_7__QN 1
reg_u_retry_cw_next_valid_QN 0
reg_u_retry_cw_next_word_0__QN 1
reg_u_retry_cw_next_word_107__QN 1
reg_u_retry_cw_next_word_114__QN 1
reg_u_retry_cw_next_word_121__QN 1
reg_u_retry_cw_next_word_13__QN 1
reg_u_retry_cw_next_word_20__QN 1
reg_u_retry_cw_next_word_28__QN 1
reg_u_retry_cw_next_word_35__QN 1
reg_u_retry_cw_next_word_42__QN 1
reg_u_retry_cw_next_word_4__QN 1
reg_u_retry_cw_next_word_57__QN 1
reg_u_retry_cw_next_word_64__QN 1
reg_u_retry_cw_next_word_71__QN 1
reg_u_retry_cw_next_word_79__QN 1
reg_u_retry_cw_next_word_86__QN 1
reg_u_retry_cw_next_word_93__QN 1
reg_u_retry_cw_pending_valid_QN 0
reg_u_retry_cw_pending_word_106__QN 0
reg_u_retry_cw_pending_word_113__QN 1
reg_u_retry_cw_pending_word_120__QN 1
reg_u_retry_cw_pending_word_12__QN 1
reg_u_retry_cw_pending_word_1__QN 1
reg_u_retry_cw_pending_word_27__QN 1
reg_u_retry_cw_pending_word_34__QN 1
reg_u_retry_cw_pending_word_41__QN 0
reg_u_retry_cw_pending_word_49__QN 0
reg_u_retry_cw_pending_word_56__QN 1
reg_u_retry_cw_pending_word_63__QN 1
reg_u_retry_cw_pending_word_70__QN 0
reg_u_retry_cw_pending_word_78__QN 0
reg_u_retry_cw_pending_word_85__QN 1
reg_u_retry_cw_pending_word_92__QN 1
reg_u_retry_cw_pending_word_9__QN 0
reg_u_retry_cw_read_pointer_0__QN 1
reg_u_retry_cw_read_pointer_1__QN 1
reg_u_retry_cw_read_pointer_2__QN 1
reg_u_retry_cw_read_pointer_3__QN 1
reg_u_retry_cw_read_pointer_4__QN 0
reg_u_retry_cw_read_pointer_5__QN 0
reg_u_retry_cw_read_pointer_6__QN 1
reg_u_retry_cw_read_pointer_7__QN 1
reg_u_retry_cw_reading_QN 1
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_0_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_14_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_15_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_21_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_22_ 1
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_28_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_29_ 1
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_42_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_43_ 1
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_49_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_50_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_56_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_57_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_6_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_7_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_0_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_12_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_13_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_1_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_20_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_27_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_28_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_34_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_35_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_41_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_42_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_49_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_4_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_56_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_57_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_63_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_9_ 0
reg_u_retry_cw_write_pointer_0__QN 1
reg_u_retry_cw_write_pointer_1__QN 1
reg_u_retry_cw_write_pointer_2__QN 1
reg_u_retry_cw_write_pointer_3__QN 1
reg_u_retry_cw_write_pointer_4__QN 1
reg_u_retry_cw_write_pointer_5__QN 0
reg_u_retry_cw_write_pointer_6__QN 1
reg_u_retry_cw_write_pointer_7__QN 1
reg_u_rspbuf_cw_last_row_QN 1
reg_u_rspbuf_cw_no_room_QN 1
reg_u_rspbuf_cw_record_key_0__QN 1
reg_u_rspbuf_cw_record_key_10__QN 1
reg_u_rspbuf_cw_record_key_11__QN 0
reg_u_rspbuf_cw_record_key_12__QN 1
reg_u_rspbuf_cw_record_key_13__QN 1
reg_u_rspbuf_cw_record_key_14__QN 1
reg_u_rspbuf_cw_record_key_15__QN 1
reg_u_rspbuf_cw_record_key_16__QN 0
reg_u_rspbuf_cw_record_key_17__QN 0
reg_u_rspbuf_cw_record_key_18__QN 0
reg_u_rspbuf_cw_record_key_19__QN 1
reg_u_rspbuf_cw_record_key_1__QN 1
reg_u_rspbuf_cw_record_key_20__QN 0
reg_u_rspbuf_cw_record_key_21__QN 0
reg_u_rspbuf_cw_record_key_22__QN 0
reg_u_rspbuf_cw_record_key_23__QN 0
reg_u_rspbuf_cw_record_key_24__QN 0
reg_u_rspbuf_cw_record_key_25__QN 1
reg_u_rspbuf_cw_record_key_26__QN 0
reg_u_rspbuf_cw_record_key_27__QN 1
reg_u_rspbuf_cw_record_key_28__QN 0
reg_u_rspbuf_cw_record_key_29__QN 0
reg_u_rspbuf_cw_record_key_2__QN 1
reg_u_rspbuf_cw_record_key_3__QN 0
reg_u_rspbuf_cw_record_key_4__QN 0
reg_u_rspbuf_cw_record_key_5__QN 0
reg_u_rspbuf_cw_record_key_6__QN 0
reg_u_rspbuf_cw_record_key_7__QN 0
reg_u_rspbuf_cw_record_key_8__QN 1
reg_u_rspbuf_cw_record_key_9__QN 0
reg_u_rspbuf_cw_record_valid_QN 0
reg_u_starve_count_0__QN 0
reg_u_starve_count_1__QN 0
reg_u_starve_count_2__QN 0
reg_u_starve_count_3__QN 0
reg_u_starve_count_4__QN 1
reg_u_starve_count_5__QN 0
reg_u_starve_oldest_stamp_0__QN 0
reg_u_starve_oldest_stamp_10__QN 1
reg_u_starve_oldest_stamp_11__QN 0
reg_u_starve_oldest_stamp_12__QN 1
reg_u_starve_oldest_stamp_13__QN 1
reg_u_starve_oldest_stamp_14__QN 1
reg_u_starve_oldest_stamp_15__QN 0
reg_u_starve_oldest_stamp_1__QN 1
reg_u_starve_oldest_stamp_2__QN 1
reg_u_starve_oldest_stamp_3__QN 0
reg_u_starve_oldest_stamp_4__QN 0
reg_u_starve_oldest_stamp_5__QN 0
reg_u_starve_oldest_stamp_6__QN 0
reg_u_starve_oldest_stamp_7__QN 0
reg_u_starve_oldest_stamp_8__QN 1
reg_u_starve_oldest_stamp_9__QN 0
reg_u_starve_oldest_valid_QN 0
reg_u_starve_read_valid_QN 1
reg_u_starve_record_source_0__QN 0
reg_u_starve_record_source_1__QN 1
reg_u_starve_record_source_2__QN 1
reg_u_starve_record_source_3__QN 1
reg_u_starve_record_source_4__QN 0
reg_u_starve_record_source_5__QN 0
reg_u_starve_record_stamp_0__QN 1
reg_u_starve_record_stamp_10__QN 1
reg_u_starve_record_stamp_11__QN 1
reg_u_starve_record_stamp_12__QN 1
reg_u_starve_record_stamp_13__QN 1
reg_u_starve_record_stamp_14__QN 1
reg_u_starve_record_stamp_15__QN 1
reg_u_starve_record_stamp_1__QN 1
reg_u_starve_record_stamp_2__QN 1
reg_u_starve_record_stamp_3__QN 0
reg_u_starve_record_stamp_4__QN 0
reg_u_starve_record_stamp_5__QN 0
reg_u_starve_record_stamp_6__QN 0
reg_u_starve_record_stamp_7__QN 0
reg_u_starve_record_stamp_8__QN 1
reg_u_starve_record_stamp_9__QN 0
reg_u_starve_record_valid_QN 0
reg_u_stop_ccw_in_flit_q_0__QN 0
reg_u_stop_ccw_in_flit_q_106__QN 1
reg_u_stop_ccw_in_flit_q_107__QN 0
reg_u_stop_ccw_in_flit_q_10__QN 0
reg_u_stop_ccw_in_flit_q_113__QN 1
reg_u_stop_ccw_in_flit_q_114__QN 0
reg_u_stop_ccw_in_flit_q_11__QN 0
reg_u_stop_ccw_in_flit_q_120__QN 1
reg_u_stop_ccw_in_flit_q_121__QN 1
reg_u_stop_ccw_in_flit_q_12__QN 1
reg_u_stop_ccw_in_flit_q_13__QN 1
reg_u_stop_ccw_in_flit_q_14__QN 1
reg_u_stop_ccw_in_flit_q_16__QN 0
reg_u_stop_ccw_in_flit_q_17__QN 0
reg_u_stop_ccw_in_flit_q_18__QN 0
reg_u_stop_ccw_in_flit_q_19__QN 0
reg_u_stop_ccw_in_flit_q_1__QN 1
reg_u_stop_ccw_in_flit_q_20__QN 0
reg_u_stop_ccw_in_flit_q_21__QN 0
reg_u_stop_ccw_in_flit_q_22__QN 0
reg_u_stop_ccw_in_flit_q_23__QN 0
reg_u_stop_ccw_in_flit_q_24__QN 0
reg_u_stop_ccw_in_flit_q_25__QN 0
reg_u_stop_ccw_in_flit_q_26__QN 0
reg_u_stop_ccw_in_flit_q_27__QN 0
reg_u_stop_ccw_in_flit_q_28__QN 1
reg_u_stop_ccw_in_flit_q_29__QN 0
reg_u_stop_ccw_in_flit_q_30__QN 1
reg_u_stop_ccw_in_flit_q_31__QN 0
reg_u_stop_ccw_in_flit_q_34__QN 1
reg_u_stop_ccw_in_flit_q_35__QN 0
reg_u_stop_ccw_in_flit_q_41__QN 1
reg_u_stop_ccw_in_flit_q_42__QN 0
reg_u_stop_ccw_in_flit_q_49__QN 1
reg_u_stop_ccw_in_flit_q_4__QN 0
reg_u_stop_ccw_in_flit_q_56__QN 1
reg_u_stop_ccw_in_flit_q_57__QN 0
reg_u_stop_ccw_in_flit_q_63__QN 1
reg_u_stop_ccw_in_flit_q_64__QN 1
reg_u_stop_ccw_in_flit_q_6__QN 0
reg_u_stop_ccw_in_flit_q_70__QN 1
reg_u_stop_ccw_in_flit_q_71__QN 0
reg_u_stop_ccw_in_flit_q_78__QN 1
reg_u_stop_ccw_in_flit_q_79__QN 0
reg_u_stop_ccw_in_flit_q_7__QN 1
reg_u_stop_ccw_in_flit_q_85__QN 1
reg_u_stop_ccw_in_flit_q_86__QN 1
reg_u_stop_ccw_in_flit_q_8__QN 1
reg_u_stop_ccw_in_flit_q_92__QN 1
reg_u_stop_ccw_in_flit_q_93__QN 0
reg_u_stop_ccw_in_flit_q_9__QN 0
reg_u_stop_ccw_request_valid_QN 0
reg_u_stop_cw_in_flit_q_0__QN 1
reg_u_stop_cw_in_flit_q_106__QN 1
reg_u_stop_cw_in_flit_q_107__QN 1
reg_u_stop_cw_in_flit_q_10__QN 1
reg_u_stop_cw_in_flit_q_113__QN 1
reg_u_stop_cw_in_flit_q_114__QN 1
reg_u_stop_cw_in_flit_q_11__QN 1
reg_u_stop_cw_in_flit_q_120__QN 1
reg_u_stop_cw_in_flit_q_121__QN 0
reg_u_stop_cw_in_flit_q_12__QN 1
reg_u_stop_cw_in_flit_q_13__QN 1
reg_u_stop_cw_in_flit_q_14__QN 0
reg_u_stop_cw_in_flit_q_16__QN 1
reg_u_stop_cw_in_flit_q_17__QN 1
reg_u_stop_cw_in_flit_q_18__QN 1
reg_u_stop_cw_in_flit_q_19__QN 0
reg_u_stop_cw_in_flit_q_1__QN 1
reg_u_stop_cw_in_flit_q_20__QN 0
reg_u_stop_cw_in_flit_q_21__QN 0
reg_u_stop_cw_in_flit_q_22__QN 0
reg_u_stop_cw_in_flit_q_23__QN 0
reg_u_stop_cw_in_flit_q_24__QN 1
reg_u_stop_cw_in_flit_q_25__QN 0
reg_u_stop_cw_in_flit_q_26__QN 1
reg_u_stop_cw_in_flit_q_27__QN 1
reg_u_stop_cw_in_flit_q_28__QN 1
reg_u_stop_cw_in_flit_q_29__QN 1
reg_u_stop_cw_in_flit_q_30__QN 1
reg_u_stop_cw_in_flit_q_31__QN 1
reg_u_stop_cw_in_flit_q_32__QN 0
reg_u_stop_cw_in_flit_q_33__QN 0
reg_u_stop_cw_in_flit_q_34__QN 0
reg_u_stop_cw_in_flit_q_35__QN 1
reg_u_stop_cw_in_flit_q_36__QN 0
reg_u_stop_cw_in_flit_q_37__QN 0
reg_u_stop_cw_in_flit_q_38__QN 0
reg_u_stop_cw_in_flit_q_39__QN 0
reg_u_stop_cw_in_flit_q_40__QN 0
reg_u_stop_cw_in_flit_q_41__QN 1
reg_u_stop_cw_in_flit_q_42__QN 0
reg_u_stop_cw_in_flit_q_43__QN 1
reg_u_stop_cw_in_flit_q_44__QN 0
reg_u_stop_cw_in_flit_q_45__QN 0
reg_u_stop_cw_in_flit_q_49__QN 1
reg_u_stop_cw_in_flit_q_4__QN 1
reg_u_stop_cw_in_flit_q_56__QN 1
reg_u_stop_cw_in_flit_q_57__QN 0
reg_u_stop_cw_in_flit_q_63__QN 1
reg_u_stop_cw_in_flit_q_64__QN 0
reg_u_stop_cw_in_flit_q_6__QN 1
reg_u_stop_cw_in_flit_q_70__QN 1
reg_u_stop_cw_in_flit_q_71__QN 0
reg_u_stop_cw_in_flit_q_78__QN 1
reg_u_stop_cw_in_flit_q_79__QN 1
reg_u_stop_cw_in_flit_q_7__QN 0
reg_u_stop_cw_in_flit_q_85__QN 1
reg_u_stop_cw_in_flit_q_86__QN 1
reg_u_stop_cw_in_flit_q_8__QN 0
reg_u_stop_cw_in_flit_q_92__QN 1
reg_u_stop_cw_in_flit_q_93__QN 0
reg_u_stop_cw_in_flit_q_9__QN 1
reg_u_stop_cw_pass_valid_QN 0
reg_u_stop_cw_request_valid_QN 0
reg_u_stop_cw_response_valid_QN 0
