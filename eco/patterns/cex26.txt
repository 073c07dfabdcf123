# counterexample from a cone check of an earlier patch (the check that eco/cone_check.py makes), kept as a draw of the patch finder
port_slc_req_ready 0
reg_u_admit_as_before_ccw_QN 0
reg_u_admit_as_before_cw_QN 0
reg_u_admit_cw_before_ccw_QN 1
reg_u_admit_free_ge_1__QN 0
reg_u_admit_free_ge_2__QN 1
reg_u_admit_free_ge_3__QN 0
reg_u_admit_free_ge_4__QN 0
reg_u_admit_free_ge_5__QN 0
reg_u_admit_free_ge_6__QN 0
reg_u_admit_free_ge_7__QN 1
reg_u_admit_oldest_source_0__QN 1
reg_u_admit_oldest_source_1__QN 1
reg_u_admit_oldest_source_2__QN 1
reg_u_admit_park_ccw_older_QN 1
reg_u_admit_release_q_QN 1
reg_u_admit_retry_threshold_0__QN 0
reg_u_admit_retry_threshold_1__QN 0
reg_u_admit_spare_ge_1__QN 0
reg_u_admit_spare_ge_2__QN 0
reg_u_admit_spare_ge_3__QN 1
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
reg_u_csr_trk_slots_0__QN 1
reg_u_csr_trk_slots_1__QN 1
reg_u_csr_trk_slots_2__QN 1
reg_u_csr_trk_slots_3__QN 0
reg_u_csr_trk_slots_4__QN 0
reg_u_csr_trk_slots_5__QN 1
reg_u_inject_ccw_hold_starved_QN 1
reg_u_inject_ccw_park_data_16__QN 0
reg_u_inject_ccw_park_data_17__QN 1
reg_u_inject_ccw_park_data_18__QN 1
reg_u_inject_ccw_park_data_19__QN 1
reg_u_inject_ccw_park_data_20__QN 0
reg_u_inject_ccw_park_data_21__QN 1
reg_u_inject_ccw_park_data_22__QN 1
reg_u_inject_ccw_park_data_23__QN 1
reg_u_inject_ccw_park_data_24__QN 1
reg_u_inject_ccw_park_data_25__QN 1
reg_u_inject_ccw_park_data_26__QN 0
reg_u_inject_ccw_park_data_27__QN 1
reg_u_inject_ccw_park_data_28__QN 1
reg_u_inject_ccw_park_data_29__QN 0
reg_u_inject_ccw_park_data_30__QN 0
reg_u_inject_ccw_park_data_31__QN 0
reg_u_inject_ccw_park_valid_QN 1
reg_u_inject_cw_hold_starved_QN 1
reg_u_inject_cw_park_data_16__QN 0
reg_u_inject_cw_park_data_17__QN 0
reg_u_inject_cw_park_data_18__QN 0
reg_u_inject_cw_park_data_19__QN 0
reg_u_inject_cw_park_data_20__QN 0
reg_u_inject_cw_park_data_21__QN 0
reg_u_inject_cw_park_data_22__QN 1
reg_u_inject_cw_park_data_23__QN 1
reg_u_inject_cw_park_data_24__QN 0
reg_u_inject_cw_park_data_25__QN 1
reg_u_inject_cw_park_data_26__QN 1
reg_u_inject_cw_park_data_27__QN 1
reg_u_inject_cw_park_data_28__QN 0
reg_u_inject_cw_park_data_29__QN 0
reg_u_inject_cw_park_data_30__QN 1
reg_u_inject_cw_park_data_31__QN 0
reg_u_inject_cw_park_valid_QN 1
reg_u_req_count_0__0__QN 0
reg_u_req_count_0__1__QN 1
reg_u_req_count_1__0__QN 1
reg_u_req_count_1__1__QN 1
reg_u_req_count_2__0__QN 0
reg_u_req_count_2__1__QN 1
reg_u_req_count_3__0__QN 0
reg_u_req_count_3__1__QN 1
reg_u_req_count_4__0__QN 0
reg_u_req_count_4__1__QN 0
reg_u_req_entry_0_1__101__QN 1
reg_u_req_entry_0_1__109__QN 1
reg_u_req_entry_0_1__116__QN 1
reg_u_req_entry_0_1__123__QN 1
reg_u_req_entry_0_1__15__QN 1
reg_u_req_entry_0_1__20__QN 1
reg_u_req_entry_0_1__22__QN 1
reg_u_req_entry_0_1__27__QN 0
reg_u_req_entry_0_1__2__QN 1
reg_u_req_entry_0_1__37__QN 1
reg_u_req_entry_0_1__44__QN 1
reg_u_req_entry_0_1__51__QN 1
reg_u_req_entry_0_1__59__QN 1
reg_u_req_entry_0_1__66__QN 1
reg_u_req_entry_0_1__73__QN 1
reg_u_req_entry_0_1__80__QN 1
reg_u_req_entry_0_1__88__QN 1
reg_u_req_entry_0_1__95__QN 1
reg_u_req_entry_0_2__101__QN 1
reg_u_req_entry_0_2__109__QN 1
reg_u_req_entry_0_2__116__QN 1
reg_u_req_entry_0_2__123__QN 1
reg_u_req_entry_0_2__15__QN 1
reg_u_req_entry_0_2__20__QN 0
reg_u_req_entry_0_2__22__QN 1
reg_u_req_entry_0_2__27__QN 1
reg_u_req_entry_0_2__2__QN 1
reg_u_req_entry_0_2__37__QN 1
reg_u_req_entry_0_2__44__QN 1
reg_u_req_entry_0_2__51__QN 1
reg_u_req_entry_0_2__59__QN 1
reg_u_req_entry_0_2__66__QN 1
reg_u_req_entry_0_2__73__QN 1
reg_u_req_entry_0_2__80__QN 1
reg_u_req_entry_0_2__88__QN 1
reg_u_req_entry_0_2__95__QN 1
reg_u_req_entry_1_1__101__QN 1
reg_u_req_entry_1_1__109__QN 1
reg_u_req_entry_1_1__116__QN 1
reg_u_req_entry_1_1__123__QN 1
reg_u_req_entry_1_1__15__QN 1
reg_u_req_entry_1_1__20__QN 0
reg_u_req_entry_1_1__22__QN 1
reg_u_req_entry_1_1__27__QN 1
reg_u_req_entry_1_1__2__QN 1
reg_u_req_entry_1_1__37__QN 1
reg_u_req_entry_1_1__44__QN 1
reg_u_req_entry_1_1__51__QN 1
reg_u_req_entry_1_1__59__QN 1
reg_u_req_entry_1_1__66__QN 1
reg_u_req_entry_1_1__73__QN 1
reg_u_req_entry_1_1__80__QN 1
reg_u_req_entry_1_1__88__QN 1
reg_u_req_entry_1_1__95__QN 1
reg_u_req_entry_1_2__101__QN 1
reg_u_req_entry_1_2__109__QN 1
reg_u_req_entry_1_2__116__QN 0
reg_u_req_entry_1_2__123__QN 1
reg_u_req_entry_1_2__15__QN 1
reg_u_req_entry_1_2__20__QN 1
reg_u_req_entry_1_2__22__QN 1
reg_u_req_entry_1_2__27__QN 1
reg_u_req_entry_1_2__2__QN 1
reg_u_req_entry_1_2__37__QN 1
reg_u_req_entry_1_2__44__QN 1
reg_u_req_entry_1_2__51__QN 1
reg_u_req_entry_1_2__59__QN 1
reg_u_req_entry_1_2__66__QN 1
reg_u_req_entry_1_2__73__QN 1
reg_u_req_entry_1_2__80__QN 1
reg_u_req_entry_1_2__88__QN 1
reg_u_req_entry_1_2__95__QN 1
reg_u_req_head_stamp_0__0__QN 1
reg_u_req_head_stamp_0__10__QN 1
reg_u_req_head_stamp_0__11__QN 0
reg_u_req_head_stamp_0__12__QN 1
reg_u_req_head_stamp_0__13__QN 1
reg_u_req_head_stamp_0__14__QN 0
reg_u_req_head_stamp_0__15__QN 0
reg_u_req_head_stamp_0__1__QN 1
reg_u_req_head_stamp_0__2__QN 0
reg_u_req_head_stamp_0__3__QN 0
reg_u_req_head_stamp_0__4__QN 1
reg_u_req_head_stamp_0__5__QN 0
reg_u_req_head_stamp_0__6__QN 1
reg_u_req_head_stamp_0__7__QN 1
reg_u_req_head_stamp_0__8__QN 0
reg_u_req_head_stamp_0__9__QN 0
reg_u_req_head_stamp_1__0__QN 0
reg_u_req_head_stamp_1__10__QN 1
reg_u_req_head_stamp_1__11__QN 0
reg_u_req_head_stamp_1__12__QN 1
reg_u_req_head_stamp_1__13__QN 1
reg_u_req_head_stamp_1__14__QN 0
reg_u_req_head_stamp_1__15__QN 1
reg_u_req_head_stamp_1__1__QN 1
reg_u_req_head_stamp_1__2__QN 0
reg_u_req_head_stamp_1__3__QN 0
reg_u_req_head_stamp_1__4__QN 1
reg_u_req_head_stamp_1__5__QN 1
reg_u_req_head_stamp_1__6__QN 0
reg_u_req_head_stamp_1__7__QN 1
reg_u_req_head_stamp_1__8__QN 0
reg_u_req_head_stamp_1__9__QN 0
reg_u_req_head_stamp_2__0__QN 1
reg_u_req_head_stamp_2__10__QN 1
reg_u_req_head_stamp_2__11__QN 0
reg_u_req_head_stamp_2__12__QN 1
reg_u_req_head_stamp_2__13__QN 1
reg_u_req_head_stamp_2__14__QN 0
reg_u_req_head_stamp_2__15__QN 0
reg_u_req_head_stamp_2__1__QN 1
reg_u_req_head_stamp_2__2__QN 1
reg_u_req_head_stamp_2__3__QN 0
reg_u_req_head_stamp_2__4__QN 1
reg_u_req_head_stamp_2__5__QN 0
reg_u_req_head_stamp_2__6__QN 1
reg_u_req_head_stamp_2__7__QN 1
reg_u_req_head_stamp_2__8__QN 0
reg_u_req_head_stamp_2__9__QN 0
reg_u_req_head_stamp_3__0__QN 1
reg_u_req_head_stamp_3__10__QN 1
reg_u_req_head_stamp_3__11__QN 0
reg_u_req_head_stamp_3__12__QN 1
reg_u_req_head_stamp_3__13__QN 1
reg_u_req_head_stamp_3__14__QN 0
reg_u_req_head_stamp_3__15__QN 1
reg_u_req_head_stamp_3__1__QN 0
reg_u_req_head_stamp_3__2__QN 1
reg_u_req_head_stamp_3__3__QN 0
reg_u_req_head_stamp_3__4__QN 0
reg_u_req_head_stamp_3__5__QN 0
reg_u_req_head_stamp_3__6__QN 0
reg_u_req_head_stamp_3__7__QN 1
reg_u_req_head_stamp_3__8__QN 0
reg_u_req_head_stamp_3__9__QN 0
reg_u_req_head_stamp_4__0__QN 1
reg_u_req_head_stamp_4__10__QN 1
reg_u_req_head_stamp_4__11__QN 0
reg_u_req_head_stamp_4__12__QN 1
reg_u_req_head_stamp_4__13__QN 0
reg_u_req_head_stamp_4__14__QN 1
reg_u_req_head_stamp_4__15__QN 1
reg_u_req_head_stamp_4__1__QN 1
reg_u_req_head_stamp_4__2__QN 1
reg_u_req_head_stamp_4__3__QN 1
reg_u_req_head_stamp_4__4__QN 1
reg_u_req_head_stamp_4__5__QN 0
reg_u_req_head_stamp_4__6__QN 1
reg_u_req_head_stamp_4__7__QN 1
reg_u_req_head_stamp_4__8__QN 0
reg_u_req_head_stamp_4__9__QN 0
reg_u_req_read_slot_1__QN 1
reg_u_req_read_slot_2__QN 1
reg_u_req_slc_req_valid_QN 1
reg_u_req_write_slot_1__QN 1
reg_u_req_write_slot_2__QN 0
reg_u_reset_clk_reset_hold_QN 1
reg_u_retry_ccw_head_valid_QN 0
reg_u_retry_ccw_head_word_101__QN 1
reg_u_retry_ccw_head_word_109__QN 1
reg_u_retry_ccw_head_word_116__QN 1
reg_u_retry_ccw_head_word_123__QN 1
reg_u_retry_ccw_head_word_15__QN 1
reg_u_retry_ccw_head_word_16__QN 0
reg_u_retry_ccw_head_word_17__QN 1
reg_u_retry_ccw_head_word_18__QN 1
reg_u_retry_ccw_head_word_19__QN 1
reg_u_retry_ccw_head_word_20__QN 1
reg_u_retry_ccw_head_word_21__QN 0
reg_u_retry_ccw_head_word_22__QN 1
reg_u_retry_ccw_head_word_23__QN 1
reg_u_retry_ccw_head_word_24__QN 0
reg_u_retry_ccw_head_word_25__QN 0
reg_u_retry_ccw_head_word_26__QN 0
reg_u_retry_ccw_head_word_27__QN 1
reg_u_retry_ccw_head_word_28__QN 0
reg_u_retry_ccw_head_word_29__QN 0
reg_u_retry_ccw_head_word_2__QN 1
reg_u_retry_ccw_head_word_30__QN 0
reg_u_retry_ccw_head_word_31__QN 1
reg_u_retry_ccw_head_word_37__QN 1
reg_u_retry_ccw_head_word_44__QN 1
reg_u_retry_ccw_head_word_51__QN 1
reg_u_retry_ccw_head_word_59__QN 1
reg_u_retry_ccw_head_word_66__QN 1
reg_u_retry_ccw_head_word_73__QN 1
reg_u_retry_ccw_head_word_80__QN 1
reg_u_retry_ccw_head_word_88__QN 1
reg_u_retry_ccw_head_word_95__QN 1
reg_u_retry_ccw_level_0__QN 1
reg_u_retry_ccw_level_1__QN 1
reg_u_retry_ccw_level_2__QN 1
reg_u_retry_ccw_level_3__QN 1
reg_u_retry_ccw_level_4__QN 1
reg_u_retry_ccw_level_5__QN 1
reg_u_retry_ccw_level_6__QN 0
reg_u_retry_ccw_level_7__QN 0
reg_u_retry_ccw_next_valid_QN 1
reg_u_retry_ccw_next_word_106__QN 1
reg_u_retry_ccw_next_word_113__QN 1
reg_u_retry_ccw_next_word_120__QN 1
reg_u_retry_ccw_next_word_12__QN 1
reg_u_retry_ccw_next_word_16__QN 0
reg_u_retry_ccw_next_word_17__QN 1
reg_u_retry_ccw_next_word_18__QN 0
reg_u_retry_ccw_next_word_19__QN 0
reg_u_retry_ccw_next_word_1__QN 1
reg_u_retry_ccw_next_word_20__QN 1
reg_u_retry_ccw_next_word_21__QN 0
reg_u_retry_ccw_next_word_22__QN 1
reg_u_retry_ccw_next_word_23__QN 0
reg_u_retry_ccw_next_word_24__QN 1
reg_u_retry_ccw_next_word_25__QN 0
reg_u_retry_ccw_next_word_26__QN 1
reg_u_retry_ccw_next_word_27__QN 1
reg_u_retry_ccw_next_word_28__QN 0
reg_u_retry_ccw_next_word_29__QN 0
reg_u_retry_ccw_next_word_30__QN 0
reg_u_retry_ccw_next_word_31__QN 1
reg_u_retry_ccw_next_word_34__QN 1
reg_u_retry_ccw_next_word_41__QN 1
reg_u_retry_ccw_next_word_49__QN 1
reg_u_retry_ccw_next_word_56__QN 1
reg_u_retry_ccw_next_word_63__QN 1
reg_u_retry_ccw_next_word_70__QN 1
reg_u_retry_ccw_next_word_78__QN 1
reg_u_retry_ccw_next_word_85__QN 1
reg_u_retry_ccw_next_word_92__QN 1
reg_u_retry_ccw_next_word_9__QN 1
reg_u_retry_ccw_pending_valid_QN 0
reg_u_retry_ccw_pending_word_105__QN 1
reg_u_retry_ccw_pending_word_112__QN 1
reg_u_retry_ccw_pending_word_11__QN 1
reg_u_retry_ccw_pending_word_127__QN 1
reg_u_retry_ccw_pending_word_19__QN 1
reg_u_retry_ccw_pending_word_26__QN 1
reg_u_retry_ccw_pending_word_33__QN 1
reg_u_retry_ccw_pending_word_40__QN 1
reg_u_retry_ccw_pending_word_48__QN 1
reg_u_retry_ccw_pending_word_55__QN 1
reg_u_retry_ccw_pending_word_62__QN 1
reg_u_retry_ccw_pending_word_6__QN 1
reg_u_retry_ccw_pending_word_77__QN 1
reg_u_retry_ccw_pending_word_84__QN 1
reg_u_retry_ccw_pending_word_91__QN 1
reg_u_retry_ccw_pending_word_99__QN 1
reg_u_retry_ccw_read_pointer_0__QN 1
reg_u_retry_ccw_read_pointer_1__QN 0
reg_u_retry_ccw_read_pointer_2__QN 0
reg_u_retry_ccw_read_pointer_3__QN 1
reg_u_retry_ccw_read_pointer_4__QN 0
reg_u_retry_ccw_read_pointer_5__QN 1
reg_u_retry_ccw_read_pointer_6__QN 1
reg_u_retry_ccw_read_pointer_7__QN 1
reg_u_retry_ccw_reading_QN 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_13_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_14_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_20_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_21_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_27_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_28_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_35_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_41_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_42_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_48_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_49_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_56_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_63_ 0
reg_u_retry_ccw_u_sram_hi_u_macro_rdata_out_6_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_11_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_12_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_16_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_17_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_18_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_19_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_1_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_20_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_21_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_22_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_23_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_24_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_25_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_26_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_27_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_28_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_29_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_30_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_31_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_33_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_34_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_40_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_41_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_48_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_49_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_55_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_56_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_62_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_63_ 1
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_6_ 0
reg_u_retry_ccw_u_sram_lo_u_macro_rdata_out_9_ 1
reg_u_retry_ccw_write_pointer_0__QN 1
reg_u_retry_ccw_write_pointer_1__QN 0
reg_u_retry_ccw_write_pointer_2__QN 0
reg_u_retry_ccw_write_pointer_3__QN 1
reg_u_retry_ccw_write_pointer_4__QN 0
reg_u_retry_ccw_write_pointer_5__QN 1
reg_u_retry_ccw_write_pointer_6__QN 1
reg_u_retry_ccw_write_pointer_7__QN 1
reg_u_retry_cw_head_valid_QN 0
reg_u_retry_cw_head_word_101__QN 1
reg_u_retry_cw_head_word_109__QN 1
reg_u_retry_cw_head_word_116__QN 1
reg_u_retry_cw_head_word_123__QN 1
reg_u_retry_cw_head_word_15__QN 1
reg_u_retry_cw_head_word_16__QN 0
reg_u_retry_cw_head_word_17__QN 1
reg_u_retry_cw_head_word_18__QN 1
reg_u_retry_cw_head_word_19__QN 0
reg_u_retry_cw_head_word_20__QN 1
reg_u_retry_cw_head_word_21__QN 1
reg_u_retry_cw_head_word_22__QN 1
reg_u_retry_cw_head_word_23__QN 0
reg_u_retry_cw_head_word_24__QN 0
reg_u_retry_cw_head_word_25__QN 0
reg_u_retry_cw_head_word_26__QN 0
reg_u_retry_cw_head_word_27__QN 0
reg_u_retry_cw_head_word_28__QN 1
reg_u_retry_cw_head_word_29__QN 0
reg_u_retry_cw_head_word_2__QN 1
reg_u_retry_cw_head_word_30__QN 1
reg_u_retry_cw_head_word_31__QN 1
reg_u_retry_cw_head_word_37__QN 1
reg_u_retry_cw_head_word_44__QN 1
reg_u_retry_cw_head_word_51__QN 1
reg_u_retry_cw_head_word_59__QN 1
reg_u_retry_cw_head_word_66__QN 1
reg_u_retry_cw_head_word_73__QN 1
reg_u_retry_cw_head_word_80__QN 1
reg_u_retry_cw_head_word_88__QN 1
reg_u_retry_cw_head_word_95__QN 1
reg_u_retry_cw_level_0__QN 1
reg_u_retry_cw_level_1__QN 1
reg_u_retry_cw_level_2__QN 1
reg_u_retry_cw_level_3__QN 1
reg_u_retry_cw_level_4__QN 1
reg_u_retry_cw_level_5__QN 1
reg_u_retry_cw_level_6__QN 1
reg_u_retry_cw_level_7__QN 1
reg_u_retry_cw_next_valid_QN 0
reg_u_retry_cw_next_word_102__QN 1
reg_u_retry_cw_next_word_10__QN 1
reg_u_retry_cw_next_word_117__QN 1
reg_u_retry_cw_next_word_124__QN 1
reg_u_retry_cw_next_word_16__QN 1
reg_u_retry_cw_next_word_17__QN 1
reg_u_retry_cw_next_word_18__QN 1
reg_u_retry_cw_next_word_19__QN 0
reg_u_retry_cw_next_word_20__QN 1
reg_u_retry_cw_next_word_21__QN 0
reg_u_retry_cw_next_word_22__QN 1
reg_u_retry_cw_next_word_23__QN 1
reg_u_retry_cw_next_word_24__QN 1
reg_u_retry_cw_next_word_25__QN 0
reg_u_retry_cw_next_word_26__QN 0
reg_u_retry_cw_next_word_27__QN 1
reg_u_retry_cw_next_word_28__QN 1
reg_u_retry_cw_next_word_29__QN 0
reg_u_retry_cw_next_word_30__QN 0
reg_u_retry_cw_next_word_31__QN 1
reg_u_retry_cw_next_word_38__QN 1
reg_u_retry_cw_next_word_45__QN 1
reg_u_retry_cw_next_word_52__QN 1
reg_u_retry_cw_next_word_5__QN 1
reg_u_retry_cw_next_word_67__QN 1
reg_u_retry_cw_next_word_74__QN 1
reg_u_retry_cw_next_word_81__QN 1
reg_u_retry_cw_next_word_89__QN 1
reg_u_retry_cw_next_word_96__QN 0
reg_u_retry_cw_pending_valid_QN 0
reg_u_retry_cw_pending_word_101__QN 1
reg_u_retry_cw_pending_word_109__QN 1
reg_u_retry_cw_pending_word_116__QN 1
reg_u_retry_cw_pending_word_123__QN 1
reg_u_retry_cw_pending_word_15__QN 1
reg_u_retry_cw_pending_word_22__QN 1
reg_u_retry_cw_pending_word_2__QN 1
reg_u_retry_cw_pending_word_37__QN 1
reg_u_retry_cw_pending_word_44__QN 1
reg_u_retry_cw_pending_word_51__QN 1
reg_u_retry_cw_pending_word_59__QN 1
reg_u_retry_cw_pending_word_66__QN 1
reg_u_retry_cw_pending_word_73__QN 1
reg_u_retry_cw_pending_word_80__QN 1
reg_u_retry_cw_pending_word_88__QN 1
reg_u_retry_cw_pending_word_95__QN 1
reg_u_retry_cw_read_pointer_0__QN 0
reg_u_retry_cw_read_pointer_1__QN 1
reg_u_retry_cw_read_pointer_2__QN 1
reg_u_retry_cw_read_pointer_3__QN 0
reg_u_retry_cw_read_pointer_4__QN 0
reg_u_retry_cw_read_pointer_5__QN 0
reg_u_retry_cw_read_pointer_6__QN 1
reg_u_retry_cw_read_pointer_7__QN 0
reg_u_retry_cw_reading_QN 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_10_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_16_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_17_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_24_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_25_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_2_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_31_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_32_ 1
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_37_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_38_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_3_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_45_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_52_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_53_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_59_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_60_ 0
reg_u_retry_cw_u_sram_hi_u_macro_rdata_out_9_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_10_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_15_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_16_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_17_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_18_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_19_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_20_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_21_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_22_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_23_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_24_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_25_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_26_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_27_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_28_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_29_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_2_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_30_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_31_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_37_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_38_ 1
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_44_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_45_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_51_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_52_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_59_ 0
reg_u_retry_cw_u_sram_lo_u_macro_rdata_out_5_ 0
reg_u_retry_cw_write_pointer_0__QN 0
reg_u_retry_cw_write_pointer_1__QN 1
reg_u_retry_cw_write_pointer_2__QN 1
reg_u_retry_cw_write_pointer_3__QN 0
reg_u_retry_cw_write_pointer_4__QN 0
reg_u_retry_cw_write_pointer_5__QN 1
reg_u_retry_cw_write_pointer_6__QN 1
reg_u_retry_cw_write_pointer_7__QN 0
reg_u_starve_count_0__QN 0
reg_u_starve_count_1__QN 0
reg_u_starve_count_2__QN 0
reg_u_starve_count_3__QN 0
reg_u_starve_count_4__QN 0
reg_u_starve_count_5__QN 0
reg_u_starve_oldest_stamp_0__QN 0
reg_u_starve_oldest_stamp_10__QN 0
reg_u_starve_oldest_stamp_11__QN 1
reg_u_starve_oldest_stamp_12__QN 0
reg_u_starve_oldest_stamp_13__QN 0
reg_u_starve_oldest_stamp_14__QN 0
reg_u_starve_oldest_stamp_15__QN 1
reg_u_starve_oldest_stamp_1__QN 1
reg_u_starve_oldest_stamp_2__QN 0
reg_u_starve_oldest_stamp_3__QN 1
reg_u_starve_oldest_stamp_4__QN 1
reg_u_starve_oldest_stamp_5__QN 0
reg_u_starve_oldest_stamp_6__QN 1
reg_u_starve_oldest_stamp_7__QN 1
reg_u_starve_oldest_stamp_8__QN 1
reg_u_starve_oldest_stamp_9__QN 0
reg_u_starve_oldest_valid_QN 0
reg_u_starve_read_valid_QN 1
reg_u_starve_record_source_0__QN 1
reg_u_starve_record_source_1__QN 0
reg_u_starve_record_source_2__QN 0
reg_u_starve_record_source_3__QN 1
reg_u_starve_record_source_4__QN 1
reg_u_starve_record_source_5__QN 0
reg_u_starve_record_stamp_0__QN 1
reg_u_starve_record_stamp_10__QN 1
reg_u_starve_record_stamp_11__QN 1
reg_u_starve_record_stamp_12__QN 0
reg_u_starve_record_stamp_13__QN 0
reg_u_starve_record_stamp_14__QN 0
reg_u_starve_record_stamp_15__QN 1
reg_u_starve_record_stamp_1__QN 1
reg_u_starve_record_stamp_2__QN 0
reg_u_starve_record_stamp_3__QN 0
reg_u_starve_record_stamp_4__QN 1
reg_u_starve_record_stamp_5__QN 1
reg_u_starve_record_stamp_6__QN 1
reg_u_starve_record_stamp_7__QN 0
reg_u_starve_record_stamp_8__QN 1
reg_u_starve_record_stamp_9__QN 0
reg_u_starve_record_valid_QN 1
reg_u_starve_second_stamp_0__QN 1
reg_u_starve_second_stamp_10__QN 0
reg_u_starve_second_stamp_11__QN 1
reg_u_starve_second_stamp_12__QN 0
reg_u_starve_second_stamp_13__QN 1
reg_u_starve_second_stamp_14__QN 0
reg_u_starve_second_stamp_15__QN 1
reg_u_starve_second_stamp_1__QN 0
reg_u_starve_second_stamp_2__QN 0
reg_u_starve_second_stamp_3__QN 0
reg_u_starve_second_stamp_4__QN 0
reg_u_starve_second_stamp_5__QN 0
reg_u_starve_second_stamp_6__QN 1
reg_u_starve_second_stamp_7__QN 1
reg_u_starve_second_stamp_8__QN 1
reg_u_starve_second_stamp_9__QN 1
reg_u_starve_second_valid_QN 1
reg_u_stop_ccw_in_flit_q_105__QN 1
reg_u_stop_ccw_in_flit_q_106__QN 1
reg_u_stop_ccw_in_flit_q_10__QN 1
reg_u_stop_ccw_in_flit_q_112__QN 1
reg_u_stop_ccw_in_flit_q_113__QN 1
reg_u_stop_ccw_in_flit_q_11__QN 0
reg_u_stop_ccw_in_flit_q_120__QN 1
reg_u_stop_ccw_in_flit_q_127__QN 1
reg_u_stop_ccw_in_flit_q_12__QN 1
reg_u_stop_ccw_in_flit_q_14__QN 1
reg_u_stop_ccw_in_flit_q_16__QN 1
reg_u_stop_ccw_in_flit_q_17__QN 1
reg_u_stop_ccw_in_flit_q_18__QN 0
reg_u_stop_ccw_in_flit_q_19__QN 0
reg_u_stop_ccw_in_flit_q_1__QN 1
reg_u_stop_ccw_in_flit_q_20__QN 1
reg_u_stop_ccw_in_flit_q_21__QN 0
reg_u_stop_ccw_in_flit_q_22__QN 1
reg_u_stop_ccw_in_flit_q_23__QN 0
reg_u_stop_ccw_in_flit_q_24__QN 1
reg_u_stop_ccw_in_flit_q_25__QN 0
reg_u_stop_ccw_in_flit_q_26__QN 1
reg_u_stop_ccw_in_flit_q_27__QN 1
reg_u_stop_ccw_in_flit_q_28__QN 0
reg_u_stop_ccw_in_flit_q_29__QN 0
reg_u_stop_ccw_in_flit_q_30__QN 0
reg_u_stop_ccw_in_flit_q_31__QN 0
reg_u_stop_ccw_in_flit_q_33__QN 1
reg_u_stop_ccw_in_flit_q_34__QN 1
reg_u_stop_ccw_in_flit_q_40__QN 1
reg_u_stop_ccw_in_flit_q_41__QN 1
reg_u_stop_ccw_in_flit_q_48__QN 1
reg_u_stop_ccw_in_flit_q_49__QN 1
reg_u_stop_ccw_in_flit_q_55__QN 1
reg_u_stop_ccw_in_flit_q_56__QN 0
reg_u_stop_ccw_in_flit_q_62__QN 1
reg_u_stop_ccw_in_flit_q_63__QN 1
reg_u_stop_ccw_in_flit_q_6__QN 1
reg_u_stop_ccw_in_flit_q_70__QN 1
reg_u_stop_ccw_in_flit_q_77__QN 1
reg_u_stop_ccw_in_flit_q_78__QN 1
reg_u_stop_ccw_in_flit_q_7__QN 0
reg_u_stop_ccw_in_flit_q_84__QN 1
reg_u_stop_ccw_in_flit_q_85__QN 1
reg_u_stop_ccw_in_flit_q_8__QN 0
reg_u_stop_ccw_in_flit_q_91__QN 1
reg_u_stop_ccw_in_flit_q_92__QN 1
reg_u_stop_ccw_in_flit_q_99__QN 1
reg_u_stop_ccw_in_flit_q_9__QN 1
reg_u_stop_ccw_request_valid_QN 0
reg_u_stop_cw_in_flit_q_101__QN 1
reg_u_stop_cw_in_flit_q_102__QN 1
reg_u_stop_cw_in_flit_q_109__QN 1
reg_u_stop_cw_in_flit_q_10__QN 1
reg_u_stop_cw_in_flit_q_116__QN 1
reg_u_stop_cw_in_flit_q_117__QN 1
reg_u_stop_cw_in_flit_q_11__QN 0
reg_u_stop_cw_in_flit_q_123__QN 1
reg_u_stop_cw_in_flit_q_124__QN 1
reg_u_stop_cw_in_flit_q_14__QN 1
reg_u_stop_cw_in_flit_q_16__QN 1
reg_u_stop_cw_in_flit_q_17__QN 1
reg_u_stop_cw_in_flit_q_18__QN 1
reg_u_stop_cw_in_flit_q_19__QN 0
reg_u_stop_cw_in_flit_q_20__QN 1
reg_u_stop_cw_in_flit_q_21__QN 0
reg_u_stop_cw_in_flit_q_22__QN 1
reg_u_stop_cw_in_flit_q_23__QN 1
reg_u_stop_cw_in_flit_q_24__QN 1
reg_u_stop_cw_in_flit_q_25__QN 0
reg_u_stop_cw_in_flit_q_26__QN 0
reg_u_stop_cw_in_flit_q_27__QN 1
reg_u_stop_cw_in_flit_q_28__QN 1
reg_u_stop_cw_in_flit_q_29__QN 0
reg_u_stop_cw_in_flit_q_2__QN 1
reg_u_stop_cw_in_flit_q_30__QN 0
reg_u_stop_cw_in_flit_q_31__QN 0
reg_u_stop_cw_in_flit_q_37__QN 1
reg_u_stop_cw_in_flit_q_38__QN 1
reg_u_stop_cw_in_flit_q_44__QN 1
reg_u_stop_cw_in_flit_q_45__QN 1
reg_u_stop_cw_in_flit_q_51__QN 1
reg_u_stop_cw_in_flit_q_52__QN 1
reg_u_stop_cw_in_flit_q_59__QN 1
reg_u_stop_cw_in_flit_q_5__QN 1
reg_u_stop_cw_in_flit_q_66__QN 1
reg_u_stop_cw_in_flit_q_67__QN 1
reg_u_stop_cw_in_flit_q_6__QN 1
reg_u_stop_cw_in_flit_q_73__QN 1
reg_u_stop_cw_in_flit_q_74__QN 1
reg_u_stop_cw_in_flit_q_7__QN 0
reg_u_stop_cw_in_flit_q_80__QN 1
reg_u_stop_cw_in_flit_q_81__QN 1
reg_u_stop_cw_in_flit_q_88__QN 1
reg_u_stop_cw_in_flit_q_89__QN 1
reg_u_stop_cw_in_flit_q_8__QN 0
reg_u_stop_cw_in_flit_q_95__QN 1
reg_u_stop_cw_in_flit_q_96__QN 1
reg_u_stop_cw_in_flit_q_9__QN 1
reg_u_stop_cw_request_valid_QN 0
