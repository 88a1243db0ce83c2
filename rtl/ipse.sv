// Hadar-IPSE top level: IPsec loop engine slice.
module ipse #(
  parameter int POLICY_WAYS = 3
) (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,

  // PARSER
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [511:0] rx_data,
  input  logic [63:0]  rx_meta,

  // DESCRIPTORS
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [255:0] desc_data,

  // COMPLETIONS
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [127:0] cpl_data,

  // FORWARDING
  output logic         fwd_valid,
  input  logic         fwd_ready,
  output logic [511:0] fwd_data,
  output logic [63:0]  fwd_meta,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic       core_rst_n;
  logic       axi_rst_n;
  logic [1:0] core_port_rst_n;   // rx_ready, cpl_ready
  logic       axi_port_rst_n;

  reset_sync #(
    .PORT_COPIES (2)
  ) u_rst_core (
    .clk        (clk),
    .rst_in_n   (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (core_rst_n),
    .port_rst_n (core_port_rst_n)
  );

  reset_sync u_rst_axi (
    .clk        (aclk),
    .rst_in_n   (rst_axi_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (axi_rst_n),
    .port_rst_n (axi_port_rst_n)
  );

  // PHASE
  // High in cycles that end on an even edge, the pass-1 slot
  logic slot_p1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_p1 <= 1'b1;
    end else begin
      slot_p1 <= ~slot_p1;
    end
  end

  // TABLE ACCESS
  logic         tbl_start;
  logic [2:0]   tbl_table;
  logic [9:0]   tbl_index;
  logic [2:0]   tbl_way;
  logic         tbl_write;
  logic         tbl_load;
  logic         tbl_write_next;
  logic [127:0] tbl_wdata;
  logic         policy_tbl_done;
  logic [127:0] policy_tbl_rdata;
  logic         sa_tbl_done;
  logic [127:0] sa_tbl_rdata;
  logic         reorder_tbl_done;
  logic [127:0] reorder_tbl_rdata;

  // SWEEP AND FLUSH
  logic         sweep_active;
  logic [7:0]   sweep_row;
  logic         sweep_done;
  logic         flush_done;

  // PASS 1, POLICY TO SA
  logic         p1_hold;
  logic         p3_valid;
  logic         p3_pseudo;
  logic         p3_hit;
  logic [9:0]   p3_sa;
  logic [1:0]   p3_action;
  logic         p3_dir;
  logic         p3_header_ok;
  logic         p3_esp;
  logic [31:0]  p3_seq_low;
  logic [63:0]  p3_meta;
  logic [1:0]   p3_slot;

  // PASS 1, BANKS
  logic         p1_bank_req;
  logic [9:0]   p1_bank_sa;
  logic         p1_ctx_rd;
  logic         p1_seq_rd;
  logic         p1_ctx_wr;
  logic [127:0] p1_ctx_wdata;
  logic [127:0] p1_ctx_rdata;
  logic [127:0] p1_seq_rdata;
  logic         p1_seq_wr;
  logic [9:0]   p1_seq_wr_sa;
  logic [127:0] p1_seq_wr_data;
  logic [3:0]   p1_seq_buf_full;
  logic [4:0]   p1_seq_pick;

  // PASS 2, BANKS
  logic         p2_bank_req;
  logic [9:0]   p2_bank_sa;
  logic         p2_ctx_rd;
  logic         p2_seq_rd;
  logic         p2_cnt_rd;
  logic [127:0] p2_ctx_rdata;
  logic [127:0] p2_seq_rdata;
  logic [63:0]  p2_cnt_rdata;
  logic         p2_seq_wr;
  logic [9:0]   p2_seq_wr_sa;
  logic [127:0] p2_seq_wr_data;
  logic         p2_cnt_wr;
  logic [9:0]   p2_cnt_wr_sa;
  logic [63:0]  p2_cnt_wr_data;
  logic [3:0]      p2_seq_room;
  logic [3:0]      p2_seq_claim;
  logic [3:0][1:0] p2_cnt_buf_count;
  logic [4:0]   p2_seq_pick;

  // SEQUENCE WORDS BEFORE THE MERGE
  logic [3:0][127:0] seq_bank_rdata;
  logic [127:0] seq_buffer_rdata;

  // TAGS
  logic         tag_avail;
  logic [6:0]   tag_next;
  logic         tag_epoch;
  logic         tag_take;
  logic [9:0]   tag_sa;
  logic         tag_dir;
  logic         tag_esn;
  logic [1:0]   tag_gen;
  logic         ctx_wr_mark;
  logic [9:0]   ctx_wr_sa;

  // EXCEPTIONS
  logic         exc_push;
  logic [1:0]   exc_slot;
  logic [63:0]  exc_meta;
  logic [511:0] exc_data;
  logic         exc_full_open;
  logic         exc_full_shut;

  // PASS 2, REORDER TO OUTER
  logic         q2_valid;
  logic [3:0]   q2_reason;
  logic         q2_dir;
  logic [9:0]   q2_sa;
  logic [127:0] q2_ctx;
  logic [63:0]  q2_seq;
  logic [15:0]  q2_length;
  logic [23:0]  q2_handle;
  logic [1:0]   p2_fifo_count;

  // CONFIGURATION AND EVENTS
  logic [7:0]   cfg_ttl;
  logic [5:0]   cfg_dscp;
  logic         ev_rx_accept;
  logic         ev_desc_sent;
  logic         ev_cpl_dropped;
  logic         ev_fwd;
  logic         ev_fwd_normal;
  logic [3:0]   ev_fwd_reason;

  ipse_policy #(
    .POLICY_WAYS (POLICY_WAYS)
  ) u_policy (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .slot_p1          (slot_p1),
    .port_rst_n       (core_port_rst_n[0]),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_data          (rx_data),
    .rx_meta          (rx_meta),
    .flush_done       (flush_done),
    .p1_hold          (p1_hold),
    .sweep_active     (sweep_active),
    .sweep_row        (sweep_row),
    .tbl_start        (tbl_start),
    .tbl_table        (tbl_table),
    .tbl_index        (tbl_index),
    .tbl_way          (tbl_way),
    .tbl_load         (tbl_load),
    .tbl_write_next   (tbl_write_next),
    .tbl_wdata        (tbl_wdata),
    .tbl_done         (policy_tbl_done),
    .tbl_rdata        (policy_tbl_rdata),
    .p3_valid         (p3_valid),
    .p3_pseudo        (p3_pseudo),
    .p3_hit           (p3_hit),
    .p3_sa            (p3_sa),
    .p3_action        (p3_action),
    .p3_dir           (p3_dir),
    .p3_header_ok     (p3_header_ok),
    .p3_esp           (p3_esp),
    .p3_seq_low       (p3_seq_low),
    .p3_meta          (p3_meta),
    .p3_slot          (p3_slot),
    .exc_slot         (exc_slot),
    .exc_data         (exc_data),
    .ev_rx_accept     (ev_rx_accept)
  );

  ipse_sa u_sa (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .slot_p1          (slot_p1),
    .p1_hold          (p1_hold),
    .p3_valid         (p3_valid),
    .p3_pseudo        (p3_pseudo),
    .p3_hit           (p3_hit),
    .p3_sa            (p3_sa),
    .p3_action        (p3_action),
    .p3_dir           (p3_dir),
    .p3_header_ok     (p3_header_ok),
    .p3_esp           (p3_esp),
    .p3_seq_low       (p3_seq_low),
    .p3_meta          (p3_meta),
    .p3_slot          (p3_slot),
    .tbl_table        (tbl_table),
    .tbl_load         (tbl_load),
    .tbl_write_next   (tbl_write_next),
    .tbl_wdata        (tbl_wdata),
    .tbl_done         (sa_tbl_done),
    .tbl_rdata        (sa_tbl_rdata),
    .bank_req         (p1_bank_req),
    .bank_sa          (p1_bank_sa),
    .ctx_rd           (p1_ctx_rd),
    .seq_rd           (p1_seq_rd),
    .ctx_wr           (p1_ctx_wr),
    .ctx_wdata        (p1_ctx_wdata),
    .ctx_rdata        (p1_ctx_rdata),
    .seq_rdata        (p1_seq_rdata),
    .seq_bank_rdata   (seq_bank_rdata),
    .seq_buffer_rdata (seq_buffer_rdata),
    .seq_pick         (p1_seq_pick),
    .seq_wr           (p1_seq_wr),
    .seq_wr_sa        (p1_seq_wr_sa),
    .seq_wr_data      (p1_seq_wr_data),
    .seq_buf_full     (p1_seq_buf_full),
    .sweep_done       (sweep_done),
    .flush_done       (flush_done),
    .tag_avail        (tag_avail),
    .tag_next         (tag_next),
    .tag_epoch        (tag_epoch),
    .tag_take         (tag_take),
    .tag_sa           (tag_sa),
    .tag_dir          (tag_dir),
    .tag_esn          (tag_esn),
    .tag_gen          (tag_gen),
    .ctx_wr_mark      (ctx_wr_mark),
    .ctx_wr_sa        (ctx_wr_sa),
    .exc_push         (exc_push),
    .exc_slot         (exc_slot),
    .exc_meta         (exc_meta),
    .exc_full_open    (exc_full_open),
    .exc_full_shut    (exc_full_shut),
    .fwd_ready        (fwd_ready),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .ev_desc_sent     (ev_desc_sent)
  );

  ipse_banks u_banks (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .slot_p1          (slot_p1),
    .sweep_active     (sweep_active),
    .sweep_row        (sweep_row),
    .sweep_done       (sweep_done),
    .p1_req           (p1_bank_req),
    .p1_sa            (p1_bank_sa),
    .p1_ctx_rd        (p1_ctx_rd),
    .p1_seq_rd        (p1_seq_rd),
    .p1_ctx_wr        (p1_ctx_wr),
    .p1_ctx_wdata     (p1_ctx_wdata),
    .p1_ctx_rdata     (p1_ctx_rdata),
    .p1_seq_rdata     (p1_seq_rdata),
    .p1_seq_wr        (p1_seq_wr),
    .p1_seq_wr_sa     (p1_seq_wr_sa),
    .p1_seq_wr_data   (p1_seq_wr_data),
    .p1_seq_buf_full  (p1_seq_buf_full),
    .p1_seq_pick      (p1_seq_pick),
    .p2_req           (p2_bank_req),
    .p2_sa            (p2_bank_sa),
    .p2_ctx_rd        (p2_ctx_rd),
    .p2_seq_rd        (p2_seq_rd),
    .p2_cnt_rd        (p2_cnt_rd),
    .p2_ctx_rdata     (p2_ctx_rdata),
    .p2_seq_rdata     (p2_seq_rdata),
    .p2_cnt_rdata     (p2_cnt_rdata),
    .p2_seq_wr        (p2_seq_wr),
    .p2_seq_wr_sa     (p2_seq_wr_sa),
    .p2_seq_wr_data   (p2_seq_wr_data),
    .p2_cnt_wr        (p2_cnt_wr),
    .p2_cnt_wr_sa     (p2_cnt_wr_sa),
    .p2_cnt_wr_data   (p2_cnt_wr_data),
    .p2_seq_room      (p2_seq_room),
    .p2_seq_claim     (p2_seq_claim),
    .p2_cnt_buf_count (p2_cnt_buf_count),
    .p2_seq_pick      (p2_seq_pick),
    .seq_bank_rdata   (seq_bank_rdata),
    .seq_buffer_rdata (seq_buffer_rdata)
  );

  ipse_reorder u_reorder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .slot_p1          (slot_p1),
    .sweep_done       (sweep_done),
    .port_rst_n       (core_port_rst_n[1]),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .flush_done       (flush_done),
    .tag_avail        (tag_avail),
    .tag_next         (tag_next),
    .tag_epoch        (tag_epoch),
    .tag_take         (tag_take),
    .tag_sa           (tag_sa),
    .tag_dir          (tag_dir),
    .tag_esn          (tag_esn),
    .tag_gen          (tag_gen),
    .ctx_wr_mark      (ctx_wr_mark),
    .ctx_wr_sa        (ctx_wr_sa),
    .tbl_start        (tbl_start),
    .tbl_table        (tbl_table),
    .tbl_index        (tbl_index),
    .tbl_load         (tbl_load),
    .tbl_write_next   (tbl_write_next),
    .tbl_wdata        (tbl_wdata),
    .tbl_done         (reorder_tbl_done),
    .tbl_rdata        (reorder_tbl_rdata),
    .bank_req         (p2_bank_req),
    .bank_sa          (p2_bank_sa),
    .ctx_rd           (p2_ctx_rd),
    .seq_rd           (p2_seq_rd),
    .cnt_rd           (p2_cnt_rd),
    .ctx_rdata        (p2_ctx_rdata),
    .seq_rdata        (p2_seq_rdata),
    .cnt_rdata        (p2_cnt_rdata),
    .seq_bank_rdata   (seq_bank_rdata),
    .seq_buffer_rdata (seq_buffer_rdata),
    .seq_pick         (p2_seq_pick),
    .seq_wr           (p2_seq_wr),
    .seq_wr_sa        (p2_seq_wr_sa),
    .seq_wr_data      (p2_seq_wr_data),
    .cnt_wr           (p2_cnt_wr),
    .cnt_wr_sa        (p2_cnt_wr_sa),
    .cnt_wr_data      (p2_cnt_wr_data),
    .seq_room         (p2_seq_room),
    .seq_claim        (p2_seq_claim),
    .cnt_buf_count    (p2_cnt_buf_count),
    .q2_valid         (q2_valid),
    .q2_reason        (q2_reason),
    .q2_dir           (q2_dir),
    .q2_sa            (q2_sa),
    .q2_ctx           (q2_ctx),
    .q2_seq           (q2_seq),
    .q2_length        (q2_length),
    .q2_handle        (q2_handle),
    .p2_fifo_count    (p2_fifo_count),
    .ev_cpl_dropped   (ev_cpl_dropped)
  );

  ipse_outer u_outer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .cfg_ttl          (cfg_ttl),
    .cfg_dscp         (cfg_dscp),
    .q2_valid         (q2_valid),
    .q2_reason        (q2_reason),
    .q2_dir           (q2_dir),
    .q2_sa            (q2_sa),
    .q2_ctx           (q2_ctx),
    .q2_seq           (q2_seq),
    .q2_length        (q2_length),
    .q2_handle        (q2_handle),
    .p2_fifo_count    (p2_fifo_count),
    .exc_push         (exc_push),
    .exc_meta         (exc_meta),
    .exc_data         (exc_data),
    .exc_full_open    (exc_full_open),
    .exc_full_shut    (exc_full_shut),
    .fwd_valid        (fwd_valid),
    .fwd_ready        (fwd_ready),
    .fwd_data         (fwd_data),
    .fwd_meta         (fwd_meta),
    .ev_fwd           (ev_fwd),
    .ev_fwd_normal    (ev_fwd_normal),
    .ev_fwd_reason    (ev_fwd_reason)
  );

  ipse_csr #(
    .POLICY_WAYS (POLICY_WAYS)
  ) u_csr (
    .aclk             (aclk),
    .axi_rst_n        (axi_rst_n),
    .axi_port_rst_n   (axi_port_rst_n),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .test_enable      (scan_en),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .core_ready       (flush_done),
    .tbl_start        (tbl_start),
    .tbl_table        (tbl_table),
    .tbl_index        (tbl_index),
    .tbl_way          (tbl_way),
    .tbl_write        (tbl_write),
    .tbl_load         (tbl_load),
    .tbl_write_next   (tbl_write_next),
    .tbl_wdata        (tbl_wdata),
    .policy_tbl_done  (policy_tbl_done),
    .policy_tbl_rdata (policy_tbl_rdata),
    .sa_tbl_done      (sa_tbl_done),
    .sa_tbl_rdata     (sa_tbl_rdata),
    .reorder_tbl_done (reorder_tbl_done),
    .reorder_tbl_rdata(reorder_tbl_rdata),
    .cfg_ttl          (cfg_ttl),
    .cfg_dscp         (cfg_dscp),
    .ev_rx_accept     (ev_rx_accept),
    .ev_desc_sent     (ev_desc_sent),
    .ev_cpl_dropped   (ev_cpl_dropped),
    .ev_fwd           (ev_fwd),
    .ev_fwd_normal    (ev_fwd_normal),
    .ev_fwd_reason    (ev_fwd_reason)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
