`timescale 1ns/1ps
// Self-checking testbench of the IPsec loop engine slice against the reference model.
module ipse_tb;
  import ipse_model::*;

  localparam int SLOTS        = 16384;
  localparam int CIPHER_SLOTS = 512;
  localparam int PENDING      = 16;
  localparam int CANDIDATES   = 64;
  localparam int CONTEXT_LOG  = 64;
  localparam int BEAT_LOG     = 8192;
  localparam int RACE_LOG     = 32;
  localparam int ERROR_LIMIT  = 20;

  // CORE STATES
  localparam int CORE_RUN   = 0;
  localparam int CORE_RESET = 1;
  localparam int CORE_SWEEP = 2;
  localparam int CORE_FLUSH = 3;

  // READY MODES
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // CIPHER RETURN ORDER
  localparam int ORDER_RANDOM  = 0;
  localparam int ORDER_OLDEST  = 1;
  localparam int ORDER_REGULAR = 2;
  localparam int ORDER_FIFO    = 3;

  // CIPHER ENTRIES
  localparam int ENTRY_PACKET = 0;
  localparam int ENTRY_FLUSH  = 1;
  localparam int ENTRY_BOGUS  = 2;

  // PACKET OUTPUT
  localparam int OUT_NONE       = 0;
  localparam int OUT_DESCRIPTOR = 1;
  localparam int OUT_BEAT       = 2;
  localparam int OUT_VANISHED   = 3;

  // RUN CONTROL
  string       test_name;
  int          errors;
  longint      edge_number;
  longint      edge_limit;
  logic [63:0] random_state;
  logic        checks_on;
  logic        axi_checks_on;
  logic        finished;
  logic        trace;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] span;
    span = high - low + 1;
    return low + int'(random32() % span);
  endfunction

  function automatic logic chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Rotated and mixed each call, to keep the many call sites small
  logic [511:0] beat_noise;

  function automatic logic [511:0] random_beat();
    beat_noise = {beat_noise[478:0], beat_noise[511:479]} ^ {16{random32()}};
    beat_noise[511:480] = beat_noise[511:480] ^ random32();
    return beat_noise;
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR edge %0d: %s", edge_number, message);
    end
  endfunction

  // CLOCKS
  // R4 aclk is clk divided by two, its rising edges on every second clk edge
  logic    clk;
  logic    aclk;
  real     period_ns;
  realtime clk_rise_time;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    edge_number = 0;
    clk_rise_time = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    forever begin
      #(period_ns / 2.0);
      edge_number = edge_number + 1;
      clk_rise_time = $realtime;
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // PORTS
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         rx_valid;
  logic         rx_ready;
  logic [511:0] rx_data;
  logic [63:0]  rx_meta;
  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] desc_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_data;
  logic         fwd_valid;
  logic         fwd_ready;
  logic [511:0] fwd_data;
  logic [63:0]  fwd_meta;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ipse dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .rx_meta     (rx_meta),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .fwd_valid   (fwd_valid),
    .fwd_ready   (fwd_ready),
    .fwd_data    (fwd_data),
    .fwd_meta    (fwd_meta),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PACKET RECORDS
  // A packet is numbered when it is pushed; its handle is the low 24 bits of that number
  logic [511:0] pk_data [0:SLOTS-1];
  logic [63:0]  pk_meta [0:SLOTS-1];
  int unsigned  pk_number [0:SLOTS-1];
  logic         pk_live [0:SLOTS-1];
  logic         pk_icv [0:SLOTS-1];         // ICV bit the cipher will return
  longint       pk_accept [0:SLOTS-1];
  int           pk_era [0:SLOTS-1];
  int           pk_held_base [0:SLOTS-1];   // held frames with a cause before acceptance
  logic [2:0]   pk_write_bank [0:SLOTS-1];  // {outbound, bank} of a packet whose pass 1 writes a sequence word
  logic [1:0]   pk_out [0:SLOTS-1];
  longint       pk_out_edge [0:SLOTS-1];
  logic [255:0] pk_desc [0:SLOTS-1];
  logic [63:0]  pk_exc_meta [0:SLOTS-1];
  logic         pk_exc_data_ok [0:SLOTS-1];
  logic         pk_snap_valid [0:SLOTS-1];
  logic [9:0]   pk_snap_sa [0:SLOTS-1];
  logic [127:0] pk_snap [0:SLOTS-1];        // inbound window with the beats seen before acceptance
  logic [3:0]   pk_reason1 [0:SLOTS-1];
  logic [127:0] pk_ctx [0:SLOTS-1];         // context that pass 1 used
  int unsigned  pk_qpos [0:SLOTS-1];
  logic         pk_cpl [0:SLOTS-1];
  longint       pk_cpl_edge [0:SLOTS-1];
  logic         pk_cpl_icv [0:SLOTS-1];
  logic [15:0]  pk_cpl_length [0:SLOTS-1];
  logic         pk_p2_eligible [0:SLOTS-1];
  logic         pk_p2_follow [0:SLOTS-1];   // taken behind the popped head of its queue
  logic [1:0]   pk_p2_state [0:SLOTS-1];    // 0 open, 1 exception awaited, 2 done
  logic [3:0]   pk_reason2 [0:SLOTS-1];
  logic         pk_obs2 [0:SLOTS-1];
  logic [511:0] pk_obs2_data [0:SLOTS-1];
  logic [63:0]  pk_obs2_meta [0:SLOTS-1];
  longint       pk_obs2_edge [0:SLOTS-1];
  logic [15:0]  pk_obs2_id [0:SLOTS-1];
  logic [7:0]   pk_obs2_ttl [0:SLOTS-1];
  logic [5:0]   pk_obs2_dscp [0:SLOTS-1];

  function automatic int slot(input int unsigned number);
    return int'(number % SLOTS);
  endfunction

  // SOURCE
  int unsigned pushed;
  int unsigned sent;
  int unsigned processed1;
  logic        source_on;
  int          rx_gap_percent;

  // FLOW CONTROL MODES
  int desc_mode;
  int desc_percent;
  int fwd_mode;
  int fwd_percent;

  // CIPHER MODEL
  logic         ci_used [0:CIPHER_SLOTS-1];
  int           ci_kind [0:CIPHER_SLOTS-1];
  int unsigned  ci_packet [0:CIPHER_SLOTS-1];
  int           ci_era [0:CIPHER_SLOTS-1];
  longint       ci_due [0:CIPHER_SLOTS-1];
  longint       ci_order [0:CIPHER_SLOTS-1];
  logic [9:0]   ci_sa [0:CIPHER_SLOTS-1];
  logic [127:0] ci_cpl [0:CIPHER_SLOTS-1];
  int           ci_list [0:CIPHER_SLOTS-1];
  int           ci_count;
  int           ci_current;
  longint       ci_next_order;
  int           cipher_order;
  int           cipher_window;
  int           cipher_delay_min;
  int           cipher_delay_max;
  int           cipher_gap_percent;
  logic         cipher_hold_all;
  logic         cipher_hold_flush;
  int           flush_passes;       // flushes let through while cipher_hold_flush is set
  logic         sa_hold [0:SAS-1];
  int           cipher_tokens;

  // TAGS AND ERAS
  // An era is the time between two core resets as the bench sees them
  int          era;
  logic        epoch;
  logic        epoch_known;
  logic        tag_busy [0:127];
  int unsigned tag_owner [0:127];
  int          tags_busy;

  // ORDERING QUEUES
  int unsigned oq_packet [0:32*256-1];
  int unsigned oq_head [0:31];
  int unsigned oq_proc [0:31];
  int unsigned oq_tail [0:31];
  int unsigned oq_normal [0:31];   // entries before this position must be exceptions if unseen
  logic        queue_dirty [0:31];
  int          p2_pending;
  longint      last_desc_packet;
  longint      last_beat_packet;

  // INBOUND WINDOWS AS SEEN AT THE OUTPUT
  logic [127:0] window_seen [0:SAS-1];

  // PENDING TABLE ACCESSES OF PASS 1
  // Window [lo, hi] in accepted packets: the pseudo-packet enters between two of them
  int           pa_count;
  int           pa_next_id;
  int           pa_id [0:PENDING-1];
  int           pa_table [0:PENDING-1];
  int           pa_index [0:PENDING-1];
  int           pa_way [0:PENDING-1];
  logic         pa_write [0:PENDING-1];
  logic [127:0] pa_word [0:PENDING-1];
  int unsigned  pa_lo [0:PENDING-1];
  int unsigned  pa_hi [0:PENDING-1];
  logic         pa_hi_known [0:PENDING-1];
  longint       pa_issue [0:PENDING-1];
  longint       pa_resp [0:PENDING-1];
  logic         pa_applied [0:PENDING-1];
  logic         pa_read_known [0:PENDING-1];
  logic [127:0] pa_read_word [0:PENDING-1];
  int           pa_log [0:PENDING-1];
  int           pa_cand_count [0:PENDING-1];
  logic [127:0] pa_cand [0:PENDING*CANDIDATES-1];

  // INBOUND WINDOW WRITE RACING POPS OF ITS SA
  // Placed between two packets of the SA by what their pass-2 beats show
  logic         p2w_open;
  logic [9:0]   p2w_sa;
  logic [127:0] p2w_word;
  longint       p2w_issue;
  longint       p2w_resp;
  logic         p2w_applied;
  int unsigned  p2w_split;
  int           p2w_before;
  int           p2w_after;
  int           p2w_close;   // packets on either side whose order the timing left open

  // CONTEXT WRITES, FOR THE STALE RULE
  int           cw_count;
  logic [9:0]   cw_sa [0:CONTEXT_LOG-1];
  int unsigned  cw_pos [0:CONTEXT_LOG-1];
  longint       cw_issue [0:CONTEXT_LOG-1];
  longint       cw_resp [0:CONTEXT_LOG-1];

  // OUTER CHANGES RACING TRAFFIC
  logic       outer_pending;
  logic       outer_switched;
  logic [7:0] outer_old_ttl;
  logic [5:0] outer_old_dscp;
  logic [7:0] outer_new_ttl;
  logic [5:0] outer_new_dscp;
  longint     outer_resp;

  // COUNTER WORDS RACING TRAFFIC
  int         beat_log_count;
  logic [9:0] beat_log_sa [0:BEAT_LOG-1];
  longint     beat_log_cpl [0:BEAT_LOG-1];
  longint     beat_log_fwd [0:BEAT_LOG-1];
  int         race_count;
  logic [9:0] race_sa [0:RACE_LOG-1];
  logic       race_write [0:RACE_LOG-1];
  logic [63:0] race_value [0:RACE_LOG-1];
  longint     race_issue [0:RACE_LOG-1];
  longint     race_resp [0:RACE_LOG-1];
  logic [63:0] race_base [0:SAS-1];

  // EVENT TOTALS OF THE LAST EDGES
  logic [31:0] event_history [0:8*EVENTS-1];

  // RESET TRACKING
  int     core_state;
  logic   core_low;
  longint core_fall_edge;
  longint core_release_edge;
  longint model_reset_edge;
  longint phase_origin;
  longint flush_cpl_edge;
  logic   flush_seen;
  logic   cpl_ready_seen;
  logic   rx_ready_seen;
  logic   axi_low;
  longint axi_edge;
  longint axi_fall_edge;
  longint axi_release_edge;
  longint ready_change_edge;   // last change of STATUS.ready as the bench predicts it
  logic   ready_now;

  // LATENCY
  longint last_desc_ready_low;
  longint last_fwd_ready_low;
  longint last_tags_high;
  longint last_outbound_bank [0:3];   // outbound packet in pass 1
  longint last_inbound_bank [0:3];    // inbound packet between its completion and its beat
  int     outbound_open_bank [0:3];
  int     inbound_open_bank [0:3];
  int     held_caused;
  int     held_uncaused;
  int     checked_pass1;
  int     late_pass1;
  int     slowest_pass1;
  longint last_p2_busy;
  longint last_not_running;
  int     worst_pass1;
  int     worst_pass2;
  int     eligible_pass1;
  int     eligible_pass2;
  int     parity_count [0:1];
  longint p2_candidate;
  longint p2_candidate_edge;
  logic   follow_on;
  int     follow_pass2;

  // TABLE ACCESS ACTIVITY
  logic   p1_access_active;
  int     p1_bubbles;
  int     p1_bubbles_allowed;
  logic   p2_access_active;
  longint p1_busy_until;
  longint p2_busy_until;

  // THROUGHPUT
  int unsigned meas_rx_base;
  int unsigned meas_fwd_base;
  int unsigned meas_length;
  int unsigned fwd_normal_count;
  int unsigned descriptors_seen;
  int          reason_seen [0:15];
  int          placed_by_packets;   // table writes that packets showed to fall among them
  logic        tag_used [0:127];
  longint      meas_rx_start;
  longint      meas_rx_end;
  longint      meas_fwd_start;
  longint      meas_fwd_end;
  logic        meas_on;

  // FAIRNESS
  logic        fair_on;
  int          fair_queue [0:2];
  int          fair_wait [0:2];
  int          fair_worst;

  // BANK PREFERENCE
  // The architecture pops a ready head of a bank other than that of the last
  // pop when there is one. Of two pass-2 beats two edges apart, the bench
  // knows what queue each popped and which other heads were ready.
  longint      bank_prev_edge;
  int          bank_prev_queue;
  longint      bank_queue_edge [0:31];
  longint      last_pass1_beat;
  int          bank_chances;
  int          bank_same;

  // PREVIOUS EDGE
  logic         prev_desc_valid;
  logic         prev_desc_ready;
  logic [255:0] prev_desc_data;
  logic         prev_fwd_valid;
  logic         prev_fwd_ready;
  logic [511:0] prev_fwd_data;
  logic [63:0]  prev_fwd_meta;
  logic         prev_bvalid;
  logic         prev_bready;
  logic [1:0]   prev_bresp;
  logic         prev_rvalid;
  logic         prev_rready;
  logic [31:0]  prev_rdata;
  logic [1:0]   prev_rresp;

  // SOFTWARE VIEW OF THE SAS
  logic         sa_used [0:SAS-1];
  logic         sa_inbound [0:SAS-1];
  logic [103:0] sa_key [0:SAS-1];
  logic [63:0]  sa_next_seq [0:SAS-1];

  // AXI4-LITE MASTER
  logic         axi_abort;
  longint       axi_issue_edge;
  longint       axi_resp_edge;
  longint       command_issue_edge;   // of the last TABLE_CMD
  longint       command_resp_edge;
  logic [31:0]  axi_issue_totals [0:EVENTS-1];
  logic         hook_armed;           // the next TABLE_CMD write opens a pending access
  int           hook_table;
  int           hook_index;
  int           hook_way;
  logic         hook_write;
  logic         hook_racing;
  logic [127:0] hook_word;
  int           hook_id;

  localparam int AXI_IDLE       = 0;
  localparam int AXI_WRITE      = 1;
  localparam int AXI_WRITE_RESP = 2;
  localparam int AXI_READ       = 3;
  localparam int AXI_READ_RESP  = 4;
  int          axi_state;
  logic        axi_start;
  logic        axi_is_read;
  logic        axi_overlap;
  logic [11:0] axi_req_address;
  logic [31:0] axi_req_data;
  logic [3:0]  axi_req_strobes;
  logic        axi_finished;
  logic        axi_completed;
  logic [1:0]  axi_result_resp;
  logic [31:0] axi_result_data;
  int          axi_wait;
  int          axi_address_delay;
  int          axi_data_delay;
  int          axi_response_delay;
  logic        axi_address_done;
  logic        axi_data_done;
  logic        axi_side_pending;
  longint      axi_side_edge;
  logic [31:0] axi_side_data;
  logic [1:0]  axi_side_resp;
  logic [11:0] axi_side_address;
  int          axi_side_delay;      // read after the write by this many cycles, or before it if negative
  int          axi_side_wait;
  logic        axi_side_issued;

  // Transfers taken and not yet answered, counted from the handshakes
  int          seen_addresses;
  int          seen_data;
  int          seen_reads;

  // SOFTWARE PROCESS STATE
  localparam int OP_WRITE     = 0;
  localparam int OP_READ      = 1;
  localparam int OP_TABLE     = 2;
  localparam int OP_RAW_WRITE = 3;
  localparam int OP_RAW_READ  = 4;
  localparam int OP_OVERLAP   = 5;
  localparam int OP_PAIR      = 6;

  logic         sw_busy;
  logic         sw_request;
  logic         sw_done;
  int           sw_op;
  logic [11:0]  sw_address;
  logic [11:0]  sw_read_address;
  int           sw_delay;
  logic [31:0]  sw_data;
  logic [3:0]   sw_strobes;
  int           sw_table;
  int           sw_index;
  int           sw_way;
  logic         sw_write;
  logic         sw_stage;
  logic         sw_racing;
  logic [127:0] sw_word;
  logic [31:0]  sw_read_data;
  logic [127:0] sw_read_word;
  logic [1:0]   sw_resp;
  logic         sw_completed;

  // RUN END
  function automatic int tags_used();
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 128; i++) begin
      count = count + (tag_used[i] ? 1 : 0);
    end
    return count;
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("run %s: %0d packets accepted, %0d descriptors, %0d normal beats, %0d pass-1 checks", test_name, sent,
             descriptors_seen, fwd_normal_count, processed1);
    $display("beats by reason code 0 to 9: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", reason_seen[0], reason_seen[1],
             reason_seen[2], reason_seen[3], reason_seen[4], reason_seen[5], reason_seen[6], reason_seen[7],
             reason_seen[8], reason_seen[9]);
    $display("%0d table writes were placed among packets by what the packets showed, %0d of 128 tags used",
             placed_by_packets, tags_used());
    $display("pass 1: %0d descriptors checked, %0d over their budget, slowest %0d cycles; %0d held frames with a cause, %0d without",
             checked_pass1, late_pass1, slowest_pass1, held_caused, held_uncaused);
    $display("bank preference: %0d back-to-back pops with a ready head in another bank than the pop before, %0d back-to-back pops in one bank",
             bank_chances, bank_same);
    $display("FIGURE cycles %0d", edge_number);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // BENCH STATE AT TIME ZERO
  initial begin
    errors = 0;
    finished = 1'b0;
    trace = $test$plusargs("trace");
    checks_on = 1'b0;
    axi_checks_on = 1'b0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    random_state = 64'h9E37_79B9_7F4A_7C15;
    begin
      int unsigned seed;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = random_state ^ {seed, ~seed};
    end
    beat_noise = {8{random_state}};
    edge_limit = 400000;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_meta = '0;
    desc_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    fwd_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int i = 0; i < SLOTS; i++) begin
      pk_live[i] = 1'b0;
      pk_number[i] = 0;
    end
    pushed = 0;
    sent = 0;
    processed1 = 0;
    source_on = 1'b1;
    rx_gap_percent = 0;
    desc_mode = READY_HIGH;
    desc_percent = 100;
    fwd_mode = READY_HIGH;
    fwd_percent = 100;
    for (int i = 0; i < CIPHER_SLOTS; i++) begin
      ci_used[i] = 1'b0;
    end
    ci_count = 0;
    ci_current = -1;
    ci_next_order = 0;
    cipher_order = ORDER_RANDOM;
    cipher_window = 6;
    cipher_delay_min = 4;
    cipher_delay_max = 40;
    cipher_gap_percent = 0;
    cipher_hold_all = 1'b0;
    cipher_hold_flush = 1'b0;
    flush_passes = 0;
    cipher_tokens = 0;
    for (int i = 0; i < SAS; i++) begin
      sa_hold[i] = 1'b0;
      sa_used[i] = 1'b0;
      sa_inbound[i] = 1'b0;
      sa_key[i] = '0;
      sa_next_seq[i] = '0;
      window_seen[i] = '0;
      race_base[i] = '0;
    end
    era = 0;
    epoch = 1'b0;
    epoch_known = 1'b0;
    for (int i = 0; i < 128; i++) begin
      tag_busy[i] = 1'b0;
      tag_owner[i] = 0;
    end
    tags_busy = 0;
    for (int q = 0; q < 32; q++) begin
      oq_head[q] = 0;
      oq_proc[q] = 0;
      oq_tail[q] = 0;
      oq_normal[q] = 0;
      queue_dirty[q] = 1'b0;
    end
    p2_pending = 0;
    last_desc_packet = -1;
    last_beat_packet = -1;
    pa_count = 0;
    pa_next_id = 1;
    cw_count = 0;
    p2w_open = 1'b0;
    p2w_sa = '0;
    p2w_word = '0;
    p2w_issue = 0;
    p2w_resp = 0;
    p2w_applied = 1'b0;
    p2w_split = 0;
    p2w_before = 0;
    p2w_after = 0;
    p2w_close = 0;
    outer_pending = 1'b0;
    outer_switched = 1'b0;
    outer_resp = 0;
    beat_log_count = 0;
    race_count = 0;
    for (int i = 0; i < 8*EVENTS; i++) begin
      event_history[i] = '0;
    end
    core_state = CORE_RESET;
    core_low = 1'b0;
    core_fall_edge = -100;
    core_release_edge = -100;
    model_reset_edge = -1;
    phase_origin = 0;
    flush_cpl_edge = -100;
    flush_seen = 1'b0;
    cpl_ready_seen = 1'b0;
    rx_ready_seen = 1'b0;
    axi_low = 1'b0;
    axi_edge = 0;
    seen_addresses = 0;
    seen_data = 0;
    seen_reads = 0;
    axi_fall_edge = -100;
    axi_release_edge = -100;
    ready_change_edge = 0;
    ready_now = 1'b0;
    last_desc_ready_low = 0;
    last_fwd_ready_low = 0;
    last_tags_high = -100;
    for (int b = 0; b < 4; b++) begin
      last_outbound_bank[b] = -100;
      last_inbound_bank[b] = -100;
      outbound_open_bank[b] = 0;
      inbound_open_bank[b] = 0;
    end
    held_caused = 0;
    held_uncaused = 0;
    checked_pass1 = 0;
    late_pass1 = 0;
    slowest_pass1 = 0;
    last_p2_busy = 0;
    last_not_running = 0;
    worst_pass1 = 0;
    worst_pass2 = 0;
    eligible_pass1 = 0;
    eligible_pass2 = 0;
    parity_count[0] = 0;
    parity_count[1] = 0;
    p2_candidate = -1;
    p2_candidate_edge = 0;
    follow_on = 1'b0;
    follow_pass2 = 0;
    p1_access_active = 1'b0;
    p2_access_active = 1'b0;
    p1_bubbles = 0;
    p1_bubbles_allowed = 1;
    p1_busy_until = 0;
    p2_busy_until = 0;
    meas_on = 1'b0;
    meas_rx_base = 0;
    meas_fwd_base = 0;
    meas_length = 0;
    fwd_normal_count = 0;
    descriptors_seen = 0;
    placed_by_packets = 0;
    for (int i = 0; i < 128; i++) begin
      tag_used[i] = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      reason_seen[i] = 0;
    end
    meas_rx_start = 0;
    meas_rx_end = 0;
    meas_fwd_start = 0;
    meas_fwd_end = 0;
    fair_on = 1'b0;
    fair_worst = 0;
    bank_prev_edge = -100;
    bank_prev_queue = 0;
    for (int q = 0; q < 32; q++) begin
      bank_queue_edge[q] = -100;
    end
    last_pass1_beat = -100;
    bank_chances = 0;
    bank_same = 0;
    for (int i = 0; i < 3; i++) begin
      fair_queue[i] = 0;
      fair_wait[i] = 0;
    end
    prev_desc_valid = 1'b0;
    prev_desc_ready = 1'b0;
    prev_desc_data = '0;
    prev_fwd_valid = 1'b0;
    prev_fwd_ready = 1'b0;
    prev_fwd_data = '0;
    prev_fwd_meta = '0;
    prev_bvalid = 1'b0;
    prev_bready = 1'b0;
    prev_bresp = '0;
    prev_rvalid = 1'b0;
    prev_rready = 1'b0;
    prev_rdata = '0;
    prev_rresp = '0;
    axi_abort = 1'b0;
    axi_state = AXI_IDLE;
    axi_start = 1'b0;
    axi_is_read = 1'b0;
    axi_overlap = 1'b0;
    axi_req_address = '0;
    axi_req_data = '0;
    axi_req_strobes = '0;
    axi_finished = 1'b0;
    axi_completed = 1'b0;
    axi_result_resp = '0;
    axi_result_data = '0;
    axi_wait = 0;
    axi_address_delay = 0;
    axi_data_delay = 0;
    axi_response_delay = 0;
    axi_address_done = 1'b0;
    axi_data_done = 1'b0;
    axi_side_pending = 1'b0;
    axi_side_edge = 0;
    axi_side_data = '0;
    axi_side_resp = '0;
    axi_side_address = ADDR_STATUS;
    axi_side_delay = 0;
    axi_side_wait = 0;
    axi_side_issued = 1'b0;
    axi_issue_edge = 0;
    axi_resp_edge = 0;
    command_issue_edge = 0;
    command_resp_edge = 0;
    hook_armed = 1'b0;
    hook_table = 0;
    hook_index = 0;
    hook_way = 0;
    hook_write = 1'b0;
    hook_racing = 1'b0;
    hook_word = '0;
    hook_id = 0;
    for (int i = 0; i < EVENTS; i++) begin
      axi_issue_totals[i] = '0;
    end
    core_reset();
  end

  // MODEL AGAINST FIGURES WORKED BY HAND
  // Set hashes and sequence numbers from the formulas of the interface note, and the checksum of
  // the usual example header (4500 0073 0000 4000 4011 .... c0a8 0001 c0a8 00c7, checksum b861).
  initial begin
    if (policy_set({8'd50, 32'hC0A8_0001, 32'hC0A8_00C7, 32'h0000_1234}) != 8'h27
        || policy_set({8'd17, 32'h0A0B_0C0D, 32'hFFFE_FDFC, 32'h1357_9BDF}) != 8'h81) begin
      fail("model: policy set hash differs from the worked figures");
    end
    if (ipv4_checksum(160'h4500_0073_0000_4000_4011_0000_C0A8_0001_C0A8_00C7) != 16'hB861) begin
      fail("model: header checksum differs from the worked figure");
    end
    if (infer_sequence(1'b1, 32'hFFFF_FFF0, 64'h1_0000_0010) != 64'h0_FFFF_FFF0
        || infer_sequence(1'b1, 32'h0000_0010, 64'h0_FFFF_FFF0) != 64'h1_0000_0010
        || infer_sequence(1'b1, 32'hFFFF_FFC6, 64'h5_0000_0005) != 64'h4_FFFF_FFC6
        || infer_sequence(1'b0, 32'hFFFF_FFC6, 64'h5_0000_0005) != 64'h0_FFFF_FFC6) begin
      fail("model: sequence number inference differs from the worked figures");
    end
    if (window_update(64'd1065, {64'd1001, 64'h3}) != {64'd1065, 64'h1}
        || window_update(64'd1002, {64'd1001, 64'h3}) != {64'd1002, 64'h7}
        || window_update(64'd990, {64'd1001, 64'h3}) != {64'd1001, 64'h803}
        || window_passes(64'd937, {64'd1001, 64'h0}) || !window_passes(64'd938, {64'd1001, 64'h0})) begin
      fail("model: window check or update differs from the worked figures");
    end
  end

  // READINESS OF THE CORE AS SOFTWARE SEES IT
  // 1 ready over the whole access, 0 not ready over it, 2 changed close to it
  function automatic int readiness(input longint issue_edge, input longint resp_edge);
    if (ready_change_edge >= issue_edge - 6 && ready_change_edge <= resp_edge + 2) begin
      return 2;
    end
    return ready_now ? 1 : 0;
  endfunction

  function automatic void set_ready(input logic value);
    if (ready_now != value) begin
      ready_now = value;
      ready_change_edge = edge_number;
    end
  endfunction

  function automatic logic edge_even(input longint number);
    return ((number - phase_origin) % 2) == 0;
  endfunction

  function automatic logic p1_busy();
    return p1_access_active || edge_number <= p1_busy_until;
  endfunction

  function automatic logic p2_busy();
    return p2_access_active || edge_number <= p2_busy_until;
  endfunction

  // PENDING ACCESSES
  function automatic int pending_find(input int id);
    /*verilator unroll_disable*/
    for (int i = 0; i < pa_count; i++) begin
      if (pa_id[i] == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int pending_issue(input int table_number, input int index, input int way, input logic write,
                                       input logic [127:0] word, input int unsigned low);
    int p;
    if (pa_count >= PENDING) begin
      fail("bench: too many table accesses pending");
      return 0;
    end
    p = pa_count;
    pa_count = pa_count + 1;
    pa_id[p] = pa_next_id;
    pa_next_id = pa_next_id + 1;
    pa_table[p] = table_number;
    pa_index[p] = index;
    pa_way[p] = way;
    pa_write[p] = write;
    pa_word[p] = word;
    pa_lo[p] = low;
    pa_hi[p] = 0;
    pa_hi_known[p] = 1'b0;
    pa_issue[p] = edge_number;
    pa_resp[p] = 0;
    pa_applied[p] = 1'b0;
    pa_read_known[p] = 1'b0;
    pa_read_word[p] = '0;
    pa_log[p] = -1;
    pa_cand_count[p] = 0;
    return pa_id[p];
  endfunction

  function automatic void pending_remove(input int p);
    /*verilator unroll_disable*/
    for (int i = p; i < pa_count - 1; i++) begin
      pa_id[i] = pa_id[i+1];
      pa_table[i] = pa_table[i+1];
      pa_index[i] = pa_index[i+1];
      pa_way[i] = pa_way[i+1];
      pa_write[i] = pa_write[i+1];
      pa_word[i] = pa_word[i+1];
      pa_lo[i] = pa_lo[i+1];
      pa_hi[i] = pa_hi[i+1];
      pa_hi_known[i] = pa_hi_known[i+1];
      pa_issue[i] = pa_issue[i+1];
      pa_resp[i] = pa_resp[i+1];
      pa_applied[i] = pa_applied[i+1];
      pa_read_known[i] = pa_read_known[i+1];
      pa_read_word[i] = pa_read_word[i+1];
      pa_log[i] = pa_log[i+1];
      pa_cand_count[i] = pa_cand_count[i+1];
      /*verilator unroll_disable*/
      for (int c = 0; c < CANDIDATES; c++) begin
        pa_cand[i*CANDIDATES + c] = pa_cand[(i+1)*CANDIDATES + c];
      end
    end
    pa_count = pa_count - 1;
  endfunction

  function automatic void pending_response(input int id, input logic okay, input int unsigned high,
                                           input longint resp_edge);
    int p;
    p = pending_find(id);
    if (p < 0) begin
      return;
    end
    if (!okay) begin
      if (pa_applied[p]) begin
        fail($sformatf("table access to table %0d index %0d answered SLVERR but packets saw its effect",
                       pa_table[p], pa_index[p]));
      end
      pending_remove(p);
      return;
    end
    pa_hi[p] = high;
    pa_hi_known[p] = 1'b1;
    pa_resp[p] = resp_edge;
    if (pa_log[p] >= 0) begin
      cw_resp[pa_log[p]] = resp_edge;
    end
  endfunction

  // Any later response proves that an access cut off by an AXI4-Lite reset has ended
  function automatic void pending_close_open(input int unsigned high, input longint resp_edge);
    /*verilator unroll_disable*/
    for (int p = 0; p < pa_count; p++) begin
      if (!pa_hi_known[p]) begin
        pa_hi[p] = high;
        pa_hi_known[p] = 1'b1;
        pa_resp[p] = resp_edge;
        if (pa_log[p] >= 0) begin
          cw_resp[pa_log[p]] = resp_edge;
        end
      end
    end
  endfunction

  function automatic void pending_apply(input int p, input int unsigned position);
    if (pa_applied[p]) begin
      return;
    end
    pa_applied[p] = 1'b1;
    if (pa_table[p] == TABLE_CONTEXT) begin
      if (cw_count >= CONTEXT_LOG) begin
        fail("bench: context write log full");
      end else begin
        cw_sa[cw_count] = pa_index[p];
        cw_pos[cw_count] = position;
        cw_issue[cw_count] = pa_issue[p];
        cw_resp[cw_count] = pa_hi_known[p] ? pa_resp[p] : 64'h7FFF_FFFF_FFFF_FFFF;
        pa_log[p] = cw_count;
        cw_count = cw_count + 1;
      end
    end
    table_write(pa_table[p], pa_index[p], pa_way[p], pa_word[p]);
  endfunction

  function automatic void pending_before_packet(input int unsigned number);
    /*verilator unroll_disable*/
    for (int p = 0; p < pa_count; p++) begin
      if (pa_write[p] && !pa_applied[p] && pa_hi_known[p] && number >= pa_hi[p]) begin
        pending_apply(p, pa_hi[p]);
      end
      if (!pa_write[p] && number >= pa_lo[p] && (!pa_hi_known[p] || number <= pa_hi[p])) begin
        if (pa_cand_count[p] < CANDIDATES) begin
          pa_cand[p*CANDIDATES + pa_cand_count[p]] = table_word(pa_table[p], pa_index[p], pa_way[p]);
          pa_cand_count[p] = pa_cand_count[p] + 1;
        end
      end
    end
  endfunction

  function automatic void pending_finalize();
    int p;
    logic found;
    p = 0;
    while (p < pa_count) begin
      if (pa_hi_known[p] && processed1 >= pa_hi[p]) begin
        if (pa_write[p]) begin
          pending_apply(p, pa_hi[p]);
          pending_remove(p);
          continue;
        end
        if (pa_read_known[p]) begin
          if (processed1 == pa_hi[p] && pa_cand_count[p] < CANDIDATES) begin
            pa_cand[p*CANDIDATES + pa_cand_count[p]] = table_word(pa_table[p], pa_index[p], pa_way[p]);
            pa_cand_count[p] = pa_cand_count[p] + 1;
          end
          found = 1'b0;
          /*verilator unroll_disable*/
          for (int c = 0; c < pa_cand_count[p]; c++) begin
            if (pa_cand[p*CANDIDATES + c] == pa_read_word[p]) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("table %0d index %0d way %0d read %h, model has %h", pa_table[p], pa_index[p],
                           pa_way[p], pa_read_word[p], pa_cand[p*CANDIDATES]));
          end
          pending_remove(p);
          continue;
        end
      end
      p = p + 1;
    end
  endfunction

  // The bench settles the table itself after an access that a reset may have cut
  function automatic void pending_forget();
    pa_count = 0;
    p1_access_active = 1'b0;
    p2_access_active = 1'b0;
  endfunction

  function automatic int pending_ambiguous(input int unsigned number);
    /*verilator unroll_disable*/
    for (int p = 0; p < pa_count; p++) begin
      if (pa_write[p] && !pa_applied[p] && number >= pa_lo[p] && (!pa_hi_known[p] || number < pa_hi[p])) begin
        return p;
      end
    end
    return -1;
  endfunction

  // PASS 1
  // Inbound pre-check: the window as the beats seen before acceptance left it, and the window with
  // every earlier packet whose completion could have reached the bank in time
  function automatic logic [127:0] inbound_lower(input int s, input logic [9:0] sa);
    if (pk_snap_valid[s] && pk_snap_sa[s] == sa) begin
      return pk_snap[s];
    end
    return window_seen[sa];
  endfunction

  // The bank can hold any prefix of these updates in queue order, so the first prefix that explains
  // the output is returned, else the window with all of them.
  function automatic logic [127:0] inbound_upper(input int unsigned number, input logic [9:0] sa,
                                                 input logic [511:0] beat, input logic [127:0] policy,
                                                 input logic [127:0] sa_context);
    logic [127:0] window;
    int q;
    int unsigned k;
    int j;
    logic [63:0] number_seen;
    window = sequence_word[sa];
    if (pass1_matches(slot(number), pass1_evaluate(beat, 1'b1, policy, sa_context, window))) begin
      return window;
    end
    q = sa[4:0];
    for (int unsigned position = oq_proc[q]; position != oq_tail[q]; position++) begin
      k = oq_packet[q*256 + (position % 256)];
      j = slot(k);
      number_seen = pk_desc[j][194:131];
      // A completion taken well after the acceptance cannot reach the bank before the P4 read
      if (k < number && pk_desc[j][244:235] == sa && pk_cpl[j] && pk_cpl_icv[j]
          && pk_cpl_edge[j] <= pk_accept[slot(number)] + 5 && window_passes(number_seen, window)) begin
        window = window_update(number_seen, window);
        if (pass1_matches(slot(number), pass1_evaluate(beat, 1'b1, policy, sa_context, window))) begin
          return window;
        end
      end
    end
    return window;
  endfunction

  function automatic logic pass1_matches(input int s, input pass1_result_t result);
    if (pk_out[s] == OUT_DESCRIPTOR) begin
      return result.reason == REASON_NONE && descriptor(pk_desc[s][255:248], result, pk_meta[s]) == pk_desc[s];
    end
    return result.reason != REASON_NONE && pass1_meta(pk_meta[s], result.reason) == pk_exc_meta[s]
           && pk_exc_data_ok[s];
  endfunction

  function automatic string pass1_text(input pass1_result_t result);
    return $sformatf("reason %0d SA %0d dir %0d esn %0d seq %h spi %h", result.reason, result.sa, result.dir,
                     result.esn, result.seq, result.spi);
  endfunction

  function automatic void evaluate_pass1(input int unsigned number);
    int s;
    logic [511:0] beat;
    logic [103:0] key;
    int p;
    pass1_result_t candidate [0:5];
    logic [127:0] candidate_ctx [0:5];
    logic candidate_new [0:5];
    int count;
    logic [128:0] lookup;
    logic [127:0] policy;
    logic [127:0] sa_context;
    logic [127:0] sa_sequence;
    logic [9:0] sa;
    int chosen;
    pass1_result_t result;
    s = slot(number);
    beat = pk_data[s];
    key = packet_key(beat);
    p = pending_ambiguous(number);
    count = 0;
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 1 && p < 0) begin
        break;
      end
      if (variant == 1 && pa_table[p] == TABLE_POLICY) begin
        lookup = policy_lookup(key, 1'b1, pa_way[p]*SETS + pa_index[p] % SETS, pa_word[p]);
      end else begin
        lookup = policy_lookup(key, 1'b0, 0, '0);
      end
      policy = lookup[127:0];
      sa = policy[23:14];
      sa_context = context_word[sa];
      sa_sequence = sequence_word[sa];
      if (variant == 1 && pa_table[p] == TABLE_CONTEXT && pa_index[p] == sa) begin
        sa_context = context_after_write(sa_context, pa_word[p]);
      end
      if (variant == 1 && pa_table[p] == TABLE_SEQ_OUT && pa_index[p] == sa) begin
        sa_sequence = pa_word[p];
      end
      if (lookup[128] && policy[11] && policy[13:12] == 2'd0) begin
        candidate[count] = pass1_evaluate(beat, 1'b1, policy, sa_context, inbound_lower(s, sa));
        candidate_ctx[count] = sa_context;
        candidate_new[count] = variant == 1;
        count = count + 1;
        // A racing window write is seen by pass 1 once it is in the bank or a write buffer
        if (p2w_open && sa == p2w_sa && pk_accept[s] >= p2w_issue) begin
          candidate[count] = pass1_evaluate(beat, 1'b1, policy, sa_context, p2w_word);
          candidate_ctx[count] = sa_context;
          candidate_new[count] = variant == 1;
          count = count + 1;
        end
        candidate[count] = pass1_evaluate(beat, 1'b1, policy, sa_context, inbound_upper(number, sa, beat, policy,
                                                                                    sa_context));
      end else begin
        candidate[count] = pass1_evaluate(beat, lookup[128], policy, sa_context, sa_sequence);
      end
      candidate_ctx[count] = sa_context;
      candidate_new[count] = variant == 1;
      count = count + 1;
    end
    chosen = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      if (chosen < 0 && pass1_matches(s, candidate[i])) begin
        chosen = i;
      end
    end
    if (chosen < 0) begin
      if (pk_out[s] == OUT_DESCRIPTOR) begin
        fail($sformatf("packet %0d: expected %s, saw descriptor %h", number, pass1_text(candidate[0]), pk_desc[s]));
      end else begin
        fail($sformatf("packet %0d: expected %s, saw pass-1 beat meta %h (data %s)", number,
                       pass1_text(candidate[0]), pk_exc_meta[s], pk_exc_data_ok[s] ? "kept" : "changed"));
      end
      chosen = 0;
    end
    if (candidate_new[chosen]) begin
      pending_apply(p, number);
      placed_by_packets = placed_by_packets + 1;
    end
    result = candidate[chosen];
    if (pk_out[s] == OUT_DESCRIPTOR && result.reason == REASON_NONE && !result.dir) begin
      sa_sequence = sequence_word[result.sa];
      sa_sequence[127:64] = result.seq;
      sequence_word[result.sa] = sa_sequence;
    end
    pk_reason1[s] = result.reason;
    pk_ctx[s] = candidate_ctx[chosen];
  endfunction

  function automatic void process_pass1();
    int unsigned number;
    logic advanced;
    advanced = 1'b0;
    while (processed1 < sent) begin
      number = processed1;
      pending_before_packet(number);
      if (pk_out[slot(number)] == OUT_NONE) begin
        break;
      end
      if (pk_out[slot(number)] != OUT_VANISHED) begin
        evaluate_pass1(number);
      end
      if (pk_out[slot(number)] != OUT_DESCRIPTOR) begin
        pk_live[slot(number)] = 1'b0;
      end
      processed1 = processed1 + 1;
      advanced = 1'b1;
    end
    pending_finalize();
    /*verilator unroll_disable*/
    for (int q = 0; q < 32; q++) begin
      if (advanced || queue_dirty[q]) begin
        queue_dirty[q] = 1'b0;
        process_queue(q);
      end
    end
  endfunction

  // PASS 2
  // 0 not stale, 1 stale, 2 either, by the order of its completion and the context writes
  function automatic int stale_status(input int unsigned number, input logic [9:0] sa);
    int s;
    int status;
    s = slot(number);
    status = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < cw_count; i++) begin
      if (cw_sa[i] == sa && number < cw_pos[i]) begin
        if (pk_cpl_edge[s] > cw_resp[i]) begin
          return 1;
        end
        if (!(pk_obs2[s] && pk_obs2_edge[s] < cw_issue[i])) begin
          status = 2;
        end
      end
    end
    return status;
  endfunction

  function automatic void compare_pass2(input int unsigned number);
    int s;
    logic [9:0] sa;
    logic dir;
    logic [63:0] sequence_number;
    logic [63:0] meta;
    logic [511:0] data;
    s = slot(number);
    sa = pk_desc[s][244:235];
    dir = pk_desc[s][246];
    sequence_number = pk_desc[s][194:131];
    meta = pass2_meta(pk_desc[s][234:211], pk_cpl_length[s], sa, dir, pk_reason2[s]);
    if (pk_reason2[s] != REASON_NONE) begin
      data = '0;
    end else if (dir) begin
      data = inbound_beat(pk_ctx[s], sequence_number);
    end else begin
      data = outbound_beat(pk_ctx[s], pk_cpl_length[s], pk_obs2_id[s], pk_obs2_ttl[s], pk_obs2_dscp[s], sequence_number);
    end
    if (pk_obs2_meta[s] != meta) begin
      fail($sformatf("packet %0d SA %0d: pass-2 meta %h, expected %h (reason %0d)", number, sa, pk_obs2_meta[s],
                     meta, pk_reason2[s]));
    end else if (pk_obs2_data[s] != data) begin
      fail($sformatf("packet %0d SA %0d: pass-2 data %h, expected %h", number, sa, pk_obs2_data[s], data));
    end
    pk_p2_state[s] = 2'd2;
  endfunction

  // The write goes before the first packet whose beat shows the written window, and at the latest
  // before the first packet whose completion came after its response
  function automatic void p2w_start(input logic [9:0] sa, input logic [127:0] word);
    if (p2w_open) begin
      fail("bench: a second racing window write while one is open");
    end
    p2w_open = 1'b1;
    p2w_sa = sa;
    p2w_word = word;
    p2w_issue = edge_number;
    p2w_resp = 64'h7FFF_FFFF_FFFF_FFFF;
    p2w_applied = 1'b0;
    p2w_split = 0;
    p2w_before = 0;
    p2w_after = 0;
    p2w_close = 0;
  endfunction

  function automatic void p2w_answer(input logic okay);
    if (!p2w_open) begin
      return;
    end
    if (!okay) begin
      if (p2w_applied) begin
        fail("window write answered SLVERR but packets saw its window");
      end
      p2w_open = 1'b0;
      return;
    end
    p2w_resp = edge_number;
  endfunction

  function automatic void p2w_place(input int unsigned number, input logic must_be_exception);
    int s;
    logic [63:0] sequence_number;
    logic [3:0] old_reason;
    logic [3:0] new_reason;
    logic apply;
    s = slot(number);
    sequence_number = pk_desc[s][194:131];
    old_reason = pass2_reason(1'b0, pk_cpl_icv[s], 1'b1, sequence_number, sequence_word[p2w_sa]);
    new_reason = pass2_reason(1'b0, pk_cpl_icv[s], 1'b1, sequence_number, p2w_word);
    apply = pk_cpl_edge[s] > p2w_resp;
    if (pk_obs2[s] && pk_obs2_meta[s][3:0] != old_reason && pk_obs2_meta[s][3:0] == new_reason) begin
      apply = 1'b1;
    end
    if (!pk_obs2[s] && must_be_exception && old_reason == REASON_NONE && new_reason != REASON_NONE) begin
      apply = 1'b1;
    end
    if (!apply) begin
      p2w_before = p2w_before + 1;
      if (!pk_obs2[s] || pk_obs2_edge[s] > p2w_issue) begin
        p2w_close = p2w_close + 1;
      end
      return;
    end
    if (pk_obs2[s] && pk_obs2_edge[s] < p2w_issue) begin
      fail($sformatf("packet %0d of SA %0d left pass 2 before the window write was issued but saw its window",
                     number, p2w_sa));
    end
    sequence_word[p2w_sa] = p2w_word;
    p2w_applied = 1'b1;
    p2w_split = number;
  endfunction

  // After the drain, a write that no packet showed lies after all of them
  function automatic void p2w_settle();
    if (!p2w_open) begin
      return;
    end
    if (!p2w_applied) begin
      sequence_word[p2w_sa] = p2w_word;
    end
    window_seen[p2w_sa] = sequence_word[p2w_sa];
    p2w_open = 1'b0;
  endfunction

  function automatic void evaluate_pass2(input int unsigned number, input logic must_be_exception);
    int s;
    logic [9:0] sa;
    logic dir;
    logic [63:0] sequence_number;
    logic [127:0] window;
    logic [3:0] plain;
    logic [3:0] reason;
    int stale;
    s = slot(number);
    sa = pk_desc[s][244:235];
    dir = pk_desc[s][246];
    sequence_number = pk_desc[s][194:131];
    if (!pk_cpl[s]) begin
      fail($sformatf("queue %0d: a later packet left pass 2 before packet %0d had its completion", sa[4:0], number));
      pk_p2_state[s] = 2'd2;
      return;
    end
    if (p2w_open && !p2w_applied && sa == p2w_sa) begin
      p2w_place(number, must_be_exception);
    end
    if (p2w_open && p2w_applied && sa == p2w_sa) begin
      p2w_after = p2w_after + 1;
      if (pk_cpl_edge[s] <= p2w_resp) begin
        p2w_close = p2w_close + 1;
      end
    end
    window = sequence_word[sa];
    plain = pass2_reason(1'b0, pk_cpl_icv[s], dir, sequence_number, window);
    stale = stale_status(number, sa);
    reason = (stale == 1) ? REASON_SA_CHANGED : plain;
    if (pk_obs2[s]) begin
      if (stale == 2 && pk_obs2_meta[s][3:0] == REASON_SA_CHANGED) begin
        reason = REASON_SA_CHANGED;
      end
    end else if (must_be_exception) begin
      if (stale == 2) begin
        reason = REASON_SA_CHANGED;
      end
      if (reason == REASON_NONE) begin
        fail($sformatf("queue %0d: normal beat of packet %0d is missing before a later one", sa[4:0], number));
      end
    end
    pk_reason2[s] = reason;
    if (reason == REASON_NONE) begin
      if (dir) begin
        sequence_word[sa] = window_update(sequence_number, window);
      end
      packet_count[sa] = packet_count[sa] + 64'd1;
    end
    if (pk_obs2[s]) begin
      compare_pass2(number);
    end else begin
      pk_p2_state[s] = 2'd1;
    end
  endfunction

  function automatic void process_queue(input int q);
    int unsigned position;
    int unsigned number;
    int s;
    while (oq_proc[q] != oq_tail[q]) begin
      position = oq_proc[q];
      number = oq_packet[q*256 + (position % 256)];
      s = slot(number);
      if (number >= processed1) begin
        break;
      end
      if (!pk_obs2[s] && position >= oq_normal[q]) begin
        break;
      end
      evaluate_pass2(number, !pk_obs2[s]);
      oq_proc[q] = position + 1;
    end
    while (oq_head[q] != oq_proc[q]) begin
      number = oq_packet[q*256 + (oq_head[q] % 256)];
      s = slot(number);
      if (pk_p2_state[s] != 2'd2) begin
        break;
      end
      pk_live[s] = 1'b0;
      oq_head[q] = oq_head[q] + 1;
    end
  endfunction

  function automatic int queued_total();
    int total;
    total = 0;
    for (int q = 0; q < 32; q++) begin
      total = total + int'(oq_tail[q] - oq_head[q]);
    end
    return total;
  endfunction

  // CIPHER
  function automatic int cipher_add(input int kind, input int unsigned number, input logic [9:0] sa,
                                    input logic [127:0] completion);
    int index;
    index = -1;
    for (int i = 0; i < CIPHER_SLOTS; i++) begin
      if (index < 0 && !ci_used[i]) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail("bench: cipher model full");
      return -1;
    end
    ci_used[index] = 1'b1;
    ci_kind[index] = kind;
    ci_packet[index] = number;
    ci_era[index] = era;
    ci_due[index] = edge_number + random_range(cipher_delay_min, cipher_delay_max);
    ci_order[index] = ci_next_order;
    ci_next_order = ci_next_order + 1;
    ci_sa[index] = sa;
    ci_cpl[index] = completion;
    ci_list[ci_count] = index;
    ci_count = ci_count + 1;
    return index;
  endfunction

  function automatic void cipher_remove(input int index);
    ci_used[index] = 1'b0;
    for (int i = 0; i < ci_count; i++) begin
      if (ci_list[i] == index) begin
        ci_list[i] = ci_list[ci_count - 1];
        ci_count = ci_count - 1;
        break;
      end
    end
  endfunction

  // Sets when a held completion becomes due; false when the packet is not in the cipher model
  function automatic logic cipher_due_at(input int unsigned number, input longint due);
    for (int i = 0; i < ci_count; i++) begin
      if (ci_kind[ci_list[i]] == ENTRY_PACKET && ci_packet[ci_list[i]] == number) begin
        ci_due[ci_list[i]] = due;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // First even edge after a completion taken at this edge
  function automatic longint pop_edge(input longint taken);
    return edge_even(taken) ? taken + 2 : taken + 1;
  endfunction

  function automatic logic cipher_eligible(input int index, input longint oldest);
    if (ci_kind[index] == ENTRY_FLUSH) begin
      return ci_order[index] == oldest && (!cipher_hold_flush || flush_passes > 0);
    end
    if (ci_kind[index] == ENTRY_PACKET && (cipher_hold_all || sa_hold[ci_sa[index]])) begin
      return 1'b0;
    end
    if (cipher_order == ORDER_FIFO && ci_order[index] != oldest) begin
      return 1'b0;
    end
    return ci_due[index] <= edge_number;
  endfunction

  function automatic int cipher_pick();
    longint oldest;
    longint first_eligible;
    int index;
    int chosen;
    int seen;
    oldest = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < ci_count; i++) begin
      if (ci_order[ci_list[i]] < oldest) begin
        oldest = ci_order[ci_list[i]];
      end
    end
    first_eligible = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < ci_count; i++) begin
      index = ci_list[i];
      if (cipher_eligible(index, oldest) && ci_order[index] < first_eligible) begin
        first_eligible = ci_order[index];
      end
    end
    chosen = -1;
    seen = 0;
    for (int i = 0; i < ci_count; i++) begin
      index = ci_list[i];
      if (cipher_eligible(index, oldest)) begin
        if (cipher_order == ORDER_OLDEST || cipher_order == ORDER_FIFO || ci_kind[index] == ENTRY_FLUSH) begin
          if (ci_order[index] == first_eligible) begin
            chosen = index;
          end
        end else if (cipher_order == ORDER_RANDOM || ci_order[index] < first_eligible + cipher_window) begin
          seen = seen + 1;
          if (random32() % seen == 0) begin
            chosen = index;
          end
        end
      end
    end
    return chosen;
  endfunction

  function automatic logic [127:0] packet_completion(input logic [255:0] descriptor_word, input logic icv_good);
    logic [15:0] length;
    length = descriptor_word[210:195];
    if (descriptor_word[246]) begin
      length = (length > 16'd40) ? length - 16'd40 : length;
    end else begin
      length = length + 16'd56;
    end
    return {descriptor_word[255:248], 1'b0, icv_good, 14'(random32()), descriptor_word[194:131], length,
            descriptor_word[234:211]};
  endfunction

  // Completion with a tag that is not outstanding
  function automatic void cipher_inject(input logic [7:0] tag);
    logic [127:0] completion;
    completion = {tag, 1'b0, 1'b1, 14'b0, random32(), random32(), 16'd100, 24'hABCDEF};
    void'(cipher_add(ENTRY_BOGUS, 0, '0, completion));
  endfunction

  // OBSERVATION
  function automatic void accept_packet();
    int s;
    logic [128:0] lookup;
    logic [9:0] sa;
    s = slot(sent);
    if (rx_data != pk_data[s] || rx_meta != pk_meta[s]) begin
      fail("bench: rx_ payload does not match the packet record");
    end
    pk_accept[s] = edge_number;
    pk_era[s] = era;
    pk_out[s] = OUT_NONE;
    pk_cpl[s] = 1'b0;
    pk_obs2[s] = 1'b0;
    pk_p2_state[s] = 2'd0;
    pk_p2_eligible[s] = 1'b0;
    pk_p2_follow[s] = 1'b0;
    pk_held_base[s] = held_caused;
    lookup = policy_lookup(packet_key(pk_data[s]), 1'b0, 0, '0);
    sa = lookup[127:0] >> 14;
    pk_snap_valid[s] = lookup[128] && lookup[11];
    pk_write_bank[s] = {lookup[128] && lookup[13:11] == 3'b000, sa[1:0]};
    if (pk_write_bank[s][2]) begin
      outbound_open_bank[sa[1:0]] = outbound_open_bank[sa[1:0]] + 1;
    end
    pk_snap_sa[s] = sa;
    pk_snap[s] = window_seen[sa];
    sent = sent + 1;
    count_event(EVENT_RX);
    if (meas_on) begin
      if (sent - meas_rx_base == 400) begin
        meas_rx_start = edge_number;
      end
      if (sent - meas_rx_base == meas_length - 400) begin
        meas_rx_end = edge_number;
      end
    end
  endfunction

  function automatic void pass1_left(input int s);
    if (pk_write_bank[s][2]) begin
      outbound_open_bank[pk_write_bank[s][1:0]] = outbound_open_bank[pk_write_bank[s][1:0]] - 1;
      pk_write_bank[s][2] = 1'b0;
    end
  endfunction

  function automatic logic packet_known(input int unsigned number);
    return number < sent && pk_number[slot(number)] == number && pk_live[slot(number)];
  endfunction

  // A held frame lengthens every packet in pass 1 by two cycles, and counts against the budget
  // only where the Latency section allows it. Back-pressure on desc_ holds the descriptor itself.
  function automatic void check_pass1_latency(input int s);
    longint accepted;
    int latency;
    int held;
    int budget;
    accepted = pk_accept[s];
    latency = int'(edge_number - accepted);
    if (last_desc_ready_low >= accepted - 12 || last_not_running >= accepted - 12) begin
      return;
    end
    held = held_caused - pk_held_base[s];
    budget = 9 + 2 * held;
    checked_pass1 = checked_pass1 + 1;
    if (latency > slowest_pass1) begin
      slowest_pass1 = latency;
    end
    if (held == 0) begin
      eligible_pass1 = eligible_pass1 + 1;
      if (latency > worst_pass1) begin
        worst_pass1 = latency;
      end
    end
    if (latency > budget) begin
      late_pass1 = late_pass1 + 1;
      if (late_pass1 <= 5) begin
        fail($sformatf("pass-1 latency %0d cycles for the packet accepted at edge %0d, budget %0d with %0d held frames",
                       latency, accepted, budget, held));
      end
    end
  endfunction

  // A bank whose sequence word pass 1 writes for outbound packets while pass 2 reads it for
  // inbound ones may fill its write buffer, since the buffer retires only in a cycle without a read
  function automatic logic sequence_bank_shared();
    for (int b = 0; b < 4; b++) begin
      if (edge_number - last_outbound_bank[b] <= 16 && edge_number - last_inbound_bank[b] <= 16) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Each frame in which rx_ready is low while the core runs is a held frame. Its causes are
  // back-pressure on desc_ or fwd_, all tags in use, a full sequence write buffer and the frames
  // that a table access skips.
  function automatic void classify_held_frame();
    if (edge_number - last_desc_ready_low <= 16 || edge_number - last_fwd_ready_low <= 24
        || edge_number - last_tags_high <= 16 || edge_number - last_not_running <= 16 || sequence_bank_shared()) begin
      held_caused = held_caused + 1;
    end else if (p1_busy() && p1_bubbles < p1_bubbles_allowed) begin
      p1_bubbles = p1_bubbles + 1;
      held_caused = held_caused + 1;
    end else begin
      held_uncaused = held_uncaused + 1;
      if (trace) begin
        $display("- held frame at edge %0d with no cause: %0d tags and %0d packets in pass 1, desc_ready and fwd_ready low %0d and %0d edges ago, access %0d, banks out %0d %0d %0d %0d in %0d %0d %0d %0d",
                 edge_number, tags_busy + p2_pending, sent - processed1, edge_number - last_desc_ready_low,
                 edge_number - last_fwd_ready_low, p1_busy(), edge_number - last_outbound_bank[0],
                 edge_number - last_outbound_bank[1], edge_number - last_outbound_bank[2],
                 edge_number - last_outbound_bank[3], edge_number - last_inbound_bank[0],
                 edge_number - last_inbound_bank[1], edge_number - last_inbound_bank[2],
                 edge_number - last_inbound_bank[3]);
      end
    end
  endfunction

  function automatic void observe_descriptor();
    logic [255:0] word;
    int unsigned number;
    int s;
    int q;
    int index;
    word = desc_data;
    if (word[247]) begin
      if (core_state != CORE_SWEEP && core_state != CORE_FLUSH) begin
        fail("flush descriptor outside the recovery from a core reset");
      end
      if (flush_seen) begin
        fail("second flush descriptor after one core reset");
      end
      if (edge_number <= core_release_edge + 256) begin
        fail("flush descriptor before the 256-cycle sweep can have ended");
      end
      if (!epoch_known) begin
        epoch = word[255];
        epoch_known = 1'b1;
      end
      if (word != flush_descriptor(epoch)) begin
        fail($sformatf("flush descriptor %h, expected %h", word, flush_descriptor(epoch)));
      end
      flush_seen = 1'b1;
      void'(cipher_add(ENTRY_FLUSH, 0, '0, {word[255:248], 1'b1, 119'b0}));
      return;
    end
    number = word[234:211];
    s = slot(number);
    if (core_state != CORE_RUN) begin
      fail($sformatf("packet descriptor %h while the core recovers from a reset", word));
      return;
    end
    if (!packet_known(number) || pk_out[s] != OUT_NONE || pk_era[s] != era) begin
      fail($sformatf("descriptor %h names no packet waiting in pass 1", word));
      return;
    end
    if (longint'(number) <= last_desc_packet) begin
      fail($sformatf("descriptor of packet %0d after that of packet %0d", number, last_desc_packet));
    end
    last_desc_packet = number;
    if (epoch_known && word[255] != epoch) begin
      fail($sformatf("descriptor tag %h has the old epoch", word[255:248]));
    end
    index = word[254:248];
    if (tag_busy[index]) begin
      fail($sformatf("tag %0d reused while packet %0d is still in the cipher", index, tag_owner[index]));
    end else begin
      tags_busy = tags_busy + 1;
    end
    tag_busy[index] = 1'b1;
    tag_owner[index] = number;
    tag_used[index] = 1'b1;
    pk_out[s] = OUT_DESCRIPTOR;
    pk_out_edge[s] = edge_number;
    pass1_left(s);
    pk_desc[s] = word;
    q = word[239:235];
    if (oq_tail[q] - oq_head[q] >= 256) begin
      fail("bench: ordering queue record full");
    end
    pk_qpos[s] = oq_tail[q];
    oq_packet[q*256 + (oq_tail[q] % 256)] = number;
    oq_tail[q] = oq_tail[q] + 1;
    count_event(EVENT_DESC);
    descriptors_seen = descriptors_seen + 1;
    check_pass1_latency(s);
    void'(cipher_add(ENTRY_PACKET, number, word[244:235], packet_completion(word, pk_icv[s])));
  endfunction

  function automatic logic queue_head(input int unsigned number);
    int q;
    int unsigned other;
    q = pk_desc[slot(number)][239:235];
    for (int unsigned position = oq_head[q]; position != oq_tail[q]; position++) begin
      other = oq_packet[q*256 + (position % 256)];
      if (other == number) begin
        return 1'b1;
      end
      if (!pk_obs2[slot(other)]) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  function automatic void observe_completion();
    int index;
    int s;
    int unsigned number;
    index = ci_current;
    if (index < 0) begin
      fail("bench: completion transfer with no completion presented");
      return;
    end
    if (ci_kind[index] == ENTRY_FLUSH) begin
      // The flush of an earlier reset is taken too when it carries the current epoch
      if (ci_cpl[index][127] == epoch && core_state == CORE_FLUSH) begin
        core_state = CORE_RUN;
        flush_cpl_edge = edge_number;
        rx_ready_seen = 1'b0;
        set_ready(1'b1);
      end else begin
        count_event(EVENT_CPL_DROPPED);
      end
    end else if (ci_kind[index] == ENTRY_PACKET && ci_era[index] == era) begin
      number = ci_packet[index];
      s = slot(number);
      pk_cpl[s] = 1'b1;
      pk_cpl_edge[s] = edge_number;
      pk_cpl_icv[s] = ci_cpl[index][118];
      if (pk_desc[s][246]) begin
        inbound_open_bank[pk_desc[s][236:235]] = inbound_open_bank[pk_desc[s][236:235]] + 1;
      end
      pk_cpl_length[s] = ci_cpl[index][39:24];
      if (tag_busy[ci_cpl[index][126:120]]) begin
        tags_busy = tags_busy - 1;
      end
      tag_busy[ci_cpl[index][126:120]] = 1'b0;
      // Once the head before it is popped, at the first even edge after its own completion, this
      // completion heads the queue and the budget applies to it too
      pk_p2_follow[s] = follow_on && p2_pending == 1 && p2_candidate >= 0 && pk_p2_eligible[slot(p2_candidate)]
                        && pk_desc[slot(p2_candidate)][239:235] == pk_desc[s][239:235]
                        && pk_qpos[s] == pk_qpos[slot(p2_candidate)] + 1
                        && edge_number > pop_edge(p2_candidate_edge) && last_fwd_ready_low < edge_number - 12;
      if (p2_candidate >= 0 && edge_number <= p2_candidate_edge + 3) begin
        pk_p2_eligible[slot(p2_candidate)] = 1'b0;
      end
      pk_p2_eligible[s] = p2_pending == 0 && queue_head(number) && last_fwd_ready_low < edge_number - 12
                          && last_not_running < edge_number - 12 && !p2_busy() && last_p2_busy < edge_number - 4;
      p2_candidate = number;
      p2_candidate_edge = edge_number;
      p2_pending = p2_pending + 1;
    end else begin
      count_event(EVENT_CPL_DROPPED);
    end
    cipher_remove(index);
    ci_current = -1;
  endfunction

  function automatic void choose_outer(input int s, input logic [7:0] ttl, input logic [5:0] dscp);
    pk_obs2_ttl[s] = outer_ttl;
    pk_obs2_dscp[s] = outer_dscp;
    if (outer_pending) begin
      if (ttl == outer_new_ttl && dscp == outer_new_dscp) begin
        outer_switched = 1'b1;
        pk_obs2_ttl[s] = ttl;
        pk_obs2_dscp[s] = dscp;
      end else if (!outer_switched && pk_cpl_edge[s] <= outer_resp) begin
        pk_obs2_ttl[s] = outer_old_ttl;
        pk_obs2_dscp[s] = outer_old_dscp;
      end else begin
        pk_obs2_ttl[s] = outer_new_ttl;
        pk_obs2_dscp[s] = outer_new_dscp;
      end
    end
  endfunction

  function automatic void fairness_step(input int q);
    int unsigned head;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      if (fair_queue[i] == q) begin
        fair_wait[i] = 0;
      end else if (oq_proc[fair_queue[i]] != oq_tail[fair_queue[i]]) begin
        head = oq_packet[fair_queue[i]*256 + (oq_proc[fair_queue[i]] % 256)];
        if (pk_cpl[slot(head)] && pk_cpl_edge[slot(head)] < edge_number - 6) begin
          fair_wait[i] = fair_wait[i] + 1;
          if (fair_wait[i] > fair_worst) begin
            fair_worst = fair_wait[i];
          end
          if (fair_wait[i] > 6) begin
            fail($sformatf("queue %0d waited %0d pops with a ready head", fair_queue[i], fair_wait[i]));
            fair_wait[i] = 0;
          end
        end
      end
    end
  endfunction

  // A head counts as ready at the pop of the beat at edge f when its completion was taken by edge
  // f - 10 and its queue's last beat left by edge f - 4. The pop comes 5 edges before its beat, a
  // completion taken at the edge before that edge makes the head ready, and the head after a pop is
  // ready two pops on, so each bound keeps an edge or more in hand. Inbound heads also need room in
  // their sequence bank, which the ports do not show, so only outbound heads are counted.
  function automatic logic bank_head_ready(input int q, input longint f);
    int unsigned other;
    int s;
    for (int unsigned position = oq_head[q]; position != oq_tail[q]; position++) begin
      other = oq_packet[q*256 + (position % 256)];
      s = slot(other);
      if (!pk_obs2[s]) begin
        return !pk_desc[s][246] && pk_cpl[s] && pk_cpl_edge[s] <= f - 10 && bank_queue_edge[q] <= f - 4;
      end
    end
    return 1'b0;
  endfunction

  // Beats two edges apart come from pops two edges apart when the output was ready, no table
  // access of pass 2 (which pops too) and no pass-1 beat came between, and the core ran.
  function automatic void bank_step(input int q);
    logic chance;
    if (edge_number - bank_prev_edge == 2 && last_fwd_ready_low < edge_number - 12 && last_p2_busy < edge_number - 12
        && last_not_running < edge_number - 12 && last_pass1_beat < edge_number - 12) begin
      chance = 1'b0;
      /*verilator unroll_disable*/
      for (int other = 0; other < 32; other++) begin
        if (other % 4 != bank_prev_queue % 4 && bank_head_ready(other, edge_number)) begin
          chance = 1'b1;
        end
      end
      if (q % 4 == bank_prev_queue % 4) begin
        bank_same = bank_same + 1;
      end
      if (chance) begin
        bank_chances = bank_chances + 1;
        if (q % 4 == bank_prev_queue % 4) begin
          fail($sformatf("the beat at edge %0d popped queue %0d after queue %0d, of the same bank, with a ready head in another bank",
                         edge_number, q, bank_prev_queue));
        end
      end
    end
    bank_prev_edge = edge_number;
    bank_prev_queue = q;
    bank_queue_edge[q] = edge_number;
  endfunction

  function automatic void observe_forward();
    logic [63:0] meta;
    logic [511:0] data;
    int unsigned number;
    int s;
    int q;
    int latency;
    meta = fwd_meta;
    data = fwd_data;
    number = meta[63:40];
    s = slot(number);
    if (core_state != CORE_RUN) begin
      fail($sformatf("forwarding beat %h while the core recovers from a reset", meta));
      return;
    end
    if (meta[3:0] != 4'd0 && meta[3:0] <= 4'd9) begin
      count_event(EVENT_CPL_DROPPED + int'(meta[3:0]));
    end
    reason_seen[meta[3:0]] = reason_seen[meta[3:0]] + 1;
    if (!meta[7]) begin
      if (!packet_known(number) || pk_out[s] != OUT_NONE || pk_era[s] != era) begin
        fail($sformatf("pass-1 beat with meta %h names no packet waiting in pass 1", meta));
        return;
      end
      if (longint'(number) <= last_beat_packet) begin
        fail($sformatf("pass-1 beat of packet %0d after that of packet %0d", number, last_beat_packet));
      end
      last_beat_packet = number;
      last_pass1_beat = edge_number;
      pk_out[s] = OUT_BEAT;
      pk_out_edge[s] = edge_number;
      pass1_left(s);
      pk_exc_meta[s] = meta;
      pk_exc_data_ok[s] = data == pk_data[s];
      return;
    end
    if (!packet_known(number) || pk_out[s] != OUT_DESCRIPTOR || !pk_cpl[s] || pk_obs2[s] || pk_era[s] != era) begin
      fail($sformatf("pass-2 beat with meta %h names no packet whose completion was taken", meta));
      return;
    end
    if (meta[3:0] == REASON_NONE) begin
      count_event(EVENT_FWD_NORMAL);
      fwd_normal_count = fwd_normal_count + 1;
      if (meas_on) begin
        if (fwd_normal_count - meas_fwd_base == 400) begin
          meas_fwd_start = edge_number;
        end
        if (fwd_normal_count - meas_fwd_base == meas_length - 400) begin
          meas_fwd_end = edge_number;
        end
      end
    end
    p2_pending = p2_pending - 1;
    if (pk_desc[s][246]) begin
      inbound_open_bank[pk_desc[s][236:235]] = inbound_open_bank[pk_desc[s][236:235]] - 1;
    end
    latency = int'(edge_number - pk_cpl_edge[s]);
    if (pk_p2_eligible[s] && last_fwd_ready_low < pk_cpl_edge[s] - 12 && last_p2_busy < pk_cpl_edge[s] - 4
        && last_not_running < pk_cpl_edge[s] - 12) begin
      eligible_pass2 = eligible_pass2 + 1;
      parity_count[edge_even(pk_cpl_edge[s]) ? 0 : 1] = parity_count[edge_even(pk_cpl_edge[s]) ? 0 : 1] + 1;
      if (latency > worst_pass2) begin
        worst_pass2 = latency;
      end
      if (latency > 7) begin
        fail($sformatf("pass-2 latency %0d cycles for the completion taken at edge %0d, budget 7", latency,
                       pk_cpl_edge[s]));
      end
    end
    if (pk_p2_follow[s] && last_fwd_ready_low < pk_cpl_edge[s] - 12) begin
      follow_pass2 = follow_pass2 + 1;
      if (latency > worst_pass2) begin
        worst_pass2 = latency;
      end
      if (latency > 7) begin
        fail($sformatf("pass-2 latency %0d cycles for the completion taken at edge %0d behind the head of its queue, budget 7",
                       latency, pk_cpl_edge[s]));
      end
    end
    pk_obs2[s] = 1'b1;
    pk_obs2_data[s] = data;
    pk_obs2_meta[s] = meta;
    pk_obs2_edge[s] = edge_number;
    pk_obs2_id[s] = 16'h0;
    pk_obs2_ttl[s] = 8'h0;
    pk_obs2_dscp[s] = 6'h0;
    q = pk_desc[s][239:235];
    if (meta[3:0] == REASON_NONE) begin
      if (!meta[6]) begin
        pk_obs2_id[s] = ip_id;
        ip_id = ip_id + 16'd1;
        choose_outer(s, data[447:440], data[503:498]);
      end else begin
        window_seen[pk_desc[s][244:235]] = window_update(pk_desc[s][194:131], window_seen[pk_desc[s][244:235]]);
      end
      if (pk_qpos[s] + 1 > oq_normal[q]) begin
        oq_normal[q] = pk_qpos[s] + 1;
      end
      if (beat_log_count < BEAT_LOG) begin
        beat_log_sa[beat_log_count] = pk_desc[s][244:235];
        beat_log_cpl[beat_log_count] = pk_cpl_edge[s];
        beat_log_fwd[beat_log_count] = edge_number;
        beat_log_count = beat_log_count + 1;
      end
    end
    if (fair_on) begin
      fairness_step(q);
    end
    bank_step(q);
    if (pk_p2_state[s] == 2'd1) begin
      compare_pass2(number);
    end
    queue_dirty[q] = 1'b1;
  endfunction

  // CORE RESET IN THE MODEL
  // Packets that showed no output by now were lost with the pipelines
  function automatic void mark_vanished();
    int s;
    for (int unsigned number = processed1; number < sent; number++) begin
      s = slot(number);
      if (pk_out[s] == OUT_NONE) begin
        pk_out[s] = OUT_VANISHED;
      end
    end
  endfunction

  function automatic void core_reset_model();
    /*verilator unroll_disable*/
    for (int q = 0; q < 32; q++) begin
      /*verilator unroll_disable*/
      for (int unsigned position = oq_head[q]; position != oq_tail[q]; position++) begin
        pk_live[slot(oq_packet[q*256 + (position % 256)])] = 1'b0;
      end
      oq_head[q] = oq_tail[q];
      oq_proc[q] = oq_tail[q];
      oq_normal[q] = oq_tail[q];
    end
    pa_count = 0;
    cw_count = 0;
    p2w_open = 1'b0;
    outer_pending = 1'b0;
    race_count = 0;
    beat_log_count = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 128; i++) begin
      tag_busy[i] = 1'b0;
    end
    tags_busy = 0;
    p2_pending = 0;
    p2_candidate = -1;
    for (int b = 0; b < 4; b++) begin
      outbound_open_bank[b] = 0;
      inbound_open_bank[b] = 0;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < SAS; i++) begin
      window_seen[i] = '0;
    end
    if (epoch_known) begin
      epoch = ~epoch;
    end
    era = era + 1;
    core_reset();
    core_state = CORE_RESET;
    flush_seen = 1'b0;
    cpl_ready_seen = 1'b0;
    checks_on = 1'b1;
  endfunction

  // RESET RULES
  function automatic void track_core_reset();
    if (rst_core_n === 1'b0 && !core_low) begin
      core_low = 1'b1;
      core_fall_edge = edge_number;
      model_reset_edge = edge_number + 2;
      set_ready(1'b0);
    end else if (rst_core_n === 1'b1 && core_low) begin
      core_low = 1'b0;
      core_release_edge = scan_mode ? edge_number - 1 : edge_number + 3;
      phase_origin = core_release_edge + 1;
    end
  endfunction

  function automatic void check_core_rules();
    logic in_reset;
    if (core_state == CORE_RESET && !core_low && edge_number > core_release_edge) begin
      core_state = CORE_SWEEP;
    end
    if (core_state == CORE_SWEEP && cpl_ready === 1'b1) begin
      if (edge_number <= core_release_edge + 256) begin
        fail($sformatf("cpl_ready rose %0d cycles after the core reset, before the 256-row sweep could end",
                       edge_number - core_release_edge));
      end
      core_state = CORE_FLUSH;
    end
    in_reset = core_low || edge_number <= core_release_edge || core_state == CORE_RESET;
    if (scan_mode && core_low && (rx_ready !== 1'b0 || cpl_ready !== 1'b0)) begin
      fail("a core ready output is high in test mode with the core reset input low");
    end
    if (edge_number >= core_fall_edge + 2 && (in_reset || core_state == CORE_SWEEP || core_state == CORE_FLUSH)) begin
      if (rx_ready !== 1'b0) begin
        fail("rx_ready is not low while the core recovers from a reset");
      end
      if ((in_reset || core_state == CORE_SWEEP) && cpl_ready !== 1'b0) begin
        fail("cpl_ready is not low during the core reset or the sweep");
      end
    end
    if (edge_number >= core_fall_edge + 3 && in_reset) begin
      if (desc_valid !== 1'b0) begin
        fail("desc_valid is not low while the core is in reset");
      end
      if (fwd_valid !== 1'b0) begin
        fail("fwd_valid is not low while the core is in reset");
      end
    end
    if (core_state == CORE_RUN) begin
      if (rx_ready === 1'b1) begin
        rx_ready_seen = 1'b1;
        if (!edge_even(edge_number)) begin
          fail("rx_ready high in a cycle that ends on an odd edge");
        end
      end
      if (!rx_ready_seen && edge_number == flush_cpl_edge + 24 && !p1_busy()) begin
        fail("rx_ready did not rise after the flush completion");
      end
    end
    if (core_state != CORE_RUN && core_state != CORE_RESET && edge_number == core_release_edge + 400
        && !cipher_hold_flush) begin
      fail("the core did not finish its sweep and flush within 400 cycles of the reset");
    end
  endfunction

  function automatic void check_stability(input logic in_reset);
    if (!in_reset && prev_desc_valid && !prev_desc_ready) begin
      if (desc_valid !== 1'b1 || desc_data !== prev_desc_data) begin
        fail("desc_valid or desc_data changed before the transfer");
      end
    end
    if (!in_reset && prev_fwd_valid && !prev_fwd_ready) begin
      if (fwd_valid !== 1'b1 || fwd_data !== prev_fwd_data || fwd_meta !== prev_fwd_meta) begin
        fail("fwd_valid or the beat changed before the transfer");
      end
    end
  endfunction

  // MONITOR
  task automatic monitor_edge();
    logic rx_fire;
    logic desc_fire;
    logic cpl_fire;
    logic fwd_fire;
    logic in_reset;
    rx_fire = rx_valid && rx_ready === 1'b1;
    desc_fire = desc_valid === 1'b1 && desc_ready;
    cpl_fire = cpl_valid && cpl_ready === 1'b1;
    fwd_fire = fwd_valid === 1'b1 && fwd_ready;
    track_core_reset();
    in_reset = core_low || edge_number <= core_release_edge || edge_number >= core_fall_edge + 1
               && edge_number <= core_fall_edge + 3;
    if (checks_on) begin
      check_core_rules();
      if (core_state != CORE_RUN || core_low) begin
        last_not_running = edge_number;
      end
      if (!desc_ready) begin
        last_desc_ready_low = edge_number;
      end
      if (!fwd_ready) begin
        last_fwd_ready_low = edge_number;
      end
      if (p2_busy()) begin
        last_p2_busy = edge_number;
      end
      // A tag stays in use until its completion leaves the completion buffer
      if (tags_busy + p2_pending + int'(sent - processed1) >= 120) begin
        last_tags_high = edge_number;
      end
      for (int b = 0; b < 4; b++) begin
        if (outbound_open_bank[b] > 0) begin
          last_outbound_bank[b] = edge_number;
        end
        if (inbound_open_bank[b] > 0 || p2_busy()) begin
          last_inbound_bank[b] = edge_number;
        end
      end
      if (rx_fire) begin
        accept_packet();
      end
      if (desc_fire) begin
        observe_descriptor();
      end
      if (cpl_fire) begin
        observe_completion();
      end
      if (fwd_fire) begin
        observe_forward();
      end
      // After the outputs, so that a frame held at a descriptor's own edge is not counted for it
      if (core_state == CORE_RUN && edge_even(edge_number) && rx_ready !== 1'b1) begin
        classify_held_frame();
      end
      check_stability(in_reset);
    end
    if (edge_number == model_reset_edge) begin
      mark_vanished();
    end
    if (checks_on || edge_number == model_reset_edge) begin
      process_pass1();
    end
    if (edge_number == model_reset_edge) begin
      core_reset_model();
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < EVENTS; i++) begin
      event_history[(edge_number % 8)*EVENTS + i] = event_total[i];
    end
    if (edge_number >= edge_limit) begin
      fail("watchdog: the run did not end in time");
      finish_run();
    end
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end

    // SOURCE
    if (rx_fire || !rx_valid) begin
      if (checks_on && source_on && sent < pushed && !chance(rx_gap_percent)) begin
        rx_valid <= 1'b1;
        rx_data <= pk_data[slot(sent)];
        rx_meta <= pk_meta[slot(sent)];
      end else begin
        rx_valid <= 1'b0;
      end
    end

    // CIPHER
    if (checks_on) begin
      case (desc_mode)
        READY_HIGH: desc_ready <= 1'b1;
        READY_RANDOM: desc_ready <= chance(desc_percent);
        default: desc_ready <= 1'b0;
      endcase
    end
    if (cipher_tokens < 4 && edge_number % 2 == 0) begin
      cipher_tokens = cipher_tokens + 1;
    end
    if (ci_current < 0) begin
      if (checks_on && !chance(cipher_gap_percent) && (cipher_order != ORDER_REGULAR || cipher_tokens > 0)) begin
        ci_current = cipher_pick();
      end
      if (ci_current >= 0) begin
        if (cipher_order == ORDER_REGULAR) begin
          cipher_tokens = cipher_tokens - 1;
        end
        if (ci_kind[ci_current] == ENTRY_FLUSH && cipher_hold_flush) begin
          flush_passes = flush_passes - 1;
        end
        cpl_valid <= 1'b1;
        cpl_data <= ci_cpl[ci_current];
      end else begin
        cpl_valid <= 1'b0;
      end
    end

    // SINK
    if (checks_on) begin
      case (fwd_mode)
        READY_HIGH: fwd_ready <= 1'b1;
        READY_RANDOM: fwd_ready <= chance(fwd_percent);
        default: fwd_ready <= 1'b0;
      endcase
    end

    prev_desc_valid = desc_valid === 1'b1;
    prev_desc_ready = desc_ready;
    prev_desc_data = desc_data;
    prev_fwd_valid = fwd_valid === 1'b1;
    prev_fwd_ready = fwd_ready;
    prev_fwd_data = fwd_data;
    prev_fwd_meta = fwd_meta;
  endtask

  always @(posedge clk) begin
    monitor_edge();
  end

  // S1 READY OUTPUTS CHANGE ONLY AT CLOCK EDGES
  // In test mode the resets reach the logic straight from their ports, so the rule does not hold
  always @(rx_ready or cpl_ready) begin
    if (checks_on && !scan_mode && $realtime != clk_rise_time) begin
      fail("a core ready output changed between clock edges");
    end
  end

  always @(axi_awready or axi_wready or axi_arready) begin
    if (axi_checks_on && !scan_mode && $realtime != clk_rise_time) begin
      fail("an AXI4-Lite ready output changed between clock edges");
    end
  end

  // AXI4-LITE MONITOR

  always @(posedge aclk) begin
    axi_edge = axi_edge + 1;
    if (rst_axi_n === 1'b0 && !axi_low) begin
      axi_low = 1'b1;
      axi_fall_edge = axi_edge;
    end else if (rst_axi_n === 1'b1 && axi_low) begin
      axi_low = 1'b0;
      axi_release_edge = scan_mode ? axi_edge - 1 : axi_edge + 3;
    end
    if (axi_low && axi_edge == axi_fall_edge + 2) begin
      axi_checks_on = 1'b1;
      seen_addresses = 0;
      seen_data = 0;
      seen_reads = 0;
    end
    if (axi_checks_on) begin
      if ((axi_edge >= axi_fall_edge + 2 || scan_mode) && (axi_low || axi_edge <= axi_release_edge)) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
          fail("an AXI4-Lite ready output is high while the AXI4-Lite side is in reset");
        end
      end
      if (axi_edge >= axi_fall_edge + 3 && (axi_low || axi_edge <= axi_release_edge)) begin
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
          fail("an AXI4-Lite response is valid while the AXI4-Lite side is in reset");
        end
      end
      if (!(axi_low || axi_edge <= axi_release_edge)) begin
        if (axi_bvalid === 1'b1 && (seen_addresses == 0 || seen_data == 0)) begin
          fail("write response with no write outstanding");
        end
        if (axi_rvalid === 1'b1 && seen_reads == 0) begin
          fail("read response with no read outstanding");
        end
        if (prev_bvalid && !prev_bready && (axi_bvalid !== 1'b1 || axi_bresp !== prev_bresp)) begin
          fail("write response changed before its transfer");
        end
        if (prev_rvalid && !prev_rready && (axi_rvalid !== 1'b1 || axi_rdata !== prev_rdata
                                            || axi_rresp !== prev_rresp)) begin
          fail("read response changed before its transfer");
        end
      end
    end
    if (trace) begin
      $display("axi edge %0d: aw %b%b w %b%b b %b%b %0d ar %b%b r %b%b %0d", edge_number, axi_awvalid, axi_awready,
               axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_rvalid,
               axi_rready, axi_rresp);
    end
    if (axi_awvalid && axi_awready === 1'b1) begin
      seen_addresses = seen_addresses + 1;
    end
    if (axi_wvalid && axi_wready === 1'b1) begin
      seen_data = seen_data + 1;
    end
    if (axi_arvalid && axi_arready === 1'b1) begin
      seen_reads = seen_reads + 1;
    end
    if (axi_bvalid === 1'b1 && axi_bready) begin
      seen_addresses = seen_addresses - 1;
      seen_data = seen_data - 1;
    end
    if (axi_rvalid === 1'b1 && axi_rready) begin
      seen_reads = seen_reads - 1;
    end
    prev_bvalid = axi_bvalid === 1'b1;
    prev_bready = axi_bready;
    prev_bresp = axi_bresp;
    prev_rvalid = axi_rvalid === 1'b1;
    prev_rready = axi_rready;
    prev_rdata = axi_rdata;
    prev_rresp = axi_rresp;
  end

  // AXI4-LITE MASTER
  // A state machine on aclk, so it samples the slave before the edge as the design does

  function automatic void snapshot_totals();
    /*verilator unroll_disable*/
    for (int i = 0; i < EVENTS; i++) begin
      axi_issue_totals[i] = event_history[((edge_number - 4) % 8)*EVENTS + i];
    end
  endfunction

  function automatic void access_ended();
    axi_resp_edge = edge_number;
    pending_close_open(sent, edge_number);
    if (p1_access_active) begin
      p1_access_active = 1'b0;
      p1_busy_until = edge_number + 2;
    end
    if (p2_access_active) begin
      p2_access_active = 1'b0;
      p2_busy_until = edge_number + 2;
    end
  endfunction

  function automatic void access_issued();
    axi_issue_edge = edge_number;
    snapshot_totals();
  endfunction

  function automatic logic table_hook();
    return hook_armed && !axi_is_read && axi_req_address == ADDR_TABLE_CMD;
  endfunction

  task automatic axi_finish(input logic completed);
    axi_completed = completed;
    axi_finished = 1'b1;
    axi_state = AXI_IDLE;
    if (!completed) begin
      axi_side_pending = 1'b0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
      if (table_hook() && !(axi_address_done && axi_data_done)) begin
        p1_access_active = 1'b0;
        p2_access_active = 1'b0;
      end
    end
  endtask

  task automatic axi_engine();
    if (axi_state != AXI_IDLE) begin
      axi_wait = axi_wait + 1;
    end
    if (axi_state != AXI_IDLE && axi_abort) begin
      axi_finish(1'b0);
      return;
    end
    if (axi_state != AXI_IDLE && axi_wait > 4000) begin
      fail($sformatf("AXI4-Lite access to %h got no answer", axi_req_address));
      axi_finish(1'b0);
      return;
    end
    case (axi_state)
      AXI_IDLE: begin
        if (axi_start) begin
          axi_start = 1'b0;
          axi_wait = 0;
          axi_address_done = 1'b0;
          axi_data_done = 1'b0;
          axi_response_delay = random_range(0, 2);
          if (axi_is_read) begin
            axi_araddr <= axi_req_address;
            axi_arvalid <= 1'b1;
            axi_state = AXI_READ;
          end else begin
            axi_address_delay = 0;
            axi_data_delay = 0;
            case (random_range(0, 3))
              1: axi_data_delay = random_range(1, 3);
              2: axi_address_delay = random_range(1, 3);
              default: ;
            endcase
            if (axi_overlap) begin
              axi_address_delay = axi_side_delay < 0 ? -axi_side_delay : 0;
              axi_data_delay = axi_address_delay;
              axi_side_wait = 0;
              axi_side_issued = axi_side_delay <= 0;
              axi_araddr <= axi_side_address;
              axi_arvalid <= axi_side_issued;
              axi_rready <= 1'b1;
              axi_side_pending = 1'b1;
            end
            axi_awaddr <= axi_req_address;
            axi_wdata <= axi_req_data;
            axi_wstrb <= axi_req_strobes;
            axi_awvalid <= axi_address_delay == 0;
            axi_wvalid <= axi_data_delay == 0;
            if (table_hook()) begin
              if (hook_table == TABLE_CONTEXT || hook_table == TABLE_SEQ_OUT) begin
                p1_access_active = 1'b1;
                p1_bubbles = 0;
                p1_bubbles_allowed = (hook_table == TABLE_CONTEXT && hook_write) ? 2 : 1;
              end
              if (hook_table == TABLE_SEQ_IN || hook_table == TABLE_COUNTER) begin
                p2_access_active = 1'b1;
              end
            end
            axi_state = AXI_WRITE;
          end
        end
      end
      AXI_WRITE: begin
        if (axi_awvalid && axi_awready === 1'b1) begin
          axi_address_done = 1'b1;
          axi_awvalid <= 1'b0;
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          axi_data_done = 1'b1;
          axi_wvalid <= 1'b0;
        end
        if (!axi_address_done && axi_wait == axi_address_delay) begin
          axi_awvalid <= 1'b1;
        end
        if (!axi_data_done && axi_wait == axi_data_delay) begin
          axi_wvalid <= 1'b1;
        end
        if (axi_address_done && axi_data_done) begin
          access_issued();
          if (table_hook() && hook_table <= TABLE_SEQ_OUT) begin
            hook_id = pending_issue(hook_table, hook_index, hook_way, hook_write, hook_word, sent);
          end
          if (table_hook() && hook_table == TABLE_SEQ_IN && hook_write && hook_racing) begin
            p2w_start(10'(hook_index), hook_word);
          end
          axi_wait = 0;
          if (axi_response_delay == 0) begin
            axi_bready <= 1'b1;
          end
          axi_state = AXI_WRITE_RESP;
        end
      end
      AXI_WRITE_RESP: begin
        if (axi_bready && axi_bvalid === 1'b1) begin
          axi_result_resp = axi_bresp;
          axi_bready <= 1'b0;
          if (table_hook() && hook_table <= TABLE_SEQ_OUT) begin
            pending_response(hook_id, axi_bresp == RESP_OKAY, sent, edge_number);
          end
          if (table_hook() && hook_table == TABLE_SEQ_IN && hook_write && hook_racing) begin
            p2w_answer(axi_bresp == RESP_OKAY);
          end
          access_ended();
          if (!(axi_overlap && axi_side_pending)) begin
            axi_finish(1'b1);
          end else begin
            axi_state = AXI_READ_RESP;
          end
        end else if (axi_wait == axi_response_delay) begin
          axi_bready <= 1'b1;
        end
      end
      AXI_READ: begin
        if (axi_arvalid && axi_arready === 1'b1) begin
          axi_arvalid <= 1'b0;
          access_issued();
          axi_wait = 0;
          if (axi_response_delay == 0) begin
            axi_rready <= 1'b1;
          end
          axi_state = AXI_READ_RESP;
        end
      end
      default: begin
        if (axi_overlap) begin
          if (!axi_side_pending) begin
            axi_finish(1'b1);
          end
        end else if (axi_rready && axi_rvalid === 1'b1) begin
          axi_result_data = axi_rdata;
          axi_result_resp = axi_rresp;
          axi_rready <= 1'b0;
          access_ended();
          axi_finish(1'b1);
        end else if (axi_wait == axi_response_delay) begin
          axi_rready <= 1'b1;
        end
      end
    endcase

    // READ BESIDE A WRITE
    if (axi_overlap && axi_side_pending && axi_state != AXI_IDLE) begin
      axi_side_wait = axi_side_wait + 1;
      if (!axi_side_issued && axi_side_wait >= axi_side_delay) begin
        axi_side_issued = 1'b1;
        axi_arvalid <= 1'b1;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        axi_arvalid <= 1'b0;
      end
      if (axi_rready && axi_rvalid === 1'b1) begin
        axi_side_pending = 1'b0;
        axi_side_edge = edge_number;
        axi_side_data = axi_rdata;
        axi_side_resp = axi_rresp;
        axi_rready <= 1'b0;
      end
    end
  endtask

  always @(posedge aclk) begin
    axi_engine();
  end

  task automatic axi_request(input logic is_read, input logic overlap, input logic [11:0] address,
                             input logic [31:0] data, input logic [3:0] strobes);
    while (axi_abort) begin
      @(posedge aclk);
    end
    axi_is_read = is_read;
    axi_overlap = overlap;
    axi_req_address = address;
    axi_req_data = data;
    axi_req_strobes = strobes;
    axi_finished = 1'b0;
    axi_start = 1'b1;
    wait (axi_finished);
  endtask

  task automatic axi_write_now(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               output logic [1:0] resp, output logic done);
    axi_request(1'b0, 1'b0, address, data, strobes);
    resp = axi_completed ? axi_result_resp : 2'b11;
    done = axi_completed;
  endtask

  task automatic axi_read_now(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                              output logic done);
    axi_request(1'b1, 1'b0, address, '0, 4'h0);
    data = axi_result_data;
    resp = axi_completed ? axi_result_resp : 2'b11;
    done = axi_completed;
  endtask

  // A table command with a STATUS read issued beside it. Either may go first, but the read must never
  // see the table access in progress.
  task automatic do_overlap(input logic [31:0] command);
    axi_side_address = ADDR_STATUS;
    axi_side_delay = 0;
    axi_request(1'b0, 1'b1, ADDR_TABLE_CMD, command, 4'hF);
    if (!axi_completed || axi_side_pending) begin
      fail("a read issued beside a table command never completed");
    end else if (axi_side_data != 32'h1) begin
      fail($sformatf("STATUS read %h beside a table command", axi_side_data));
    end else if (axi_result_resp != RESP_OKAY) begin
      fail("table read command answered SLVERR with a read waiting beside it");
    end
  endtask

  // A write and a read presented together or a few cycles apart. Either may go first, so the read
  // returns the register as it was before the write or after it.
  task automatic do_pair(input logic [11:0] write_address, input logic [31:0] data, input logic [3:0] strobes,
                         input logic [11:0] read_address, input int delay);
    logic [32:0] old_value;
    logic [32:0] new_value;
    logic [1:0] expected;
    int ready;
    old_value = register_read(read_address, ready_now);
    axi_side_address = read_address;
    axi_side_delay = delay;
    axi_request(1'b0, 1'b1, write_address, data, strobes);
    axi_side_address = ADDR_STATUS;
    axi_side_delay = 0;
    if (!axi_completed) begin
      return;
    end
    if (axi_side_pending) begin
      fail($sformatf("a read of %h issued beside a write of %h never completed", read_address, write_address));
      return;
    end
    ready = readiness(axi_issue_edge, axi_resp_edge);
    expected = register_resp(write_address, 1'b1, ready == 1, data, strobes);
    if (!response_ok(axi_result_resp, expected, ready, write_address)) begin
      fail($sformatf("write of %h to %h beside a read answered %0d, expected %0d", data, write_address,
                     axi_result_resp, expected));
    end
    if (axi_result_resp == RESP_OKAY) begin
      register_write(write_address, data, strobes);
    end
    new_value = register_read(read_address, ready_now);
    expected = register_resp(read_address, 1'b0, ready == 1, '0, 4'h0);
    if (!response_ok(axi_side_resp, expected, ready, read_address)) begin
      fail($sformatf("read of %h beside a write answered %0d, expected %0d", read_address, axi_side_resp, expected));
    end else if (axi_side_resp == RESP_OKAY && old_value[32] && new_value[32] && axi_side_data != old_value[31:0]
                 && axi_side_data != new_value[31:0]) begin
      fail($sformatf("read of %h beside a write of %h to %h gave %h, neither %h nor %h", read_address, data,
                     write_address, axi_side_data, old_value[31:0], new_value[31:0]));
    end
  endtask

  // REGISTER ACCESS WITH CHECKS
  function automatic logic response_ok(input logic [1:0] resp, input logic [1:0] expected, input int ready,
                                       input logic [11:0] address);
    if (ready == 2 && address_mapped(address)) begin
      return resp == RESP_OKAY || resp == RESP_SLVERR;
    end
    return resp == expected;
  endfunction

  task automatic do_reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [1:0] resp;
    logic [1:0] expected;
    logic done;
    int ready;
    logic outer_write;
    int index;
    outer_write = address == ADDR_OUTER && strobes != 4'b0;
    if (outer_write) begin
      outer_old_ttl = outer_ttl;
      outer_old_dscp = outer_dscp;
      outer_new_ttl = apply_strobes({18'b0, outer_dscp, outer_ttl}, data, strobes) & 32'hFF;
      outer_new_dscp = (apply_strobes({18'b0, outer_dscp, outer_ttl}, data, strobes) >> 8) & 32'h3F;
      outer_pending = 1'b1;
      outer_switched = 1'b0;
      outer_resp = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    axi_write_now(address, data, strobes, resp, done);
    if (!done) begin
      if (outer_write) begin
        outer_resp = edge_number;
      end
      return;
    end
    ready = readiness(axi_issue_edge, axi_resp_edge);
    expected = register_resp(address, 1'b1, ready == 1, data, strobes);
    if (!response_ok(resp, expected, ready, address)) begin
      fail($sformatf("write of %h to %h answered %0d, expected %0d", data, address, resp, expected));
      return;
    end
    if (outer_write && resp != RESP_OKAY) begin
      if (outer_switched) begin
        fail("OUTER write answered SLVERR but beats carried its value");
      end
      outer_new_ttl = outer_old_ttl;
      outer_new_dscp = outer_old_dscp;
    end
    if (resp != RESP_OKAY || strobes == 4'b0) begin
      return;
    end
    if (outer_write) begin
      register_write(address, data, strobes);
      outer_resp = axi_resp_edge;
    end else if (address >= ADDR_RX_PACKETS && address <= ADDR_REASON + 12'h20) begin
      index = event_index(address);
      clear_event(index, axi_issue_totals[index], event_total[index]);
    end else begin
      register_write(address, data, strobes);
    end
  endtask

  task automatic do_reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    logic [1:0] expected;
    logic done;
    logic [32:0] model_value;
    int ready;
    int index;
    axi_read_now(address, data, resp, done);
    if (!done) begin
      return;
    end
    ready = readiness(axi_issue_edge, axi_resp_edge);
    expected = register_resp(address, 1'b0, ready == 1, '0, 4'h0);
    if (!response_ok(resp, expected, ready, address)) begin
      fail($sformatf("read of %h answered %0d, expected %0d", address, resp, expected));
      return;
    end
    if (resp != RESP_OKAY) begin
      return;
    end
    if (address >= ADDR_RX_PACKETS && address <= ADDR_REASON + 12'h20 && address[1:0] == 2'b00) begin
      index = event_index(address);
      if (!event_read_ok(index, data, axi_issue_totals[index], event_total[index])) begin
        fail($sformatf("counter at %h read %0d, expected %0d", address, data,
                       event_total[index] - event_base_low[index]));
      end
      if (axi_issue_totals[index] == event_total[index]) begin
        event_read_settle(index, data);
      end
      return;
    end
    if (address == ADDR_STATUS && ready == 2) begin
      if (data[31:1] != 31'b0) begin
        fail($sformatf("STATUS read %h", data));
      end
      return;
    end
    model_value = register_read(address, ready == 1);
    if (model_value[32] && data != model_value[31:0]) begin
      fail($sformatf("read of %h gave %h, expected %h", address, data, model_value[31:0]));
    end
  endtask

  // TABLE ACCESS
  // A read of a pass-2 word is checked at once, so the tests make it while its SA is quiet
  // unless it is logged as racing traffic.
  task automatic do_table_stage(input logic [127:0] word);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      do_reg_write(ADDR_TABLE_DATA + 12'(4*i), word[32*i +: 32], 4'hF);
    end
  endtask

  task automatic do_table_issue(input int table_number, input int index, input int way, input logic write,
                             input logic racing, input logic [3:0] strobes, output logic [127:0] read_word,
                             output logic [1:0] resp);
    logic [31:0] command;
    logic [31:0] data;
    logic done;
    int ready;
    int id;
    int start_era;
    logic [1:0] expected;
    logic [127:0] word;
    read_word = '0;
    word = staged_word();
    command = {13'b0, 3'(way), write, 3'(table_number), 2'b00, 10'(index)};
    hook_armed = 1'b1;
    hook_table = table_number;
    hook_index = index;
    hook_way = way;
    hook_write = write;
    hook_word = word;
    hook_racing = racing;
    hook_id = -1;
    start_era = era;
    axi_write_now(ADDR_TABLE_CMD, command, strobes, resp, done);
    hook_armed = 1'b0;
    id = hook_id;
    if (!done) begin
      return;
    end
    command_issue_edge = axi_issue_edge;
    command_resp_edge = axi_resp_edge;
    ready = readiness(axi_issue_edge, axi_resp_edge);
    expected = register_resp(ADDR_TABLE_CMD, 1'b1, ready == 1, command, strobes);
    if (!response_ok(resp, expected, ready, ADDR_TABLE_CMD)) begin
      fail($sformatf("table command %h answered %0d, expected %0d", command, resp, expected));
    end
    if (resp != RESP_OKAY || era != start_era) begin
      return;
    end
    if (write && table_number >= TABLE_SEQ_IN) begin
      if (racing && table_number == TABLE_COUNTER) begin
        race_log(index, 1'b1, word[63:0]);
      end else if (racing && table_number == TABLE_SEQ_IN) begin
        // placed among the pops by p2w_place
      end else begin
        table_write(table_number, index, way, word);
        if (table_number == TABLE_SEQ_IN) begin
          window_seen[index] = word;
        end
      end
    end
    if (write) begin
      return;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      if (table_number != TABLE_COUNTER || i < 2) begin
        axi_read_now(ADDR_TABLE_DATA + 12'(4*i), data, resp, done);
        if (!done || resp != RESP_OKAY) begin
          fail("TABLE_DATA could not be read after a table read");
        end
        read_word[32*i +: 32] = data;
      end
    end
    resp = RESP_OKAY;
    if (table_number <= TABLE_SEQ_OUT) begin
      id = pending_find(id);
      if (id >= 0) begin
        pa_read_word[id] = read_word;
        pa_read_known[id] = 1'b1;
      end
    end else if (racing && table_number == TABLE_COUNTER) begin
      race_log(index, 1'b0, read_word[63:0]);
    end else if (read_word != table_word(table_number, index, way)) begin
      fail($sformatf("table %0d index %0d read %h, model has %h", table_number, index, read_word,
                     table_word(table_number, index, way)));
    end
    table_read_result(table_number, read_word);
  endtask

  // SOFTWARE PROCESS
  // One process performs every AXI4-Lite access, and the tests post requests to it, so the
  // access code is elaborated once rather than at every call.

  initial begin
    sw_busy = 1'b0;
    sw_request = 1'b0;
    sw_done = 1'b0;
    sw_op = OP_READ;
    sw_address = '0;
    sw_read_address = '0;
    sw_delay = 0;
    sw_data = '0;
    sw_strobes = '0;
    sw_table = 0;
    sw_index = 0;
    sw_way = 0;
    sw_write = 1'b0;
    sw_stage = 1'b0;
    sw_racing = 1'b0;
    sw_word = '0;
    sw_read_data = '0;
    sw_read_word = '0;
    sw_resp = '0;
    sw_completed = 1'b0;
    forever begin
      wait (sw_request);
      sw_request = 1'b0;
      case (sw_op)
        OP_WRITE: do_reg_write(sw_address, sw_data, sw_strobes);
        OP_READ: do_reg_read(sw_address, sw_read_data);
        OP_TABLE: begin
          if (sw_stage) begin
            do_table_stage(sw_word);
          end
          do_table_issue(sw_table, sw_index, sw_way, sw_write, sw_racing, sw_strobes, sw_read_word, sw_resp);
        end
        OP_RAW_WRITE: axi_write_now(sw_address, sw_data, sw_strobes, sw_resp, sw_completed);
        OP_OVERLAP: do_overlap(sw_data);
        OP_PAIR: do_pair(sw_address, sw_data, sw_strobes, sw_read_address, sw_delay);
        default: axi_read_now(sw_address, sw_read_data, sw_resp, sw_completed);
      endcase
      sw_done = 1'b1;
    end
  end

  task automatic sw_lock();
    while (sw_busy) begin
      @(posedge clk);
    end
    sw_busy = 1'b1;
  endtask

  task automatic sw_run();
    sw_done = 1'b0;
    sw_request = 1'b1;
    wait (sw_done);
    sw_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    sw_lock();
    sw_op = OP_WRITE;
    sw_address = address;
    sw_data = data;
    sw_strobes = strobes;
    sw_run();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    sw_lock();
    sw_op = OP_READ;
    sw_address = address;
    sw_run();
    data = sw_read_data;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected) begin
      fail($sformatf("read of %h gave %h, the test expected %h", address, data, expected));
    end
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               output logic [1:0] resp, output logic done);
    sw_lock();
    sw_op = OP_RAW_WRITE;
    sw_address = address;
    sw_data = data;
    sw_strobes = strobes;
    sw_run();
    resp = sw_resp;
    done = sw_completed;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                              output logic done);
    sw_lock();
    sw_op = OP_RAW_READ;
    sw_address = address;
    sw_run();
    data = sw_read_data;
    resp = sw_resp;
    done = sw_completed;
  endtask

  task automatic pair_access(input logic [11:0] write_address, input logic [31:0] data, input logic [3:0] strobes,
                             input logic [11:0] read_address, input int delay);
    sw_lock();
    sw_op = OP_PAIR;
    sw_address = write_address;
    sw_data = data;
    sw_strobes = strobes;
    sw_read_address = read_address;
    sw_delay = delay;
    sw_run();
  endtask

  task automatic overlap_read_during_write(input logic [31:0] command);
    sw_lock();
    sw_op = OP_OVERLAP;
    sw_data = command;
    sw_run();
  endtask

  task automatic table_request(input int table_number, input int index, input int way, input logic write,
                               input logic stage, input logic [127:0] word, input logic racing,
                               input logic [3:0] strobes, output logic [127:0] read_word, output logic [1:0] resp);
    sw_lock();
    sw_op = OP_TABLE;
    sw_table = table_number;
    sw_index = index;
    sw_way = way;
    sw_write = write;
    sw_stage = stage;
    sw_word = word;
    sw_racing = racing;
    sw_strobes = strobes;
    sw_run();
    read_word = sw_read_word;
    resp = sw_resp;
  endtask

  task automatic table_stage(input logic [127:0] word);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_TABLE_DATA + 12'(4*i), word[32*i +: 32], 4'hF);
    end
  endtask

  task automatic table_issue(input int table_number, input int index, input int way, input logic write,
                             input logic racing, input logic [3:0] strobes, output logic [127:0] read_word,
                             output logic [1:0] resp);
    table_request(table_number, index, way, write, 1'b0, '0, racing, strobes, read_word, resp);
  endtask

  task automatic table_command(input int table_number, input int index, input int way, input logic write,
                               input logic [127:0] word, input logic racing, output logic [127:0] read_word,
                               output logic [1:0] resp);
    table_request(table_number, index, way, write, write, word, racing, 4'hF, read_word, resp);
  endtask

  task automatic table_write_word(input int table_number, input int index, input int way, input logic [127:0] word);
    logic [127:0] unused;
    logic [1:0] resp;
    table_command(table_number, index, way, 1'b1, word, 1'b0, unused, resp);
  endtask

  task automatic table_read_word(input int table_number, input int index, input int way, output logic [127:0] word);
    logic [1:0] resp;
    table_command(table_number, index, way, 1'b0, '0, 1'b0, word, resp);
  endtask

  // COUNTER WORDS RACING TRAFFIC
  function automatic void race_log(input logic [9:0] sa, input logic write, input logic [63:0] value);
    if (race_count >= RACE_LOG) begin
      fail("bench: racing access log full");
      return;
    end
    race_sa[race_count] = sa;
    race_write[race_count] = write;
    race_value[race_count] = value;
    race_issue[race_count] = command_issue_edge;
    race_resp[race_count] = command_resp_edge;
    race_count = race_count + 1;
  endfunction

  function automatic void race_start(input logic [9:0] sa);
    race_base[sa] = packet_count[sa];
    beat_log_count = 0;
  endfunction

  function automatic int beats_between(input logic [9:0] sa, input logic by_fwd, input longint after_edge,
                                       input longint before_edge);
    int total;
    longint moment;
    total = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < beat_log_count; i++) begin
      moment = by_fwd ? beat_log_fwd[i] : beat_log_cpl[i];
      if (beat_log_sa[i] == sa && moment > after_edge && moment < before_edge) begin
        total = total + 1;
      end
    end
    return total;
  endfunction

  // A read sees the count at its pseudo-packet: every beat forwarded before the command and
  // none whose completion came after the response. A write is settled by a quiet read later.
  task automatic race_settle(input logic [9:0] sa);
    logic [127:0] word;
    logic [63:0] value;
    logic [63:0] low;
    logic [63:0] high;
    logic [1:0] resp;
    logic [63:0] written;
    longint written_issue;
    longint written_resp;
    logic have_write;
    have_write = 1'b0;
    written = '0;
    written_issue = 0;
    written_resp = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < race_count; i++) begin
      if (race_sa[i] == sa) begin
        if (race_write[i]) begin
          have_write = 1'b1;
          written = race_value[i];
          written_issue = race_issue[i];
          written_resp = race_resp[i];
        end else if (!have_write) begin
          low = race_base[sa] + beats_between(sa, 1'b1, -1, race_issue[i]);
          high = race_base[sa] + beats_between(sa, 1'b0, -1, race_resp[i]);
          value = race_value[i];
          if (value < low || value > high) begin
            fail($sformatf("counter of SA %0d read %0d under traffic, expected %0d to %0d", sa, value, low, high));
          end
        end
      end
    end
    table_command(TABLE_COUNTER, sa, 0, 1'b0, '0, 1'b1, word, resp);
    race_count = race_count - 1;
    value = word[63:0];
    if (have_write) begin
      low = written + beats_between(sa, 1'b0, written_resp, 64'h7FFF_FFFF_FFFF_FFFF);
      high = written + beats_between(sa, 1'b1, written_issue, 64'h7FFF_FFFF_FFFF_FFFF);
    end else begin
      low = race_base[sa] + beats_between(sa, 1'b1, -1, 64'h7FFF_FFFF_FFFF_FFFF);
      high = low;
    end
    if (value < low || value > high) begin
      fail($sformatf("counter of SA %0d is %0d after traffic, expected %0d to %0d", sa, value, low, high));
    end
    packet_count[sa] = value;
  endtask

  // WAITING
  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic quiet();
    return sent == pushed && !rx_valid && processed1 == sent && queued_total() == 0 && ci_count == 0
           && !cpl_valid && p2_pending == 0 && core_state == CORE_RUN && desc_valid !== 1'b1
           && fwd_valid !== 1'b1 && axi_state == AXI_IDLE && !sw_busy;
  endfunction

  task automatic drain();
    int calm;
    longint start;
    desc_mode = READY_HIGH;
    fwd_mode = READY_HIGH;
    cipher_hold_all = 1'b0;
    cipher_hold_flush = 1'b0;
    source_on = 1'b1;
    for (int i = 0; i < SAS; i++) begin
      sa_hold[i] = 1'b0;
    end
    calm = 0;
    start = edge_number;
    while (calm < 12) begin
      @(posedge clk);
      calm = quiet() ? calm + 1 : 0;
      if (edge_number - start > 30000) begin
        fail($sformatf("drain timed out: %0d pushed, %0d sent, %0d checked, %0d queued, %0d in cipher",
                       pushed, sent, processed1, queued_total(), ci_count));
        finish_run();
      end
    end
    cw_count = 0;
    outer_pending = 1'b0;
    for (int q = 0; q < 32; q++) begin
      oq_normal[q] = oq_tail[q];
    end
  endtask

  task automatic wait_ready();
    longint start;
    start = edge_number;
    while (!(core_state == CORE_RUN && !core_low && rx_ready_seen)) begin
      @(posedge clk);
      if (edge_number - start > 5000) begin
        fail("the core did not become ready after its reset");
        finish_run();
      end
    end
    wait_edges(4);
  endtask

  // RESETS
  task automatic pulse_core_reset(input int cycles, input real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * fraction);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int cycles, input real fraction);
    @(posedge aclk);
    #(period_ns * fraction);
    rst_axi_n = 1'b0;
    axi_abort = 1'b1;
    repeat (cycles) @(posedge aclk);
    #(period_ns * fraction);
    rst_axi_n = 1'b1;
    axi_abort = 1'b0;
  endtask

  task automatic pulse_both_resets(input int core_cycles, input int axi_cycles, input real fraction);
    fork
      pulse_core_reset(core_cycles, fraction);
      pulse_axi_reset(axi_cycles, fraction);
    join
  endtask

  // Both resets from the random power-up state, then the flush
  task automatic start_block(input int core_cycles, input int axi_cycles);
    wait_edges(3);
    pulse_both_resets(core_cycles, axi_cycles, 0.3);
    wait_ready();
  endtask

  // SOFTWARE
  function automatic logic [127:0] context_for(input logic [31:0] source, input logic [31:0] destination,
                                               input logic [31:0] spi, input logic valid, input logic inbound,
                                               input logic esn);
    return {source, destination, spi, checksum_constant(source, destination), valid, inbound, esn,
            2'(random32()), 11'b0};
  endfunction

  function automatic logic [127:0] policy_for(input logic [103:0] key, input logic [9:0] sa, input logic [1:0] action,
                                              input logic inbound, input logic valid);
    return {key, sa, action, inbound, valid, 10'b0};
  endfunction

  function automatic int free_way(input logic [103:0] key);
    logic [7:0] set;
    set = policy_set(key);
    /*verilator unroll_disable*/
    for (int way = 0; way < WAYS; way++) begin
      if (!policy_word[way*SETS + set][10]) begin
        return way;
      end
    end
    return -1;
  endfunction

  function automatic logic [103:0] new_key(input logic [7:0] protocol);
    logic [103:0] key;
    key = {protocol, random32(), random32(), random32()};
    while (free_way(key) < 0) begin
      key[31:0] = random32();
    end
    return key;
  endfunction

  task automatic write_policy(input logic [103:0] key, input logic [9:0] sa, input logic [1:0] action,
                              input logic inbound);
    int way;
    way = free_way(key);
    if (way < 0) begin
      fail("bench: no free policy way");
      return;
    end
    table_write_word(TABLE_POLICY, policy_set(key), way, policy_for(key, sa, action, inbound, 1'b1));
  endtask

  // An inbound SA is keyed by its outer addresses and SPI, an outbound one by an inner 5-tuple
  task automatic configure_sa(input logic [9:0] sa, input logic inbound, input logic esn, input logic [127:0] sa_sequence);
    logic [31:0] source;
    logic [31:0] destination;
    logic [31:0] spi;
    logic [103:0] key;
    source = random32();
    destination = random32();
    spi = {22'(random32()), sa};
    if (inbound) begin
      key = {8'd50, destination, source, spi};
      while (free_way(key) < 0) begin
        spi = {22'(random32()), sa};
        key = {8'd50, destination, source, spi};
      end
    end else begin
      key = new_key(chance(50) ? 8'd6 : 8'd17);
    end
    table_write_word(TABLE_CONTEXT, sa, 0, context_for(source, destination, spi, 1'b1, inbound, esn));
    if (sa_sequence != table_word(TABLE_SEQ_OUT, sa, 0)) begin
      table_write_word(inbound ? TABLE_SEQ_IN : TABLE_SEQ_OUT, sa, 0, sa_sequence);
    end
    write_policy(key, sa, 2'd0, inbound);
    sa_used[sa] = 1'b1;
    sa_inbound[sa] = inbound;
    sa_key[sa] = key;
    sa_next_seq[sa] = sa_sequence[127:64] + 64'd1;
  endtask

  // TRAFFIC
  function automatic int unsigned push_packet(input logic [511:0] beat, input logic [63:0] meta, input logic icv_good);
    int unsigned number;
    int s;
    number = pushed;
    s = slot(number);
    if (pk_live[s] && pk_number[s] != number) begin
      fail("bench: packet records overrun");
    end
    pk_number[s] = number;
    pk_live[s] = 1'b1;
    pk_data[s] = beat;
    pk_meta[s] = {24'(number), meta[39:0]};
    pk_icv[s] = icv_good;
    pk_out[s] = OUT_NONE;
    pk_obs2[s] = 1'b0;
    pk_cpl[s] = 1'b0;
    pk_p2_state[s] = 2'd0;
    pushed = pushed + 1;
    return number;
  endfunction

  function automatic logic [63:0] random_meta();
    return {24'b0, 16'(random_range(60, 1500)), 16'(random32()), 8'(random32())};
  endfunction

  function automatic logic [511:0] beat_with_key(input logic [103:0] key);
    logic [511:0] beat;
    beat = random_beat();
    beat[511:504] = 8'h45;
    beat[439:432] = key[103:96];
    beat[415:320] = key[95:0];
    return beat;
  endfunction

  function automatic int unsigned push_outbound(input logic [9:0] sa, input logic icv_good);
    return push_packet(beat_with_key(sa_key[sa]), random_meta(), icv_good);
  endfunction

  function automatic int unsigned push_inbound_number(input logic [9:0] sa, input logic [31:0] low, input logic icv_good);
    logic [511:0] beat;
    beat = beat_with_key(sa_key[sa]);
    beat[319:288] = low;
    return push_packet(beat, random_meta(), icv_good);
  endfunction

  function automatic int unsigned push_for_sa(input logic [9:0] sa);
    if (sa_inbound[sa]) begin
      sa_next_seq[sa] = sa_next_seq[sa] + 64'd1;
      return push_inbound_number(sa, sa_next_seq[sa][31:0] - 32'd1, 1'b1);
    end
    return push_outbound(sa, 1'b1);
  endfunction

  task automatic wait_sent(input int unsigned number);
    longint start;
    start = edge_number;
    while (sent <= number) begin
      @(posedge clk);
      if (edge_number - start > 20000) begin
        fail($sformatf("packet %0d was never accepted", number));
        finish_run();
      end
    end
  endtask

  task automatic wait_descriptors(input int unsigned number);
    longint start;
    start = edge_number;
    while (processed1 <= number || pk_out[slot(number)] == OUT_NONE) begin
      @(posedge clk);
      if (edge_number - start > 20000) begin
        fail($sformatf("packet %0d left pass 1 with no output", number));
        finish_run();
      end
    end
  endtask

  task automatic wait_output(input int unsigned number);
    longint start;
    int s;
    s = slot(number);
    start = edge_number;
    while (!(processed1 > number && (pk_out[s] != OUT_DESCRIPTOR || pk_obs2[s]))) begin
      @(posedge clk);
      if (edge_number - start > 20000) begin
        fail($sformatf("packet %0d never left the block", number));
        finish_run();
      end
    end
  endtask

  // Every counter register against the model, with the block quiet
  task automatic check_counters();
    logic [31:0] value;
    /*verilator unroll_disable*/
    for (int i = 0; i < EVENTS; i++) begin
      reg_read(ADDR_RX_PACKETS + 12'(4*i), value);
    end
  endtask

  `include "ipse_tb_tests.svh"

  // MAIN
  // Each test is its own process, so each is elaborated on its own
  initial begin
    wait_edges(1);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    if (test_name == "queues") begin
      test_queues();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    if (test_name == "reasons") begin
      test_reasons();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    if (test_name == "replay") begin
      test_replay();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    if (test_name == "axi_race") begin
      test_axi_race();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    if (test_name == "sa_rewrite") begin
      test_sa_rewrite();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    if (test_name == "reset") begin
      test_reset();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    if (test_name == "rst_min") begin
      test_rst_min();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    if (test_name == "bypass_mix") begin
      test_bypass_mix();
      finish_run();
    end
  end

  initial begin
    wait_edges(1);
    $display("test %s", test_name);
    if (test_name != "workload" && test_name != "latency" && test_name != "queues" && test_name != "reasons"
        && test_name != "replay" && test_name != "axi_race" && test_name != "sa_rewrite" && test_name != "reset"
        && test_name != "rst_min" && test_name != "backpressure" && test_name != "random"
        && test_name != "bypass_mix") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
