// SA-indexed context, sequence and counter banks with their write buffers, read merge and sweep.
module ipse_banks (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            slot_p1,

  // SWEEP
  output logic            sweep_active,
  output logic [7:0]      sweep_row,
  output logic            sweep_done,

  // PASS 1
  input  logic            p1_req,
  input  logic [9:0]      p1_sa,
  input  logic            p1_ctx_rd,
  input  logic            p1_seq_rd,
  input  logic            p1_ctx_wr,
  input  logic [127:0]    p1_ctx_wdata,
  output logic [127:0]    p1_ctx_rdata,
  output logic [127:0]    p1_seq_rdata,
  input  logic            p1_seq_wr,
  input  logic [9:0]      p1_seq_wr_sa,
  input  logic [127:0]    p1_seq_wr_data,
  output logic [3:0]      p1_seq_buf_full,
  output logic [4:0]      p1_seq_pick,

  // PASS 2
  input  logic            p2_req,
  input  logic [9:0]      p2_sa,
  input  logic            p2_ctx_rd,
  input  logic            p2_seq_rd,
  input  logic            p2_cnt_rd,
  output logic [127:0]    p2_ctx_rdata,
  output logic [127:0]    p2_seq_rdata,
  output logic [63:0]     p2_cnt_rdata,
  input  logic            p2_seq_wr,
  input  logic [9:0]      p2_seq_wr_sa,
  input  logic [127:0]    p2_seq_wr_data,
  input  logic            p2_cnt_wr,
  input  logic [9:0]      p2_cnt_wr_sa,
  input  logic [63:0]     p2_cnt_wr_data,
  output logic [3:0]      p2_seq_room,
  input  logic [3:0]      p2_seq_claim,
  output logic [3:0][1:0] p2_cnt_buf_count,
  output logic [4:0]      p2_seq_pick,

  // UNMERGED SEQUENCE WORDS
  output logic [3:0][127:0] seq_bank_rdata,
  output logic [127:0]    seq_buffer_rdata
);

  localparam int BANKS       = 4;
  localparam int SEQ_ENTRIES = 5;   // pass-1 entries 0 and 1, pass-2 entries 2 to 4
  localparam int P1_ENTRIES  = 2;
  localparam int AGE_BITS    = SEQ_ENTRIES * (SEQ_ENTRIES - 1) / 2;

  // Age bit of the pair first < second, set when first was written earlier
  function automatic int age_bit(input int first, input int second);
    return first * (2 * SEQ_ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  function automatic logic written_before(input logic [AGE_BITS-1:0] age, input int first, input int second);
    if (first < second) begin
      return age[age_bit(first, second)];
    end
    return ~age[age_bit(second, first)];
  endfunction

  // SWEEP
  logic sweep_clk;
  logic sweep_last;

  assign sweep_last = sweep_row == 8'd255;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_active | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  // The row wraps to zero after the last one and stays there
  always_ff @(posedge sweep_clk) begin
    if (!rst_n) begin
      sweep_row <= 8'd0;
    end else begin
      sweep_row <= sweep_row + 8'd1;
    end
  end

  // Active from reset, so row 0 is written at the first edge after release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_done   <= 1'b0;
    end else begin
      sweep_active <= sweep_active & ~sweep_last;
      sweep_done   <= sweep_done | sweep_last;
    end
  end

  // PHASE
  // A local copy of slot_p1 keeps the bank decisions off the block-wide net.
  // The context banks have their own copy, away from the compare fan-out of
  // slot, and keep stops synthesis from merging the two.
  logic slot;
  logic ctx_slot;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b1;
    end else begin
      slot <= ~slot_p1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_slot <= 1'b1;
    end else begin
      ctx_slot <= ~slot_p1;
    end
  end

  // REQUESTS
  // Pass 1 is sampled at even edges and pass 2 at odd edges, so one SA
  // addresses the banks at any edge.
  logic [9:0] read_sa;
  logic [1:0] read_bank;
  logic [7:0] read_row;
  logic [1:0] p1_bank;
  logic [1:0] p2_bank;
  logic [1:0] p1_write_bank;
  logic [1:0] p2_write_bank;
  logic [1:0] cnt_write_bank;

  assign read_sa        = slot ? p1_sa : p2_sa;
  assign read_bank      = read_sa[1:0];
  assign read_row       = read_sa[9:2];
  assign p1_bank        = p1_sa[1:0];
  assign p2_bank        = p2_sa[1:0];
  assign p1_write_bank  = p1_seq_wr_sa[1:0];
  assign p2_write_bank  = p2_seq_wr_sa[1:0];
  assign cnt_write_bank = p2_cnt_wr_sa[1:0];

  // MERGE SELECTS
  // One flop per SRAM and per buffer entry, loaded at the sampling edge. The
  // SRAM selects have one copy per half word. The entry selects have one copy
  // per 16-bit slice, so that each drives its slice directly and the buffer
  // word is ready early for the consumers' checks. keep stops synthesis from
  // merging the copies. A bank read is taken from its SRAM exactly when none
  // of its entries matches the row, whichever entry then hits, so the SRAM
  // selects and picks need only the match flags.
  localparam int SLICES = 8;

  logic [SEQ_ENTRIES-1:0] seq_bank_hit [BANKS];
  logic [BANKS-1:0]       seq_bank_match;
  logic [BANKS-1:0][SEQ_ENTRIES-1:0] seq_entry_next;
  logic [BANKS-1:0][SEQ_ENTRIES-1:0] seq_entry_sel [SLICES];
  logic [BANKS-1:0]       seq_sram_next;
  logic [BANKS-1:0]       seq_sram_sel_low;
  logic [BANKS-1:0]       seq_sram_sel_high;
  logic [BANKS-1:0]       bank_sel;
  logic [BANKS-1:0]       seq_read;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      seq_sram_next[b] = (read_bank == 2'(b)) & ~seq_bank_match[b];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    seq_sram_sel_low <= seq_sram_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    seq_sram_sel_high <= seq_sram_next;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      seq_entry_next[b] = seq_bank_hit[b] & {SEQ_ENTRIES{read_bank == 2'(b)}};
    end
  end

  for (genvar c = 0; c < SLICES; c++) begin : g_entry_sel
    logic [BANKS-1:0][SEQ_ENTRIES-1:0] slice_sel;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_sel <= '0;
      end else begin
        slice_sel <= seq_entry_next;
      end
    end

    assign seq_entry_sel[c] = slice_sel;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_sel[b] <= read_bank == 2'(b);
    end
  end

  // CONSUMER PICKS
  // One-hot over the four SRAMs and the write buffers, for the units that
  // check each bank's word before the merge. A bank's bit is set only for a
  // requested read that no buffer entry supplies, so bit 4 also covers a
  // cycle without a sequence read. Each pass has its own copy next to its
  // unit; keep stops synthesis from merging them.
  logic [BANKS:0] seq_pick_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      seq_pick_next[b] = seq_read[b] & ~seq_bank_match[b];
    end
    seq_pick_next[BANKS] = ~(|seq_pick_next[BANKS-1:0]);
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_seq_pick <= 5'b10000;
    end else begin
      p1_seq_pick <= seq_pick_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_seq_pick <= 5'b10000;
    end else begin
      p2_seq_pick <= seq_pick_next;
    end
  end

  // BANKS
  logic [BANKS-1:0] ctx_ce;
  logic [BANKS-1:0] ctx_we;
  logic [BANKS-1:0] seq_ce;
  logic [BANKS-1:0] seq_we;
  logic [BANKS-1:0] cnt_ce;
  logic [BANKS-1:0] cnt_we;
  logic [7:0]       seq_addr [BANKS];
  logic [7:0]       cnt_addr [BANKS];
  logic [127:0]     seq_wdata [BANKS];
  logic [63:0]      cnt_wdata [BANKS];
  logic [127:0]     seq_buffer_word [BANKS];
  logic [BANKS-1:0] seq_p1_read;
  logic [BANKS-1:0] seq_p2_read;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic ctx_access;
    logic ctx_write;
    logic cnt_read;
    logic seq_p1_write;
    logic seq_p2_write;
    logic cnt_write;

    assign ctx_write    = ctx_slot & p1_req & p1_ctx_wr & (p1_bank == 2'(b));
    assign ctx_access   = ctx_slot ? p1_req & (p1_ctx_rd | p1_ctx_wr) & (p1_bank == 2'(b))
                                  : p2_req & p2_ctx_rd & (p2_bank == 2'(b));
    // Every pass-1 request reads its sequence bank, whether or not the SA
    // uses the word, so the slot never waits for the SA's forward compare.
    // The pass-1 request arrives last and is kept to the final gate.
    assign seq_p1_read[b] = slot & (p1_bank == 2'(b)) & p1_req;
    assign seq_p2_read[b] = ~slot & p2_req & p2_seq_rd & (p2_bank == 2'(b));
    assign seq_read[b]    = seq_p1_read[b] | seq_p2_read[b];
    assign cnt_read     = ~slot & p2_req & p2_cnt_rd & (p2_bank == 2'(b));
    assign seq_p1_write = slot & p1_seq_wr & (p1_write_bank == 2'(b));
    assign seq_p2_write = ~slot & p2_seq_wr & (p2_write_bank == 2'(b));
    assign cnt_write    = ~slot & p2_cnt_wr & (cnt_write_bank == 2'(b));

    // SEQUENCE WRITE BUFFER
    logic [SEQ_ENTRIES-1:0] seq_valid;
    logic [SEQ_ENTRIES-1:0] seq_valid_next;
    logic [AGE_BITS-1:0]    seq_age;
    logic [AGE_BITS-1:0]    seq_age_next;
    logic [SEQ_ENTRIES-1:0] seq_load;
    logic [SEQ_ENTRIES-1:0] seq_oldest;                    // registered, oldest valid entry
    logic [4*SEQ_ENTRIES-1:0] seq_retire_sel;              // copies of seq_oldest, one per quarter word
    logic                   seq_pending;                   // registered, any entry valid
    logic [SEQ_ENTRIES-1:0] seq_remaining;
    logic [SEQ_ENTRIES-1:0] seq_remaining_oldest;
    logic [SEQ_ENTRIES-1:0] seq_oldest_hold;
    logic [SEQ_ENTRIES-1:0] seq_oldest_retire;
    logic [SEQ_ENTRIES-1:0] seq_oldest_next;
    logic                   seq_pending_next;
    logic [7:0]             seq_entry_row [SEQ_ENTRIES];
    logic [127:0]           seq_entry_data [SEQ_ENTRIES];
    logic [7:0]             seq_head_row;
    logic [7:0]             seq_idle_row;

    // A write takes the first free entry of its pass, and the oldest entry
    // of either pass retires at an edge at which its bank is not read.
    always_comb begin
      for (int e = 0; e < SEQ_ENTRIES; e++) begin
        seq_load[e] = (e < P1_ENTRIES) ? seq_p1_write : seq_p2_write;
        for (int f = 0; f < SEQ_ENTRIES; f++) begin
          if ((f < e) && ((f < P1_ENTRIES) == (e < P1_ENTRIES))) begin
            seq_load[e] = seq_load[e] & seq_valid[f];
          end
        end
        seq_load[e] = seq_load[e] & ~seq_valid[e];
      end

      for (int e = 0; e < SEQ_ENTRIES; e++) begin
        seq_valid_next[e] = (seq_valid[e] & ~(seq_oldest[e] & ~seq_read[b])) | seq_load[e];
      end

      seq_age_next = seq_age;
      for (int e = 0; e < SEQ_ENTRIES; e++) begin
        for (int f = 0; f < SEQ_ENTRIES; f++) begin
          if ((f > e) && seq_load[e]) begin
            seq_age_next[age_bit(e, f)] = 1'b0;
          end
          if ((f > e) && seq_load[f]) begin
            seq_age_next[age_bit(e, f)] = 1'b1;
          end
        end
      end
    end

    // NEXT OLDEST
    // The retire select is registered from the next state, so the SRAM write
    // word comes from flops through one AND-OR. At most one entry loads at an
    // edge and it is then the newest, so it is the next oldest only when no
    // other entry stays valid. seq_read arrives late from p1_req and picks
    // between the retire and hold cases at the last gate.
    always_comb begin
      seq_remaining = seq_valid & ~seq_oldest;
      for (int e = 0; e < SEQ_ENTRIES; e++) begin
        seq_remaining_oldest[e] = seq_remaining[e];
        for (int f = 0; f < SEQ_ENTRIES; f++) begin
          if (f != e) begin
            seq_remaining_oldest[e] = seq_remaining_oldest[e] & ~(seq_remaining[f] & written_before(seq_age, f, e));
          end
        end
      end

      seq_oldest_hold   = seq_oldest | (seq_load & {SEQ_ENTRIES{~seq_pending}});
      seq_oldest_retire = seq_remaining_oldest | (seq_load & {SEQ_ENTRIES{~(|seq_remaining)}});
      seq_oldest_next   = seq_read[b] ? seq_oldest_hold : seq_oldest_retire;
      seq_pending_next  = seq_read[b] ? (seq_pending | (|seq_load)) : ((|seq_remaining) | (|seq_load));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seq_valid   <= '0;
        seq_age     <= '0;
        seq_pending <= 1'b0;
      end else begin
        seq_valid   <= seq_valid_next;
        seq_age     <= seq_age_next;
        seq_pending <= seq_pending_next;
      end
    end

    // The copies feed 32 data bits each. Every copy, seq_oldest included,
    // carries keep, because synthesis otherwise merges equal flops.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seq_oldest <= '0;
      end else begin
        seq_oldest <= seq_oldest_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seq_retire_sel <= '0;
      end else begin
        seq_retire_sel <= {4{seq_oldest_next}};
      end
    end

    always_comb begin
      seq_head_row = 8'd0;
      seq_wdata[b] = 128'd0;
      for (int e = 0; e < SEQ_ENTRIES; e++) begin
        seq_head_row = seq_head_row | (seq_entry_row[e] & {8{seq_oldest[e]}});
        for (int q = 0; q < 4; q++) begin
          if (seq_retire_sel[SEQ_ENTRIES*q + e]) begin
            seq_wdata[b][32*q +: 32] = seq_wdata[b][32*q +: 32] | seq_entry_data[e][32*q +: 32];
          end
        end
      end
    end

    for (genvar e = 0; e < SEQ_ENTRIES; e++) begin : g_seq_entry
      logic         entry_clk;
      logic [7:0]   entry_row;
      logic [127:0] entry_data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (seq_load[e]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      if (e < P1_ENTRIES) begin : g_p1
        always_ff @(posedge entry_clk) begin
          entry_row  <= p1_seq_wr_sa[9:2];
          entry_data <= p1_seq_wr_data;
        end
      end else begin : g_p2
        always_ff @(posedge entry_clk) begin
          entry_row  <= p2_seq_wr_sa[9:2];
          entry_data <= p2_seq_wr_data;
        end
      end

      assign seq_entry_row[e]  = entry_row;
      assign seq_entry_data[e] = entry_data;
    end

    // SEQUENCE COMPARE
    logic [SEQ_ENTRIES-1:0] seq_match;
    logic [SEQ_ENTRIES-1:0] seq_newest;
    logic                   seq_p1_match;
    logic                   seq_p2_match;

    always_comb begin
      for (int e = 0; e < SEQ_ENTRIES; e++) begin
        seq_match[e] = seq_valid[e] & (seq_entry_row[e] == read_row);
      end

      for (int e = 0; e < SEQ_ENTRIES; e++) begin
        seq_newest[e] = seq_match[e];
        for (int f = 0; f < SEQ_ENTRIES; f++) begin
          if ((f != e) && ((f < P1_ENTRIES) == (e < P1_ENTRIES))) begin
            seq_newest[e] = seq_newest[e] & ~(seq_match[f] & written_before(seq_age, e, f));
          end
        end
      end
    end

    assign seq_p1_match      = |seq_match[P1_ENTRIES-1:0];
    assign seq_p2_match      = |seq_match[SEQ_ENTRIES-1:P1_ENTRIES];
    assign seq_bank_match[b] = seq_p1_match | seq_p2_match;

    // The reading pass's own buffer comes first
    always_comb begin
      for (int e = 0; e < SEQ_ENTRIES; e++) begin
        if (e < P1_ENTRIES) begin
          seq_bank_hit[b][e] = seq_newest[e] & (slot | ~seq_p2_match);
        end else begin
          seq_bank_hit[b][e] = seq_newest[e] & (~slot | ~seq_p1_match);
        end
      end
    end

    // BUFFER WORD
    // Zero unless an entry of this bank hit the last read. A hit entry cannot
    // change at the sampling edge, because its bank has a read and so retires
    // nothing, and writes only fill free entries. Its flops therefore hold
    // the word through the cycle after the edge, like an SRAM output.
    logic [127:0] entry_pick [SEQ_ENTRIES];

    always_comb begin
      for (int e = 0; e < SEQ_ENTRIES; e++) begin
        for (int c = 0; c < SLICES; c++) begin
          entry_pick[e][16*c +: 16] = seq_entry_data[e][16*c +: 16] & {16{seq_entry_sel[c][b][e]}};
        end
      end
    end

    assign seq_buffer_word[b] = ((entry_pick[0] | entry_pick[1]) | (entry_pick[2] | entry_pick[3])) | entry_pick[4];

    // COUNTER WRITE REGISTER
    // Counter banks have no pass-1 reader, so a write taken at an odd edge
    // always retires at the next even edge. Nothing is pending at a counter
    // read, so one entry and no read merge are enough.
    logic        cnt_pending;
    logic [7:0]  cnt_entry_row;
    logic [63:0] cnt_entry_data;
    logic        cnt_entry_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cnt_pending <= 1'b0;
      end else begin
        cnt_pending <= cnt_write;
      end
    end

    clock_gate u_cnt_entry_gate (
      .clk         (clk),
      .enable      (cnt_write),
      .test_enable (test_enable),
      .gated_clk   (cnt_entry_clk)
    );

    always_ff @(posedge cnt_entry_clk) begin
      cnt_entry_row  <= p2_cnt_wr_sa[9:2];
      cnt_entry_data <= p2_cnt_wr_data;
    end

    // Zero while nothing is pending, which is also the sweep word
    assign cnt_wdata[b] = cnt_entry_data & {64{cnt_pending}};

    // OCCUPANCY
    // The pass-2 buffer has room for a pop when it will hold at most one
    // entry, or two and the packet entering Q1 does not write this bank.
    logic seq_p2_two;
    logic seq_p2_three;

    assign seq_p2_two = (seq_valid_next[2] & seq_valid_next[3])
                      | (seq_valid_next[2] & seq_valid_next[4])
                      | (seq_valid_next[3] & seq_valid_next[4]);
    assign seq_p2_three = seq_valid_next[2] & seq_valid_next[3] & seq_valid_next[4];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p1_seq_buf_full[b] <= 1'b0;
        p2_seq_room[b]     <= 1'b1;
      end else begin
        p1_seq_buf_full[b] <= seq_valid_next[0] & seq_valid_next[1];
        p2_seq_room[b]     <= ~seq_p2_three & ~(seq_p2_two & p2_seq_claim[b]);
      end
    end

    assign p2_cnt_buf_count[b] = {1'b0, cnt_pending};

    // SRAM CONTROL
    // The buffers are empty during the sweep, so the head word written there is zero.
    assign ctx_ce[b]    = sweep_active | ctx_access;
    assign ctx_we[b]    = sweep_active | ctx_write;
    assign seq_ce[b]    = sweep_active | seq_read[b] | seq_pending;
    assign seq_we[b]    = sweep_active | (seq_pending & ~seq_read[b]);
    assign seq_idle_row = sweep_active ? sweep_row : seq_head_row;
    assign seq_addr[b]  = seq_p1_read[b] ? p1_sa[9:2] : (seq_p2_read[b] ? p2_sa[9:2] : seq_idle_row);
    assign cnt_ce[b]    = sweep_active | cnt_read | cnt_pending;
    assign cnt_we[b]    = sweep_active | cnt_pending;
    // Counter reads come only from pass 2, so p2_sa addresses them directly
    assign cnt_addr[b]  = sweep_active ? sweep_row : (cnt_pending ? cnt_entry_row : p2_sa[9:2]);
  end

  // READ DATA
  // Pass-1 data is returned in odd cycles and pass-2 data in even cycles, so
  // both passes share one output per table.
  logic [127:0] ctx_sram_rdata [BANKS];
  logic [127:0] seq_sram_rdata [BANKS];
  logic [63:0]  cnt_sram_rdata [BANKS];
  logic [127:0] seq_sram_pick [BANKS];
  logic [127:0] ctx_rdata;
  logic [127:0] seq_rdata;
  logic [63:0]  cnt_rdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      seq_sram_pick[b] = seq_sram_rdata[b] & {{64{seq_sram_sel_high[b]}}, {64{seq_sram_sel_low[b]}}};
    end
  end

  assign ctx_rdata = ((ctx_sram_rdata[0] & {128{bank_sel[0]}}) | (ctx_sram_rdata[1] & {128{bank_sel[1]}}))
                   | ((ctx_sram_rdata[2] & {128{bank_sel[2]}}) | (ctx_sram_rdata[3] & {128{bank_sel[3]}}));
  assign seq_buffer_rdata = (seq_buffer_word[0] | seq_buffer_word[1]) | (seq_buffer_word[2] | seq_buffer_word[3]);
  assign seq_rdata        = ((seq_sram_pick[0] | seq_sram_pick[1]) | (seq_sram_pick[2] | seq_sram_pick[3])) | seq_buffer_rdata;
  assign cnt_rdata = ((cnt_sram_rdata[0] & {64{bank_sel[0]}}) | (cnt_sram_rdata[1] & {64{bank_sel[1]}}))
                   | ((cnt_sram_rdata[2] & {64{bank_sel[2]}}) | (cnt_sram_rdata[3] & {64{bank_sel[3]}}));

  assign p1_ctx_rdata = ctx_rdata;
  assign p2_ctx_rdata = ctx_rdata;
  assign p1_seq_rdata = seq_rdata;
  assign p2_seq_rdata = seq_rdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      seq_bank_rdata[b] = seq_sram_rdata[b];
    end
  end

  assign p2_cnt_rdata = cnt_rdata;

  // SHARED CONTEXT PORTS
  logic [7:0]   ctx_addr;
  logic [127:0] ctx_wdata;

  assign ctx_addr  = sweep_active ? sweep_row : (ctx_slot ? p1_sa[9:2] : p2_sa[9:2]);
  assign ctx_wdata = sweep_active ? 128'd0 : p1_ctx_wdata;

  // CONTEXT BANKS
  sram_sp_256x128 u_ctx_bank_0 (
    .clk   (clk),
    .ce    (ctx_ce[0]),
    .we    (ctx_we[0]),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_sram_rdata[0])
  );

  sram_sp_256x128 u_ctx_bank_1 (
    .clk   (clk),
    .ce    (ctx_ce[1]),
    .we    (ctx_we[1]),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_sram_rdata[1])
  );

  sram_sp_256x128 u_ctx_bank_2 (
    .clk   (clk),
    .ce    (ctx_ce[2]),
    .we    (ctx_we[2]),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_sram_rdata[2])
  );

  sram_sp_256x128 u_ctx_bank_3 (
    .clk   (clk),
    .ce    (ctx_ce[3]),
    .we    (ctx_we[3]),
    .addr  (ctx_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_sram_rdata[3])
  );

  // SEQUENCE BANKS
  sram_sp_256x128 u_seq_bank_0 (
    .clk   (clk),
    .ce    (seq_ce[0]),
    .we    (seq_we[0]),
    .addr  (seq_addr[0]),
    .wdata (seq_wdata[0]),
    .rdata (seq_sram_rdata[0])
  );

  sram_sp_256x128 u_seq_bank_1 (
    .clk   (clk),
    .ce    (seq_ce[1]),
    .we    (seq_we[1]),
    .addr  (seq_addr[1]),
    .wdata (seq_wdata[1]),
    .rdata (seq_sram_rdata[1])
  );

  sram_sp_256x128 u_seq_bank_2 (
    .clk   (clk),
    .ce    (seq_ce[2]),
    .we    (seq_we[2]),
    .addr  (seq_addr[2]),
    .wdata (seq_wdata[2]),
    .rdata (seq_sram_rdata[2])
  );

  sram_sp_256x128 u_seq_bank_3 (
    .clk   (clk),
    .ce    (seq_ce[3]),
    .we    (seq_we[3]),
    .addr  (seq_addr[3]),
    .wdata (seq_wdata[3]),
    .rdata (seq_sram_rdata[3])
  );

  // COUNTER BANKS
  sram_sp_256x64 u_cnt_bank_0 (
    .clk   (clk),
    .ce    (cnt_ce[0]),
    .we    (cnt_we[0]),
    .addr  (cnt_addr[0]),
    .wdata (cnt_wdata[0]),
    .rdata (cnt_sram_rdata[0])
  );

  sram_sp_256x64 u_cnt_bank_1 (
    .clk   (clk),
    .ce    (cnt_ce[1]),
    .we    (cnt_we[1]),
    .addr  (cnt_addr[1]),
    .wdata (cnt_wdata[1]),
    .rdata (cnt_sram_rdata[1])
  );

  sram_sp_256x64 u_cnt_bank_2 (
    .clk   (clk),
    .ce    (cnt_ce[2]),
    .we    (cnt_we[2]),
    .addr  (cnt_addr[2]),
    .wdata (cnt_wdata[2]),
    .rdata (cnt_sram_rdata[2])
  );

  sram_sp_256x64 u_cnt_bank_3 (
    .clk   (clk),
    .ce    (cnt_ce[3]),
    .we    (cnt_we[3]),
    .addr  (cnt_addr[3]),
    .wdata (cnt_wdata[3]),
    .rdata (cnt_sram_rdata[3])
  );

endmodule
