// Pass-2 reorder unit: completion intake, tag records, ordering queues, replay check and counter update.
module ipse_reorder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            slot_p1,
  input  logic            sweep_done,

  // COMPLETIONS
  input  logic            port_rst_n,          // retimed reset copy for cpl_ready
  input  logic            cpl_valid,
  output logic            cpl_ready,
  input  logic [127:0]    cpl_data,
  output logic            flush_done,

  // TAGS
  output logic            tag_avail,
  output logic [6:0]      tag_next,
  output logic            tag_epoch,
  input  logic            tag_take,
  input  logic [9:0]      tag_sa,
  input  logic            tag_dir,
  input  logic            tag_esn,
  input  logic [1:0]      tag_gen,
  input  logic            ctx_wr_mark,
  input  logic [9:0]      ctx_wr_sa,

  // TABLE ACCESS
  input  logic            tbl_start,
  input  logic [2:0]      tbl_table,
  input  logic [9:0]      tbl_index,
  input  logic            tbl_load,
  input  logic            tbl_write_next,
  input  logic [127:0]    tbl_wdata,
  output logic            tbl_done,
  output logic [127:0]    tbl_rdata,

  // BANKS
  output logic            bank_req,
  output logic [9:0]      bank_sa,
  output logic            ctx_rd,
  output logic            seq_rd,
  output logic            cnt_rd,
  input  logic [127:0]    ctx_rdata,
  input  logic [127:0]    seq_rdata,
  input  logic [63:0]     cnt_rdata,
  input  logic [3:0][127:0] seq_bank_rdata,
  input  logic [127:0]    seq_buffer_rdata,
  input  logic [4:0]      seq_pick,
  output logic            seq_wr,
  output logic [9:0]      seq_wr_sa,
  output logic [127:0]    seq_wr_data,
  output logic            cnt_wr,
  output logic [9:0]      cnt_wr_sa,
  output logic [63:0]     cnt_wr_data,
  input  logic [3:0]      seq_room,
  output logic [3:0]      seq_claim,
  input  logic [3:0][1:0] cnt_buf_count,

  // OUTER HEADER
  output logic            q2_valid,
  output logic [3:0]      q2_reason,
  output logic            q2_dir,
  output logic [9:0]      q2_sa,
  output logic [127:0]    q2_ctx,
  output logic [63:0]     q2_seq,
  output logic [15:0]     q2_length,
  output logic [23:0]     q2_handle,
  input  logic [1:0]      p2_fifo_count,

  output logic            ev_cpl_dropped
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

  localparam int TAGS = 128;
  localparam int QUEUES = 32;

  localparam logic [3:0] REASON_NONE = 4'd0;
  localparam logic [3:0] REASON_ICV_FAIL = 4'd6;
  localparam logic [3:0] REASON_REPLAY = 4'd7;
  localparam logic [3:0] REASON_SA_CHANGED = 4'd8;

  // FUNCTIONS
  // Bit q set when a bit below q is set, through a prefix OR in log steps
  function automatic logic [QUEUES-1:0] any_below(input logic [QUEUES-1:0] bits);
    logic [QUEUES-1:0] below;
    below = {bits[QUEUES-2:0], 1'b0};
    below = below | {below[QUEUES-2:0], 1'b0};
    below = below | {below[QUEUES-3:0], 2'b0};
    below = below | {below[QUEUES-5:0], 4'b0};
    below = below | {below[QUEUES-9:0], 8'b0};
    below = below | {below[QUEUES-17:0], 16'b0};
    return below;
  endfunction

  // Bit q set when a set bit comes before queue q in the round-robin order
  // that starts at the pointer
  function automatic logic [QUEUES-1:0] earlier(input logic [QUEUES-1:0] bits,
                                                input logic [QUEUES-1:0] from_ptr);
    logic [QUEUES-1:0] upper;
    upper = bits & from_ptr;
    return any_below(upper) | (~from_ptr & ({QUEUES{|upper}} | any_below(bits)));
  endfunction

  function automatic logic [4:0] queue_index(input logic [QUEUES-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int q = 0; q < QUEUES; q++) begin
      index = index | ({5{onehot[q]}} & 5'(q));
    end
    return index;
  endfunction

  // Lowest set bit of 128 as two one-hot fields: the first busy group of
  // sixteen (index bits [6:4]) and the first bit inside it (bits [3:0])
  function automatic logic [23:0] lowest_free(input logic [TAGS-1:0] bits);
    logic [7:0]  group_any;
    logic [7:0]  group_below;
    logic [7:0]  group_first;
    logic [15:0] bit_below;
    logic [15:0] bit_first;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[g*16 +: 16];
    end
    group_below = {group_any[6:0], 1'b0};
    group_below = group_below | {group_below[6:0], 1'b0};
    group_below = group_below | {group_below[5:0], 2'b0};
    group_below = group_below | {group_below[3:0], 4'b0};
    group_first = group_any & ~group_below;
    bit_first = '0;
    for (int g = 0; g < 8; g++) begin
      bit_below = {bits[g*16 +: 15], 1'b0};
      bit_below = bit_below | {bit_below[14:0], 1'b0};
      bit_below = bit_below | {bit_below[13:0], 2'b0};
      bit_below = bit_below | {bit_below[11:0], 4'b0};
      bit_below = bit_below | {bit_below[7:0], 8'b0};
      bit_first = bit_first | ({16{group_first[g]}} & bits[g*16 +: 16] & ~bit_below);
    end
    return {group_first, bit_first};
  endfunction

  function automatic logic [2:0] index_of_8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      index = index | ({3{onehot[i]}} & 3'(i));
    end
    return index;
  endfunction

  function automatic logic [3:0] index_of_16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  // High equals low plus one, tested without a carry chain: the two differ
  // in a run of low-order bits in which low holds a zero under its ones.
  function automatic logic is_successor(input logic [57:0] high, input logic [57:0] low);
    logic [58:0] diff;
    diff = {1'b0, high ^ low};
    return diff[0] & (&(diff[57:0] | ~diff[58:1])) & (&(~diff[57:0] | ~(low ^ diff[58:1])));
  endfunction

  // RECORDS AND QUEUES
  logic [9:0]        rec_sa [TAGS];
  logic [1:0]        rec_gen [TAGS];
  logic [6:0]        next_tag [TAGS];
  logic [4:0]        next_sa [TAGS];           // SA[9:5] of the next tag
  logic              next_dir [TAGS];          // direction of the next tag
  logic [TAGS-1:0]   rec_done;                 // written at tag take
  logic [TAGS-1:0]   rec_stale;                // written at tag take
  logic [TAGS-1:0]   tag_free;
  logic [7:0]        free_count;
  logic [7:0]        next_upper;               // tag_next[6:4], one-hot
  logic [15:0]       next_lower;               // tag_next[3:0], one-hot
  logic [TAGS-1:0]   stale_hit;
  logic              link_pending;             // link to write at the odd edge
  logic [6:0]        link_tail;
  logic [6:0]        link_value;
  logic [4:0]        link_sa;
  logic              link_dir;

  logic [6:0]        q_head [QUEUES];
  logic [4:0]        q_head_sa [QUEUES];       // SA[9:5] of the head
  logic [QUEUES-1:0] q_head_dir;
  logic [6:0]        q_tail [QUEUES];
  logic [QUEUES-1:0] q_busy;
  logic [QUEUES-1:0] q_ready;

  // STAGE REGISTERS
  logic              pop_valid;
  logic              pop_pseudo;
  logic              pop_inbound;              // packet direction, or table 3
  logic [6:0]        pop_tag;
  logic [9:0]        pop_sa;
  logic              pop_repeat;               // same SA as the pop before

  logic              q1_valid;
  logic              q1_pseudo;
  logic              q1_inbound;
  logic [6:0]        q1_tag;
  logic [9:0]        q1_sa;
  logic [1:0]        q1_gen;
  logic              q1_stale;
  logic              q1_seq_hit;
  logic              q1_cnt_hit;
  logic              q1_beat;

  logic              fwd_seq_ok;
  logic              fwd_cnt_ok;
  logic [9:0]        fwd_sa;
  logic [127:0]      fwd_seq;
  logic [63:0]       fwd_cnt;

  logic              q2_seq_wr;
  logic              q2_cnt_wr;
  logic              q2_tbl_done;

  // INTAKE
  logic              cpl_ready_q;
  logic              cpl_take;
  logic              intake_clk;
  logic              intake_valid;
  logic [7:0]        intake_tag;
  logic [7:0]        intake_upper;             // index bits [6:4], one-hot
  logic [15:0]       intake_lower;             // index bits [3:0], one-hot
  logic              intake_flush;
  logic              intake_icv;
  logic [63:0]       intake_seq;
  logic [15:0]       intake_length;
  logic [23:0]       intake_handle;

  assign cpl_ready = cpl_ready_q & port_rst_n;
  assign cpl_take = cpl_valid & cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_ready_q <= 1'b0;
      intake_valid <= 1'b0;
    end else begin
      cpl_ready_q <= sweep_done;
      intake_valid <= cpl_take;
    end
  end

  // The intake register samples cpl_data in every cycle in which cpl_ready_q
  // is high, which keeps the late cpl_valid out of the gate enable. Every
  // reader of its fields is qualified by intake_valid. The reset term of
  // cpl_ready stays out, so that the port's last gate drives the port alone.
  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (cpl_ready_q),
    .test_enable (test_enable),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_tag <= cpl_data[127:120];
    intake_upper <= 8'b1 << cpl_data[126:124];
    intake_lower <= 16'b1 << cpl_data[123:120];
    intake_flush <= cpl_data[119];
    intake_icv <= cpl_data[118];
    intake_seq <= cpl_data[103:40];
    intake_length <= cpl_data[39:24];
    intake_handle <= cpl_data[23:0];
  end

  // EPOCH
  // The epoch flop has no reset, so it remembers the last epoch across a
  // core reset; it flips in the first cycle after every reset. The if form
  // also gives a known epoch after the first reset in four-state simulation.
  logic epoch_flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_flip <= 1'b1;
    end else begin
      epoch_flip <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && epoch_flip) begin
      if (tag_epoch) begin
        tag_epoch <= 1'b0;
      end else begin
        tag_epoch <= 1'b1;
      end
    end
  end

  // INTAKE CHECKS
  // Before the flush completion no tag is outstanding, since pass 1 takes
  // none until flush_done, so every earlier completion fails the free check.
  logic [6:0]        intake_index;
  logic [TAGS-1:0]   intake_hit;
  logic              epoch_match;
  logic              intake_ok;
  logic              intake_closed;
  logic              flush_take;
  logic              accept;
  logic              drop;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      intake_hit[t] = intake_upper[t / 16] & intake_lower[t % 16];
    end
  end

  assign intake_index = intake_tag[6:0];
  assign epoch_match = intake_tag[7] == tag_epoch;
  assign intake_ok = intake_valid & !intake_flush & epoch_match;
  assign intake_closed = |(intake_hit & (tag_free | rec_done));
  assign flush_take = intake_valid & intake_flush & epoch_match & !flush_done;
  assign accept = intake_ok & !intake_closed;
  assign drop = intake_valid & !accept & !flush_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
      ev_cpl_dropped <= 1'b0;
    end else begin
      flush_done <= flush_done | flush_take;
      ev_cpl_dropped <= drop;
    end
  end

  // NEW HEAD IN FLIGHT
  // No cycle both reads a tag record and writes a queue, because the two
  // can be placed far apart. The odd edge after a pop parks the next head,
  // with the SA and direction kept beside its link, in the adv_ registers.
  // Its done bit is read in the even cycle that follows and joins the head
  // select only at its end: that queue belongs to the bank just popped, so
  // it is never preferred. The queue takes the head at the next odd edge.
  logic              adv_pending;              // even cycle after the advance
  logic              copy_pending;             // odd cycle before the copy
  logic [QUEUES-1:0] adv_queue_hit;
  logic [4:0]        adv_queue;
  logic [6:0]        adv_tag;
  logic [4:0]        adv_sa;
  logic              adv_dir;
  logic              adv_done;
  logic              adv_equal;
  logic              adv_match;
  logic [QUEUES-1:0] in_flight;
  logic [QUEUES-1:0] copying;
  logic              copy_done;
  logic              copy_clk;

  always_comb begin
    adv_done = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      adv_done = adv_done | ((adv_tag == 7'(t)) & rec_done[t]);
    end
  end

  assign adv_equal = adv_tag == intake_index;
  assign adv_match = intake_ok & adv_equal;
  assign in_flight = {QUEUES{adv_pending}} & adv_queue_hit;
  assign copying = {QUEUES{copy_pending}} & adv_queue_hit;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (adv_pending),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_done <= adv_done | adv_match;
  end

  // A tag is the head of its own queue exactly when it heads any busy queue
  logic [QUEUES-1:0] head_match;
  logic              adv_head_match;
  logic [4:0]        intake_queue;
  logic [4:0]        intake_sa_high;
  logic              intake_dir;

  always_comb begin
    intake_sa_high = '0;
    for (int q = 0; q < QUEUES; q++) begin
      head_match[q] = q_busy[q] & (in_flight[q] ? adv_equal : (q_head[q] == intake_index));
      intake_sa_high = intake_sa_high | ({5{head_match[q] & !in_flight[q]}} & q_head_sa[q]);
    end
    intake_sa_high = intake_sa_high | ({5{|(head_match & in_flight)}} & adv_sa);
  end

  assign adv_head_match = |(head_match & in_flight);
  assign intake_queue = queue_index(head_match);
  assign intake_dir = |(head_match & ~in_flight & q_head_dir) | (adv_head_match & adv_dir);

  // COMPLETION BUFFER
  // Every accepted completion is written at its tag's row and read at Q1
  logic              buf_read;
  logic [63:0]       buf_seq;
  logic [63:0]       buf_info;

  assign buf_read = pop_valid & !pop_pseudo;

  sram_1r1w_128x64 u_cpl_seq (
    .clk   (clk),
    .ren   (buf_read),
    .raddr (pop_tag),
    .rdata (buf_seq),
    .wen   (accept),
    .waddr (intake_index),
    .wdata (intake_seq)
  );

  sram_1r1w_128x64 u_cpl_info (
    .clk   (clk),
    .ren   (buf_read),
    .raddr (pop_tag),
    .rdata (buf_info),
    .wen   (accept),
    .waddr (intake_index),
    .wdata ({intake_icv, 23'd0, intake_length, intake_handle})
  );

  // BUFFER ROOM
  // A pop needs room for its own write and for that of the packet now in
  // Q2, on top of the occupancy. The banks register seq_room from their next
  // occupancy and seq_claim, so it reaches the head select straight from a
  // flop. The counter buffers need no check: a counter bank has no pass-1
  // access, so every even edge retires an entry, and pass 2 adds at most one
  // per frame.
  logic              fifo_room;
  logic              adv_room;

  assign fifo_room = !(p2_fifo_count[1] & (p2_fifo_count[0] | q1_beat));

  assign adv_room = seq_room[adv_queue[1:0]] | !adv_dir;

  // HEAD SELECT
  // seq_room comes from the far banks and gates inbound heads only, so it
  // enters after the search. Outbound heads and each bank's inbound heads
  // are searched apart, and a ready queue wins when no queue before it is
  // ready. The queue of a head in flight has its ready bit clear, so the search
  // passes it over; adv_first tells whether it would have come first.
  localparam logic [QUEUES-1:0] BANK_QUEUES = 32'h1111_1111;

  logic              rr_step;
  logic [1:0]        last_bank;
  logic [QUEUES-1:0] from_ptr;                 // registered, queues at or after the round-robin pointer
  logic [QUEUES-1:0] other_bank;
  logic [3:0]        last_bank_hot;
  logic [QUEUES-1:0] ready_out;
  logic [QUEUES-1:0] ready_in;
  logic [QUEUES-1:0] room_queue;
  logic [QUEUES-1:0] ready_ok;
  logic [QUEUES-1:0] prefer;
  logic [QUEUES-1:0] out_before;
  logic [QUEUES-1:0] out_before_pref;
  logic [QUEUES-1:0] in_before [4];
  logic [QUEUES-1:0] clear_rest;
  logic [QUEUES-1:0] clear_pref;
  logic [QUEUES-1:0] first_pref;
  logic [QUEUES-1:0] first_rest;
  logic [QUEUES-1:0] win_rest;
  logic              prefer_any;
  logic              rest_any;
  logic              adv_first;
  logic [4:0]        rest_queue;
  logic [6:0]        rest_tag;
  logic [4:0]        rest_sa_high;
  logic              rest_dir;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      ready_out[q] = q_ready[q] & !q_head_dir[q];
      ready_in[q] = q_ready[q] & q_head_dir[q];
      room_queue[q] = seq_room[q % 4];
      other_bank[q] = 2'(q) != last_bank;
    end
    for (int b = 0; b < 4; b++) begin
      last_bank_hot[b] = last_bank == 2'(b);
      in_before[b] = earlier(ready_in & (BANK_QUEUES << b), from_ptr);
    end
  end

  assign out_before = earlier(ready_out, from_ptr);
  assign out_before_pref = earlier(ready_out & other_bank, from_ptr);

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      clear_rest[q] = !out_before[q];
      clear_pref[q] = !out_before_pref[q];
      for (int b = 0; b < 4; b++) begin
        clear_rest[q] = clear_rest[q] & (!seq_room[b] | !in_before[b][q]);
        clear_pref[q] = clear_pref[q] & (!seq_room[b] | last_bank_hot[b] | !in_before[b][q]);
      end
    end
  end

  assign ready_ok = ready_out | (ready_in & room_queue);
  assign prefer = ready_ok & other_bank;
  assign prefer_any = |prefer;
  assign rest_any = |ready_ok;
  assign first_pref = prefer & clear_pref;
  assign first_rest = ready_ok & clear_rest;
  assign adv_first = |(in_flight & clear_rest);
  assign win_rest = prefer_any ? first_pref : first_rest;
  assign rest_queue = queue_index(win_rest);
  assign rest_dir = |(win_rest & q_head_dir);

  always_comb begin
    rest_tag = '0;
    rest_sa_high = '0;
    for (int q = 0; q < QUEUES; q++) begin
      rest_tag = rest_tag | ({7{win_rest[q]}} & q_head[q]);
      rest_sa_high = rest_sa_high | ({5{win_rest[q]}} & q_head_sa[q]);
    end
  end

  // REPEATED SA
  // In Q1 the forward register holds the SA of the pop before, so the
  // forward hit is found at the pop, against each source, and the Q1 bank
  // requests start from a flop. The head of the last popped queue is
  // compared while the search runs.
  logic [QUEUES-1:0] last_queue_hot;
  logic [4:0]        last_head_sa;
  logic              repeat_table;
  logic              repeat_adv;
  logic              repeat_rest;
  logic              repeat_intake;

  always_comb begin
    last_head_sa = '0;
    for (int q = 0; q < QUEUES; q++) begin
      last_queue_hot[q] = pop_sa[4:0] == 5'(q);
      last_head_sa = last_head_sa | ({5{last_queue_hot[q]}} & q_head_sa[q]);
    end
  end

  assign repeat_table = tbl_index == pop_sa;
  assign repeat_adv = {adv_sa, adv_queue} == pop_sa;
  assign repeat_rest = |(win_rest & last_queue_hot) & (last_head_sa == pop_sa[9:5]);
  assign repeat_intake = {intake_sa_high, intake_queue} == pop_sa;

  // Late join of the head in flight
  logic              adv_ok;
  logic              adv_lead;
  logic              take_adv;
  logic              ready_any;
  logic              intake_room;

  assign adv_ok = adv_pending & adv_room & adv_done;
  assign adv_lead = adv_pending & adv_room & adv_first & adv_done;
  assign take_adv = adv_pending & adv_room & adv_first & !prefer_any & adv_done;
  assign ready_any = rest_any | adv_ok;
  assign intake_room = (|(head_match & ~in_flight & (room_queue | ~q_head_dir))) | (adv_head_match & adv_room);

  // POP
  // At even edges only. A table access replaces one pop; a completion in
  // the intake register is popped at once when it heads its queue and no
  // queued head is ready.
  logic              tbl_pending;
  logic [1:0]        tbl_bank;
  logic              tbl_seq_write;
  logic              intake_first;
  logic              pop_table;
  logic              pop_queue;
  logic              pop_intake;
  logic              pop;
  logic              pop_clk;
  logic              pop_took_adv;             // the pop took the head in flight
  logic [QUEUES-1:0] pop_other_hit;            // else the popped queue, one-hot
  logic [QUEUES-1:0] pop_queue_hit;
  logic              rr_prefer;
  logic              rr_first_last;
  logic              rr_adv_lead;
  logic [4:0]        rr_first;

  // A completion that heads its queue is outstanding, and not yet done,
  // since a done head makes its queue ready and so blocks this pop; the
  // free and done lookups of accept can stay off the pop path.
  assign intake_first = intake_ok & intake_room;

  assign tbl_bank = tbl_index[1:0];
  assign tbl_seq_write = (tbl_table == 3'd3) & tbl_write;
  assign pop_table = slot_p1 & tbl_pending & (seq_room[tbl_bank] | !tbl_seq_write);
  assign pop_queue = slot_p1 & !pop_table & fifo_room & ready_any;
  assign pop_intake = slot_p1 & !pop_table & fifo_room & !ready_any & intake_first;
  assign pop = pop_table | pop_queue | pop_intake;

  // The round-robin pointer and the last bank are used only at even edges,
  // so they settle at the odd edge after the pop, from what the pop kept.
  logic              skip;
  logic [4:0]        first_queue;
  logic [4:0]        rr_next;

  assign skip = rr_prefer & (rr_adv_lead | rr_first_last);
  assign first_queue = rr_adv_lead ? adv_queue : rr_first;
  assign rr_next = skip ? first_queue : pop_sa[4:0] + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_pending <= 1'b0;
      pop_valid <= 1'b0;
      from_ptr <= '1;
      rr_step <= 1'b0;
      last_bank <= '0;
    end else begin
      tbl_pending <= (tbl_pending & !pop_table) | (tbl_start & ((tbl_table == 3'd3) | (tbl_table == 3'd4)));
      pop_valid <= pop;
      rr_step <= pop_queue;
      // The pointer is kept as its compare mask, so the search does not wait for it
      if (rr_step) begin
        for (int q = 0; q < QUEUES; q++) begin
          from_ptr[q] <= 5'(q) >= rr_next;
        end
      end
      if (pop_valid) begin
        last_bank <= pop_sa[1:0];
      end
    end
  end

  clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (pop_clk)
  );

  // With no other head ready, the pop is the head in flight, the intake
  // completion or nothing, so only take_adv waits for the done bit.
  always_ff @(posedge pop_clk) begin
    pop_pseudo <= pop_table;
    pop_took_adv <= take_adv;
    pop_other_hit <= rest_any ? win_rest : head_match;
    rr_prefer <= prefer_any;
    rr_first_last <= |(first_rest & ~other_bank);
    rr_adv_lead <= adv_lead;
    rr_first <= queue_index(first_rest);
    if (take_adv) begin
      pop_tag <= adv_tag;
    end else begin
      pop_tag <= rest_any ? rest_tag : intake_index;
    end
    if (pop_table) begin
      pop_sa <= tbl_index;
      pop_inbound <= tbl_table == 3'd3;
      pop_repeat <= repeat_table;
    end else if (take_adv) begin
      pop_sa <= {adv_sa, adv_queue};
      pop_inbound <= adv_dir;
      pop_repeat <= repeat_adv;
    end else if (rest_any) begin
      pop_sa <= {rest_sa_high, rest_queue};
      pop_inbound <= rest_dir;
      pop_repeat <= repeat_rest;
    end else begin
      pop_sa <= {intake_sa_high, intake_queue};
      pop_inbound <= intake_dir;
      pop_repeat <= repeat_intake;
    end
  end

  assign pop_queue_hit = pop_took_adv ? adv_queue_hit : pop_other_hit;

  // POPPED RECORD
  // A link or stale mark written at this odd edge is forwarded.
  logic [6:0]        successor;
  logic [4:0]        successor_sa;
  logic              successor_dir;
  logic [6:0]        successor_link;
  logic [4:0]        successor_link_sa;
  logic              successor_link_dir;
  logic              link_now;
  logic [1:0]        pop_gen;
  logic              pop_stale;
  logic [TAGS-1:0]   done_set;
  logic [TAGS-1:0]   stale_now;

  assign done_set = rec_done | ({TAGS{intake_ok}} & intake_hit);
  assign stale_now = rec_stale | stale_hit;

  always_comb begin
    successor_link = '0;
    successor_link_sa = '0;
    successor_link_dir = 1'b0;
    pop_gen = '0;
    pop_stale = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      successor_link = successor_link | ({7{pop_tag == 7'(t)}} & next_tag[t]);
      successor_link_sa = successor_link_sa | ({5{pop_tag == 7'(t)}} & next_sa[t]);
      successor_link_dir = successor_link_dir | ((pop_tag == 7'(t)) & next_dir[t]);
      pop_gen = pop_gen | ({2{pop_tag == 7'(t)}} & rec_gen[t]);
      pop_stale = pop_stale | ((pop_tag == 7'(t)) & stale_now[t]);
    end
  end

  assign link_now = link_pending & (link_tail == pop_tag);
  assign successor = link_now ? link_value : successor_link;
  assign successor_sa = link_now ? link_sa : successor_link_sa;
  assign successor_dir = link_now ? link_dir : successor_link_dir;

  // QUEUE UPDATE
  // A popped queue clears its ready bit at the advance, not at the pop, and
  // a completion popped from the intake register may set it meanwhile:
  // between the two edges no pop is made. Appends (even edges) and head
  // copies (odd edges) never meet, so the queues share one head input.
  logic [4:0]        append_queue;
  logic              append_empty;
  logic [6:0]        append_tail;
  logic              advance;
  logic [6:0]        pop_queue_tail;
  logic              advance_last;
  logic              adv_clk;
  logic [6:0]        head_tag_in;
  logic [4:0]        head_sa_in;
  logic              head_dir_in;
  logic [QUEUES-1:0] append_hit;
  logic [QUEUES-1:0] append_new;
  logic [QUEUES-1:0] head_load;
  logic [QUEUES-1:0] q_busy_next;
  logic [QUEUES-1:0] q_ready_next;

  assign append_queue = tag_sa[4:0];
  assign append_empty = !q_busy[append_queue];
  assign append_tail = q_tail[append_queue];

  always_comb begin
    pop_queue_tail = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pop_queue_tail = pop_queue_tail | ({7{pop_queue_hit[q]}} & q_tail[q]);
    end
  end

  assign advance = pop_valid & !pop_pseudo;
  assign advance_last = pop_queue_tail == pop_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adv_pending <= 1'b0;
      copy_pending <= 1'b0;
    end else begin
      adv_pending <= advance & !advance_last;
      copy_pending <= adv_pending;
    end
  end

  clock_gate u_adv_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (adv_clk)
  );

  always_ff @(posedge adv_clk) begin
    adv_tag <= successor;
    adv_sa <= successor_sa;
    adv_dir <= successor_dir;
    adv_queue_hit <= pop_queue_hit;
    adv_queue <= pop_sa[4:0];
  end

  assign head_tag_in = copy_pending ? adv_tag : tag_next;
  assign head_sa_in = copy_pending ? adv_sa : tag_sa[9:5];
  assign head_dir_in = copy_pending ? adv_dir : tag_dir;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      append_hit[q] = tag_take & (append_queue == 5'(q));
      append_new[q] = append_hit[q] & !q_busy[q];
      head_load[q] = copying[q] | append_new[q];
      q_busy_next[q] = q_busy[q];
      if (append_hit[q]) begin
        q_busy_next[q] = 1'b1;
      end else if (advance & pop_queue_hit[q] & advance_last) begin
        q_busy_next[q] = 1'b0;
      end
      if (append_new[q] | (advance & pop_queue_hit[q])) begin
        q_ready_next[q] = 1'b0;
      end else if (copying[q]) begin
        q_ready_next[q] = copy_done | adv_match;
      end else begin
        q_ready_next[q] = q_ready[q] | (intake_ok & head_match[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_busy <= '0;
      q_ready <= '0;
    end else begin
      q_busy <= q_busy_next;
      q_ready <= q_ready_next;
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic       head_clk;
    logic       tail_clk;
    logic [6:0] head;
    logic [4:0] head_sa;
    logic       head_dir;
    logic [6:0] tail;

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[q]),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= head_tag_in;
      head_sa <= head_sa_in;
      head_dir <= head_dir_in;
    end

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (append_hit[q]),
      .test_enable (test_enable),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail <= tag_next;
    end

    assign q_head[q] = head;
    assign q_head_sa[q] = head_sa;
    assign q_head_dir[q] = head_dir;
    assign q_tail[q] = tail;
  end

  // TAG RECORDS
  // The old tail's link and a stale mark are written at the odd edge after
  // the take or context write, so that the tail and SA values cross the
  // unit in a cycle of their own.
  logic [TAGS-1:0]   take_hit;
  logic [TAGS-1:0]   link_hit;
  logic [TAGS-1:0]   release_hit;
  logic              tag_release;
  logic              mark_pending;
  logic [3:0][9:0]   mark_sa;                  // one copy for each 32 records
  logic              link_reg_clk;
  logic              mark_clk;

  assign tag_release = q1_valid & !q1_pseudo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending <= 1'b0;
      mark_pending <= 1'b0;
    end else begin
      link_pending <= tag_take & !append_empty;
      mark_pending <= ctx_wr_mark;
    end
  end

  clock_gate u_link_reg_gate (
    .clk         (clk),
    .enable      (tag_take),
    .test_enable (test_enable),
    .gated_clk   (link_reg_clk)
  );

  always_ff @(posedge link_reg_clk) begin
    link_tail <= append_tail;
    link_value <= tag_next;
    link_sa <= tag_sa[9:5];
    link_dir <= tag_dir;
  end

  clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (ctx_wr_mark),
    .test_enable (test_enable),
    .gated_clk   (mark_clk)
  );

  // Each copy meets 32 record compares; keep stops synthesis from merging them
  (* keep *)
  always_ff @(posedge mark_clk) begin
    mark_sa <= {4{ctx_wr_sa}};
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      take_hit[t] = tag_take & next_upper[t / 16] & next_lower[t % 16];
      link_hit[t] = link_pending & (link_tail == 7'(t));
      stale_hit[t] = mark_pending & (rec_sa[t] == mark_sa[t / 32]);
      release_hit[t] = tag_release & (q1_tag == 7'(t));
    end
  end

  // A completion for a free or already done tag sets the done bit too:
  // that bit is cleared when the tag is taken and is read only while the
  // tag is outstanding, so no accept lookup sits in front of it.
  always_ff @(posedge clk) begin
    rec_done <= done_set & ~take_hit;
    rec_stale <= stale_now & ~take_hit;
  end

  // Takes and releases fall on even edges, so tag_next is found at the odd
  // edge from a settled bitmap and is exact in the even cycle that may take
  // it. tag_avail follows a count of free tags and is exact in every cycle.
  logic [23:0] lowest;
  logic        none_left;

  assign lowest = lowest_free(tag_free);
  assign none_left = ((free_count == 8'd0) & (tag_take == tag_release))
                   | ((free_count == 8'd1) & tag_take & !tag_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free <= '1;
      free_count <= 8'd128;
      tag_avail <= 1'b1;
      tag_next <= '0;
      next_upper <= 8'd1;
      next_lower <= 16'd1;
    end else begin
      tag_free <= (tag_free & ~take_hit) | release_hit;
      free_count <= free_count - {7'd0, tag_take} + {7'd0, tag_release};
      tag_avail <= !none_left;
      if (!slot_p1) begin
        tag_next <= {index_of_8(lowest[23:16]), index_of_16(lowest[15:0])};
        next_upper <= lowest[23:16];
        next_lower <= lowest[15:0];
      end
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic       record_clk;
    logic       link_clk;
    logic [9:0] sa;
    logic [1:0] gen;
    logic [6:0] link;
    logic [4:0] link_next_sa;
    logic       link_next_dir;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (take_hit[t]),
      .test_enable (test_enable),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      sa <= tag_sa;
      gen <= tag_gen;
    end

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_hit[t]),
      .test_enable (test_enable),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link <= link_value;
      link_next_sa <= link_sa;
      link_next_dir <= link_dir;
    end

    assign rec_sa[t] = sa;
    assign rec_gen[t] = gen;
    assign next_tag[t] = link;
    assign next_sa[t] = link_next_sa;
    assign next_dir[t] = link_next_dir;
  end

  // Q1
  // Bank reads in the pass-2 slot; the forward register stands in for the
  // sequence or counter word when it already holds this SA's.
  logic              seq_hit;
  logic              cnt_hit;
  logic              need_seq;
  logic              need_cnt;
  logic              write_only;
  logic              seq_may_write;
  logic              q1_clk;

  assign seq_hit = pop_repeat & fwd_seq_ok;
  assign cnt_hit = pop_repeat & fwd_cnt_ok;
  assign need_seq = pop_inbound;
  assign need_cnt = !pop_pseudo | !pop_inbound;
  assign write_only = pop_pseudo & tbl_write;
  assign seq_may_write = need_seq & (!pop_pseudo | tbl_write);

  assign bank_sa = pop_sa;
  assign ctx_rd = pop_valid & !pop_pseudo;
  assign seq_rd = pop_valid & need_seq & !seq_hit & !write_only;
  assign cnt_rd = pop_valid & need_cnt & !cnt_hit & !write_only;
  assign bank_req = ctx_rd | seq_rd | cnt_rd;
  assign seq_claim = {4{pop_valid & seq_may_write}} & (4'b0001 << pop_sa[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
      q1_beat <= 1'b0;
    end else begin
      q1_valid <= pop_valid;
      q1_beat <= pop_valid & !pop_pseudo;
    end
  end

  clock_gate u_q1_gate (
    .clk         (clk),
    .enable      (pop_valid),
    .test_enable (test_enable),
    .gated_clk   (q1_clk)
  );

  always_ff @(posedge q1_clk) begin
    q1_pseudo <= pop_pseudo;
    q1_inbound <= pop_inbound;
    q1_tag <= pop_tag;
    q1_sa <= pop_sa;
    q1_gen <= pop_gen;
    q1_stale <= pop_stale;
    q1_seq_hit <= seq_hit;
    q1_cnt_hit <= cnt_hit;
  end

  // Q2 CHECKS
  logic [127:0]      ctx_word;
  logic [63:0]       cpl_seq;
  logic              cpl_icv;
  logic              sa_changed;
  logic              icv_fail;
  logic              replay;
  logic              normal;
  logic [3:0]        reason;

  assign ctx_word = ctx_rdata;
  assign cpl_seq = buf_seq;
  assign cpl_icv = buf_info[63];

  assign sa_changed = (ctx_word[12:11] != q1_gen) | !ctx_word[15] | q1_stale;
  assign icv_fail = !cpl_icv;

  // REPLAY WINDOW
  // Split at bit 6: the 58-bit upper parts need only equality and successor
  // tests and the 6-bit lower parts give the bit offset, so no 64-bit
  // subtract sits in front of the bitmap lookup. The registered pick selects
  // the word first, from the four banks' read words, the forward register
  // and the write buffers, and a single check runs on it. Both the word and
  // the completion's number come from SRAMs at about the same time, and a
  // single check keeps the fan-out of the number small, which saves more
  // than the pick costs. Pick bit 4 takes the forward register's word on a
  // forward hit and the write buffers' word otherwise, and it is set
  // whenever no bank was read, which covers a forward hit. The buffer word
  // is zero unless bit 4 is set, so it needs only the forward-hit mask, and
  // it arrives last, so it joins the other words in the final gate.
  localparam int WORDS = 5;

  // Returns {ahead, ahead_near, replay without direction, offset, shift}
  function automatic logic [14:0] window_check(input logic [127:0] word, input logic [63:0] seq);
    logic [63:0] win_top;
    logic [63:0] win_map;
    logic [63:0] greater;
    logic [63:0] equal;
    logic        upper_same;
    logic        upper_above;
    logic        upper_below;
    logic        lower_above;
    logic        lower_below;
    logic        ahead;
    logic        ahead_near;
    logic        behind_near;
    logic [5:0]  offset;
    logic [5:0]  shift;
    logic [7:0]  row_seen;
    logic        seen;

    win_top = word[127:64];
    win_map = word[63:0];

    // seq > win_top through a prefix tree, not a ripple compare
    greater = seq & ~win_top;
    equal = ~(seq ^ win_top);
    for (int width = 64; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        greater[i] = greater[2 * i + 1] | (equal[2 * i + 1] & greater[2 * i]);
        equal[i] = equal[2 * i + 1] & equal[2 * i];
      end
    end
    ahead = greater[0];

    upper_same = seq[63:6] == win_top[63:6];
    upper_above = is_successor(seq[63:6], win_top[63:6]);
    upper_below = is_successor(win_top[63:6], seq[63:6]);
    lower_above = seq[5:0] > win_top[5:0];
    lower_below = seq[5:0] < win_top[5:0];
    ahead_near = (upper_same & lower_above) | (upper_above & lower_below);
    behind_near = (upper_same & !lower_above) | (upper_below & lower_above);
    offset = win_top[5:0] - seq[5:0];
    shift = seq[5:0] - win_top[5:0];

    // The bitmap bit arrives last, so it is picked in two steps of eight,
    // column first, and enters replay in its last gate.
    for (int r = 0; r < 8; r++) begin
      row_seen[r] = win_map[r * 8 + int'(offset[2:0])];
    end
    seen = row_seen[offset[5:3]];

    return {ahead, ahead_near, !ahead & (!behind_near | seen), offset, shift};
  endfunction

  logic [127:0]      source_word [WORDS];
  (* keep *)
  logic [127:0]      picked_early;             // every source but the buffers, kept apart
  logic [127:0]      picked_word;
  logic              forward_pick;
  logic              buffer_pick;
  logic [14:0]       picked_check;
  logic              ahead;
  logic              ahead_near;
  logic [5:0]        offset;
  logic [5:0]        shift;

  assign forward_pick = seq_pick[WORDS-1] & q1_seq_hit;
  assign buffer_pick = !q1_seq_hit;

  always_comb begin
    for (int w = 0; w < WORDS - 1; w++) begin
      source_word[w] = seq_bank_rdata[w];
    end
    source_word[WORDS-1] = fwd_seq;

    picked_early = source_word[WORDS-1] & {128{forward_pick}};
    for (int w = 0; w < WORDS - 1; w++) begin
      picked_early = picked_early | (source_word[w] & {128{seq_pick[w]}});
    end
  end

  assign picked_word = picked_early | (seq_buffer_rdata & {128{buffer_pick}});

  assign picked_check = window_check(picked_word, cpl_seq);

  assign ahead = picked_check[14];
  assign ahead_near = picked_check[13];
  assign replay = q1_inbound & picked_check[12];
  assign offset = picked_check[11:6];
  assign shift = picked_check[5:0];
  assign normal = !sa_changed & !icv_fail & !replay;

  always_comb begin
    if (sa_changed) begin
      reason = REASON_SA_CHANGED;
    end else if (icv_fail) begin
      reason = REASON_ICV_FAIL;
    end else if (replay) begin
      reason = REASON_REPLAY;
    end else begin
      reason = REASON_NONE;
    end
  end

  // FORWARD REGISTER
  // Each word has its own valid bit, since outbound packets never read the
  // sequence word and a table access touches one word only. Q2 loads the
  // words as read. The window shift and counter increment of a normal packet
  // run from here in Q3 and are written back at the odd edge, to keep them
  // off the Q2 path; the next pop is two cycles later, so its Q2 sees them.
  logic              q1_need_seq;
  logic              q1_need_cnt;
  logic [63:0]       tbl_count;
  logic              seq_from_bank;
  logic              cnt_from_bank;
  logic [127:0]      seq_kept;
  logic [63:0]       cnt_kept;
  logic              q2_ahead;
  logic              q2_ahead_near;
  logic [5:0]        q2_shift;
  logic [5:0]        q2_offset;
  logic              q2_window;
  logic              q2_count;
  logic [63:0]       map_ahead;
  logic [63:0]       map_behind;
  logic [127:0]      window_update;
  logic [127:0]      seq_update;
  logic [63:0]       cnt_update;
  logic              fwd_sa_clk;
  logic              fwd_seq_clk;
  logic              fwd_cnt_clk;

  assign q1_need_seq = q1_inbound;
  assign q1_need_cnt = !q1_pseudo | !q1_inbound;
  assign tbl_count = tbl_wdata[63:0];
  // The bank words arrive late, so they join the forward register last
  assign seq_from_bank = !q2_window & !(q1_pseudo & tbl_write) & !q1_seq_hit;
  assign cnt_from_bank = !q2_count & !(q1_pseudo & tbl_write) & !q1_cnt_hit;
  assign seq_kept = q2_window ? window_update : ((q1_pseudo & tbl_write) ? tbl_wdata : fwd_seq);
  assign cnt_kept = q2_count ? cnt_update : ((q1_pseudo & tbl_write) ? tbl_count : fwd_cnt);

  // Q3 updates from the forward register
  assign map_ahead = q2_ahead_near ? ((fwd_seq[63:0] << q2_shift) | 64'd1) : 64'd1;
  assign map_behind = fwd_seq[63:0] | (64'd1 << q2_offset);
  assign window_update = q2_ahead ? {q2_seq, map_ahead} : {fwd_seq[127:64], map_behind};
  assign seq_update = q2_window ? window_update : fwd_seq;
  assign cnt_update = fwd_cnt + {63'd0, q2_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_seq_ok <= 1'b0;
      fwd_cnt_ok <= 1'b0;
    end else if (q1_valid) begin
      fwd_seq_ok <= q1_need_seq | q1_seq_hit;
      fwd_cnt_ok <= q1_need_cnt | q1_cnt_hit;
    end
  end

  clock_gate u_fwd_sa_gate (
    .clk         (clk),
    .enable      (q1_valid),
    .test_enable (test_enable),
    .gated_clk   (fwd_sa_clk)
  );

  always_ff @(posedge fwd_sa_clk) begin
    fwd_sa <= q1_sa;
  end

  clock_gate u_fwd_seq_gate (
    .clk         (clk),
    .enable      ((q1_valid & q1_need_seq) | q2_window),
    .test_enable (test_enable),
    .gated_clk   (fwd_seq_clk)
  );

  always_ff @(posedge fwd_seq_clk) begin
    fwd_seq <= seq_from_bank ? seq_rdata : seq_kept;
  end

  clock_gate u_fwd_cnt_gate (
    .clk         (clk),
    .enable      ((q1_valid & q1_need_cnt) | q2_count),
    .test_enable (test_enable),
    .gated_clk   (fwd_cnt_clk)
  );

  always_ff @(posedge fwd_cnt_clk) begin
    fwd_cnt <= cnt_from_bank ? cnt_rdata : cnt_kept;
  end

  // Q2 REGISTER
  logic              q2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q2_valid <= 1'b0;
      q2_seq_wr <= 1'b0;
      q2_cnt_wr <= 1'b0;
      q2_tbl_done <= 1'b0;
    end else begin
      q2_valid <= q1_valid & !q1_pseudo;
      q2_seq_wr <= q1_valid & q1_inbound & (q1_pseudo ? tbl_write : normal);
      q2_cnt_wr <= q1_valid & (q1_pseudo ? (!q1_inbound & tbl_write) : normal);
      q2_tbl_done <= q1_valid & q1_pseudo;
    end
  end

  clock_gate u_q2_gate (
    .clk         (clk),
    .enable      (q1_valid & !q1_pseudo),
    .test_enable (test_enable),
    .gated_clk   (q2_clk)
  );

  always_ff @(posedge q2_clk) begin
    q2_ahead <= ahead;
    q2_ahead_near <= ahead_near;
    q2_shift <= shift;
    q2_offset <= offset;
    q2_reason <= reason;
    q2_dir <= q1_inbound;
    q2_ctx <= ctx_word;
    q2_seq <= cpl_seq;
    q2_length <= buf_info[39:24];
    q2_handle <= buf_info[23:0];
  end

  // Q3
  // The buffer writes carry the updated words that the forward register
  // takes at this odd edge; a table read returns the word as read.
  assign q2_window = q2_seq_wr & !q2_tbl_done;
  assign q2_count = q2_cnt_wr & !q2_tbl_done;
  assign q2_sa = fwd_sa;
  assign seq_wr = q2_seq_wr;
  assign seq_wr_sa = fwd_sa;
  assign seq_wr_data = seq_update;
  assign cnt_wr = q2_cnt_wr;
  assign cnt_wr_sa = fwd_sa;
  assign cnt_wr_data = cnt_update;

  assign tbl_done = q2_tbl_done;
  assign tbl_rdata = (tbl_table == 3'd4) ? {64'd0, fwd_cnt} : fwd_seq;

endmodule
