// GPON GTC downstream deframer: frame sync, FEC, PCBd, GEM delineation, AES-CTR and reassembly.
module longclaw_gtc #(
  parameter int RS_KES_MULTS = 8,
  parameter int AES_UNITS    = 7
) (
  // CORE CLOCK AND SERDES
  input  logic        clk_core,
  input  logic [31:0] rx_data,

  // UPSTREAM FRAMER
  output logic        us_frame_strobe,
  output logic        us_alloc_valid,
  output logic [55:0] us_alloc_data,

  // GEM STREAM
  output logic        gem_tvalid,
  input  logic        gem_tready,
  output logic [31:0] gem_tdata,
  output logic [3:0]  gem_tkeep,
  output logic        gem_tlast,
  output logic [11:0] gem_tuser,

  // CONTROL CLOCK AND RESETS
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_core_n,

  // AXI4-LITE
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  // INTERRUPTS
  output logic        irq_ploam,
  output logic        irq_event,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic cfg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_n)
  );

  // FRAME SYNC
  logic        ln_valid;
  logic [31:0] ln_data;
  logic [13:0] ln_word;
  logic        ln_sof;
  logic        ln_last;
  logic        ln_lost;
  logic [1:0]  sync_state;
  logic        ev_frame;
  logic        ev_psync_loss;

  gtc_frame_sync u_frame_sync (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rx_data         (rx_data),
    .ln_valid        (ln_valid),
    .ln_data         (ln_data),
    .ln_word         (ln_word),
    .ln_sof          (ln_sof),
    .ln_last         (ln_last),
    .ln_lost         (ln_lost),
    .us_frame_strobe (us_frame_strobe),
    .sync_state      (sync_state),
    .ev_frame        (ev_frame),
    .ev_psync_loss   (ev_psync_loss)
  );

  // DESCRAMBLER AND BIP
  logic        ds_valid;
  logic [31:0] ds_data;
  logic [13:0] ds_word;
  logic        ds_sof;
  logic        ds_last;
  logic        ds_lost;
  logic        fec_ind;
  logic        ev_bip_valid;
  logic [3:0]  ev_bip_count;

  gtc_descrambler u_descrambler (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .ln_valid (ln_valid),
    .ln_data  (ln_data),
    .ln_word  (ln_word),
    .ln_sof   (ln_sof),
    .ln_last  (ln_last),
    .ln_lost  (ln_lost),
    .ds_valid (ds_valid),
    .ds_data  (ds_data),
    .ds_word  (ds_word),
    .ds_sof   (ds_sof),
    .ds_last  (ds_last),
    .ds_lost  (ds_lost)
  );

  gtc_bip_check u_bip_check (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .ds_valid     (ds_valid),
    .ds_data      (ds_data),
    .ds_word      (ds_word),
    .ds_sof       (ds_sof),
    .ds_last      (ds_last),
    .ds_lost      (ds_lost),
    .fec_ind      (fec_ind),
    .ev_bip_valid (ev_bip_valid),
    .ev_bip_count (ev_bip_count)
  );

  // FEC
  logic        fc_valid;
  logic [31:0] fc_data;
  logic [13:0] fc_word;
  logic        fc_sof;
  logic        fc_last;
  logic        fc_lost;
  logic        ev_corr_valid;
  logic [3:0]  ev_corr_count;
  logic        ev_uncorr;

  fec_rs_decoder #(
    .RS_KES_MULTS (RS_KES_MULTS)
  ) u_fec (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ds_valid      (ds_valid),
    .ds_data       (ds_data),
    .ds_word       (ds_word),
    .ds_sof        (ds_sof),
    .ds_last       (ds_last),
    .ds_lost       (ds_lost),
    .fc_valid      (fc_valid),
    .fc_data       (fc_data),
    .fc_word       (fc_word),
    .fc_sof        (fc_sof),
    .fc_last       (fc_last),
    .fc_lost       (fc_lost),
    .fec_ind       (fec_ind),
    .ev_corr_valid (ev_corr_valid),
    .ev_corr_count (ev_corr_count),
    .ev_uncorr     (ev_uncorr)
  );

  // PCBD
  logic         gp_valid;
  logic [31:0]  gp_data;
  logic [13:0]  gp_word;
  logic         gp_sof;
  logic         gp_last;
  logic         gp_lost;
  logic [3:0]   gp_gem;
  logic         gp_pstart;
  logic [1:0]   gp_pstart_lane;
  logic         gp_nogem;
  logic [29:0]  gp_sfc;
  logic         ploam_push;
  logic [95:0]  ploam_msg;
  logic         ks_arm;
  logic [29:0]  ks_arm_sfc;
  logic         bw_valid;
  logic [55:0]  bw_record;
  logic         ev_ploam_crc_err;
  logic [1:0]   ev_plend_err_count;
  logic         ev_bwmap_crc_err;
  logic         ploam_pop;
  logic [95:0]  ploam_head;
  logic [3:0]   ploam_count;
  logic         ploam_empty;
  logic         ev_ploam_overflow;
  logic         table_enable;
  logic [7:0]   onu_id;
  logic         onu_id_valid;
  logic [191:0] alloc_ids;
  logic [15:0]  alloc_valid;

  gtc_pcbd_parser u_pcbd (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .fc_valid           (fc_valid),
    .fc_data            (fc_data),
    .fc_word            (fc_word),
    .fc_sof             (fc_sof),
    .fc_last            (fc_last),
    .fc_lost            (fc_lost),
    .onu_id             (onu_id),
    .onu_id_valid       (onu_id_valid),
    .gp_valid           (gp_valid),
    .gp_data            (gp_data),
    .gp_word            (gp_word),
    .gp_sof             (gp_sof),
    .gp_last            (gp_last),
    .gp_lost            (gp_lost),
    .gp_gem             (gp_gem),
    .gp_pstart          (gp_pstart),
    .gp_pstart_lane     (gp_pstart_lane),
    .gp_nogem           (gp_nogem),
    .gp_sfc             (gp_sfc),
    .ploam_push         (ploam_push),
    .ploam_msg          (ploam_msg),
    .ks_arm             (ks_arm),
    .ks_arm_sfc         (ks_arm_sfc),
    .bw_valid           (bw_valid),
    .bw_record          (bw_record),
    .ev_ploam_crc_err   (ev_ploam_crc_err),
    .ev_plend_err_count (ev_plend_err_count),
    .ev_bwmap_crc_err   (ev_bwmap_crc_err)
  );

  ploam_fifo u_ploam_fifo (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push        (ploam_push),
    .push_msg    (ploam_msg),
    .pop         (ploam_pop),
    .head_msg    (ploam_head),
    .count       (ploam_count),
    .empty       (ploam_empty),
    .ev_overflow (ev_ploam_overflow)
  );

  alloc_filter u_alloc_filter (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .bw_valid       (bw_valid),
    .bw_record      (bw_record),
    .alloc_ids      (alloc_ids),
    .alloc_valid    (alloc_valid),
    .us_alloc_valid (us_alloc_valid),
    .us_alloc_data  (us_alloc_data)
  );

  // GEM DELINEATION
  logic        lk_valid;
  logic [11:0] lk_port;
  logic        lk_accept;
  logic        lk_encrypt;
  logic        dl_valid;
  logic [31:0] dl_data;
  logic [1:0]  dl_lane;
  logic [2:0]  dl_count;
  logic        dl_start;
  logic        dl_end;
  logic        dl_eof;
  logic [11:0] dl_port;
  logic        dl_accept;
  logic        dl_encrypt;
  logic [13:0] dl_word;
  logic [29:0] dl_sfc;
  logic        dl_sof;
  logic        dl_lost;
  logic [1:0]  delin_state;
  logic        ev_hec_corrected;
  logic        ev_hec_uncorrectable;
  logic        tb_cmd_valid;
  logic        tb_cmd_read;
  logic [9:0]  tb_cmd_addr;
  logic [7:0]  tb_cmd_wdata;
  logic        tb_cmd_done;
  logic [7:0]  tb_cmd_rdata;

  gem_delineator u_delineator (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .gp_valid             (gp_valid),
    .gp_data              (gp_data),
    .gp_word              (gp_word),
    .gp_sof               (gp_sof),
    .gp_last              (gp_last),
    .gp_lost              (gp_lost),
    .gp_gem               (gp_gem),
    .gp_pstart            (gp_pstart),
    .gp_pstart_lane       (gp_pstart_lane),
    .gp_nogem             (gp_nogem),
    .gp_sfc               (gp_sfc),
    .lk_valid             (lk_valid),
    .lk_port              (lk_port),
    .lk_accept            (lk_accept),
    .lk_encrypt           (lk_encrypt),
    .dl_valid             (dl_valid),
    .dl_data              (dl_data),
    .dl_lane              (dl_lane),
    .dl_count             (dl_count),
    .dl_start             (dl_start),
    .dl_end               (dl_end),
    .dl_eof               (dl_eof),
    .dl_port              (dl_port),
    .dl_accept            (dl_accept),
    .dl_encrypt           (dl_encrypt),
    .dl_word              (dl_word),
    .dl_sfc               (dl_sfc),
    .dl_sof               (dl_sof),
    .dl_lost              (dl_lost),
    .delin_state          (delin_state),
    .ev_hec_corrected     (ev_hec_corrected),
    .ev_hec_uncorrectable (ev_hec_uncorrectable)
  );

  port_table u_port_table (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .table_enable (table_enable),
    .lk_valid     (lk_valid),
    .lk_port      (lk_port),
    .lk_accept    (lk_accept),
    .lk_encrypt   (lk_encrypt),
    .tb_cmd_valid (tb_cmd_valid),
    .tb_cmd_read  (tb_cmd_read),
    .tb_cmd_addr  (tb_cmd_addr),
    .tb_cmd_wdata (tb_cmd_wdata),
    .tb_cmd_done  (tb_cmd_done),
    .tb_cmd_rdata (tb_cmd_rdata)
  );

  // KEYSTREAM
  logic         ks_valid;
  logic [31:0]  ks_data;
  logic [1:0]   ks_lane;
  logic [2:0]   ks_count;
  logic         ks_start;
  logic         ks_end;
  logic         ks_eof;
  logic [11:0]  ks_port;
  logic         ks_accept;
  logic         ks_error;
  logic         ks_sof;
  logic         ks_lost;
  logic [127:0] key0;
  logic [127:0] key1;
  logic [1:0]   key_valid;
  logic         active_slot;
  logic         switch_armed;
  logic [29:0]  armed_sfc;
  logic         ev_key_switched;
  logic         ev_key_drop;

  aes_keystream #(
    .AES_UNITS (AES_UNITS)
  ) u_keystream (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dl_valid        (dl_valid),
    .dl_data         (dl_data),
    .dl_lane         (dl_lane),
    .dl_count        (dl_count),
    .dl_start        (dl_start),
    .dl_end          (dl_end),
    .dl_eof          (dl_eof),
    .dl_port         (dl_port),
    .dl_accept       (dl_accept),
    .dl_encrypt      (dl_encrypt),
    .dl_word         (dl_word),
    .dl_sfc          (dl_sfc),
    .dl_sof          (dl_sof),
    .dl_lost         (dl_lost),
    .ks_valid        (ks_valid),
    .ks_data         (ks_data),
    .ks_lane         (ks_lane),
    .ks_count        (ks_count),
    .ks_start        (ks_start),
    .ks_end          (ks_end),
    .ks_eof          (ks_eof),
    .ks_port         (ks_port),
    .ks_accept       (ks_accept),
    .ks_error        (ks_error),
    .ks_sof          (ks_sof),
    .ks_lost         (ks_lost),
    .key0            (key0),
    .key1            (key1),
    .key_valid       (key_valid),
    .ks_arm          (ks_arm),
    .ks_arm_sfc      (ks_arm_sfc),
    .active_slot     (active_slot),
    .switch_armed    (switch_armed),
    .armed_sfc       (armed_sfc),
    .ev_key_switched (ev_key_switched),
    .ev_key_drop     (ev_key_drop)
  );

  // REASSEMBLY
  logic       ev_frame_out;
  logic       ev_drop_pool;
  logic       ev_drop_context;
  logic [4:0] ev_drop_lost;

  gem_reassembly u_reassembly (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ks_valid        (ks_valid),
    .ks_data         (ks_data),
    .ks_lane         (ks_lane),
    .ks_count        (ks_count),
    .ks_start        (ks_start),
    .ks_end          (ks_end),
    .ks_eof          (ks_eof),
    .ks_port         (ks_port),
    .ks_accept       (ks_accept),
    .ks_error        (ks_error),
    .ks_lost         (ks_lost),
    .gem_tvalid      (gem_tvalid),
    .gem_tready      (gem_tready),
    .gem_tdata       (gem_tdata),
    .gem_tkeep       (gem_tkeep),
    .gem_tlast       (gem_tlast),
    .gem_tuser       (gem_tuser),
    .ev_frame_out    (ev_frame_out),
    .ev_drop_pool    (ev_drop_pool),
    .ev_drop_context (ev_drop_context),
    .ev_drop_lost    (ev_drop_lost)
  );

  // CONTROL
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;

  cfg_axi_lite u_axi (
    .clk         (clk_cfg),
    .rst_n       (cfg_rst_n),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .resp_valid  (resp_valid),
    .resp_error  (resp_error),
    .resp_rdata  (resp_rdata)
  );

  cfg_regs u_regs (
    .clk_cfg              (clk_cfg),
    .rst_cfg_n            (cfg_rst_n),
    .scan_en              (scan_en),
    .req_valid            (req_valid),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .req_wstrb            (req_wstrb),
    .resp_valid           (resp_valid),
    .resp_error           (resp_error),
    .resp_rdata           (resp_rdata),
    .irq_ploam            (irq_ploam),
    .irq_event            (irq_event),
    .table_enable         (table_enable),
    .onu_id               (onu_id),
    .onu_id_valid         (onu_id_valid),
    .alloc_ids            (alloc_ids),
    .alloc_valid          (alloc_valid),
    .key0                 (key0),
    .key1                 (key1),
    .key_valid            (key_valid),
    .clk_core             (clk_core),
    .rst_core_n           (core_rst_n),
    .tb_cmd_valid         (tb_cmd_valid),
    .tb_cmd_read          (tb_cmd_read),
    .tb_cmd_addr          (tb_cmd_addr),
    .tb_cmd_wdata         (tb_cmd_wdata),
    .tb_cmd_done          (tb_cmd_done),
    .tb_cmd_rdata         (tb_cmd_rdata),
    .ploam_pop            (ploam_pop),
    .ploam_head           (ploam_head),
    .ploam_count          (ploam_count),
    .sync_state           (sync_state),
    .delin_state          (delin_state),
    .active_slot          (active_slot),
    .switch_armed         (switch_armed),
    .armed_sfc            (armed_sfc),
    .ev_frame             (ev_frame),
    .ev_psync_loss        (ev_psync_loss),
    .ev_bip_valid         (ev_bip_valid),
    .ev_bip_count         (ev_bip_count),
    .ev_corr_valid        (ev_corr_valid),
    .ev_corr_count        (ev_corr_count),
    .ev_uncorr            (ev_uncorr),
    .ev_ploam_crc_err     (ev_ploam_crc_err),
    .ev_ploam_overflow    (ev_ploam_overflow),
    .ev_plend_err_count   (ev_plend_err_count),
    .ev_bwmap_crc_err     (ev_bwmap_crc_err),
    .ev_hec_corrected     (ev_hec_corrected),
    .ev_hec_uncorrectable (ev_hec_uncorrectable),
    .ev_frame_out         (ev_frame_out),
    .ev_drop_pool         (ev_drop_pool),
    .ev_drop_context      (ev_drop_context),
    .ev_drop_lost         (ev_drop_lost),
    .ev_key_drop          (ev_key_drop),
    .ev_key_switched      (ev_key_switched)
  );

  // SCAN
  // Chains are stitched after placement; until then their outputs are tied low.
  assign scan_out = 8'd0;

endmodule
