diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -309,7 +309,11 @@
      - ``HEADER``
      - 1
      - byte 0 is not 0x45, or an inbound policy hit on a packet whose protocol is not 50
-   * - 10 to 15
+   * - 10
+     - ``SEQ_OVERFLOW``
+     - 1
+     - outbound SA with extended sequence numbers disabled whose counter's low half is 2^32 - 1
+   * - 11 to 15
      - reserved
      -
      - left for later causes
@@ -406,9 +410,11 @@
      - zero
      - bitmap: bit ``i`` set when ``T - i`` was accepted
 
-An outbound packet takes sequence number ``counter + 1`` and writes it back as the new counter. In
-this revision the counter counts on through 64 bits whether extended sequence numbers are enabled or
-not.
+An outbound packet takes sequence number ``counter + 1`` and writes it back as the new counter.
+With extended sequence numbers enabled the counter counts on through 64 bits. With them disabled,
+a packet that finds the counter's low half at 2^32 - 1 leaves pass 1 as ``SEQ_OVERFLOW`` and the
+counter holds, so every later packet of the SA does the same until software writes the sequence
+word or a context write enables extended sequence numbers. Only the low half is compared, and the counter never carries into its high half.
 
 An inbound packet carries the low 32 bits ``L`` of its sequence number. With extended sequence
 numbers disabled the number is ``{32'b0, L}``. With them enabled the high half is inferred from ``T``
@@ -493,7 +499,7 @@
    * - 0x050 + 4 (n - 1)
      - ``REASON_n``, n = 1 to 9
      - RC
-     - beats sent with reason code ``n``
+     - beats sent with reason code ``n`` (``SEQ_OVERFLOW`` beats are not counted)
 
 RC counters are 32 bits, wrap, and are cleared by any write to them (the write's data is ignored).
 An event in the cycle of the clearing write is counted after the clear.
diff -ru a/rtl/ipse_sa.sv b/rtl/ipse_sa.sv
--- a/rtl/ipse_sa.sv
+++ b/rtl/ipse_sa.sv
@@ -95,6 +95,7 @@
   localparam logic [3:0] REASON_SA_INVALID      = 4'd4;
   localparam logic [3:0] REASON_REPLAY_PRECHECK = 4'd5;
   localparam logic [3:0] REASON_HEADER          = 4'd9;
+  localparam logic [3:0] REASON_SEQ_OVERFLOW    = 4'd10;
 
   localparam int DESC_WIDTH     = 157;               // descriptor bits [255:99]
   localparam int DESC_OPERATION = DESC_WIDTH - 9;    // descriptor bit 247
@@ -161,6 +162,7 @@
   logic        fwd_valid;
   logic [9:0]  fwd_sa;
   logic [63:0] fwd_count;          // outbound counter of fwd_sa
+  logic        p5_count_stop;      // the P5 packet's counter holds (see P6 SEQUENCE OVERFLOW)
 
   // P4 EARLY CHECKS
   logic       header_fail;
@@ -182,7 +184,7 @@
 
   assign header_fail    = ~p3_header_ok | (p3_hit & p3_dir & ~p3_esp);
   assign protect        = p3_hit & (p3_action == 2'd0) & ~header_fail;
-  assign fwd_hit        = fwd_valid & (fwd_sa == p3_sa);
+  assign fwd_hit        = fwd_valid & ~p5_count_stop & (fwd_sa == p3_sa);
   assign context_table  = tbl_table == 3'd1;
   assign sequence_table = tbl_table == 3'd2;
 
@@ -367,7 +369,7 @@
       fwd_valid <= 1'b0;
     end else if (fwd_load) begin
       fwd_valid <= p4_seq_write | advance;
-    end else if (odd_go & p4_valid & fwd_drop) begin
+    end else if ((odd_go & p4_valid & fwd_drop) | (even_go & p4_valid & p5_count_stop)) begin
       fwd_valid <= 1'b0;
     end
   end
@@ -559,6 +561,7 @@
     p5_gen         <= ctx_rdata[12:11];
     p5_spi         <= ctx_rdata[63:32];
     p5_top_high    <= seq_rdata[127:96];
+    p5_count_stop  <= p4_outbound & ~ctx_esn & (&base_count[31:0]);
     p5_high_up     <= high_up;
     p5_high_down   <= high_down;
     p5_high_same   <= high_same;
@@ -598,6 +601,18 @@
   assign window_pass = p5_esn ? picked_pass[0] : picked_pass[1];
   assign replay_fail = p4_inbound & ~window_pass;
 
+  // P6 SEQUENCE OVERFLOW
+  // With ESN clear, an outbound packet that finds the count's low half at
+  // 2^32 - 1 leaves as SEQ_OVERFLOW and the count holds. P5 only registers
+  // the case, and it is acted on here, a cycle after P5 loaded the forward
+  // register: the write-back is skipped, the forward entry is cleared in
+  // this even slot, and the packet in P3, which is captured into P4 in this
+  // slot, takes no forward hit, so it reads the count that the banks still
+  // hold. The forward entry's load and the P5 flags stay as in the base.
+  logic seq_overflow;
+
+  assign seq_overflow = p5_count_stop & ~p5_sa_invalid;
+
   // P6 DECISION
   logic       packet;
   logic [3:0] reason;
@@ -606,8 +621,12 @@
 
   assign packet = p4_valid & ~p4_pseudo;
 
+  // An overflow comes only from an outbound packet of a valid SA, so no
+  // other reason can meet it.
   always_comb begin
-    if (p4_reason != REASON_NONE) begin
+    if (seq_overflow) begin
+      reason = REASON_SEQ_OVERFLOW;
+    end else if (p4_reason != REASON_NONE) begin
       reason = p4_reason;
     end else if (p5_sa_invalid) begin
       reason = REASON_SA_INVALID;
@@ -652,8 +671,9 @@
   assign ctx_wr_mark = context_write_now;
   assign ctx_wr_sa   = p4_sa;
 
-  // The forward register still holds this packet's counter during P6.
-  assign seq_wr      = even_go & p4_valid & ((p4_outbound & ~p5_sa_invalid) | p4_seq_write);
+  // The forward register still holds this packet's counter during P6. A
+  // counter that holds is not written back.
+  assign seq_wr      = even_go & p4_valid & ((p4_outbound & ~p5_sa_invalid) | p4_seq_write) & ~p5_count_stop;
   assign seq_wr_sa   = p4_sa;
   assign seq_wr_data = {fwd_count, 64'd0};
 
