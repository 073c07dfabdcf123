# counterexample from a cone check of an earlier patch (the check that eco/cone_check.py makes), kept as a draw of the patch finder
port_slc_req_ready 1
reg_u_admit_as_before_ccw_QN 1
reg_u_admit_as_before_cw_QN 0
reg_u_admit_cw_before_ccw_QN 0
reg_u_admit_free_ge_1__QN 1
reg_u_admit_free_ge_2__QN 0
reg_u_admit_free_ge_3__QN 1
reg_u_admit_free_ge_4__QN 0
reg_u_admit_free_ge_5__QN 0
reg_u_admit_free_ge_6__QN 1
reg_u_admit_free_ge_7__QN 1
reg_u_admit_oldest_source_0__QN 1
reg_u_admit_oldest_source_1__QN 1
reg_u_admit_oldest_source_2__QN 0
reg_u_admit_release_q_QN 1
reg_u_admit_retry_threshold_0__QN 0
reg_u_admit_retry_threshold_1__QN 0
reg_u_admit_spare_ge_1__QN 0
reg_u_admit_spare_ge_2__QN 0
reg_u_admit_spare_ge_3__QN 0
reg_u_admit_spare_ge_4__QN 1
reg_u_admit_spare_ge_5__QN 0
reg_u_admit_used_count_0__QN 0
reg_u_admit_used_count_1__QN 1
reg_u_admit_used_count_2__QN 0
reg_u_admit_used_count_3__QN 1
reg_u_admit_used_count_4__QN 1
reg_u_admit_used_count_5__QN 1
reg_u_csr_reserve_0__QN 1
reg_u_csr_reserve_1__QN 0
reg_u_csr_reserve_2__QN 1
reg_u_csr_reserve_3__QN 1
reg_u_csr_trk_slots_0__QN 0
reg_u_csr_trk_slots_1__QN 0
reg_u_csr_trk_slots_2__QN 0
reg_u_csr_trk_slots_3__QN 1
reg_u_csr_trk_slots_4__QN 1
reg_u_csr_trk_slots_5__QN 1
reg_u_inject_ccw_hold_starved_QN 1
reg_u_inject_ccw_park_valid_QN 1
reg_u_inject_cw_hold_starved_QN 1
reg_u_inject_cw_park_valid_QN 1
reg_u_req_count_0__0__QN 1
reg_u_req_count_0__1__QN 1
reg_u_req_count_1__0__QN 0
reg_u_req_count_1__1__QN 1
reg_u_req_count_2__0__QN 0
reg_u_req_count_2__1__QN 1
reg_u_req_count_3__0__QN 1
reg_u_req_count_3__1__QN 1
reg_u_req_count_4__0__QN 0
reg_u_req_count_4__1__QN 1
reg_u_req_entry_0_1__106__QN 1
reg_u_req_entry_0_1__113__QN 1
reg_u_req_entry_0_1__120__QN 1
reg_u_req_entry_0_1__12__QN 1
reg_u_req_entry_0_1__17__QN 0
reg_u_req_entry_0_1__1__QN 1
reg_u_req_entry_0_1__25__QN 1
reg_u_req_entry_0_1__27__QN 0
reg_u_req_entry_0_1__34__QN 1
reg_u_req_entry_0_1__41__QN 1
reg_u_req_entry_0_1__49__QN 1
reg_u_req_entry_0_1__56__QN 1
reg_u_req_entry_0_1__63__QN 1
reg_u_req_entry_0_1__70__QN 1
reg_u_req_entry_0_1__78__QN 1
reg_u_req_entry_0_1__85__QN 1
reg_u_req_entry_0_1__92__QN 1
reg_u_req_entry_0_1__9__QN 1
reg_u_req_entry_0_2__106__QN 1
reg_u_req_entry_0_2__113__QN 1
reg_u_req_entry_0_2__120__QN 1
reg_u_req_entry_0_2__12__QN 1
reg_u_req_entry_0_2__17__QN 0
reg_u_req_entry_0_2__1__QN 1
reg_u_req_entry_0_2__25__QN 1
reg_u_req_entry_0_2__27__QN 1
reg_u_req_entry_0_2__34__QN 1
reg_u_req_entry_0_2__41__QN 1
reg_u_req_entry_0_2__49__QN 1
reg_u_req_entry_0_2__56__QN 1
reg_u_req_entry_0_2__63__QN 1
reg_u_req_entry_0_2__70__QN 1
reg_u_req_entry_0_2__78__QN 1
reg_u_req_entry_0_2__85__QN 1
reg_u_req_entry_0_2__92__QN 1
reg_u_req_entry_0_2__9__QN 1
reg_u_req_entry_1_1__106__QN 1
reg_u_req_entry_1_1__113__QN 1
reg_u_req_entry_1_1__120__QN 1
reg_u_req_entry_1_1__12__QN 1
reg_u_req_entry_1_1__17__QN 0
reg_u_req_entry_1_1__1__QN 1
reg_u_req_entry_1_1__25__QN 0
reg_u_req_entry_1_1__27__QN 1
reg_u_req_entry_1_1__34__QN 1
reg_u_req_entry_1_1__41__QN 1
reg_u_req_entry_1_1__49__QN 1
reg_u_req_entry_1_1__56__QN 1
reg_u_req_entry_1_1__63__QN 1
reg_u_req_entry_1_1__70__QN 1
reg_u_req_entry_1_1__78__QN 1
reg_u_req_entry_1_1__85__QN 1
reg_u_req_entry_1_1__92__QN 1
reg_u_req_entry_1_1__9__QN 1
reg_u_req_entry_1_2__106__QN 1
reg_u_req_entry_1_2__113__QN 1
reg_u_req_entry_1_2__120__QN 0
reg_u_req_entry_1_2__12__QN 1
reg_u_req_entry_1_2__17__QN 1
reg_u_req_entry_1_2__1__QN 1
reg_u_req_entry_1_2__25__QN 0
reg_u_req_entry_1_2__27__QN 1
reg_u_req_entry_1_2__34__QN 1
reg_u_req_entry_1_2__41__QN 1
reg_u_req_entry_1_2__49__QN 1
reg_u_req_entry_1_2__56__QN 1
reg_u_req_entry_1_2__63__QN 1
reg_u_req_entry_1_2__70__QN 1
reg_u_req_entry_1_2__78__QN 1
reg_u_req_entry_1_2__85__QN 1
reg_u_req_entry_1_2__92__QN 1
reg_u_req_entry_1_2__9__QN 1
reg_u_req_head_stamp_0__0__QN 1
reg_u_req_head_stamp_0__10__QN 0
reg_u_req_head_stamp_0__11__QN 1
reg_u_req_head_stamp_0__12__QN 1
reg_u_req_head_stamp_0__13__QN 1
reg_u_req_head_stamp_0__14__QN 0
reg_u_req_head_stamp_0__15__QN 0
reg_u_req_head_stamp_0__1__QN 1
reg_u_req_head_stamp_0__2__QN 0
reg_u_req_head_stamp_0__3__QN 0
reg_u_req_head_stamp_0__4__QN 0
reg_u_req_head_stamp_0__5__QN 1
reg_u_req_head_stamp_0__6__QN 1
reg_u_req_head_stamp_0__7__QN 1
reg_u_req_head_stamp_0__8__QN 1
reg_u_req_head_stamp_0__9__QN 1
reg_u_req_head_stamp_1__0__QN 1
reg_u_req_head_stamp_1__10__QN 1
reg_u_req_head_stamp_1__11__QN 1
reg_u_req_head_stamp_1__12__QN 0
reg_u_req_head_stamp_1__13__QN 0
reg_u_req_head_stamp_1__14__QN 1
reg_u_req_head_stamp_1__15__QN 1
reg_u_req_head_stamp_1__1__QN 0
reg_u_req_head_stamp_1__2__QN 1
reg_u_req_head_stamp_1__3__QN 1
reg_u_req_head_stamp_1__4__QN 0
reg_u_req_head_stamp_1__5__QN 0
reg_u_req_head_stamp_1__6__QN 1
reg_u_req_head_stamp_1__7__QN 1
reg_u_req_head_stamp_1__8__QN 1
reg_u_req_head_stamp_1__9__QN 1
reg_u_req_head_stamp_2__0__QN 1
reg_u_req_head_stamp_2__10__QN 1
reg_u_req_head_stamp_2__11__QN 1
reg_u_req_head_stamp_2__12__QN 0
reg_u_req_head_stamp_2__13__QN 0
reg_u_req_head_stamp_2__14__QN 0
reg_u_req_head_stamp_2__15__QN 0
reg_u_req_head_stamp_2__1__QN 0
reg_u_req_head_stamp_2__2__QN 0
reg_u_req_head_stamp_2__3__QN 0
reg_u_req_head_stamp_2__4__QN 1
reg_u_req_head_stamp_2__5__QN 0
reg_u_req_head_stamp_2__6__QN 1
reg_u_req_head_stamp_2__7__QN 1
reg_u_req_head_stamp_2__8__QN 1
reg_u_req_head_stamp_2__9__QN 1
reg_u_req_head_stamp_3__0__QN 0
reg_u_req_head_stamp_3__10__QN 1
reg_u_req_head_stamp_3__11__QN 1
reg_u_req_head_stamp_3__12__QN 0
reg_u_req_head_stamp_3__13__QN 0
reg_u_req_head_stamp_3__14__QN 1
reg_u_req_head_stamp_3__15__QN 0
reg_u_req_head_stamp_3__1__QN 0
reg_u_req_head_stamp_3__2__QN 0
reg_u_req_head_stamp_3__3__QN 0
reg_u_req_head_stamp_3__4__QN 0
reg_u_req_head_stamp_3__5__QN 0
reg_u_req_head_stamp_3__6__QN 1
reg_u_req_head_stamp_3__7__QN 1
reg_u_req_head_stamp_3__8__QN 1
reg_u_req_head_stamp_3__9__QN 1
reg_u_req_head_stamp_4__0__QN 0
reg_u_req_head_stamp_4__10__QN 1
reg_u_req_head_stamp_4__11__QN 1
reg_u_req_head_stamp_4__12__QN 0
reg_u_req_head_stamp_4__13__QN 0
reg_u_req_head_stamp_4__14__QN 1
reg_u_req_head_stamp_4__15__QN 1
reg_u_req_head_stamp_4__1__QN 0
reg_u_req_head_stamp_4__2__QN 1
reg_u_req_head_stamp_4__3__QN 1
reg_u_req_head_stamp_4__4__QN 0
reg_u_req_head_stamp_4__5__QN 0
reg_u_req_head_stamp_4__6__QN 1
reg_u_req_head_stamp_4__7__QN 0
reg_u_req_head_stamp_4__8__QN 1
reg_u_req_head_stamp_4__9__QN 1
reg_u_req_read_slot_1__QN 0
reg_u_req_read_slot_2__QN 1
reg_u_req_slc_req_valid_QN 0
reg_u_req_write_slot_1__QN 1
reg_u_req_write_slot_2__QN 0
reg_u_reset_clk_reset_hold_QN 1
reg_u_retry_ccw_head_valid_QN 0
reg_u_retry_ccw_head_word_106__QN 1
reg_u_retry_ccw_head_word_113__QN 1
reg_u_retry_ccw_head_word_120__QN 1
reg_u_retry_ccw_head_word_12__QN 1
reg_u_retry_ccw_head_word_16__QN 0
reg_u_retry_ccw_head_word_17__QN 1
reg_u_retry_ccw_head_word_18__QN 0
reg_u_retry_ccw_head_word_19__QN 0
reg_u_retry_ccw_head_word_1__QN 1
reg_u_retry_ccw_head_word_20__QN 1
reg_u_retry_ccw_head_word_21__QN 1
reg_u_retry_ccw_head_word_22__QN 0
reg_u_retry_ccw_head_word_23__QN 0
reg_u_retry_ccw_head_word_24__QN 0
reg_u_retry_ccw_head_word_25__QN 1
reg_u_retry_ccw_head_word_26__QN 0
reg_u_retry_ccw_head_word_27__QN 0
reg_u_retry_ccw_head_word_28__QN 0
reg_u_retry_ccw_head_word_29__QN 1
reg_u_retry_ccw_head_word_30__QN 1
reg_u_retry_ccw_head_word_31__QN 0
reg_u_retry_ccw_head_word_34__QN 1
reg_u_retry_ccw_head_word_41__QN 1
reg_u_retry_ccw_head_word_49__QN 1
reg_u_retry_ccw_head_word_56__QN 1
reg_u_retry_ccw_head_word_63__QN 1
reg_u_retry_ccw_head_word_70__QN 1
reg_u_retry_ccw_head_word_78__QN 1
reg_u_retry_ccw_head_word_85__QN 1
reg_u_retry_ccw_head_word_92__QN 1
reg_u_retry_ccw_head_word_9__QN 1
reg_u_retry_ccw_level_0__QN 1
reg_u_retry_ccw_level_1__QN 1
reg_u_retry_ccw_level_2__QN 1
reg_u_retry_ccw_level_3__QN 1
reg_u_retry_ccw_level_4__QN 1
reg_u_retry_ccw_level_7__QN 0
reg_u_retry_ccw_next_valid_QN 1
reg_u_retry_ccw_next_word_103__QN 0
reg_u_retry_ccw_next_word_110__QN 1
reg_u_retry_ccw_next_word_118__QN 1
reg_u_retry_ccw_next_word_125__QN 1
reg_u_retry_ccw_next_word_17__QN 0
reg_u_retry_ccw_next_word_24__QN 1
reg_u_retry_ccw_next_word_31__QN 1
reg_u_retry_ccw_next_word_39__QN 0
reg_u_retry_ccw_next_word_46__QN 1
reg_u_retry_ccw_next_word_53__QN 1
reg_u_retry_ccw_next_word_60__QN 1
reg_u_retry_ccw_next_word_68__QN 1
reg_u_retry_ccw_next_word_75__QN 1
reg_u_retry_ccw_next_word_82__QN 0
reg_u_retry_ccw_next_word_8__QN 1
reg_u_retry_ccw_next_word_97__QN 1
reg_u_retry_ccw_pending_valid_QN 0
reg_u_retry_ccw_pending_word_102__QN 1
reg_u_retry_ccw_pending_word_10__QN 1
reg_u_retry_ccw_pending_word_117__QN 1
reg_u_retry_ccw_pending_word_124__QN 1
reg_u_retry_ccw_pending_word_16__QN 1
reg_u_retry_ccw_pending_word_23__QN 1
reg_u_retry_ccw_pending_word_30__QN 1
reg_u_retry_ccw_pending_word_38__QN 1
reg_u_retry_ccw_pending_word_45__QN 1
reg_u_retry_ccw_pending_word_52__QN 1
reg_u_retry_ccw_pending_word_5__QN 1
reg_u_retry_ccw_pending_word_67__QN 1
reg_u_retry_ccw_pending_word_74__QN 1
reg_u_retry_ccw_pending_word_81__QN 1
reg_u_retry_ccw_pending_word_89__QN 1
reg_u_retry_ccw_pending_word_96__QN 1
reg_u_retry_ccw_read_pointer_0__QN 0
reg_u_retry_ccw_read_pointer_1__QN 1
reg_u_retry_ccw_read_pointer_2__QN 1
reg_u_retry_ccw_read_pointer_3__QN 0
reg_u_retry_ccw_read_pointer_4__QN 1
reg_u_retry_ccw_read_pointer_5__QN 1
reg_u_retry_ccw_read_pointer_6__QN 0
reg_u_retry_ccw_read_pointer_7__QN 0
reg_u_retry_ccw_reading_QN 1
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_10_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_11_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_17_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_18_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_25_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_32_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_33_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_38_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_39_ 1
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_3_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_46_ 1
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_4_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_53_ 1
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_54_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_60_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_61_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_10_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_16_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_17_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_23_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_24_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_30_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_31_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_38_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_39_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_45_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_46_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_52_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_53_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_5_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_60_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_8_ 0
reg_u_retry_ccw_write_pointer_0__QN 0
reg_u_retry_ccw_write_pointer_1__QN 1
reg_u_retry_ccw_write_pointer_2__QN 1
reg_u_retry_ccw_write_pointer_3__QN 1
reg_u_retry_ccw_write_pointer_4__QN 1
reg_u_retry_ccw_write_pointer_5__QN 1
reg_u_retry_ccw_write_pointer_6__QN 0
reg_u_retry_ccw_write_pointer_7__QN 0
reg_u_retry_cw_head_valid_QN 0
reg_u_retry_cw_head_word_106__QN 1
reg_u_retry_cw_head_word_113__QN 1
reg_u_retry_cw_head_word_120__QN 1
reg_u_retry_cw_head_word_12__QN 1
reg_u_retry_cw_head_word_16__QN 0
reg_u_retry_cw_head_word_17__QN 1
reg_u_retry_cw_head_word_18__QN 0
reg_u_retry_cw_head_word_19__QN 0
reg_u_retry_cw_head_word_1__QN 1
reg_u_retry_cw_head_word_20__QN 1
reg_u_retry_cw_head_word_21__QN 1
reg_u_retry_cw_head_word_22__QN 0
reg_u_retry_cw_head_word_23__QN 0
reg_u_retry_cw_head_word_24__QN 0
reg_u_retry_cw_head_word_25__QN 1
reg_u_retry_cw_head_word_26__QN 0
reg_u_retry_cw_head_word_27__QN 0
reg_u_retry_cw_head_word_28__QN 0
reg_u_retry_cw_head_word_29__QN 1
reg_u_retry_cw_head_word_30__QN 1
reg_u_retry_cw_head_word_31__QN 0
reg_u_retry_cw_head_word_34__QN 1
reg_u_retry_cw_head_word_41__QN 1
reg_u_retry_cw_head_word_49__QN 1
reg_u_retry_cw_head_word_56__QN 1
reg_u_retry_cw_head_word_63__QN 1
reg_u_retry_cw_head_word_70__QN 1
reg_u_retry_cw_head_word_78__QN 1
reg_u_retry_cw_head_word_85__QN 1
reg_u_retry_cw_head_word_92__QN 1
reg_u_retry_cw_head_word_9__QN 1
reg_u_retry_cw_level_0__QN 1
reg_u_retry_cw_level_1__QN 1
reg_u_retry_cw_level_2__QN 1
reg_u_retry_cw_level_3__QN 0
reg_u_retry_cw_level_4__QN 1
reg_u_retry_cw_level_5__QN 1
reg_u_retry_cw_level_6__QN 1
reg_u_retry_cw_level_7__QN 0
reg_u_retry_cw_next_valid_QN 1
reg_u_retry_cw_next_word_0__QN 1
reg_u_retry_cw_next_word_107__QN 0
reg_u_retry_cw_next_word_114__QN 0
reg_u_retry_cw_next_word_121__QN 1
reg_u_retry_cw_next_word_13__QN 1
reg_u_retry_cw_next_word_20__QN 0
reg_u_retry_cw_next_word_28__QN 0
reg_u_retry_cw_next_word_35__QN 0
reg_u_retry_cw_next_word_42__QN 1
reg_u_retry_cw_next_word_4__QN 1
reg_u_retry_cw_next_word_57__QN 0
reg_u_retry_cw_next_word_64__QN 0
reg_u_retry_cw_next_word_71__QN 0
reg_u_retry_cw_next_word_79__QN 1
reg_u_retry_cw_next_word_86__QN 1
reg_u_retry_cw_next_word_93__QN 0
reg_u_retry_cw_pending_valid_QN 0
reg_u_retry_cw_pending_word_106__QN 1
reg_u_retry_cw_pending_word_113__QN 1
reg_u_retry_cw_pending_word_120__QN 1
reg_u_retry_cw_pending_word_12__QN 1
reg_u_retry_cw_pending_word_1__QN 1
reg_u_retry_cw_pending_word_27__QN 1
reg_u_retry_cw_pending_word_34__QN 1
reg_u_retry_cw_pending_word_41__QN 1
reg_u_retry_cw_pending_word_49__QN 1
reg_u_retry_cw_pending_word_56__QN 1
reg_u_retry_cw_pending_word_63__QN 1
reg_u_retry_cw_pending_word_70__QN 1
reg_u_retry_cw_pending_word_78__QN 1
reg_u_retry_cw_pending_word_85__QN 1
reg_u_retry_cw_pending_word_92__QN 1
reg_u_retry_cw_pending_word_9__QN 1
reg_u_retry_cw_read_pointer_0__QN 1
reg_u_retry_cw_read_pointer_1__QN 0
reg_u_retry_cw_read_pointer_2__QN 1
reg_u_retry_cw_read_pointer_3__QN 0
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
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_29_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_42_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_43_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_49_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_50_ 1
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_56_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_57_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_6_ 1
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
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_42_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_49_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_4_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_56_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_57_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_63_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_9_ 1
reg_u_retry_cw_write_pointer_0__QN 1
reg_u_retry_cw_write_pointer_1__QN 0
reg_u_retry_cw_write_pointer_2__QN 1
reg_u_retry_cw_write_pointer_3__QN 0
reg_u_retry_cw_write_pointer_4__QN 1
reg_u_retry_cw_write_pointer_5__QN 0
reg_u_retry_cw_write_pointer_6__QN 1
reg_u_retry_cw_write_pointer_7__QN 1
reg_u_starve_count_0__QN 0
reg_u_starve_count_1__QN 0
reg_u_starve_count_2__QN 0
reg_u_starve_count_3__QN 0
reg_u_starve_count_4__QN 0
reg_u_starve_count_5__QN 0
reg_u_starve_oldest_stamp_0__QN 1
reg_u_starve_oldest_stamp_10__QN 0
reg_u_starve_oldest_stamp_11__QN 0
reg_u_starve_oldest_stamp_12__QN 0
reg_u_starve_oldest_stamp_13__QN 1
reg_u_starve_oldest_stamp_14__QN 1
reg_u_starve_oldest_stamp_15__QN 0
reg_u_starve_oldest_stamp_1__QN 0
reg_u_starve_oldest_stamp_2__QN 0
reg_u_starve_oldest_stamp_3__QN 0
reg_u_starve_oldest_stamp_4__QN 1
reg_u_starve_oldest_stamp_5__QN 1
reg_u_starve_oldest_stamp_6__QN 0
reg_u_starve_oldest_stamp_7__QN 0
reg_u_starve_oldest_stamp_8__QN 0
reg_u_starve_oldest_stamp_9__QN 1
reg_u_starve_oldest_valid_QN 0
reg_u_starve_read_valid_QN 1
reg_u_starve_record_source_0__QN 1
reg_u_starve_record_source_1__QN 1
reg_u_starve_record_source_2__QN 1
reg_u_starve_record_source_3__QN 1
reg_u_starve_record_source_4__QN 1
reg_u_starve_record_source_5__QN 0
reg_u_starve_record_stamp_0__QN 0
reg_u_starve_record_stamp_10__QN 0
reg_u_starve_record_stamp_11__QN 0
reg_u_starve_record_stamp_12__QN 0
reg_u_starve_record_stamp_13__QN 1
reg_u_starve_record_stamp_14__QN 1
reg_u_starve_record_stamp_15__QN 0
reg_u_starve_record_stamp_1__QN 0
reg_u_starve_record_stamp_2__QN 0
reg_u_starve_record_stamp_3__QN 0
reg_u_starve_record_stamp_4__QN 1
reg_u_starve_record_stamp_5__QN 1
reg_u_starve_record_stamp_6__QN 0
reg_u_starve_record_stamp_7__QN 0
reg_u_starve_record_stamp_8__QN 0
reg_u_starve_record_stamp_9__QN 1
reg_u_starve_record_valid_QN 0
reg_u_stop_ccw_in_flit_q_102__QN 1
reg_u_stop_ccw_in_flit_q_103__QN 0
reg_u_stop_ccw_in_flit_q_10__QN 1
reg_u_stop_ccw_in_flit_q_110__QN 0
reg_u_stop_ccw_in_flit_q_117__QN 1
reg_u_stop_ccw_in_flit_q_118__QN 1
reg_u_stop_ccw_in_flit_q_11__QN 0
reg_u_stop_ccw_in_flit_q_124__QN 1
reg_u_stop_ccw_in_flit_q_125__QN 1
reg_u_stop_ccw_in_flit_q_14__QN 1
reg_u_stop_ccw_in_flit_q_16__QN 0
reg_u_stop_ccw_in_flit_q_17__QN 0
reg_u_stop_ccw_in_flit_q_18__QN 0
reg_u_stop_ccw_in_flit_q_19__QN 0
reg_u_stop_ccw_in_flit_q_20__QN 1
reg_u_stop_ccw_in_flit_q_21__QN 1
reg_u_stop_ccw_in_flit_q_22__QN 0
reg_u_stop_ccw_in_flit_q_23__QN 0
reg_u_stop_ccw_in_flit_q_24__QN 0
reg_u_stop_ccw_in_flit_q_25__QN 1
reg_u_stop_ccw_in_flit_q_26__QN 0
reg_u_stop_ccw_in_flit_q_27__QN 0
reg_u_stop_ccw_in_flit_q_28__QN 0
reg_u_stop_ccw_in_flit_q_29__QN 1
reg_u_stop_ccw_in_flit_q_30__QN 1
reg_u_stop_ccw_in_flit_q_31__QN 0
reg_u_stop_ccw_in_flit_q_38__QN 1
reg_u_stop_ccw_in_flit_q_39__QN 1
reg_u_stop_ccw_in_flit_q_45__QN 1
reg_u_stop_ccw_in_flit_q_46__QN 1
reg_u_stop_ccw_in_flit_q_52__QN 1
reg_u_stop_ccw_in_flit_q_53__QN 1
reg_u_stop_ccw_in_flit_q_5__QN 1
reg_u_stop_ccw_in_flit_q_60__QN 1
reg_u_stop_ccw_in_flit_q_67__QN 1
reg_u_stop_ccw_in_flit_q_68__QN 1
reg_u_stop_ccw_in_flit_q_6__QN 1
reg_u_stop_ccw_in_flit_q_74__QN 1
reg_u_stop_ccw_in_flit_q_75__QN 1
reg_u_stop_ccw_in_flit_q_7__QN 1
reg_u_stop_ccw_in_flit_q_81__QN 1
reg_u_stop_ccw_in_flit_q_82__QN 1
reg_u_stop_ccw_in_flit_q_89__QN 1
reg_u_stop_ccw_in_flit_q_8__QN 1
reg_u_stop_ccw_in_flit_q_96__QN 1
reg_u_stop_ccw_in_flit_q_97__QN 0
reg_u_stop_ccw_in_flit_q_9__QN 1
reg_u_stop_ccw_request_valid_QN 0
reg_u_stop_cw_in_flit_q_0__QN 1
reg_u_stop_cw_in_flit_q_106__QN 1
reg_u_stop_cw_in_flit_q_107__QN 1
reg_u_stop_cw_in_flit_q_10__QN 1
reg_u_stop_cw_in_flit_q_113__QN 1
reg_u_stop_cw_in_flit_q_114__QN 1
reg_u_stop_cw_in_flit_q_11__QN 0
reg_u_stop_cw_in_flit_q_120__QN 1
reg_u_stop_cw_in_flit_q_121__QN 1
reg_u_stop_cw_in_flit_q_12__QN 1
reg_u_stop_cw_in_flit_q_13__QN 1
reg_u_stop_cw_in_flit_q_14__QN 0
reg_u_stop_cw_in_flit_q_16__QN 0
reg_u_stop_cw_in_flit_q_17__QN 1
reg_u_stop_cw_in_flit_q_18__QN 0
reg_u_stop_cw_in_flit_q_19__QN 0
reg_u_stop_cw_in_flit_q_1__QN 1
reg_u_stop_cw_in_flit_q_20__QN 1
reg_u_stop_cw_in_flit_q_21__QN 1
reg_u_stop_cw_in_flit_q_22__QN 0
reg_u_stop_cw_in_flit_q_23__QN 0
reg_u_stop_cw_in_flit_q_24__QN 0
reg_u_stop_cw_in_flit_q_25__QN 1
reg_u_stop_cw_in_flit_q_26__QN 0
reg_u_stop_cw_in_flit_q_27__QN 0
reg_u_stop_cw_in_flit_q_28__QN 0
reg_u_stop_cw_in_flit_q_29__QN 1
reg_u_stop_cw_in_flit_q_30__QN 1
reg_u_stop_cw_in_flit_q_31__QN 1
reg_u_stop_cw_in_flit_q_34__QN 1
reg_u_stop_cw_in_flit_q_35__QN 1
reg_u_stop_cw_in_flit_q_41__QN 1
reg_u_stop_cw_in_flit_q_42__QN 1
reg_u_stop_cw_in_flit_q_49__QN 1
reg_u_stop_cw_in_flit_q_4__QN 1
reg_u_stop_cw_in_flit_q_56__QN 1
reg_u_stop_cw_in_flit_q_57__QN 1
reg_u_stop_cw_in_flit_q_63__QN 1
reg_u_stop_cw_in_flit_q_64__QN 1
reg_u_stop_cw_in_flit_q_6__QN 1
reg_u_stop_cw_in_flit_q_70__QN 1
reg_u_stop_cw_in_flit_q_71__QN 1
reg_u_stop_cw_in_flit_q_78__QN 1
reg_u_stop_cw_in_flit_q_79__QN 1
reg_u_stop_cw_in_flit_q_7__QN 1
reg_u_stop_cw_in_flit_q_85__QN 1
reg_u_stop_cw_in_flit_q_86__QN 1
reg_u_stop_cw_in_flit_q_8__QN 1
reg_u_stop_cw_in_flit_q_92__QN 1
reg_u_stop_cw_in_flit_q_93__QN 1
reg_u_stop_cw_in_flit_q_9__QN 1
reg_u_stop_cw_request_valid_QN 0
