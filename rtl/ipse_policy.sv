// Pass-1 entry, header store, 5-tuple hash and policy lookup (P0 to P3).
module ipse_policy #(
  parameter int POLICY_WAYS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         slot_p1,

  // PARSER
  input  logic         port_rst_n,   // retimed reset copy for rx_ready
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [511:0] rx_data,
  input  logic [63:0]  rx_meta,

  // CONTROL
  input  logic         flush_done,
  input  logic         p1_hold,
  input  logic         sweep_active,
  input  logic [7:0]   sweep_row,

  // TABLE ACCESS
  input  logic         tbl_start,
  input  logic [2:0]   tbl_table,
  input  logic [9:0]   tbl_index,
  input  logic [2:0]   tbl_way,
  input  logic         tbl_load,
  input  logic         tbl_write_next,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_done,
  output logic [127:0] tbl_rdata,

  // P3 REGISTER
  output logic         p3_valid,
  output logic         p3_pseudo,
  output logic         p3_hit,
  output logic [9:0]   p3_sa,
  output logic [1:0]   p3_action,
  output logic         p3_dir,
  output logic         p3_header_ok,
  output logic         p3_esp,
  output logic [31:0]  p3_seq_low,
  output logic [63:0]  p3_meta,
  output logic [1:0]   p3_slot,

  // EXCEPTION READ
  input  logic [1:0]   exc_slot,
  output logic [511:0] exc_data,

  output logic         ev_rx_accept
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

  localparam logic [7:0] IPV4_VERSION_IHL = 8'h45;
  localparam logic [7:0] PROTOCOL_ESP     = 8'd50;

  logic even_go;
  logic odd_go;

  assign even_go = slot_p1 & ~p1_hold;
  assign odd_go  = ~slot_p1 & ~p1_hold;

  // ENTRY CONTROL
  logic       rx_ready_q;        // entry open in the coming even cycle
  logic       pseudo_pending;
  logic       pseudo_frame;      // coming even cycle carries the pseudo-packet
  logic       skip_frame;        // frame after a context write stays empty
  logic       accept;
  logic       insert;
  logic       pseudo_request;
  logic       context_write;
  logic [1:0] slot_count;

  // The hold flop loads at the same odd edge as rx_ready_q and masks the port for a held frame.
  assign rx_ready = rx_ready_q & ~p1_hold & port_rst_n;
  assign accept   = rx_valid & rx_ready;
  assign insert   = pseudo_frame & ~p1_hold;

  assign pseudo_request = tbl_start & ((tbl_table == 3'd1) | (tbl_table == 3'd2));
  assign context_write  = (tbl_table == 3'd1) & tbl_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pseudo_pending <= 1'b0;
    end else if (pseudo_request) begin
      pseudo_pending <= 1'b1;
    end else if (insert) begin
      pseudo_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_q   <= 1'b0;
      pseudo_frame <= 1'b0;
    end else begin
      rx_ready_q   <= ~slot_p1 & flush_done & ~pseudo_pending & ~skip_frame;
      pseudo_frame <= ~slot_p1 & pseudo_pending;
    end
  end

  // A context write is stored at P6 in the pass-1 slot. The frame behind it
  // must therefore carry no packet into P4 at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_frame <= 1'b0;
    end else if (even_go) begin
      skip_frame <= insert & context_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count   <= 2'd0;
      ev_rx_accept <= 1'b0;
    end else begin
      if (accept) begin
        slot_count <= slot_count + 2'd1;
      end
      ev_rx_accept <= accept;
    end
  end

  // HEADER STORE
  // The entry that the next packet takes is free in every cycle in which
  // the entry is open, so it samples rx_data in each of them and keeps the
  // beat of the accept. This keeps the late rx_valid out of the gate enables.
  // entry_open leaves out the reset term of rx_ready, so that the port's
  // last gate drives the port alone.
  logic              entry_open;
  logic [3:0][511:0] store_read;

  assign entry_open = rx_ready_q & ~p1_hold;

  for (genvar i = 0; i < 4; i++) begin : g_store
    logic [511:0] entry;
    logic         entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_open & (slot_count == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= rx_data;
    end

    assign store_read[i] = entry & {512{exc_slot == 2'(i)}};
  end

  assign exc_data = store_read[0] | store_read[1] | store_read[2] | store_read[3];

  // P0 FIELD REGISTER
  logic         p0_valid;
  logic         p0_pseudo;
  logic [103:0] p0_key;          // protocol, source, destination, ports or SPI
  logic [7:0]   p0_version;      // byte 0
  logic [31:0]  p0_seq_low;
  logic [55:0]  p0_meta;         // rx_meta[63:8]
  logic [1:0]   p0_slot;
  logic         p0_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid  <= 1'b0;
      p0_pseudo <= 1'b0;
    end else if (even_go) begin
      p0_valid  <= accept | insert;
      p0_pseudo <= insert;
    end
  end

  // Loads whenever the entry is open, as the store does. Without an accept
  // p0_valid clears at the same edge, so nothing reads the fields.
  clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (entry_open),
    .test_enable (test_enable),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    p0_key     <= {rx_data[439:432], rx_data[415:320]};
    p0_version <= rx_data[511:504];
    p0_seq_low <= rx_data[319:288];
    p0_meta    <= rx_meta[63:8];
    p0_slot    <= slot_count;
  end

  // P1 HASH
  logic [7:0] set_hash;
  logic [7:0] p1_set;
  logic       p1_clk;
  logic       lookup;

  assign lookup = p0_valid & ~p0_pseudo;

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    logic [15:0] doubled;
    doubled = {value, value} << amount;
    return doubled[15:8];
  endfunction

  always_comb begin
    set_hash = 8'd0;
    for (int b = 0; b < 13; b++) begin
      set_hash = set_hash ^ rotate_left(p0_key[103 - 8 * b -: 8], b % 8);
    end
  end

  clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (odd_go & lookup),
    .test_enable (test_enable),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_set <= set_hash;
  end

  // P2 POLICY WAYS
  logic         way_read;
  logic         table_pending;
  logic         table_access;
  logic [7:0]   way_addr;
  logic [127:0] way_wdata;
  logic [127:0] way_rdata [POLICY_WAYS];

  // Table 0 is served at an odd edge, since pass 1 reads the ways at even edges.
  assign way_read     = even_go & lookup;
  assign table_access = table_pending & ~slot_p1;
  assign way_addr     = sweep_active ? sweep_row : (slot_p1 ? p1_set : tbl_index[7:0]);
  assign way_wdata    = sweep_active ? 128'd0 : tbl_wdata;

  for (genvar w = 0; w < POLICY_WAYS; w++) begin : g_way
    logic way_ce;
    logic way_we;

    assign way_ce = sweep_active | way_read | (table_access & (tbl_way == 3'(w)));
    assign way_we = sweep_active | (table_access & tbl_write);

    sram_sp_256x128 u_way (
      .clk   (clk),
      .ce    (way_ce),
      .we    (way_we),
      .addr  (way_addr),
      .wdata (way_wdata),
      .rdata (way_rdata[w])
    );
  end

  // P2 REGISTER
  // Packet fields stay here through P4, where the SA unit samples them as p3_*.
  logic         p2_valid;
  logic         p2_pseudo;
  logic [103:0] p2_key;
  logic         p2_header_ok;
  logic         p2_esp;
  logic [31:0]  p2_seq_low;
  logic [55:0]  p2_meta;
  logic [1:0]   p2_slot;
  logic         p2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid  <= 1'b0;
      p2_pseudo <= 1'b0;
    end else if (even_go) begin
      p2_valid  <= p0_valid;
      p2_pseudo <= p0_pseudo;
    end
  end

  clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (way_read),
    .test_enable (test_enable),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_key       <= p0_key;
    p2_header_ok <= p0_version == IPV4_VERSION_IHL;
    p2_esp       <= p0_key[103:96] == PROTOCOL_ESP;
    p2_seq_low   <= p0_seq_low;
    p2_meta      <= p0_meta;
    p2_slot      <= p0_slot;
  end

  // P3 COMPARE AND HIT SELECT
  logic [POLICY_WAYS-1:0] way_match;
  logic [POLICY_WAYS-1:0] way_first;
  logic                   hit;
  logic [9:0]             hit_sa;
  logic [1:0]             hit_action;
  logic                   hit_dir;

  always_comb begin
    logic earlier;
    earlier    = 1'b0;
    hit_sa     = 10'd0;
    hit_action = 2'd0;
    hit_dir    = 1'b0;
    for (int w = 0; w < POLICY_WAYS; w++) begin
      way_match[w] = way_rdata[w][10] & (way_rdata[w][127:24] == p2_key);
      way_first[w] = way_match[w] & ~earlier;
      earlier      = earlier | way_match[w];
      hit_sa       = hit_sa | (way_rdata[w][23:14] & {10{way_first[w]}});
      hit_action   = hit_action | (way_rdata[w][13:12] & {2{way_first[w]}});
      hit_dir      = hit_dir | (way_rdata[w][11] & way_first[w]);
    end
    hit = earlier;
  end

  // P3 REGISTER
  logic p3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid  <= 1'b0;
      p3_pseudo <= 1'b0;
    end else if (odd_go) begin
      p3_valid  <= p2_valid;
      p3_pseudo <= p2_pseudo;
    end
  end

  clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (odd_go & p2_valid),
    .test_enable (test_enable),
    .gated_clk   (p3_clk)
  );

  // A pseudo-packet made no policy read and carries the table index as its SA.
  always_ff @(posedge p3_clk) begin
    p3_hit    <= ~p2_pseudo & hit;
    p3_sa     <= p2_pseudo ? tbl_index : hit_sa;
    p3_action <= hit_action;
    p3_dir    <= hit_dir;
  end

  assign p3_header_ok = p2_header_ok;
  assign p3_esp       = p2_esp;
  assign p3_seq_low   = p2_seq_low;
  assign p3_meta      = {p2_meta, 8'd0};
  assign p3_slot      = p2_slot;

  // POLICY TABLE ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      tbl_done      <= 1'b0;
    end else begin
      if (tbl_start & (tbl_table == 3'd0)) begin
        table_pending <= 1'b1;
      end else if (table_access) begin
        table_pending <= 1'b0;
      end
      tbl_done <= table_access;
    end
  end

  always_comb begin
    tbl_rdata = 128'd0;
    for (int w = 0; w < POLICY_WAYS; w++) begin
      tbl_rdata = tbl_rdata | (way_rdata[w] & {128{tbl_way == 3'(w)}});
    end
  end

endmodule
