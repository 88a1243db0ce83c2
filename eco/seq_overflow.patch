diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -299,7 +299,11 @@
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
@@ -394,9 +398,11 @@
      - zero
      - bitmap: bit ``i`` set when ``T - i`` was accepted
 
-An outbound packet takes sequence number ``counter + 1`` and writes it back as the new counter. In
-this revision the counter counts on through 64 bits whether extended sequence numbers are enabled or
-not.
+An outbound packet takes sequence number ``counter + 1`` and writes it back as the new counter.
+With extended sequence numbers enabled the counter counts on through 64 bits. With them disabled,
+a packet that finds the counter's low half at 2^32 - 1 leaves pass 1 as ``SEQ_OVERFLOW`` and the
+counter holds, so every later packet of the SA does the same until software writes the sequence
+word. Only the low half is compared, and the counter never carries into its high half.
 
 An inbound packet carries the low 32 bits ``L`` of its sequence number. With extended sequence
 numbers disabled the number is ``{32'b0, L}``. With them enabled the high half is inferred from ``T``
@@ -480,7 +486,7 @@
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
@@ -319,6 +320,18 @@
   assign base_count = p4_fwd_hit ? fwd_count : bank_count;
   assign advance    = p4_outbound & ctx_valid & ~ctx_inbound;
 
+  // SEQUENCE OVERFLOW
+  // With ESN clear, the packet after the count 2^32 - 1 leaves as an
+  // exception and the count holds. The forward entry is dropped and the
+  // write-back skipped, as for an invalid SA, so the bank keeps the count.
+  // Only the reason needs sa_invalid, the latest input: an invalid SA's
+  // packet drops the entry and skips the write-back anyway.
+  logic count_at_top;
+  logic seq_overflow;
+
+  assign count_at_top = p4_outbound & ~ctx_esn & (&base_count[31:0]);
+  assign seq_overflow = count_at_top & ~sa_invalid;
+
   // Only the carries between bytes come from the sources: each source's
   // all-ones flag per byte is picked late, and the carries inside a byte
   // run on the merged word, which is ready by then.
@@ -366,7 +379,7 @@
     if (!rst_n) begin
       fwd_valid <= 1'b0;
     end else if (fwd_load) begin
-      fwd_valid <= p4_seq_write | advance;
+      fwd_valid <= (p4_seq_write | advance) & ~count_at_top;
     end else if (odd_go & p4_valid & fwd_drop) begin
       fwd_valid <= 1'b0;
     end
@@ -533,7 +546,8 @@
   assign high_down   = ctx_esn & picked_check[0];
 
   // P5 REGISTER
-  logic        p5_sa_invalid;
+  logic        p5_sa_invalid;      // also set on a sequence overflow
+  logic        p5_seq_overflow;
   logic [1:0]  p5_source_pass [WORDS];   // {without ESN, with ESN} for each source word
   logic [4:0]  p5_pick;
   logic        p5_esn;
@@ -553,7 +567,8 @@
   );
 
   always_ff @(posedge p5_clk) begin
-    p5_sa_invalid  <= sa_invalid;
+    p5_sa_invalid  <= sa_invalid | count_at_top;
+    p5_seq_overflow <= seq_overflow;
     p5_pick        <= seq_pick;
     p5_esn         <= ctx_esn;
     p5_gen         <= ctx_rdata[12:11];
@@ -606,8 +621,12 @@
 
   assign packet = p4_valid & ~p4_pseudo;
 
+  // An overflow comes only from an outbound packet of a valid SA, so no
+  // other reason can meet it.
   always_comb begin
-    if (p4_reason != REASON_NONE) begin
+    if (p5_seq_overflow) begin
+      reason = REASON_SEQ_OVERFLOW;
+    end else if (p4_reason != REASON_NONE) begin
       reason = p4_reason;
     end else if (p5_sa_invalid) begin
       reason = REASON_SA_INVALID;
