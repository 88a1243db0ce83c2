// Outer header unit: tunnel header build, pass-2 output FIFO, exception buffer and forwarding arbiter.
module ipse_outer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [7:0]   cfg_ttl,
  input  logic [5:0]   cfg_dscp,

  // PASS 2
  input  logic         q2_valid,
  input  logic [3:0]   q2_reason,
  input  logic         q2_dir,
  input  logic [9:0]   q2_sa,
  input  logic [127:0] q2_ctx,
  input  logic [63:0]  q2_seq,
  input  logic [15:0]  q2_length,
  input  logic [23:0]  q2_handle,
  output logic [1:0]   p2_fifo_count,

  // EXCEPTIONS
  input  logic         exc_push,
  input  logic [63:0]  exc_meta,
  input  logic [511:0] exc_data,
  output logic         exc_full_open,
  output logic         exc_full_shut,

  // FORWARDING
  output logic         fwd_valid,
  input  logic         fwd_ready,
  output logic [511:0] fwd_data,
  output logic [63:0]  fwd_meta,

  output logic         ev_fwd,
  output logic         ev_fwd_normal,
  output logic [3:0]   ev_fwd_reason
);

  localparam logic [7:0] PROTOCOL_ESP = 8'd50;

  // PACKET ID
  logic        id_step;
  logic        id_clk;
  logic [15:0] outer_id;

  assign id_step = q2_valid & !q2_dir & (q2_reason == 4'd0);

  clock_gate u_id_gate (
    .clk         (clk),
    .enable      (id_step | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (id_clk)
  );

  always_ff @(posedge id_clk) begin
    if (!rst_n) begin
      outer_id <= '0;
    end else begin
      outer_id <= outer_id + 16'd1;
    end
  end

  // HEADER CHECKSUM
  // One's complement sum of the per-SA constant, {TTL, DSCP, 2'b00}, length
  // and ID: two carry-save stages whose carry out of bit 15 wraps into bit
  // 0, then an end-around-carry add that picks sum or sum + 1.
  logic [15:0] sum_tos;
  logic [15:0] save_sum1;
  logic [15:0] save_carry1;
  logic [15:0] save_sum2;
  logic [15:0] save_carry2;
  logic [16:0] add_plain;
  logic [15:0] add_plus_one;
  logic [15:0] checksum;

  assign sum_tos = {cfg_ttl, cfg_dscp, 2'b00};
  assign save_sum1 = q2_ctx[31:16] ^ sum_tos ^ q2_length;
  assign save_carry1 = (q2_ctx[31:16] & sum_tos) | (q2_ctx[31:16] & q2_length) | (sum_tos & q2_length);
  assign save_sum2 = save_sum1 ^ {save_carry1[14:0], save_carry1[15]} ^ outer_id;
  assign save_carry2 = (save_sum1 & {save_carry1[14:0], save_carry1[15]})
                     | (save_sum1 & outer_id)
                     | ({save_carry1[14:0], save_carry1[15]} & outer_id);
  assign add_plain = {1'b0, save_sum2} + {1'b0, save_carry2[14:0], save_carry2[15]};
  assign add_plus_one = save_sum2 + {save_carry2[14:0], save_carry2[15]} + 16'd1;
  assign checksum = ~(add_plain[16] ? add_plus_one : add_plain[15:0]);

  // PASS-2 FIFO
  // p2_fifo_count also counts the fwd_ register while it holds a beat. An
  // empty fwd_ register takes the FIFO head at the next edge whatever
  // fwd_ready does, so the reorder unit can count on that slot and still
  // pop every second cycle with a two-entry FIFO.
  logic        fifo_wr;
  logic        fifo_rd;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic        fifo_any;
  logic [1:0]  fifo_load;

  logic [95:0] fifo_tunnel [2];                // source, destination, SPI
  logic [63:0] fifo_seq [2];
  logic [15:0] fifo_length [2];
  logic [15:0] fifo_id [2];
  logic [15:0] fifo_checksum [2];
  logic [7:0]  fifo_ttl [2];
  logic [5:0]  fifo_dscp [2];
  logic [23:0] fifo_handle [2];
  logic [9:0]  fifo_sa [2];
  logic        fifo_dir [2];
  logic [3:0]  fifo_reason [2];

  for (genvar k = 0; k < 2; k++) begin : g_fifo
    logic        entry_clk;
    logic [95:0] tunnel;
    logic [63:0] seq;
    logic [15:0] length;
    logic [15:0] id;
    logic [15:0] sum;
    logic [7:0]  ttl;
    logic [5:0]  dscp;
    logic [23:0] handle;
    logic [9:0]  sa;
    logic        dir;
    logic [3:0]  reason;

    assign fifo_load[k] = q2_valid & (fifo_wr == 1'(k));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_load[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tunnel <= q2_ctx[127:32];
      seq <= q2_seq;
      length <= q2_length;
      id <= outer_id;
      sum <= checksum;
      ttl <= cfg_ttl;
      dscp <= cfg_dscp;
      handle <= q2_handle;
      sa <= q2_sa;
      dir <= q2_dir;
      reason <= q2_reason;
    end

    assign fifo_tunnel[k] = tunnel;
    assign fifo_seq[k] = seq;
    assign fifo_length[k] = length;
    assign fifo_id[k] = id;
    assign fifo_checksum[k] = sum;
    assign fifo_ttl[k] = ttl;
    assign fifo_dscp[k] = dscp;
    assign fifo_handle[k] = handle;
    assign fifo_sa[k] = sa;
    assign fifo_dir[k] = dir;
    assign fifo_reason[k] = reason;
  end

  assign fifo_any = fifo_count != 2'd0;

  // EXCEPTION BUFFER
  // Entries load exc_data with no logic in front, because the beat crosses
  // the block to get here.
  logic         exc_wr;
  logic         exc_rd;
  logic [1:0]   exc_count;
  logic [1:0]   exc_count_next;
  logic         exc_any;
  logic [511:0] exc_held_data [2];
  logic [63:0]  exc_held_meta [2];

  for (genvar k = 0; k < 2; k++) begin : g_exc
    logic         entry_clk;
    logic [511:0] data;
    logic [63:0]  meta;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (exc_push & (exc_wr == 1'(k))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= exc_data;
      meta <= exc_meta;
    end

    assign exc_held_data[k] = data;
    assign exc_held_meta[k] = meta;
  end

  assign exc_any = exc_count != 2'd0;

  // PASS-2 BEATS
  // Each FIFO entry is formatted both ways, and the registered picks choose
  // one.
  logic [511:0] outbound_beat [2];
  logic [511:0] inbound_beat [2];
  logic [63:0]  fifo_meta [2];

  for (genvar k = 0; k < 2; k++) begin : g_beat
    assign outbound_beat[k] = {8'h45, fifo_dscp[k], 2'b00, fifo_length[k], fifo_id[k], 16'h0000,
                               fifo_ttl[k], PROTOCOL_ESP, fifo_checksum[k], fifo_tunnel[k],
                               fifo_seq[k][31:0], fifo_seq[k], 224'd0};
    assign inbound_beat[k] = {fifo_tunnel[k][31:0], fifo_seq[k], 416'd0};
    assign fifo_meta[k] = {fifo_handle[k], fifo_length[k], 6'd0, fifo_sa[k], 1'b1, fifo_dir[k],
                           2'b00, fifo_reason[k]};
  end

  // FORWARDING ARBITER
  // A waiting pass-2 beat goes ahead of the exception buffer. fwd_ready
  // arrives late from the port, so every next state is formed for both of
  // its values from flops and fwd_ready selects last.
  logic         fwd_open;
  logic         take_fifo;
  logic         take_exc;
  logic         fwd_valid_next;
  logic         fwd_clk;
  logic [1:0]   fifo_count_open;
  logic [1:0]   fifo_count_shut;
  logic [1:0]   exc_count_open;
  logic [1:0]   exc_count_shut;

  assign fwd_open = !fwd_valid | fwd_ready;
  assign take_fifo = fwd_open & fifo_any;
  assign take_exc = fwd_open & !fifo_any & exc_any;
  assign fwd_valid_next = fwd_ready ? (fifo_any | exc_any) : (fwd_valid | fifo_any | exc_any);

  assign fifo_count_open = fifo_count + {1'b0, q2_valid} - {1'b0, fifo_any};
  assign fifo_count_shut = fwd_valid ? fifo_count + {1'b0, q2_valid} : fifo_count_open;
  assign fifo_count_next = fwd_ready ? fifo_count_open : fifo_count_shut;
  assign exc_count_open = exc_count + {1'b0, exc_push} - {1'b0, !fifo_any & exc_any};
  assign exc_count_shut = fwd_valid ? exc_count + {1'b0, exc_push} : exc_count_open;
  assign exc_count_next = fwd_ready ? exc_count_open : exc_count_shut;

  // The buffer's count after this edge is full, for each value of fwd_ready
  assign exc_full_open = exc_count_open[1];
  assign exc_full_shut = exc_count_shut[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr <= 1'b0;
      fifo_rd <= 1'b0;
      fifo_count <= '0;
      p2_fifo_count <= '0;
      exc_wr <= 1'b0;
      exc_rd <= 1'b0;
      exc_count <= '0;
      fwd_valid <= 1'b0;
    end else begin
      fifo_wr <= fifo_wr ^ q2_valid;
      fifo_rd <= fifo_rd ^ take_fifo;
      fifo_count <= fifo_count_next;
      p2_fifo_count <= fifo_count_next + {1'b0, fwd_valid_next};
      exc_wr <= exc_wr ^ exc_push;
      exc_rd <= exc_rd ^ take_exc;
      exc_count <= exc_count_next;
      fwd_valid <= fwd_valid_next;
    end
  end

  // BEAT PICKS
  // The source of the next fwd_ beat is decided one cycle ahead from the
  // next FIFO and exception state, so the fwd_ register loads through one
  // AND-OR. Both outcomes of the arbiter are built and fwd_ready picks one at
  // the last gate.
  logic [1:0] normal_next;
  logic [1:0] dir_next;
  logic [1:0] fifo_pick_open;
  logic [1:0] fifo_pick_shut;
  logic [1:0] exc_pick_open;
  logic [1:0] exc_pick_shut;
  logic [1:0] fifo_pick_idle;
  logic [1:0] exc_pick_idle;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (fifo_load[k]) begin
        normal_next[k] = q2_reason == 4'd0;
        dir_next[k] = q2_dir;
      end else begin
        normal_next[k] = fifo_reason[k] == 4'd0;
        dir_next[k] = fifo_dir[k];
      end
    end

    for (int k = 0; k < 2; k++) begin
      fifo_pick_open[k] = (fifo_count + {1'b0, q2_valid} - {1'b0, fifo_any} != 2'd0)
                        & ((fifo_rd ^ fifo_any) == 1'(k));
      fifo_pick_shut[k] = (fifo_count + {1'b0, q2_valid} != 2'd0) & (fifo_rd == 1'(k));
    end

    for (int k = 0; k < 2; k++) begin
      exc_pick_open[k] = ~fifo_pick_open[0] & ~fifo_pick_open[1]
                       & ((exc_rd ^ (~fifo_any & exc_any)) == 1'(k));
      exc_pick_shut[k] = ~fifo_pick_shut[0] & ~fifo_pick_shut[1] & (exc_rd == 1'(k));
    end

    // Without a beat in the register the arbiter is open whatever fwd_ready is
    fifo_pick_idle = fwd_valid ? fifo_pick_shut : fifo_pick_open;
    exc_pick_idle = fwd_valid ? exc_pick_shut : exc_pick_open;
  end

  // One copy for each 64-bit group of fwd_data that the beat uses and one
  // for fwd_meta. Synthesis merges equal flops unless each block has keep.
  logic [9:0]  outbound_pick;                  // groups 3 to 7
  logic [3:0]  inbound_pick;                   // groups 6 and 7
  logic [17:0] exc_pick;                       // groups 0 to 7, then fwd_meta
  logic [1:0]  meta_pick;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outbound_pick <= '0;
    end else begin
      outbound_pick <= fwd_ready ? {5{fifo_pick_open & normal_next & ~dir_next}}
                                 : {5{fifo_pick_idle & normal_next & ~dir_next}};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inbound_pick <= '0;
    end else begin
      inbound_pick <= fwd_ready ? {2{fifo_pick_open & normal_next & dir_next}}
                                : {2{fifo_pick_idle & normal_next & dir_next}};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exc_pick <= {9{2'b01}};
    end else begin
      exc_pick <= fwd_ready ? {9{exc_pick_open}} : {9{exc_pick_idle}};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_pick <= '0;
    end else begin
      meta_pick <= fwd_ready ? fifo_pick_open : fifo_pick_idle;
    end
  end

  // FORWARDING REGISTER
  logic [511:0] fwd_data_next;
  logic [63:0]  fwd_meta_next;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      fwd_data_next[64*g +: 64] = '0;
      for (int k = 0; k < 2; k++) begin
        if (exc_pick[2*g + k]) begin
          fwd_data_next[64*g +: 64] = fwd_data_next[64*g +: 64] | exc_held_data[k][64*g +: 64];
        end
        if ((g >= 3) && outbound_pick[2*(g - 3) + k]) begin
          fwd_data_next[64*g +: 64] = fwd_data_next[64*g +: 64] | outbound_beat[k][64*g +: 64];
        end
        if ((g >= 6) && inbound_pick[2*(g - 6) + k]) begin
          fwd_data_next[64*g +: 64] = fwd_data_next[64*g +: 64] | inbound_beat[k][64*g +: 64];
        end
      end
    end

    fwd_meta_next = '0;
    for (int k = 0; k < 2; k++) begin
      if (meta_pick[k]) begin
        fwd_meta_next = fwd_meta_next | fifo_meta[k];
      end
      if (exc_pick[16 + k]) begin
        fwd_meta_next = fwd_meta_next | exc_held_meta[k];
      end
    end
  end

  // The gate opens whenever a beat waits, from the counts alone, and the
  // register holds through its data input while fwd_ready is low. fwd_ready
  // arrives too late for a gate enable. The held word is formed from flops
  // with AND-OR rather than a mux on the register's own output, because
  // synthesis would turn such a mux back into an enable of fwd_ready OR
  // NOT fwd_valid in front of all 576 selects.
  logic [511:0] fwd_data_idle;
  logic [63:0]  fwd_meta_idle;

  assign fwd_data_idle = (fwd_data & {512{fwd_valid}}) | (fwd_data_next & {512{!fwd_valid}});
  assign fwd_meta_idle = (fwd_meta & {64{fwd_valid}}) | (fwd_meta_next & {64{!fwd_valid}});

  clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (fifo_any | exc_any),
    .test_enable (test_enable),
    .gated_clk   (fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    fwd_data <= fwd_ready ? fwd_data_next : fwd_data_idle;
    fwd_meta <= fwd_ready ? fwd_meta_next : fwd_meta_idle;
  end

  // EVENTS
  logic fwd_transfer;

  assign fwd_transfer = fwd_valid & fwd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_fwd <= 1'b0;
      ev_fwd_normal <= 1'b0;
    end else begin
      ev_fwd <= fwd_transfer;
      ev_fwd_normal <= fwd_transfer & fwd_meta[7] & (fwd_meta[3:0] == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    ev_fwd_reason <= fwd_meta[3:0];
  end

endmodule
