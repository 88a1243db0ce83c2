// Pass-1 SA stages P4 to P7: sequence forward, replay pre-check and descriptor issue.
module ipse_sa (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         slot_p1,
  output logic         p1_hold,

  // P3 REGISTER
  input  logic         p3_valid,
  input  logic         p3_pseudo,
  input  logic         p3_hit,
  input  logic [9:0]   p3_sa,
  input  logic [1:0]   p3_action,
  input  logic         p3_dir,
  input  logic         p3_header_ok,
  input  logic         p3_esp,
  input  logic [31:0]  p3_seq_low,
  input  logic [63:0]  p3_meta,
  input  logic [1:0]   p3_slot,

  // TABLE ACCESS
  input  logic [2:0]   tbl_table,
  input  logic         tbl_load,
  input  logic         tbl_write_next,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_done,
  output logic [127:0] tbl_rdata,

  // BANKS
  output logic         bank_req,
  output logic [9:0]   bank_sa,
  output logic         ctx_rd,
  output logic         seq_rd,
  output logic         ctx_wr,
  output logic [127:0] ctx_wdata,
  input  logic [127:0] ctx_rdata,
  input  logic [127:0] seq_rdata,
  input  logic [3:0][127:0] seq_bank_rdata,
  input  logic [127:0] seq_buffer_rdata,
  input  logic [4:0]   seq_pick,
  output logic         seq_wr,
  output logic [9:0]   seq_wr_sa,
  output logic [127:0] seq_wr_data,
  input  logic [3:0]   seq_buf_full,

  // SWEEP AND FLUSH
  input  logic         sweep_done,
  input  logic         flush_done,

  // TAGS
  input  logic         tag_avail,
  input  logic [6:0]   tag_next,
  input  logic         tag_epoch,
  output logic         tag_take,
  output logic [9:0]   tag_sa,
  output logic         tag_dir,
  output logic         tag_esn,
  output logic [1:0]   tag_gen,
  output logic         ctx_wr_mark,
  output logic [9:0]   ctx_wr_sa,

  // EXCEPTIONS
  output logic         exc_push,
  output logic [1:0]   exc_slot,
  output logic [63:0]  exc_meta,
  input  logic         exc_full_open,
  input  logic         exc_full_shut,
  input  logic         fwd_ready,

  // DESCRIPTORS
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [255:0] desc_data,

  output logic         ev_desc_sent
);

  // TABLE WRITE FLAG
  // A copy of the CSR's flag, loaded at the same edge, so that its many
  // loads here are not driven from the CSR in the north
  (* keep *)
  logic tbl_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_write <= 1'b0;
    end else if (tbl_load) begin
      tbl_write <= tbl_write_next;
    end
  end

  localparam logic [3:0] REASON_NONE            = 4'd0;
  localparam logic [3:0] REASON_BYPASS          = 4'd1;
  localparam logic [3:0] REASON_DISCARD         = 4'd2;
  localparam logic [3:0] REASON_POLICY_MISS     = 4'd3;
  localparam logic [3:0] REASON_SA_INVALID      = 4'd4;
  localparam logic [3:0] REASON_REPLAY_PRECHECK = 4'd5;
  localparam logic [3:0] REASON_HEADER          = 4'd9;

  localparam int DESC_WIDTH     = 157;               // descriptor bits [255:99]
  localparam int DESC_OPERATION = DESC_WIDTH - 9;    // descriptor bit 247

  // LOG-DEPTH ARITHMETIC
  // Synthesis maps + and > to ripple chains, which do not fit after a bank
  // read. The increments and compares below are written as prefix trees.

  // Bit i is set when value[i:0] is all ones
  function automatic logic [63:0] low_ones(input logic [63:0] value);
    logic [63:0] prefix;
    prefix = value;
    for (int span = 1; span < 64; span = 2 * span) begin
      prefix = prefix & ((prefix << span) | ((64'd1 << span) - 64'd1));
    end
    return prefix;
  endfunction

  function automatic logic [63:0] increment(input logic [63:0] value);
    logic [63:0] ones;
    ones = low_ones(value);
    return value ^ {ones[62:0], 1'b1};
  endfunction

  function automatic logic [63:0] decrement(input logic [63:0] value);
    logic [63:0] zeros;
    zeros = low_ones(~value);
    return value ^ {zeros[62:0], 1'b1};
  endfunction

  // Returns {a > b, a == b}
  function automatic logic [1:0] compare(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = a & ~b;
    equal   = ~(a ^ b);
    for (int width = 32; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        greater[i] = greater[2 * i + 1] | (equal[2 * i + 1] & greater[2 * i]);
        equal[i]   = equal[2 * i + 1] & equal[2 * i];
      end
    end
    return {greater[0], equal[0]};
  endfunction

  // PHASE
  // A local copy of slot_p1 keeps the bank requests off the block-wide net
  logic slot;
  logic even_go;
  logic odd_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b1;
    end else begin
      slot <= ~slot_p1;
    end
  end

  assign even_go = slot & ~p1_hold;
  assign odd_go  = ~slot & ~p1_hold;

  // FORWARD REGISTER
  logic        fwd_valid;
  logic [9:0]  fwd_sa;
  logic [63:0] fwd_count;          // outbound counter of fwd_sa

  // P4 EARLY CHECKS
  logic       header_fail;
  logic       protect;
  logic [3:0] early_reason;
  logic       fwd_hit;
  logic       context_table;
  logic       sequence_table;
  logic       read_ctx;
  logic       read_seq;

  // The window reach L + 63 is formed here, so that P5 only compares it with
  // the word read. It carries out of bit 5 unless L[5:0] is zero.
  logic [26:0] reach_upper;
  logic [32:0] reach;

  assign reach_upper = (|p3_seq_low[5:0]) ? 27'(increment({38'd0, p3_seq_low[31:6]})) : {1'b0, p3_seq_low[31:6]};
  assign reach       = {reach_upper, p3_seq_low[5:0] - 6'd1};

  assign header_fail    = ~p3_header_ok | (p3_hit & p3_dir & ~p3_esp);
  assign protect        = p3_hit & (p3_action == 2'd0) & ~header_fail;
  assign fwd_hit        = fwd_valid & (fwd_sa == p3_sa);
  assign context_table  = tbl_table == 3'd1;
  assign sequence_table = tbl_table == 3'd2;

  always_comb begin
    if (header_fail) begin
      early_reason = REASON_HEADER;
    end else if (!p3_hit) begin
      early_reason = REASON_POLICY_MISS;
    end else if (p3_action == 2'd1) begin
      early_reason = REASON_BYPASS;
    end else if (p3_action[1]) begin
      early_reason = REASON_DISCARD;
    end else begin
      early_reason = REASON_NONE;
    end
  end

  // The sequence bank is read even on a forward hit, so that the bank
  // requests do not wait for the forward compare. P5 then takes the forward
  // register's word instead, except for inbound packets.
  assign read_ctx = p3_pseudo ? context_table : protect;
  assign read_seq = p3_pseudo ? sequence_table & ~tbl_write : protect;

  // P4 REGISTER
  // Holds the packet through P6, since a frame moves it two stages.
  logic        p4_valid;
  logic        p4_pseudo;
  logic [9:0]  p4_sa;
  logic [9:0]  p4_bank_sa;         // copy for the bank address
  logic        p4_dir;
  logic [3:0]  p4_reason;
  logic        p4_outbound;        // protect hit, outbound
  logic        p4_inbound;         // protect hit, inbound
  logic        p4_fwd_hit;
  logic        p4_ctx_access;      // table 1
  logic        p4_write;
  logic        p4_ctx_write;       // table 1 write
  logic        p4_seq_write;       // table 2 write
  logic [31:0] p4_seq_low;
  logic [32:0] p4_reach;           // sequence low half + 63
  logic [55:0] p4_meta;            // rx_meta[63:8]
  logic [1:0]  p4_slot;
  logic        p4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid  <= 1'b0;
      p4_pseudo <= 1'b0;
    end else if (even_go) begin
      p4_valid  <= p3_valid;
      p4_pseudo <= p3_pseudo;
    end
  end

  clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (even_go & p3_valid),
    .test_enable (test_enable),
    .gated_clk   (p4_clk)
  );

  // The banks get their own copy of the SA index, so that the far P6
  // loads of p4_sa stay off the entry compares. keep stops synthesis from
  // merging the two.
  (* keep *)
  always_ff @(posedge p4_clk) begin
    p4_sa <= p3_sa;
  end

  (* keep *)
  always_ff @(posedge p4_clk) begin
    p4_bank_sa <= p3_sa;
  end

  always_ff @(posedge p4_clk) begin
    p4_dir        <= p3_dir;
    p4_reason     <= early_reason;
    p4_outbound   <= ~p3_pseudo & protect & ~p3_dir;
    p4_inbound    <= ~p3_pseudo & protect & p3_dir;
    p4_fwd_hit    <= fwd_hit;
    p4_ctx_access <= p3_pseudo & context_table;
    p4_write      <= p3_pseudo & tbl_write;
    p4_ctx_write  <= p3_pseudo & context_table & tbl_write;
    p4_seq_write  <= p3_pseudo & sequence_table & tbl_write;
    p4_seq_low    <= p3_seq_low;
    p4_reach      <= reach;
    p4_meta       <= p3_meta[63:8];
    p4_slot       <= p3_slot;
  end

  // P5 SOURCES
  // The four banks' read words and the write buffers' word, in pick order
  localparam int WORDS = 5;

  logic [127:0] source_word [WORDS];

  always_comb begin
    for (int w = 0; w < WORDS - 1; w++) begin
      source_word[w] = seq_bank_rdata[w];
    end
    source_word[WORDS-1] = seq_buffer_rdata;
  end

  // P5 SEQUENCE FORWARD
  // The forward register and the bank word are incremented in parallel and
  // the registered selects come last. The loop from fwd_count back to itself is one incrementer and
  // one AND-OR. An outbound packet always loads its incremented word. If the
  // context then proves the SA invalid, fwd_valid clears and no write-back is
  // made, so the context never steers the count.
  logic        ctx_valid;
  logic        ctx_inbound;
  logic        ctx_esn;
  logic        sa_invalid;
  logic        advance;
  logic        fwd_load;
  logic [63:0] bank_count;
  logic [63:0] bank_plus;
  logic [63:0] fwd_plus;
  logic [63:0] base_count;
  logic [63:0] next_count;
  logic [7:0]  source_full [WORDS];  // bytes of the count that are all ones
  logic [7:0]  byte_full;
  logic [63:0] byte_carry;
  logic [7:0]  byte_plus;
  logic        fwd_clk;

  assign ctx_valid   = ctx_rdata[15];
  assign ctx_inbound = ctx_rdata[14];
  assign ctx_esn     = ctx_rdata[13];
  assign sa_invalid  = ~ctx_valid | (ctx_inbound != p4_dir);

  assign bank_count = seq_rdata[127:64];
  assign fwd_plus   = increment(fwd_count);
  assign base_count = p4_fwd_hit ? fwd_count : bank_count;
  assign advance    = p4_outbound & ctx_valid & ~ctx_inbound;

  // Only the carries between bytes come from the sources: each source's
  // all-ones flag per byte is picked late, and the carries inside a byte
  // run on the merged word, which is ready by then.
  always_comb begin
    byte_full = 8'd0;
    for (int w = 0; w < WORDS; w++) begin
      for (int g = 0; g < 8; g++) begin
        source_full[w][g] = &source_word[w][64 + 8 * g +: 8];
      end
      byte_full = byte_full | (source_full[w] & {8{seq_pick[w]}});
    end

    byte_carry = low_ones({56'd0, byte_full});
    for (int g = 0; g < 8; g++) begin
      byte_plus = 8'(increment({56'd0, bank_count[8 * g +: 8]}));
      if (g == 0) begin
        bank_plus[7:0] = byte_plus;
      end else begin
        bank_plus[8 * g +: 8] = byte_carry[g - 1] ? byte_plus : bank_count[8 * g +: 8];
      end
    end
  end

  always_comb begin
    if (p4_seq_write) begin
      next_count = tbl_wdata[127:64];
    end else if (p4_fwd_hit) begin
      next_count = fwd_plus;
    end else begin
      next_count = bank_plus;
    end
  end

  assign fwd_load = odd_go & p4_valid & (p4_outbound | p4_seq_write);

  // The entry is dropped when its SA stops being a valid outbound SA (an
  // inbound packet, a context write or an SA_INVALID packet), because pass 2
  // can write the word from then on. Its last write-back is already in the
  // buffer when the next read of that SA samples.
  logic fwd_drop;

  assign fwd_drop = p4_fwd_hit & (p4_inbound | p4_ctx_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
    end else if (fwd_load) begin
      fwd_valid <= p4_seq_write | advance;
    end else if (odd_go & p4_valid & fwd_drop) begin
      fwd_valid <= 1'b0;
    end
  end

  clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (fwd_load),
    .test_enable (test_enable),
    .gated_clk   (fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    fwd_sa    <= p4_sa;
    fwd_count <= next_count;
  end

  // P5 INBOUND SEQUENCE AND PRE-CHECK
  // The window check runs on every source word in parallel, once for each
  // setting of the ESN bit. The registered pick and ctx_esn select the
  // high-half case in the last gates before the P5 register, and the pass
  // bits in P6.
  logic [31:0] seq_low;
  logic [7:0]  seq_low_hot;
  logic [7:0]  seq_high_hot;
  logic [7:0]  seq_low_above;      // bit t set when S[2:0] > t

  assign seq_low = p4_seq_low;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      seq_low_hot[t]   = seq_low[2:0] == 3'(t);
      seq_high_hot[t]  = seq_low[5:3] == 3'(t);
      seq_low_above[t] = seq_low[2:0] > 3'(t);
    end
  end

  // Returns {pass without ESN, pass with ESN, high same, high up, high down},
  // the last three for ESN set.
  function automatic logic [4:0] window_check(input logic [127:0] word,
                                              input logic [32:0]  low_reach,
                                              input logic [31:0]  low,
                                              input logic [7:0]   low_hot,
                                              input logic [7:0]   high_hot,
                                              input logic [7:0]   low_above);
    logic [31:0] top_high;
    logic [31:0] top_low;
    logic [63:0] window;
    logic [1:0]  reach_order;
    logic [1:0]  low_order;
    logic        reach_covers;
    logic        near_top;         // L + 63 >= T[31:0]
    logic        near_wrap;        // L + 63 >= 2^32 + T[31:0]
    logic        above_top;
    logic        top_low_wide;     // T[31:0] >= 63
    logic        high_zero;
    logic        high_one;
    logic        high_full;
    logic [7:0]  top_low_hot;
    logic [7:0]  top_high_hot;
    logic [7:0]  low_pick;         // (T - S)[2:0]
    logic        low_borrow;       // T[2:0] < S[2:0]
    logic [7:0]  high_pick_direct; // (T - S)[5:3] without the borrow
    logic [7:0]  high_pick_borrow; // (T - S)[5:3] with the borrow
    logic [7:0]  high_pick;
    logic [7:0]  group_bit;        // window bit 8 g + (T - S)[2:0]
    logic        seen;
    logic        plain_clear;
    logic        plain_open;
    logic        esn_clear;
    logic        esn_open;
    logic        same;
    logic        up;
    logic        down;

    top_high = word[127:96];
    top_low  = word[95:64];
    window   = word[63:0];

    reach_order  = compare(low_reach[31:0], top_low);
    low_order    = compare(low, top_low);
    reach_covers = reach_order[1] | reach_order[0];
    near_top     = low_reach[32] | reach_covers;
    near_wrap    = low_reach[32] & reach_covers;
    above_top    = low_order[1];
    top_low_wide = (|top_low[31:6]) | (&top_low[5:0]);
    high_zero    = top_high == 32'd0;
    high_one     = top_high == 32'd1;
    high_full    = &top_high;

    // WINDOW BIT
    // seen is window bit T - S modulo 64. The difference is never formed:
    // its low and high three bits are picked one-hot from decodes of T and
    // S, so the late word passes AND-OR levels only.
    for (int t = 0; t < 8; t++) begin
      top_low_hot[t]  = top_low[2:0] == 3'(t);
      top_high_hot[t] = top_low[5:3] == 3'(t);
    end

    low_borrow = 1'b0;
    for (int t = 0; t < 8; t++) begin
      low_borrow = low_borrow | (top_low_hot[t] & low_above[t]);
    end

    for (int k = 0; k < 8; k++) begin
      low_pick[k]         = 1'b0;
      high_pick_direct[k] = 1'b0;
      high_pick_borrow[k] = 1'b0;
      for (int t = 0; t < 8; t++) begin
        low_pick[k]         = low_pick[k] | (top_low_hot[t] & low_hot[(t - k) & 7]);
        high_pick_direct[k] = high_pick_direct[k] | (top_high_hot[t] & high_hot[(t - k) & 7]);
        high_pick_borrow[k] = high_pick_borrow[k] | (top_high_hot[t] & high_hot[(t - k - 1) & 7]);
      end
    end
    high_pick = low_borrow ? high_pick_borrow : high_pick_direct;

    for (int g = 0; g < 8; g++) begin
      group_bit[g] = |(window[8 * g +: 8] & low_pick);
    end
    seen = |(group_bit & high_pick);

    // INFERENCE
    // The high half is inferred for a 64-packet window. Each case checks
    // the window on 32-bit terms, which avoids a 64-bit subtract after the
    // read. The window passes when clear, or when open and the bit is not
    // seen, so that seen, the latest term, meets a single AND-OR. P5 only
    // decides whether the high half is the top's, one above or one below;
    // P6 forms it.
    plain_clear = high_zero & above_top;
    plain_open  = high_zero ? near_top : (high_one & near_wrap);
    if (top_low_wide) begin
      same      = near_top;
      up        = ~near_top;
      down      = 1'b0;
      esn_clear = near_top ? above_top : ~high_full;
      esn_open  = near_top;
    end else begin
      same      = ~near_wrap;
      up        = 1'b0;
      down      = near_wrap;
      esn_clear = near_wrap ? high_zero : above_top;
      esn_open  = near_wrap | near_top;
    end

    return {plain_clear | (plain_open & ~seen), esn_clear | (esn_open & ~seen), same, up, down};
  endfunction

  logic [4:0] source_check [WORDS];
  logic [2:0] picked_check;
  logic       high_up;
  logic       high_down;
  logic       high_same;

  always_comb begin
    picked_check = 3'd0;
    for (int w = 0; w < WORDS; w++) begin
      source_check[w] = window_check(source_word[w], p4_reach, seq_low, seq_low_hot, seq_high_hot, seq_low_above);
      picked_check    = picked_check | (source_check[w][2:0] & {3{seq_pick[w]}});
    end
  end

  assign high_same   = ctx_esn & picked_check[2];
  assign high_up     = ctx_esn & picked_check[1];
  assign high_down   = ctx_esn & picked_check[0];

  // P5 REGISTER
  logic        p5_sa_invalid;
  logic [1:0]  p5_source_pass [WORDS];   // {without ESN, with ESN} for each source word
  logic [4:0]  p5_pick;
  logic        p5_esn;
  logic [1:0]  p5_gen;
  logic [31:0] p5_spi;
  logic [31:0] p5_top_high;
  logic        p5_high_up;
  logic        p5_high_down;
  logic        p5_high_same;
  logic        p5_clk;

  clock_gate u_p5_gate (
    .clk         (clk),
    .enable      (odd_go & p4_valid),
    .test_enable (test_enable),
    .gated_clk   (p5_clk)
  );

  always_ff @(posedge p5_clk) begin
    p5_sa_invalid  <= sa_invalid;
    p5_pick        <= seq_pick;
    p5_esn         <= ctx_esn;
    p5_gen         <= ctx_rdata[12:11];
    p5_spi         <= ctx_rdata[63:32];
    p5_top_high    <= seq_rdata[127:96];
    p5_high_up     <= high_up;
    p5_high_down   <= high_down;
    p5_high_same   <= high_same;
  end

  // The pre-check results are registered for every source word and picked
  // in P6, which has time to spare, so the late buffer word meets only the
  // check itself before the P5 edge.
  always_ff @(posedge p5_clk) begin
    for (int w = 0; w < WORDS; w++) begin
      p5_source_pass[w] <= source_check[w][4:3];
    end
  end

  // P6 INBOUND SEQUENCE
  logic [31:0] high_plus;
  logic [31:0] high_minus;
  logic [31:0] seq_high;

  assign high_plus  = 32'(increment({32'd0, p5_top_high}));
  assign high_minus = 32'(decrement({32'd0, p5_top_high}));
  assign seq_high   = (p5_top_high & {32{p5_high_same}}) | (high_plus & {32{p5_high_up}})
                    | (high_minus & {32{p5_high_down}});

  // P6 PRE-CHECK
  logic [1:0] picked_pass;
  logic       window_pass;
  logic       replay_fail;

  always_comb begin
    picked_pass = 2'd0;
    for (int w = 0; w < WORDS; w++) begin
      picked_pass = picked_pass | (p5_source_pass[w] & {2{p5_pick[w]}});
    end
  end

  assign window_pass = p5_esn ? picked_pass[0] : picked_pass[1];
  assign replay_fail = p4_inbound & ~window_pass;

  // P6 DECISION
  logic       packet;
  logic [3:0] reason;
  logic       normal;
  logic       context_write_now;

  assign packet = p4_valid & ~p4_pseudo;

  always_comb begin
    if (p4_reason != REASON_NONE) begin
      reason = p4_reason;
    end else if (p5_sa_invalid) begin
      reason = REASON_SA_INVALID;
    end else if (replay_fail) begin
      reason = REASON_REPLAY_PRECHECK;
    end else begin
      reason = REASON_NONE;
    end
  end

  assign normal            = packet & (reason == REASON_NONE);
  assign context_write_now = even_go & p4_valid & p4_ctx_write;

  // BANK REQUESTS
  // A P6 context write takes the even slot that the skipped frame leaves empty
  // at P4. No request of that frame can use p3_sa, so the address select
  // needs only the P4 register, not the frame's go.
  logic p4_read;
  logic protect_base;
  (* keep *)
  logic request_early;
  (* keep *)
  logic request_esp;

  assign p4_read   = even_go & p3_valid;
  assign ctx_rd    = p4_read & read_ctx;
  assign seq_rd    = p4_read & read_seq;
  assign ctx_wr    = context_write_now;

  // The request steers the sequence bank addresses. p3_esp comes from the far
  // side of the block, so the request is split on it and it enters last. The
  // two halves carry keep, because logic synthesis otherwise folds p3_esp
  // into the first gates of the request.
  assign protect_base  = p3_hit & (p3_action == 2'd0) & p3_header_ok;
  assign request_early = (p4_read & (p3_pseudo ? context_table | (sequence_table & ~tbl_write) : protect_base & ~p3_dir))
                       | context_write_now;
  assign request_esp   = p4_read & ~p3_pseudo & protect_base & p3_dir;
  assign bank_req      = request_early | (request_esp & p3_esp);
  assign bank_sa   = (p4_valid & p4_ctx_write) ? p4_bank_sa : p3_sa;
  assign ctx_wdata = {tbl_wdata[127:13], p5_gen + 2'd1, tbl_wdata[10:0]};

  assign ctx_wr_mark = context_write_now;
  assign ctx_wr_sa   = p4_sa;

  // The forward register still holds this packet's counter during P6.
  assign seq_wr      = even_go & p4_valid & ((p4_outbound & ~p5_sa_invalid) | p4_seq_write);
  assign seq_wr_sa   = p4_sa;
  assign seq_wr_data = {fwd_count, 64'd0};

  // TAG
  assign tag_take = even_go & normal;
  assign tag_sa   = p4_sa;
  assign tag_dir  = p4_dir;
  assign tag_esn  = p5_esn;
  assign tag_gen  = p5_gen;

  // TABLE DONE
  // The read word is registered before it crosses to the CSR, so done is
  // one cycle later too.
  logic table_end;
  logic table_read_end;
  logic table_clk;

  assign table_end      = (odd_go & p4_valid & p4_pseudo & ~p4_ctx_write) | context_write_now;
  assign table_read_end = odd_go & p4_valid & p4_pseudo & ~p4_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_done <= 1'b0;
    end else begin
      tbl_done <= table_end;
    end
  end

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_read_end),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_rdata <= p4_ctx_access ? ctx_rdata : {base_count, 64'd0};
  end

  // P6 REGISTER
  logic        p6_valid;
  logic [3:0]  p6_reason;
  logic [7:0]  p6_tag;
  logic        p6_dir;
  logic        p6_esn;
  logic [9:0]  p6_sa;
  logic [63:0] p6_seq;
  logic [31:0] p6_spi;
  logic [55:0] p6_meta;
  logic [1:0]  p6_slot;
  logic        p6_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
    end else if (even_go) begin
      p6_valid <= packet;
    end
  end

  clock_gate u_p6_gate (
    .clk         (clk),
    .enable      (even_go & packet),
    .test_enable (test_enable),
    .gated_clk   (p6_clk)
  );

  always_ff @(posedge p6_clk) begin
    p6_reason <= reason;
    p6_tag    <= {tag_epoch, tag_next};
    p6_dir    <= p4_dir;
    p6_esn    <= p5_esn;
    p6_sa     <= p4_sa;
    p6_seq    <= p4_dir ? {seq_high, p4_seq_low} : fwd_count;
    p6_spi    <= p5_spi;
    p6_meta   <= p4_meta;
    p6_slot   <= p4_slot;
  end

  // P7 ISSUE
  logic p6_exception;
  logic desc_push;

  assign p6_exception = p6_reason != REASON_NONE;
  assign exc_push     = odd_go & p6_valid & p6_exception;
  assign desc_push    = odd_go & p6_valid & ~p6_exception;
  assign exc_slot     = p6_slot;
  assign exc_meta     = {p6_meta, 4'd0, p6_reason};

  // FLUSH
  logic flush_sent;
  logic flush_push;

  assign flush_push = sweep_done & ~flush_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_sent <= 1'b0;
    end else if (flush_push) begin
      flush_sent <= 1'b1;
    end
  end

  // DESCRIPTOR FIFO
  logic [DESC_WIDTH-1:0] push_word;
  logic [DESC_WIDTH-1:0] head_word;
  logic [DESC_WIDTH-1:0] tail_word;
  logic                  head_valid;
  logic                  tail_valid;
  logic                  push;
  logic                  pop;
  logic                  head_load;
  logic                  tail_load;
  logic                  head_clk;
  logic                  tail_clk;

  // Only the flush descriptor sets the operation bit
  assign push_word = flush_push ? {tag_epoch, 7'd0, 1'b1, 148'd0}
                                : {p6_tag, 1'b0, p6_dir, p6_esn, p6_sa,
                                   p6_meta[55:32], p6_meta[31:16], p6_seq, p6_spi};

  // The gate enables come from flops only, since desc_ready arrives late.
  // The head takes its next word, or holds it while desc_ready is low, through
  // its data input. The tail also loads when a push goes straight on to the
  // head, and then stays empty.
  assign push      = desc_push | flush_push;
  assign pop       = head_valid & desc_ready;
  assign head_load = push | tail_valid;
  assign tail_load = push & head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= push | tail_valid | (head_valid & ~pop);
      tail_valid <= head_valid & ((tail_valid & ~pop) | (push & (tail_valid | ~pop)));
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (~head_valid | desc_ready) begin
      head_word <= tail_valid ? tail_word : push_word;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_word <= push_word;
  end

  assign desc_valid = head_valid;
  assign desc_data  = {head_word, 99'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_desc_sent <= 1'b0;
    end else begin
      ev_desc_sent <= pop & ~head_word[DESC_OPERATION];
    end
  end

  // PASS-1 HOLD
  // Decided at the odd edge for the whole next frame. The packet now in the
  // P4 register is the one that reaches P6 and P7 in that frame, and the
  // frame's last edge is the next one that can push. The descriptor FIFO and
  // the tags are judged from registered state, with no entry counted as
  // leaving. The exception buffer is judged by the count that it will hold
  // after this edge, with this edge's push and its beat taken at this edge
  // (exc_full_open when fwd_ready is high, exc_full_shut when it is low), so
  // that an entry that leaves at this edge leaves room; pushes come only at
  // odd edges, so no entry arrives before the frame's own push. fwd_ready
  // arrives late from the port and selects at the last gate.
  logic next_packet;
  logic desc_short;
  logic tag_short;
  logic buffer_short;
  logic hold_base;
  logic hold_open;
  logic hold_shut;

  assign next_packet  = p4_valid & ~p4_pseudo;
  assign desc_short   = tail_valid | (head_valid & desc_push);
  assign tag_short    = ~tag_avail & (p4_reason == REASON_NONE);
  assign buffer_short = p4_valid & (p4_outbound | p4_seq_write) & seq_buf_full[p4_sa[1:0]];
  assign hold_base    = (next_packet & (desc_short | tag_short)) | buffer_short;
  assign hold_open    = slot ? p1_hold : hold_base | (next_packet & exc_full_open);
  assign hold_shut    = slot ? p1_hold : hold_base | (next_packet & exc_full_shut);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_hold <= 1'b0;
    end else begin
      p1_hold <= fwd_ready ? hold_open : hold_shut;
    end
  end

endmodule
