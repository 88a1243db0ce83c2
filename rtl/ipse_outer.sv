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
  output logic [1:0]   exc_count,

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

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (q2_valid & (fifo_wr == 1'(k))),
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

  // PASS-2 BEAT
  logic [95:0]  head_tunnel;
  logic [31:0]  head_spi;
  logic [63:0]  head_seq;
  logic [31:0]  head_seq_low;
  logic [15:0]  head_length;
  logic [3:0]   head_reason;
  logic         head_dir;
  logic [511:0] beat_data;
  logic [63:0]  beat_meta;

  assign head_tunnel = fifo_tunnel[fifo_rd];
  assign head_spi = head_tunnel[31:0];
  assign head_seq = fifo_seq[fifo_rd];
  assign head_seq_low = head_seq[31:0];
  assign head_length = fifo_length[fifo_rd];
  assign head_reason = fifo_reason[fifo_rd];
  assign head_dir = fifo_dir[fifo_rd];

  always_comb begin
    if (head_reason != 4'd0) begin
      beat_data = '0;
    end else if (head_dir) begin
      beat_data = {head_spi, head_seq, 416'd0};
    end else begin
      beat_data = {8'h45, fifo_dscp[fifo_rd], 2'b00, head_length, fifo_id[fifo_rd], 16'h0000,
                   fifo_ttl[fifo_rd], PROTOCOL_ESP, fifo_checksum[fifo_rd], head_tunnel,
                   head_seq_low, head_seq, 224'd0};
    end
  end

  assign beat_meta = {fifo_handle[fifo_rd], head_length, 6'd0, fifo_sa[fifo_rd], 1'b1, head_dir,
                      2'b00, head_reason};

  // FORWARDING ARBITER
  // A waiting pass-2 beat goes ahead of the exception buffer
  logic         fwd_open;
  logic         fwd_load;
  logic         take_fifo;
  logic         take_exc;
  logic         fwd_valid_next;
  logic         fwd_clk;

  assign fwd_open = !fwd_valid | fwd_ready;
  assign fwd_load = fwd_open & (fifo_any | exc_any);
  assign take_fifo = fwd_load & fifo_any;
  assign take_exc = fwd_load & !fifo_any;
  assign fwd_valid_next = fwd_load | (fwd_valid & !fwd_ready);
  assign fifo_count_next = fifo_count + {1'b0, q2_valid} - {1'b0, take_fifo};
  assign exc_count_next = exc_count + {1'b0, exc_push} - {1'b0, take_exc};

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

  clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (fwd_load),
    .test_enable (test_enable),
    .gated_clk   (fwd_clk)
  );

  always_ff @(posedge fwd_clk) begin
    if (fifo_any) begin
      fwd_data <= beat_data;
      fwd_meta <= beat_meta;
    end else begin
      fwd_data <= exc_held_data[exc_rd];
      fwd_meta <= exc_held_meta[exc_rd];
    end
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
