module kratie_ni #(
  parameter AS_ENTRIES = 48
) (
  input  wire         clk,
  input  wire         aclk,
  input  wire         rst_n,
  input  wire         aresetn,
  input  wire [5:0]   tile_id,
  input  wire         ring_cw_in_valid,
  input  wire [351:0] ring_cw_in_flit,
  output wire         ring_cw_out_valid,
  output wire [351:0] ring_cw_out_flit,
  input  wire         ring_ccw_in_valid,
  input  wire [351:0] ring_ccw_in_flit,
  output wire         ring_ccw_out_valid,
  output wire [351:0] ring_ccw_out_flit,
  output wire         slc_req_valid,
  output wire [127:0] slc_req_data,
  input  wire         slc_req_ready,
  output wire         slc_rsp_valid,
  output wire [287:0] slc_rsp_data,
  output wire [31:0]  slc_rsp_side,
  input  wire         slc_rsp_ready,
  input  wire         slc_inj_valid,
  input  wire [351:0] slc_inj_flit,
  output wire         slc_inj_ready,
  output wire         slc_inj_rsp_ready,
  input  wire         slc_trk_release,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  input  wire         scan_en,
  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out
);

  wire         rst;
  wire         arst_async;
  wire         arst;

  wire         cw_request;
  wire         cw_deflected;
  wire         cw_reserved;
  wire [15:0]  cw_stamp;
  wire [127:0] cw_word;
  wire         cw_sunk;
  wire         cw_rsp_offer;
  wire         cw_rsp_push;
  wire [319:0] cw_rsp_beat;
  wire         cw_rsp_full;
  wire [6:0]   cw_rsp_level;
  wire         cw_rsp_head_valid;
  wire [319:0] cw_rsp_head_beat;
  wire         cw_rsp_pop;
  wire         cw_hold_valid;
  wire [351:0] cw_hold_flit;
  wire         cw_hold_take;
  wire         cw_hold_starved;
  wire         cw_rsp_hold_valid;
  wire [351:0] cw_rsp_hold_flit;
  wire         cw_rsp_hold_take;
  wire         cw_rsp_hold_starved;
  wire         cw_park_push;
  wire         cw_park_valid;
  wire [127:0] cw_park_data;
  wire         cw_park_pop;
  wire         cw_drop;
  wire         cw_deflect;

  wire         ccw_request;
  wire         ccw_deflected;
  wire         ccw_reserved;
  wire [15:0]  ccw_stamp;
  wire [127:0] ccw_word;
  wire         ccw_sunk;
  wire         ccw_rsp_offer;
  wire         ccw_rsp_push;
  wire [319:0] ccw_rsp_beat;
  wire         ccw_rsp_full;
  wire [6:0]   ccw_rsp_level;
  wire         ccw_rsp_head_valid;
  wire [319:0] ccw_rsp_head_beat;
  wire         ccw_rsp_pop;
  wire         ccw_hold_valid;
  wire [351:0] ccw_hold_flit;
  wire         ccw_hold_take;
  wire         ccw_hold_starved;
  wire         ccw_rsp_hold_valid;
  wire [351:0] ccw_rsp_hold_flit;
  wire         ccw_rsp_hold_take;
  wire         ccw_rsp_hold_starved;
  wire         ccw_park_push;
  wire         ccw_park_valid;
  wire [127:0] ccw_park_data;
  wire         ccw_park_pop;
  wire         ccw_drop;
  wire         ccw_deflect;

  wire         grant_as;
  (* keep *) wire grant_retry_cw;
  (* keep *) wire grant_retry_ccw;
  wire         grant_cw;
  wire         grant_ccw;
  wire         room_as;
  wire         room_retry_cw;
  wire         room_retry_ccw;
  wire         room_cw;
  wire         room_ccw;

  wire         retry_cw_write;
  wire         retry_cw_head_valid;
  wire [127:0] retry_cw_head_word;
  wire         retry_cw_next_valid;
  wire [15:0]  retry_cw_next_stamp;
  wire         retry_cw_full;
  wire         retry_cw_empty;
  wire         retry_cw_alone;
  wire         retry_cw_reading;
  wire [15:0]  retry_cw_read_stamp;
  wire [7:0]   retry_cw_level;

  wire         retry_ccw_write;
  wire         retry_ccw_head_valid;
  wire [127:0] retry_ccw_head_word;
  wire         retry_ccw_next_valid;
  wire [15:0]  retry_ccw_next_stamp;
  wire         retry_ccw_full;
  wire         retry_ccw_empty;
  wire         retry_ccw_alone;
  wire         retry_ccw_reading;
  wire [15:0]  retry_ccw_read_stamp;
  wire [7:0]   retry_ccw_level;

  wire         as_write;
  wire [3:0]   as_write_select;
  wire [2:0]   as_oldest_next;
  wire [3:0]   as_second_next;
  wire         as_third_valid;
  wire         as_third_in_write;
  wire [15:0]  as_third_stamp;
  wire [15:0]  as_write_stamp;
  wire         as_oldest_valid;
  wire [15:0]  as_oldest_stamp;
  wire         as_second_valid;
  wire [15:0]  as_second_stamp;
  wire         as_read_valid;
  wire [127:0] as_read_word;
  wire         as_free_one;
  wire         as_free_two;
  wire [5:0]   as_count;
  wire         as_record_valid;
  wire         as_record_cw;
  wire         as_record_ccw;
  wire [15:0]  as_record_stamp;
  wire         retry_cw_from_cw_park;
  wire         retry_cw_from_ccw_park;
  wire         retry_ccw_from_cw_park;
  wire         retry_ccw_from_ccw_park;
  wire         cw_exchange;
  wire         ccw_exchange;
  wire         exchange_from_ccw_park;
  wire         as_held;

  wire [5:0]   cfg_trk_slots;
  wire [3:0]   cfg_reserve;
  wire [5:0]   used;
  wire [5:0]   free;
  wire [2:0]   grants;
  wire         release_error;
  wire         rsp_beat_sent;

  assign scan_out = 12'd0;

  // resets
  reset_sync u_reset_clk (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (rst)
  );

  reset_sync u_reset_aclk (
    .clk    (aclk),
    .arst_n (aresetn),
    .rst    (arst_async)
  );

  // the aclk domain takes its reset two edges late, so that no register of the domain, and none of the core that
  // reads ADMIT, samples a reset that was asserted between edges
  reset_retime u_reset_aclk_retime (
    .clk       (aclk),
    .rst_async (arst_async),
    .rst       (arst)
  );

  // ring stops
  ring_stop u_stop_cw (
    .clk               (clk),
    .rst               (rst),
    .tile_id           (tile_id),
    .in_valid          (ring_cw_in_valid),
    .in_flit           (ring_cw_in_flit),
    .out_valid         (ring_cw_out_valid),
    .out_flit          (ring_cw_out_flit),
    .arrival_request   (cw_request),
    .arrival_deflected (cw_deflected),
    .arrival_reserved  (cw_reserved),
    .arrival_stamp     (cw_stamp),
    .arrival_word      (cw_word),
    .arrival_sunk      (cw_sunk),
    .exchange          (cw_exchange),
    .rsp_offer         (cw_rsp_offer),
    .rsp_push          (cw_rsp_push),
    .rsp_beat          (cw_rsp_beat),
    .rsp_full          (cw_rsp_full),
    .hold_valid        (cw_hold_valid),
    .hold_flit         (cw_hold_flit),
    .hold_take         (cw_hold_take),
    .hold_starved      (cw_hold_starved),
    .rsp_hold_valid    (cw_rsp_hold_valid),
    .rsp_hold_flit     (cw_rsp_hold_flit),
    .rsp_hold_take     (cw_rsp_hold_take),
    .rsp_hold_starved  (cw_rsp_hold_starved),
    .evt_drop          (cw_drop),
    .evt_deflect       (cw_deflect)
  );

  ring_stop u_stop_ccw (
    .clk               (clk),
    .rst               (rst),
    .tile_id           (tile_id),
    .in_valid          (ring_ccw_in_valid),
    .in_flit           (ring_ccw_in_flit),
    .out_valid         (ring_ccw_out_valid),
    .out_flit          (ring_ccw_out_flit),
    .arrival_request   (ccw_request),
    .arrival_deflected (ccw_deflected),
    .arrival_reserved  (ccw_reserved),
    .arrival_stamp     (ccw_stamp),
    .arrival_word      (ccw_word),
    .arrival_sunk      (ccw_sunk),
    .exchange          (ccw_exchange),
    .rsp_offer         (ccw_rsp_offer),
    .rsp_push          (ccw_rsp_push),
    .rsp_beat          (ccw_rsp_beat),
    .rsp_full          (ccw_rsp_full),
    .hold_valid        (ccw_hold_valid),
    .hold_flit         (ccw_hold_flit),
    .hold_take         (ccw_hold_take),
    .hold_starved      (ccw_hold_starved),
    .rsp_hold_valid    (ccw_rsp_hold_valid),
    .rsp_hold_flit     (ccw_rsp_hold_flit),
    .rsp_hold_take     (ccw_rsp_hold_take),
    .rsp_hold_starved  (ccw_rsp_hold_starved),
    .evt_drop          (ccw_drop),
    .evt_deflect       (ccw_deflect)
  );

  // admission
  admission u_admit (
    .clk                   (clk),
    .rst                   (rst),
    .cfg_trk_slots         (cfg_trk_slots),
    .cfg_reserve           (cfg_reserve),
    .slc_trk_release       (slc_trk_release),
    .cw_request            (cw_request),
    .cw_deflected          (cw_deflected),
    .cw_stamp              (cw_stamp),
    .ccw_request           (ccw_request),
    .ccw_deflected         (ccw_deflected),
    .ccw_stamp             (ccw_stamp),
    .as_oldest_valid       (as_oldest_valid),
    .as_oldest_stamp       (as_oldest_stamp),
    .as_second_valid       (as_second_valid),
    .as_second_stamp       (as_second_stamp),
    .as_third_valid        (as_third_valid),
    .as_third_in_write     (as_third_in_write),
    .as_third_stamp        (as_third_stamp),
    .as_write_stamp        (as_write_stamp),
    .as_free_one           (as_free_one),
    .as_free_two           (as_free_two),
    .as_record_valid       (as_record_valid),
    .as_record_cw          (as_record_cw),
    .as_record_ccw         (as_record_ccw),
    .as_record_stamp       (as_record_stamp),
    .cw_reserved           (cw_reserved),
    .ccw_reserved          (ccw_reserved),
    .retry_cw_head_valid   (retry_cw_head_valid),
    .retry_cw_head_stamp   (retry_cw_head_word[31:16]),
    .retry_cw_next_valid   (retry_cw_next_valid),
    .retry_cw_next_stamp   (retry_cw_next_stamp),
    .retry_cw_full         (retry_cw_full),
    .retry_cw_empty        (retry_cw_empty),
    .retry_cw_alone        (retry_cw_alone),
    .retry_cw_reading      (retry_cw_reading),
    .retry_cw_read_stamp   (retry_cw_read_stamp),
    .retry_ccw_head_valid  (retry_ccw_head_valid),
    .retry_ccw_head_stamp  (retry_ccw_head_word[31:16]),
    .retry_ccw_next_valid  (retry_ccw_next_valid),
    .retry_ccw_next_stamp  (retry_ccw_next_stamp),
    .retry_ccw_full        (retry_ccw_full),
    .retry_ccw_empty       (retry_ccw_empty),
    .retry_ccw_alone       (retry_ccw_alone),
    .retry_ccw_reading     (retry_ccw_reading),
    .retry_ccw_read_stamp  (retry_ccw_read_stamp),
    .park_cw_valid         (cw_park_valid),
    .park_cw_stamp         (cw_park_data[31:16]),
    .park_ccw_valid        (ccw_park_valid),
    .park_ccw_stamp        (ccw_park_data[31:16]),
    .hold_cw_starved       (cw_hold_starved),
    .hold_ccw_starved      (ccw_hold_starved),
    .room_as               (room_as),
    .room_retry_cw         (room_retry_cw),
    .room_retry_ccw        (room_retry_ccw),
    .room_cw               (room_cw),
    .room_ccw              (room_ccw),
    .grant_as              (grant_as),
    .grant_retry_cw        (grant_retry_cw),
    .grant_retry_ccw       (grant_retry_ccw),
    .grant_cw              (grant_cw),
    .grant_ccw             (grant_ccw),
    .retry_cw_write        (retry_cw_write),
    .retry_ccw_write       (retry_ccw_write),
    .retry_cw_from_cw_park (retry_cw_from_cw_park),
    .retry_cw_from_ccw_park (retry_cw_from_ccw_park),
    .retry_ccw_from_cw_park (retry_ccw_from_cw_park),
    .retry_ccw_from_ccw_park (retry_ccw_from_ccw_park),
    .as_write              (as_write),
    .as_write_select       (as_write_select),
    .as_oldest_next        (as_oldest_next),
    .as_second_next        (as_second_next),
    .park_cw_push          (cw_park_push),
    .park_ccw_push         (ccw_park_push),
    .park_cw_pop           (cw_park_pop),
    .park_ccw_pop          (ccw_park_pop),
    .cw_exchange           (cw_exchange),
    .ccw_exchange          (ccw_exchange),
    .exchange_from_ccw_park (exchange_from_ccw_park),
    .cw_sunk               (cw_sunk),
    .ccw_sunk              (ccw_sunk),
    .used                  (used),
    .free                  (free),
    .grants                (grants),
    .release_error         (release_error)
  );

  // anti-starvation buffer
  starve_buffer #(
    .AS_ENTRIES (AS_ENTRIES)
  ) u_starve (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .write          (as_write),
    .write_select   (as_write_select),
    .cw_word        (cw_word),
    .ccw_word       (ccw_word),
    .park_cw_word   (cw_park_data),
    .park_ccw_word  (ccw_park_data),
    .grant          (grant_as),
    .oldest_next    (as_oldest_next),
    .second_next    (as_second_next),
    .cw_request     (cw_request),
    .cw_sunk        (cw_sunk),
    .ccw_request    (ccw_request),
    .ccw_sunk       (ccw_sunk),
    .oldest_valid   (as_oldest_valid),
    .oldest_stamp   (as_oldest_stamp),
    .second_valid   (as_second_valid),
    .second_stamp   (as_second_stamp),
    .third_valid    (as_third_valid),
    .third_in_write (as_third_in_write),
    .third_stamp    (as_third_stamp),
    .write_stamp    (as_write_stamp),
    .read_valid     (as_read_valid),
    .read_word      (as_read_word),
    .free_one       (as_free_one),
    .free_two       (as_free_two),
    .count          (as_count),
    .record_valid   (as_record_valid),
    .record_cw      (as_record_cw),
    .record_ccw     (as_record_ccw),
    .record_stamp   (as_record_stamp),
    .held           (as_held)
  );

  // retry banks
  // a bank takes a parked request of either ring ahead of its own arrival
  wire [127:0] retry_cw_word = retry_cw_from_ccw_park ? ccw_park_data : retry_cw_from_cw_park ? cw_park_data : cw_word;
  wire [127:0] retry_ccw_word = retry_ccw_from_cw_park ? cw_park_data : retry_ccw_from_ccw_park ? ccw_park_data : ccw_word;

  retry_bank u_retry_cw (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write       (retry_cw_write),
    .write_word  (retry_cw_word),
    .grant       (grant_retry_cw),
    .head_valid  (retry_cw_head_valid),
    .head_word   (retry_cw_head_word),
    .next_valid  (retry_cw_next_valid),
    .next_stamp  (retry_cw_next_stamp),
    .full        (retry_cw_full),
    .empty       (retry_cw_empty),
    .alone       (retry_cw_alone),
    .reading     (retry_cw_reading),
    .read_stamp  (retry_cw_read_stamp),
    .level       (retry_cw_level)
  );

  retry_bank u_retry_ccw (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write       (retry_ccw_write),
    .write_word  (retry_ccw_word),
    .grant       (grant_retry_ccw),
    .head_valid  (retry_ccw_head_valid),
    .head_word   (retry_ccw_head_word),
    .next_valid  (retry_ccw_next_valid),
    .next_stamp  (retry_ccw_next_stamp),
    .full        (retry_ccw_full),
    .empty       (retry_ccw_empty),
    .alone       (retry_ccw_alone),
    .reading     (retry_ccw_reading),
    .read_stamp  (retry_ccw_read_stamp),
    .level       (retry_ccw_level)
  );

  // request port
  req_port u_req (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .as_write          (as_read_valid),
    .as_word           (as_read_word),
    .as_room           (room_as),
    .retry_cw_write    (grant_retry_cw),
    .retry_cw_word     (retry_cw_head_word),
    .retry_cw_room     (room_retry_cw),
    .retry_ccw_write   (grant_retry_ccw),
    .retry_ccw_word    (retry_ccw_head_word),
    .retry_ccw_room    (room_retry_ccw),
    .arrival_cw_write  (grant_cw),
    .arrival_cw_word   (cw_word),
    .arrival_cw_room   (room_cw),
    .arrival_ccw_write (grant_ccw),
    .arrival_ccw_word  (ccw_word),
    .arrival_ccw_room  (room_ccw),
    .slc_req_valid     (slc_req_valid),
    .slc_req_data      (slc_req_data),
    .slc_req_ready     (slc_req_ready)
  );

  // response buffers and port
  rsp_buffer u_rspbuf_cw (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .offer      (cw_rsp_offer),
    .push       (cw_rsp_push),
    .push_beat  (cw_rsp_beat),
    .full       (cw_rsp_full),
    .level      (cw_rsp_level),
    .head_valid (cw_rsp_head_valid),
    .head_beat  (cw_rsp_head_beat),
    .pop        (cw_rsp_pop)
  );

  rsp_buffer u_rspbuf_ccw (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .offer      (ccw_rsp_offer),
    .push       (ccw_rsp_push),
    .push_beat  (ccw_rsp_beat),
    .full       (ccw_rsp_full),
    .level      (ccw_rsp_level),
    .head_valid (ccw_rsp_head_valid),
    .head_beat  (ccw_rsp_head_beat),
    .pop        (ccw_rsp_pop)
  );

  rsp_port u_rsp (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cw_valid      (cw_rsp_head_valid),
    .cw_beat       (cw_rsp_head_beat),
    .ccw_valid     (ccw_rsp_head_valid),
    .ccw_beat      (ccw_rsp_head_beat),
    .cw_pop        (cw_rsp_pop),
    .ccw_pop       (ccw_rsp_pop),
    .slc_rsp_valid (slc_rsp_valid),
    .slc_rsp_data  (slc_rsp_data),
    .slc_rsp_side  (slc_rsp_side),
    .slc_rsp_ready (slc_rsp_ready),
    .beat_sent     (rsp_beat_sent)
  );

  // injection port
  inject_port u_inject (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .tile_id              (tile_id),
    .slc_inj_valid        (slc_inj_valid),
    .slc_inj_flit         (slc_inj_flit),
    .slc_inj_ready        (slc_inj_ready),
    .slc_inj_rsp_ready    (slc_inj_rsp_ready),
    .cw_hold_valid        (cw_hold_valid),
    .cw_hold_send         (cw_hold_flit),
    .cw_hold_take         (cw_hold_take),
    .cw_hold_starved      (cw_hold_starved),
    .cw_rsp_hold_valid    (cw_rsp_hold_valid),
    .cw_rsp_hold_flit     (cw_rsp_hold_flit),
    .cw_rsp_hold_take     (cw_rsp_hold_take),
    .cw_rsp_hold_starved  (cw_rsp_hold_starved),
    .cw_park_push         (cw_park_push),
    .cw_park_word         (cw_word),
    .cw_park_valid        (cw_park_valid),
    .cw_park_data         (cw_park_data),
    .cw_park_pop          (cw_park_pop),
    .ccw_hold_valid       (ccw_hold_valid),
    .ccw_hold_send        (ccw_hold_flit),
    .ccw_hold_take        (ccw_hold_take),
    .ccw_hold_starved     (ccw_hold_starved),
    .ccw_rsp_hold_valid   (ccw_rsp_hold_valid),
    .ccw_rsp_hold_flit    (ccw_rsp_hold_flit),
    .ccw_rsp_hold_take    (ccw_rsp_hold_take),
    .ccw_rsp_hold_starved (ccw_rsp_hold_starved),
    .ccw_park_push        (ccw_park_push),
    .ccw_park_word        (ccw_word),
    .ccw_park_valid       (ccw_park_valid),
    .ccw_park_data        (ccw_park_data),
    .ccw_park_pop         (ccw_park_pop),
    .cw_exchange          (cw_exchange),
    .ccw_exchange         (ccw_exchange),
    .exchange_from_ccw    (exchange_from_ccw_park)
  );

  // control registers
  csr u_csr (
    .aclk              (aclk),
    .arst              (arst),
    .clk               (clk),
    .rst               (rst),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .cfg_trk_slots     (cfg_trk_slots),
    .cfg_reserve       (cfg_reserve),
    .sts_used          (used),
    .sts_free          (free),
    .sts_as_valid      (as_count),
    .sts_as_held       (as_held),
    .sts_park_cw       (cw_park_valid),
    .sts_park_ccw      (ccw_park_valid),
    .sts_retry_cw      (retry_cw_level),
    .sts_retry_ccw     (retry_ccw_level),
    .sts_rsp_cw        (cw_rsp_level),
    .sts_rsp_ccw       (ccw_rsp_level),
    .evt_drop_cw       (cw_drop),
    .evt_drop_ccw      (ccw_drop),
    .evt_deflect_cw    (cw_deflect),
    .evt_deflect_ccw   (ccw_deflect),
    .evt_park_cw       (cw_park_push),
    .evt_park_ccw      (ccw_park_push),
    .evt_grants        (grants),
    .evt_rsp_beat      (rsp_beat_sent),
    .evt_release_error (release_error),
    .tile_id           (tile_id)
  );

endmodule
