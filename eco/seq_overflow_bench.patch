diff -ru a/model/ipse_model.sv b/model/ipse_model.sv
--- a/model/ipse_model.sv
+++ b/model/ipse_model.sv
@@ -12,6 +12,7 @@
   localparam logic [3:0] REASON_REPLAY          = 4'd7;
   localparam logic [3:0] REASON_SA_CHANGED      = 4'd8;
   localparam logic [3:0] REASON_HEADER          = 4'd9;
+  localparam logic [3:0] REASON_SEQ_OVERFLOW    = 4'd10;
 
   // REGISTER MAP
   localparam logic [11:0] ADDR_ID          = 12'h000;
@@ -231,6 +232,8 @@
       if (!window_passes(result.seq, sa_sequence)) begin
         result.reason = REASON_REPLAY_PRECHECK;
       end
+    end else if (!sa_context[13] && sa_sequence[95:64] == 32'hFFFF_FFFF) begin
+      result.reason = REASON_SEQ_OVERFLOW;
     end else begin
       result.seq = sa_sequence[127:64] + 64'd1;
     end
@@ -386,6 +389,11 @@
   endfunction
 
   // EVENT COUNTERS
+  // SEQ_OVERFLOW beats have no REASON_n register
+  function automatic logic reason_counted(input logic [3:0] reason);
+    return reason != REASON_NONE && reason <= REASON_HEADER;
+  endfunction
+
   // A clear or a read that races traffic is known only to lie between two totals
   function automatic void count_event(input int index);
     event_total[index] = event_total[index] + 32'd1;
diff -ru a/tb/ipse_tb.sv b/tb/ipse_tb.sv
--- a/tb/ipse_tb.sv
+++ b/tb/ipse_tb.sv
@@ -565,9 +565,9 @@
     finished = 1'b1;
     $display("run %s: %0d packets accepted, %0d descriptors, %0d normal beats, %0d pass-1 checks", test_name, sent,
              descriptors_seen, fwd_normal_count, processed1);
-    $display("beats by reason code 0 to 9: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", reason_seen[0], reason_seen[1],
-             reason_seen[2], reason_seen[3], reason_seen[4], reason_seen[5], reason_seen[6], reason_seen[7],
-             reason_seen[8], reason_seen[9]);
+    $display("beats by reason code 0 to 10: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", reason_seen[0],
+             reason_seen[1], reason_seen[2], reason_seen[3], reason_seen[4], reason_seen[5], reason_seen[6],
+             reason_seen[7], reason_seen[8], reason_seen[9], reason_seen[10]);
     $display("%0d table writes were placed among packets by what the packets showed, %0d of 128 tags used",
              placed_by_packets, tags_used());
     $display("pass 1: %0d descriptors checked, %0d over their budget, slowest %0d cycles; %0d held frames with a cause, %0d without",
@@ -1966,7 +1966,7 @@
       fail($sformatf("forwarding beat %h while the core recovers from a reset", meta));
       return;
     end
-    if (meta[3:0] != 4'd0 && meta[3:0] <= 4'd9) begin
+    if (reason_counted(meta[3:0])) begin
       count_event(EVENT_CPL_DROPPED + int'(meta[3:0]));
     end
     reason_seen[meta[3:0]] = reason_seen[meta[3:0]] + 1;
@@ -3481,6 +3481,7 @@
     wait_edges(1);
     if (test_name == "replay") begin
       test_replay();
+      test_overflow();
       finish_run();
     end
   end
diff -ru a/tb/ipse_tb_tests.svh b/tb/ipse_tb_tests.svh
--- a/tb/ipse_tb_tests.svh
+++ b/tb/ipse_tb_tests.svh
@@ -884,17 +884,54 @@
     end
   endtask
 
+  // OUTBOUND SEQUENCE CHECKS
+  task automatic expect_sequence(input int unsigned number, input logic [63:0] sequence_number);
+    int s;
+    s = slot(number);
+    wait_output(number);
+    if (pk_out[s] != OUT_DESCRIPTOR) begin
+      fail($sformatf("packet %0d: pass-1 beat meta %h, expected a descriptor with sequence number %h", number,
+                     pk_exc_meta[s], sequence_number));
+    end else if (pk_desc[s][194:131] != sequence_number) begin
+      fail($sformatf("packet %0d: sequence number %h, expected %h", number, pk_desc[s][194:131], sequence_number));
+    end
+  endtask
+
+  task automatic expect_overflow(input int unsigned number);
+    int s;
+    s = slot(number);
+    wait_output(number);
+    if (pk_out[s] == OUT_DESCRIPTOR) begin
+      fail($sformatf("packet %0d: descriptor %h sent, expected a pass-1 beat with SEQ_OVERFLOW", number, pk_desc[s]));
+    end else if (pk_exc_meta[s][7:0] != {4'b0000, REASON_SEQ_OVERFLOW}) begin
+      fail($sformatf("packet %0d: pass-1 beat meta %h, expected reason %0d", number, pk_exc_meta[s],
+                     REASON_SEQ_OVERFLOW));
+    end
+  endtask
+
+  task automatic expect_counter(input logic [9:0] sa, input logic [63:0] counter);
+    logic [127:0] word;
+    table_read_word(TABLE_SEQ_OUT, sa, 0, word);
+    if (word != {counter, 64'b0}) begin
+      fail($sformatf("SA %0d sequence word %h, expected counter %h", sa, word, counter));
+    end
+  endtask
+
   // WINDOW EDGES, ESN INFERENCE AND COUNTER WRAP
   task automatic test_replay();
     int unsigned last;
     logic [9:0] sa;
     int choice;
+    int unsigned normal_packet;
+    int unsigned overflow_packet [0:3];
+    int unsigned rollover_packet;
+    int unsigned resumed_packet [0:2];
     start_block(8, 8);
     default_modes();
     configure_sa(20, 1'b1, 1'b1, {64'd1000, 64'h8000_0000_0000_0001});
     configure_sa(21, 1'b1, 1'b0, '0);
     configure_sa(22, 1'b0, 1'b1, {64'h0000_0000_FFFF_FFFF, 64'b0});
-    configure_sa(23, 1'b0, 1'b0, {64'h0000_0000_FFFF_FFFF, 64'b0});
+    configure_sa(23, 1'b0, 1'b0, {64'h0000_0000_FFFF_FFFE, 64'b0});
 
     // EDGES OF THE WINDOW
     probe(20, 32'd1000, 1'b1);
@@ -1001,15 +1038,43 @@
     check_word(TABLE_SEQ_IN, 61);
     default_modes();
 
-    // OUTBOUND COUNTER PAST 32 AND 64 BITS
+    // OUTBOUND COUNTER PAST 32 BITS
+    // SA 23 has ESN clear. Its packets right behind one another meet the forward register, and the
+    // last one comes after a packet of SA 22 and a quiet gap, so it reads the bank.
+    normal_packet = push_outbound(23, 1'b1);
+    overflow_packet[0] = push_outbound(23, 1'b1);
+    overflow_packet[1] = push_outbound(23, 1'b1);
+    overflow_packet[2] = push_outbound(23, 1'b1);
+    rollover_packet = push_outbound(22, 1'b1);
+    void'(push_outbound(22, 1'b1));
+    drain();
+    overflow_packet[3] = push_outbound(23, 1'b1);
+    drain();
+
+    expect_sequence(normal_packet, 64'h0000_0000_FFFF_FFFF);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 4; i++) begin
+      expect_overflow(overflow_packet[i]);
+    end
+    expect_sequence(rollover_packet, 64'h0000_0001_0000_0000);
+    expect_counter(23, 64'h0000_0000_FFFF_FFFF);
+    expect_counter(22, 64'h0000_0001_0000_0001);
+
+    // LOWER WORD RESUMES
+    table_write_word(TABLE_SEQ_OUT, 23, 0, {64'h0000_0000_FFFF_FFF0, 64'b0});
     /*verilator unroll_disable*/
     for (int i = 0; i < 3; i++) begin
-      void'(push_outbound(22, 1'b1));
-      void'(push_outbound(23, 1'b1));
+      resumed_packet[i] = push_outbound(23, 1'b1);
     end
     drain();
-    check_word(TABLE_SEQ_OUT, 22);
-    check_word(TABLE_SEQ_OUT, 23);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 3; i++) begin
+      expect_sequence(resumed_packet[i], 64'h0000_0000_FFFF_FFF1 + 64'(i));
+    end
+    expect_counter(23, 64'h0000_0000_FFFF_FFF3);
+
+    // OUTBOUND COUNTER PAST 64 BITS
+    // Only the low half is compared, so SA 23 takes one more number with its high half set.
     table_write_word(TABLE_SEQ_OUT, 22, 0, {64'hFFFF_FFFF_FFFF_FFFF, 64'b0});
     table_write_word(TABLE_SEQ_OUT, 23, 0, {64'hFFFF_FFFF_FFFF_FFFE, 64'b0});
     /*verilator unroll_disable*/
@@ -1018,6 +1083,8 @@
       void'(push_outbound(23, 1'b1));
     end
     drain();
+    expect_counter(22, 64'h0000_0000_0000_0002);
+    expect_counter(23, 64'hFFFF_FFFF_FFFF_FFFF);
     check_sa_words(22);
     check_sa_words(23);
     check_sa_words(20);
@@ -2041,3 +2108,112 @@
     check_sa_words(5);
     check_sa_words(130);
   endtask
+
+  // SEQUENCE OVERFLOW UNDER RACING TABLE ACCESSES, STALLS AND BUBBLES
+  task automatic overflow_reads(input logic [9:0] sa, input int count);
+    logic [127:0] word;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < count; i++) begin
+      table_read_word(TABLE_SEQ_OUT, sa, 0, word);
+      wait_edges(random_range(0, 3));
+    end
+  endtask
+
+  task automatic test_overflow();
+    logic [9:0] sa;
+    logic [127:0] word;
+    start_block(8, 8);
+    default_modes();
+    configure_sa(60, 1'b0, 1'b0, {64'h0000_0000_FFFF_FFF0, 64'b0});
+    configure_sa(61, 1'b0, 1'b1, {64'h0000_0000_FFFF_FFF8, 64'b0});
+    configure_sa(64, 1'b0, 1'b0, {64'h0000_0000_FFFF_FFFE, 64'b0});
+    configure_sa(65, 1'b0, 1'b0, {64'h0000_0003_FFFF_FFFD, 64'b0});
+
+    // ONE SA AT FULL RATE, READS RACING IT
+    fork
+      begin
+        /*verilator unroll_disable*/
+        for (int i = 0; i < 120; i++) begin
+          void'(push_outbound(64, 1'b1));
+        end
+        wait_processed();
+      end
+      begin
+        wait_edges(20);
+        overflow_reads(64, 20);
+      end
+    join
+    drain();
+    check_sa_words(64);
+
+    // MIXED SAS WITH STALLS, BUBBLES, READS AND COUNTER REWRITES
+    /*verilator unroll_disable*/
+    for (int round = 0; round < 12; round++) begin
+      desc_mode = random_range(0, 1);
+      desc_percent = random_range(20, 90);
+      fwd_mode = random_range(0, 1);
+      fwd_percent = random_range(20, 90);
+      rx_gap_percent = random_range(0, 40);
+      fork
+        begin
+          /*verilator unroll_disable*/
+          for (int i = 0; i < 150; i++) begin
+            case (random_range(0, 9))
+              0, 1, 2, 3: sa = 10'd64;
+              4, 5: sa = 10'd60;
+              6: sa = 10'd61;
+              default: sa = 10'd65;
+            endcase
+            void'(push_outbound(sa, 1'b1));
+          end
+          wait_processed();
+        end
+        begin
+          wait_edges(random_range(0, 30));
+          overflow_reads(64, 6);
+          table_write_word(TABLE_SEQ_OUT, 64, 0, {32'(random_range(0, 2)), 32'hFFFF_FFFF - 32'(random_range(0, 3)), 64'b0});
+          overflow_reads(64, 4);
+          table_write_word(TABLE_SEQ_OUT, 60, 0, {32'h0, 32'hFFFF_FFFF - 32'(random_range(0, 5)), 64'b0});
+          overflow_reads(60, 4);
+          overflow_reads(65, 2);
+          table_write_word(TABLE_SEQ_OUT, 65, 0, {32'h0000_0003, 32'hFFFF_FFFF - 32'(random_range(0, 2)), 64'b0});
+        end
+      join
+      drain();
+      check_sa_words(60);
+      check_sa_words(64);
+      check_sa_words(65);
+    end
+
+    // ESN SET WHILE THE COUNTER HOLDS AT THE TOP
+    default_modes();
+    table_write_word(TABLE_SEQ_OUT, 64, 0, {64'h0000_0000_FFFF_FFFF, 64'b0});
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 6; i++) begin
+      void'(push_outbound(64, 1'b1));
+    end
+    drain();
+    table_write_word(TABLE_CONTEXT, 64, 0, context_for(random32(), random32(), {22'(random32()), 10'd64}, 1'b1, 1'b0, 1'b1));
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 6; i++) begin
+      void'(push_outbound(64, 1'b1));
+    end
+    drain();
+    check_sa_words(64);
+
+    // INVALID SA WITH THE COUNTER AT THE TOP
+    table_write_word(TABLE_SEQ_OUT, 60, 0, {64'h0000_0000_FFFF_FFFF, 64'b0});
+    table_write_word(TABLE_CONTEXT, 60, 0, context_for(random32(), random32(), {22'(random32()), 10'd60}, 1'b0, 1'b0, 1'b0));
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 6; i++) begin
+      void'(push_outbound(60, 1'b1));
+      void'(push_outbound(64, 1'b1));
+    end
+    drain();
+    check_counters();
+    check_all_sas();
+    check_sa_words(60);
+    check_sa_words(61);
+    check_sa_words(64);
+    check_sa_words(65);
+  endtask
