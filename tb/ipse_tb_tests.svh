  // SHARED STEPS
  logic [127:0] unused_word;
  logic [1:0]   unused_resp;
  logic         background_stop;
  logic         background_tables;
  logic [9:0]   background_sa;

  task automatic default_modes();
    desc_mode = READY_HIGH;
    fwd_mode = READY_HIGH;
    rx_gap_percent = 0;
    cipher_order = ORDER_RANDOM;
    cipher_delay_min = 4;
    cipher_delay_max = 40;
    cipher_gap_percent = 0;
  endtask

  function automatic logic [9:0] pick(input logic [9:0] first, input logic [9:0] second, input logic [9:0] third);
    case (random_range(0, 2))
      0: return first;
      1: return second;
      default: return third;
    endcase
  endfunction

  // Software activity beside the traffic: registers, counters and the tables of one idle SA
  task automatic background_access();
    logic [31:0] value;
    logic [127:0] word;
    case (random_range(0, 9))
      0: expect_read(ADDR_ID, ID_VALUE);
      1: reg_read(ADDR_STATUS, value);
      2: reg_read(ADDR_OUTER, value);
      3: reg_write(ADDR_OUTER, random32(), 4'b0011);
      4: reg_read(ADDR_RX_PACKETS + 12'(4*random_range(0, EVENTS - 1)), value);
      5: if (background_tables) table_write_word(TABLE_CONTEXT, background_sa, 0,
                                                 context_for(random32(), random32(), random32(), 1'b1, 1'b0, 1'b1));
      6: if (background_tables) table_write_word(TABLE_SEQ_OUT, background_sa, 0, {random32(), random32(), 64'b0});
      7: if (background_tables) table_read_word(TABLE_SEQ_OUT, background_sa, 0, word);
      8: if (background_tables) table_read_word(TABLE_COUNTER, background_sa, 0, word);
      default: if (background_tables) table_read_word(TABLE_CONTEXT, background_sa, 0, word);
    endcase
    wait_edges(random_range(0, 20));
  endtask

  task automatic background_loop();
    while (!background_stop) begin
      background_access();
    end
  endtask

  task automatic wait_processed();
    longint start;
    start = edge_number;
    while (processed1 < pushed) begin
      @(posedge clk);
      if (edge_number - start > 40000) begin
        fail("packets stopped leaving pass 1");
        finish_run();
      end
    end
  endtask

  task automatic probe(input logic [9:0] sa, input logic [31:0] low, input logic icv_good);
    int unsigned number;
    number = push_inbound_number(sa, low, icv_good);
    wait_output(number);
    wait_edges(2);
  endtask

  task automatic set_window(input logic [9:0] sa, input logic [63:0] top, input logic [63:0] bitmap);
    table_write_word(TABLE_SEQ_IN, sa, 0, {top, bitmap});
  endtask

  task automatic check_word(input int table_number, input logic [9:0] sa);
    logic [127:0] word;
    table_read_word(table_number, sa, 0, word);
  endtask

  task automatic check_sa_words(input logic [9:0] sa);
    check_word(sa_inbound[sa] ? TABLE_SEQ_IN : TABLE_SEQ_OUT, sa);
    check_word(TABLE_COUNTER, sa);
    check_word(TABLE_CONTEXT, sa);
  endtask

  // Every SA that the run configured, with the block quiet
  task automatic check_all_sas();
    /*verilator unroll_disable*/
    for (int sa = 0; sa < SAS; sa++) begin
      if (sa_used[sa]) begin
        check_sa_words(10'(sa));
      end
    end
  endtask

  // WORKLOAD
  task automatic workload_case(input string name, input int pattern, input int unsigned count,
                               output real pass1, output real pass2);
    logic [9:0] order [0:31];
    logic [9:0] paired [0:7];
    logic [9:0] swap;
    int other;
    logic [9:0] sa;
    paired[0] = 0;
    paired[1] = 4;
    paired[2] = 1;
    paired[3] = 5;
    paired[4] = 2;
    paired[5] = 6;
    paired[6] = 3;
    paired[7] = 7;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      order[i] = 10'(64 + i);
    end
    meas_rx_base = sent;
    meas_fwd_base = fwd_normal_count;
    meas_length = count;
    meas_rx_start = 0;
    meas_rx_end = 0;
    meas_fwd_start = 0;
    meas_fwd_end = 0;
    meas_on = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      case (pattern)
        0: sa = (i % 2 == 0) ? 10'd3 : 10'd130;
        3: sa = 10'd130;
        4: sa = 10'd3;
        5: sa = (i % 2 == 0) ? 10'd129 : 10'd0;
        1: begin
          if (i % 32 == 0) begin
            /*verilator unroll_disable*/
            for (int j = 31; j > 0; j--) begin
              other = random_range(0, j);
              swap = order[j];
              order[j] = order[other];
              order[other] = swap;
            end
          end
          sa = order[i % 32];
        end
        2: sa = paired[i % 8];
        default: ;
      endcase
      void'(push_for_sa(sa));
    end
    drain();
    meas_on = 1'b0;
    pass1 = 0.0;
    pass2 = 0.0;
    if (meas_rx_end > meas_rx_start && meas_fwd_end > meas_fwd_start) begin
      pass1 = (count - 800) * 1000.0 / (meas_rx_end - meas_rx_start);
      pass2 = (count - 800) * 1000.0 / (meas_fwd_end - meas_fwd_start);
      // A single tunnel keeps one packet every two cycles on both passes, so no slot may be lost
      if (pattern == 0 || pattern >= 3) begin
        if (meas_rx_end - meas_rx_start != 2 * (count - 800)) begin
          fail($sformatf("workload %s: pass 1 lost %0d slots in the steady state", name,
                         (meas_rx_end - meas_rx_start) / 2 - (count - 800)));
        end
        if (meas_fwd_end - meas_fwd_start != 2 * (count - 800)) begin
          fail($sformatf("workload %s: pass 2 lost %0d slots in the steady state", name,
                         (meas_fwd_end - meas_fwd_start) / 2 - (count - 800)));
        end
      end
    end else begin
      fail($sformatf("workload %s: no steady-state window was measured", name));
    end
    $display("workload %s: pass 1 %0.1f, pass 2 %0.1f packets per 1,000 cycles", name, pass1, pass2);
  endtask

  // TUNNEL WITH BYPASS PACKETS
  // Bypass packets leave pass 1 as exception beats, which meet the tunnel's pass-2 beats at the
  // forwarding arbiter. Tunnel packets alternate between the two SAs (one SA when they are equal).
  // With a run length, runs of tunnel packets and of bypass packets alternate; without, each packet
  // is a bypass packet at the given percentage. The rate is held to the goal unless table accesses
  // run beside the traffic, since each access takes a slot.
  task automatic mix_case(input string name, input logic [9:0] first_sa, input logic [9:0] second_sa,
                          input logic [103:0] bypass_key, input int percent, input int run, input int unsigned count,
                          input logic rate_goal, output real pass1);
    int unsigned tunnel;
    int checked;
    int late;
    int slowest;
    int lost;
    logic bypass;
    meas_rx_base = sent;
    meas_fwd_base = fwd_normal_count;
    meas_length = count;
    meas_rx_start = 0;
    meas_rx_end = 0;
    meas_fwd_start = 0;
    meas_fwd_end = 0;
    meas_on = 1'b1;
    checked = checked_pass1;
    late = late_pass1;
    slowest = slowest_pass1;
    slowest_pass1 = 0;
    tunnel = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      bypass = (run > 0) ? (i / run) % 2 == 1 : chance(percent);
      if (bypass) begin
        void'(push_packet(beat_with_key(bypass_key), random_meta(), 1'b1));
      end else begin
        void'(push_for_sa(tunnel % 2 == 0 ? first_sa : second_sa));
        tunnel = tunnel + 1;
      end
    end
    drain();
    meas_on = 1'b0;
    pass1 = 0.0;
    lost = 0;
    if (meas_rx_end > meas_rx_start) begin
      pass1 = (count - 800) * 1000.0 / (meas_rx_end - meas_rx_start);
      lost = int'((meas_rx_end - meas_rx_start) / 2) - int'(count - 800);
    end else begin
      fail($sformatf("mix %s: no steady-state window was measured", name));
    end
    $display("mix %s: pass 1 %0.1f packets per 1,000 cycles, %0d slots lost; %0d of %0d descriptors over their budget, slowest %0d cycles",
             name, pass1, lost, late_pass1 - late, checked_pass1 - checked, slowest_pass1);
    if (rate_goal && pass1 < 496.0) begin
      fail($sformatf("mix %s: pass 1 at %0.1f packets per 1,000 cycles, goal 496", name, pass1));
    end
    if (slowest_pass1 < slowest) begin
      slowest_pass1 = slowest;
    end
  endtask

  // R1 single tunnel both directions, R3 paired order, random spread
  task automatic test_workload();
    real pass1 [0:7];
    real pass2 [0:5];
    real worst1;
    real worst2;
    int unsigned count;
    logic [103:0] bypass_key;
    count = 4000;
    void'($value$plusargs("packets=%d", count));
    start_block(8, 8);
    configure_sa(3, 1'b0, 1'b1, '0);
    configure_sa(130, 1'b1, 1'b1, '0);
    configure_sa(129, 1'b1, 1'b0, '0);
    /*verilator unroll_disable*/
    for (int sa = 64; sa < 96; sa++) begin
      configure_sa(10'(sa), ((sa >> 2) % 4) == 3, 1'b1, '0);
    end
    /*verilator unroll_disable*/
    for (int sa = 0; sa < 8; sa++) begin
      configure_sa(10'(sa), 1'b0, 1'b1, '0);
    end
    bypass_key = new_key(8'd17);
    write_policy(bypass_key, 0, 2'd1, 1'b0);
    default_modes();
    cipher_order = ORDER_REGULAR;
    cipher_window = 6;
    cipher_delay_min = 24;
    cipher_delay_max = 24;
    // R1 tunnels with their two SAs in different banks
    workload_case("tunnel", 0, count, pass1[0], pass2[0]);
    workload_case("random", 1, count, pass1[1], pass2[1]);
    workload_case("paired", 2, count, pass1[2], pass2[2]);
    workload_case("inbound tunnel", 3, count / 2, pass1[3], pass2[3]);
    workload_case("outbound tunnel", 4, count / 2, pass1[4], pass2[4]);
    workload_case("tunnel in banks 1 and 0", 5, count / 2, pass1[5], pass2[5]);
    // Pass 1 only, since bypass packets take no pass-2 slot
    mix_case("outbound tunnel, 30% bypass", 3, 3, bypass_key, 30, 0, count / 2, 1'b1, pass1[6]);
    mix_case("tunnel, runs of 8 bypass", 3, 130, bypass_key, 0, 8, count / 2, 1'b1, pass1[7]);
    worst1 = pass1[0];
    worst2 = pass2[0];
    /*verilator unroll_disable*/
    for (int i = 1; i < 8; i++) begin
      if (pass1[i] < worst1) begin
        worst1 = pass1[i];
      end
      if (i < 6 && pass2[i] < worst2) begin
        worst2 = pass2[i];
      end
    end
    $display("FIGURE pass1_packets_per_kcycle %0.1f", worst1);
    $display("FIGURE pass2_packets_per_kcycle %0.1f", worst2);
    if (worst1 < 496.0 || worst2 < 496.0) begin
      fail($sformatf("throughput %0.1f and %0.1f packets per 1,000 cycles, goal 496", worst1, worst2));
    end
    check_counters();
    check_all_sas();
    check_sa_words(3);
    check_sa_words(130);
    check_sa_words(129);
  endtask

  // LATENCY
  // Two completions share one queue. The second arrives 1 to 4 edges after the first is popped, and
  // the first is taken on both parities. One edge after the pop the queue is still advancing its
  // head, and the completion must still go straight from the intake register. Each of the 32 queues
  // gets its own outbound SA (64 to 95) and takes that case on both parities.
  task automatic head_pair(input logic [9:0] sa, input int gap, input int lead);
    int unsigned first;
    int unsigned second;
    longint start;
    longint popped;
    sa_hold[sa] = 1'b1;
    first = push_for_sa(sa);
    second = push_for_sa(sa);
    wait_descriptors(second);
    wait_edges(12);
    start = edge_number + 4 + lead;
    popped = pop_edge(start + 1);
    if (!cipher_due_at(first, start) || !cipher_due_at(second, popped + gap - 1)) begin
      fail($sformatf("bench: held completions of SA %0d not found in the cipher model", sa));
    end
    sa_hold[sa] = 1'b0;
    wait_output(second);
    if (pk_cpl_edge[slot(first)] != start + 1 || pk_cpl_edge[slot(second)] != popped + gap) begin
      fail($sformatf("bench: completions of SA %0d taken at edges %0d and %0d, planned %0d and %0d", sa,
                     pk_cpl_edge[slot(first)], pk_cpl_edge[slot(second)], start + 1, popped + gap));
    end
    drain();
  endtask

  task automatic head_behind_pop();
    int counted;
    /*verilator unroll_disable*/
    for (int q = 0; q < 32; q++) begin
      configure_sa(10'(64 + q), 1'b0, 1'b1, '0);
    end
    cipher_order = ORDER_OLDEST;
    cipher_gap_percent = 0;
    follow_on = 1'b1;
    counted = follow_pass2;
    /*verilator unroll_disable*/
    for (int q = 0; q < 32; q++) begin
      head_pair(10'(64 + q), 1, 0);
      head_pair(10'(64 + q), 1, 1);
      head_pair(10'(64 + q), 2 + q % 3, q % 2);
    end
    follow_on = 1'b0;
    if (follow_pass2 - counted != 96) begin
      fail($sformatf("latency run: %0d of 96 completions behind a popped head met the budget rules",
                     follow_pass2 - counted));
    end
  endtask

  // R2 completions on both parities, R8 the budgets held while software accesses the tables
  task automatic test_latency();
    int unsigned number;
    logic [103:0] bypass_key;
    real unused_rate;
    start_block(8, 8);
    configure_sa(1, 1'b0, 1'b1, '0);
    configure_sa(2, 1'b0, 1'b0, '0);
    configure_sa(6, 1'b1, 1'b1, '0);
    configure_sa(9, 1'b0, 1'b1, '0);
    bypass_key = new_key(8'd17);
    write_policy(bypass_key, 0, 2'd1, 1'b0);
    default_modes();
    cipher_delay_min = 2;
    cipher_delay_max = 25;
    background_stop = 1'b0;
    background_tables = 1'b1;
    background_sa = 9;
    fork
      background_loop();
      begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 160; i++) begin
          number = push_for_sa(pick(1, 2, 6));
          wait_output(number);
          wait_edges(random_range(0, 7));
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < 600; i++) begin
          void'(push_for_sa(1));
        end
        wait_processed();
        // Exception beats meeting pass-2 beats
        mix_case("outbound tunnel, 30% bypass", 1, 1, bypass_key, 30, 0, 1000, 1'b0, unused_rate);
        mix_case("tunnel, runs of 8 bypass", 1, 6, bypass_key, 0, 8, 1000, 1'b0, unused_rate);
        background_stop = 1'b1;
      end
    join
    drain();
    head_behind_pop();
    $display("FIGURE pass1_latency_cycles %0d", worst_pass1);
    $display("FIGURE pass2_latency_cycles %0d", worst_pass2);
    $display("latency: %0d pass-1 and %0d pass-2 packets under the budget rules, %0d and %0d completions on even and odd edges, %0d behind a popped head",
             eligible_pass1, eligible_pass2, parity_count[0], parity_count[1], follow_pass2);
    if (eligible_pass1 < 100 || eligible_pass2 < 100 || parity_count[0] < 20 || parity_count[1] < 20) begin
      fail("latency run: too few packets met the conditions of the budgets");
    end
    check_counters();
    check_all_sas();
    check_sa_words(1);
    check_sa_words(6);
  endtask

  // QUEUES
  // R10 SAs 5, 37 and 69 share queue 5; S4 head select over queues 0 and 4 (bank 0) and 1
  task automatic test_queues();
    int unsigned last;
    int chances_before;
    start_block(8, 8);
    configure_sa(5, 1'b0, 1'b1, {64'h0000_0000_FFFF_FF00, 64'b0});
    configure_sa(37, 1'b0, 1'b0, '0);
    configure_sa(69, 1'b1, 1'b1, {64'd5000, 64'b0});
    configure_sa(0, 1'b0, 1'b1, '0);
    configure_sa(4, 1'b0, 1'b1, '0);
    configure_sa(1, 1'b0, 1'b1, '0);
    default_modes();
    fwd_mode = READY_RANDOM;
    fwd_percent = 85;
    cipher_delay_min = 20;
    cipher_delay_max = 400;
    /*verilator unroll_disable*/
    for (int i = 0; i < 900; i++) begin
      void'(push_for_sa(pick(5, 37, 69)));
    end
    drain();
    check_sa_words(5);
    check_sa_words(37);
    check_sa_words(69);

    // A QUEUE THAT EMPTIES AND REFILLS IN STEP
    fwd_mode = READY_HIGH;
    cipher_order = ORDER_OLDEST;
    /*verilator unroll_disable*/
    for (int delay = 0; delay < 4; delay++) begin
      cipher_delay_min = delay;
      cipher_delay_max = delay;
      /*verilator unroll_disable*/
      for (int i = 0; i < 150; i++) begin
        void'(push_for_sa(i % 3 == 0 ? 10'd69 : 10'd5));
      end
      drain();
    end

    sa_hold[0] = 1'b1;
    sa_hold[4] = 1'b1;
    sa_hold[1] = 1'b1;
    cipher_order = ORDER_OLDEST;
    cipher_delay_min = 0;
    cipher_delay_max = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      void'(push_for_sa(0));
      void'(push_for_sa(4));
      last = push_for_sa(1);
    end
    wait_descriptors(last);
    fair_queue[0] = 0;
    fair_queue[1] = 4;
    fair_queue[2] = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      fair_wait[i] = 0;
    end
    fair_worst = 0;
    fair_on = 1'b1;
    chances_before = bank_chances;
    sa_hold[0] = 1'b0;
    sa_hold[4] = 1'b0;
    sa_hold[1] = 1'b0;
    drain();
    fair_on = 1'b0;
    $display("queues: longest wait of a ready queue %0d pops", fair_worst);
    // Queues 0 and 4 share bank 0 and queue 1 is alone in bank 1, so after every pop in bank 0 the
    // ready head of queue 1 is owed the next pop
    $display("queues: %0d pops with a ready head in another bank than the pop before", bank_chances - chances_before);
    if (bank_chances - chances_before < 40) begin
      fail($sformatf("only %0d pops of the three queues had a ready head in another bank, not 40 or more",
                     bank_chances - chances_before));
    end
    check_counters();
    check_all_sas();
    check_sa_words(0);
    check_sa_words(4);
  endtask

  // REASON CODES AND REGISTERS
  task automatic test_reasons();
    logic [103:0] bypass_key;
    logic [103:0] discard_key;
    logic [103:0] reserved_key;
    logic [103:0] header_key;
    logic [103:0] shared_key;
    logic [7:0] shared_set;
    logic [511:0] beat;
    logic [127:0] word;
    logic [127:0] sa_context;
    logic [1:0] resp;
    logic done;
    logic [31:0] value;
    int unsigned last;
    start_block(8, 8);
    default_modes();
    configure_sa(10, 1'b0, 1'b1, '0);
    configure_sa(11, 1'b1, 1'b1, {64'd1000, 64'b0});
    configure_sa(12, 1'b0, 1'b1, '0);
    configure_sa(13, 1'b0, 1'b1, '0);
    configure_sa(15, 1'b0, 1'b1, '0);
    configure_sa(16, 1'b0, 1'b1, '0);
    table_write_word(TABLE_CONTEXT, 12, 0, context_for(32'h0A00_0001, 32'h0A00_0002, 32'h1234, 1'b0, 1'b0, 1'b1));
    table_write_word(TABLE_CONTEXT, 13, 0, context_for(32'h0A00_0003, 32'h0A00_0004, 32'h5678, 1'b1, 1'b1, 1'b1));
    bypass_key = new_key(8'd17);
    write_policy(bypass_key, 0, 2'd1, 1'b0);
    discard_key = new_key(8'd6);
    write_policy(discard_key, 0, 2'd2, 1'b0);
    reserved_key = new_key(8'd6);
    write_policy(reserved_key, 0, 2'd3, 1'b0);
    header_key = new_key(8'd17);
    write_policy(header_key, 11, 2'd0, 1'b1);

    // LOWEST VALID WAY WINS
    shared_key = new_key(8'd6);
    shared_set = policy_set(shared_key);
    while (policy_word[shared_set][10] || policy_word[SETS + shared_set][10] || policy_word[2*SETS + shared_set][10]) begin
      shared_key = new_key(8'd6);
      shared_set = policy_set(shared_key);
    end
    table_write_word(TABLE_POLICY, shared_set, 0, policy_for(shared_key, 14, 2'd0, 1'b0, 1'b0));
    table_write_word(TABLE_POLICY, shared_set, 1, policy_for(shared_key, 15, 2'd0, 1'b0, 1'b1));
    table_write_word(TABLE_POLICY, shared_set, 2, policy_for(shared_key, 16, 2'd0, 1'b0, 1'b1));

    // PASS-1 CODES, HEADER FIRST
    void'(push_outbound(10, 1'b1));
    void'(push_for_sa(11));
    beat = beat_with_key(sa_key[10]);
    beat[511:504] = 8'h46;
    void'(push_packet(beat, random_meta(), 1'b1));
    void'(push_packet(beat_with_key(header_key), random_meta(), 1'b1));
    beat = beat_with_key(new_key(8'd6));
    beat[511:504] = 8'h44;
    void'(push_packet(beat, random_meta(), 1'b1));
    beat = beat_with_key(bypass_key);
    void'(push_packet(beat, random_meta(), 1'b1));
    beat[511:504] = 8'h4F;
    void'(push_packet(beat, random_meta(), 1'b1));
    void'(push_packet(beat_with_key(discard_key), random_meta(), 1'b1));
    void'(push_packet(beat_with_key(reserved_key), random_meta(), 1'b1));
    void'(push_packet(beat_with_key(new_key(8'd6)), random_meta(), 1'b1));
    void'(push_outbound(12, 1'b1));
    void'(push_outbound(13, 1'b1));
    void'(push_packet(beat_with_key(shared_key), random_meta(), 1'b1));
    void'(push_outbound(10, 1'b0));
    void'(push_inbound_number(11, sa_next_seq[11][31:0], 1'b0));
    drain();

    // REPLAY PRE-CHECK ON A QUIET SA
    void'(push_inbound_number(11, 32'd1001, 1'b1));
    void'(push_inbound_number(11, 32'd1001 - 32'd64, 1'b1));
    drain();

    // REPLAY AT PASS 2, ICV FIRST
    sa_hold[11] = 1'b1;
    void'(push_inbound_number(11, 32'd1101, 1'b1));
    void'(push_inbound_number(11, 32'd1031, 1'b1));
    void'(push_inbound_number(11, 32'd1101, 1'b1));
    last = push_inbound_number(11, 32'd1101, 1'b0);
    wait_descriptors(last);
    sa_hold[11] = 1'b0;
    drain();

    // SA_CHANGED AHEAD OF ICV_FAIL
    sa_hold[10] = 1'b1;
    void'(push_outbound(10, 1'b1));
    void'(push_outbound(10, 1'b0));
    last = push_outbound(10, 1'b1);
    wait_descriptors(last);
    sa_context = context_word[10];
    sa_context[63:32] = sa_context[63:32] ^ 32'h00FF_0000;
    table_write_word(TABLE_CONTEXT, 10, 0, sa_context);
    sa_hold[10] = 1'b0;
    void'(push_outbound(10, 1'b1));
    drain();
    check_counters();

    // S5 CHECKSUM FOLLOWS TTL AND DSCP
    reg_write(ADDR_OUTER, 32'h0000_2A3F, 4'b0001);
    reg_write(ADDR_OUTER, 32'hFFFF_15FF, 4'b0010);
    expect_read(ADDR_OUTER, 32'h0000_153F);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      void'(push_outbound(10, 1'b1));
    end
    drain();
    reg_write(ADDR_OUTER, 32'hFFFF_FFFF, 4'b1111);
    expect_read(ADDR_OUTER, 32'h0000_3FFF);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      void'(push_outbound(10, 1'b1));
    end
    drain();

    // COUNTER CLEARS
    reg_write(ADDR_REASON, 32'h0, 4'b0010);
    reg_write(ADDR_REASON + 12'h4, 32'hFFFF_FFFF, 4'b0000);
    reg_write(ADDR_FWD_NORMAL, 32'h1234_5678, 4'b1111);
    check_counters();

    // REGISTER MAP
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_STATUS, 32'h1);
    expect_read(ADDR_TABLE_CMD, 32'h0);
    reg_write(ADDR_TABLE_DATA + 12'h4, 32'h1122_3344, 4'hF);
    reg_write(ADDR_TABLE_DATA + 12'h4, 32'hAABB_CCDD, 4'b0100);
    expect_read(ADDR_TABLE_DATA + 12'h4, 32'h11BB_3344);
    reg_read(12'h00C, value);
    reg_read(12'h024, value);
    reg_read(12'h03C, value);
    reg_read(12'h074, value);
    reg_read(12'h800, value);
    reg_read(12'hFFC, value);
    reg_read(12'h001, value);
    reg_read(12'h00A, value);
    reg_read(12'h013, value);
    reg_read(12'h042, value);
    reg_write(12'h00C, 32'h1, 4'hF);
    reg_write(12'h03C, 32'h1, 4'hF);
    reg_write(12'hFFC, 32'h1, 4'hF);
    reg_write(12'h024, 32'h1, 4'h0);
    reg_write(12'h009, 32'h7, 4'hF);
    reg_write(12'h011, 32'h7, 4'hF);
    reg_write(ADDR_ID, 32'h0, 4'hF);
    reg_write(ADDR_STATUS, 32'h0, 4'hF);
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_STATUS, 32'h1);
    expect_read(ADDR_OUTER, {18'b0, outer_dscp, outer_ttl});

    // TABLE COMMAND ERRORS CHANGE NOTHING
    table_stage({random32(), random32(), random32(), random32()});
    table_issue(5, 10, 0, 1'b1, 1'b0, 4'hF, word, resp);
    table_issue(7, 10, 0, 1'b1, 1'b0, 4'hF, word, resp);
    table_issue(TABLE_POLICY, shared_set, 3, 1'b1, 1'b0, 4'hF, word, resp);
    table_issue(TABLE_POLICY, shared_set, 7, 1'b1, 1'b0, 4'hF, word, resp);
    table_issue(TABLE_POLICY, shared_set, 3, 1'b0, 1'b0, 4'hF, word, resp);
    check_word(TABLE_POLICY, shared_set);
    check_sa_words(10);

    // TABLE_CMD STROBES
    table_issue(TABLE_CONTEXT, 10, 0, 1'b0, 1'b0, 4'b0001, word, resp);
    axi_write_raw(ADDR_TABLE_CMD, {13'b0, 3'd0, 1'b1, 3'(TABLE_CONTEXT), 2'b00, 10'd10}, 4'b0000, resp, done);
    if (resp != RESP_OKAY) begin
      fail("TABLE_CMD write with no strobes did not complete with OKAY");
    end
    axi_write_raw(ADDR_TABLE_CMD, {13'b0, 3'd7, 1'b1, 3'd6, 2'b00, 10'd10}, 4'b0000, resp, done);
    if (resp != RESP_OKAY) begin
      fail("TABLE_CMD write with no strobes and bad fields did not complete with OKAY");
    end
    check_word(TABLE_CONTEXT, 10);

    // READS AND WRITES PRESENTED TOGETHER
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      pair_access(i % 4 == 3 ? ADDR_OUTER : ADDR_TABLE_DATA + 12'(4 * (i % 4)), random32(), 4'(random32()),
                  i % 2 == 0 ? ADDR_OUTER : ADDR_TABLE_DATA + 12'(4 * ((i / 2) % 4)), i % 7 - 3);
    end
    pair_access(ADDR_ID, 32'h0, 4'hF, ADDR_ID, 0);
    pair_access(12'h030, 32'h0, 4'hF, ADDR_STATUS, 1);
    reg_write(ADDR_OUTER, 32'h0000_0040, 4'hF);

    // A READ BESIDE A TABLE COMMAND
    overlap_read_during_write({13'b0, 3'd0, 1'b0, 3'(TABLE_CONTEXT), 2'b00, 10'd13});
    table_read_result(TABLE_CONTEXT, context_word[13]);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      reg_read(ADDR_TABLE_DATA + 12'(4*i), value);
    end

    // COMPLETIONS TO DROP
    cipher_inject({epoch, 7'd99});
    cipher_inject({~epoch, 7'd5});
    drain();
    check_counters();
    check_all_sas();
    /*verilator unroll_disable*/
    for (int code = 1; code <= 9; code++) begin
      if (reason_seen[code] == 0) begin
        fail($sformatf("no beat with reason code %0d was seen", code));
      end
    end
  endtask

  // A forward hit in pass 1 must not keep an inbound window that pass 2 has since moved. Each replay
  // repeats a number whose beat left about 60 cycles earlier and must fail the pre-check.
  task automatic stale_precheck_stream(input logic [9:0] sa);
    int unsigned numbers [0:399];
    logic [31:0] lows [0:399];
    int unsigned replay [0:31];
    int unsigned original [0:31];
    int replays;
    int exercised;
    int unsigned number;
    int s;
    replays = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 400; i++) begin
      if (i == 40 || (i > 40 && i % 16 == 0)) begin
        original[replays] = numbers[i == 40 ? 0 : i - 30];
        lows[i] = lows[i == 40 ? 0 : i - 30];
        numbers[i] = push_inbound_number(sa, lows[i], 1'b1);
        replay[replays] = numbers[i];
        replays = replays + 1;
      end else begin
        numbers[i] = push_for_sa(sa);
        lows[i] = sa_next_seq[sa][31:0] - 32'd1;
      end
    end
    drain();
    /*verilator unroll_disable*/
    for (int i = 2; i < 400; i++) begin
      if (pk_accept[slot(numbers[i])] != pk_accept[slot(numbers[i-1])] + 2) begin
        fail($sformatf("inbound stream of SA %0d lost a pass-1 slot at packet %0d", sa, numbers[i]));
        break;
      end
    end
    exercised = 0;
    /*verilator unroll_disable*/
    for (int r = 0; r < replays; r++) begin
      s = slot(replay[r]);
      number = original[r];
      if (pk_obs2[slot(number)] && pk_obs2_edge[slot(number)] < pk_accept[s]) begin
        exercised = exercised + 1;
        if (pk_out[s] != OUT_BEAT || pk_exc_meta[s][3:0] != REASON_REPLAY_PRECHECK) begin
          fail($sformatf("replay %0d of packet %0d on SA %0d was not stopped by the pre-check", replay[r], number, sa));
        end
      end
    end
    $display("stale pre-check: %0d of %0d replays on SA %0d came after the beat of their original", exercised, replays,
             sa);
    if (exercised < replays) begin
      fail("stale pre-check: a replay came before the beat of its original");
    end
  endtask

  // Each SA of four consecutive indices (one per bank) receives all but eight of the 64 numbers up to
  // its top, in random order at full rate. The holes sit one in every byte group of the bitmap, each
  // at its own bit index, so a check that picks a wrong group finds a set bit at the same index. Then
  // every number is sent once more: a hole must pass the pre-check and a repeat must fail it.
  task automatic dense_windows(input logic [9:0] first_sa, input logic [11:0] alignments);
    logic [9:0] sas [0:3];
    logic [63:0] tops [0:3];
    logic [63:0] holes [0:3];
    int offsets [0:3][0:63];
    int unsigned probes [0:3][0:63];
    int bit_index [0:7];
    int received;
    int pick;
    int value;
    int accepted;
    int stopped;
    int s;
    logic esn;
    logic [63:0] number;
    logic [127:0] word;

    // SAS AND HOLES
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      sas[b] = first_sa + 10'(b);
      esn = b[0] ^ first_sa[2];
      tops[b] = {esn ? 32'(random_range(1, 1000)) : 32'b0, 29'(random_range(1000, 1 << 28)), alignments[3*b +: 3]};

      // Offset 0 is the top itself and must be received, so group 0 never has its hole at bit 0
      do begin
        /*verilator unroll_disable*/
        for (int g = 0; g < 8; g++) begin
          bit_index[g] = g;
        end
        /*verilator unroll_disable*/
        for (int g = 7; g > 0; g--) begin
          pick = random_range(0, g);
          value = bit_index[g];
          bit_index[g] = bit_index[pick];
          bit_index[pick] = value;
        end
      end while (bit_index[0] == 0);
      holes[b] = '0;
      /*verilator unroll_disable*/
      for (int g = 0; g < 8; g++) begin
        holes[b][8*g + bit_index[g]] = 1'b1;
      end

      // Bits below the start are set, so the bitmap is dense while the top climbs
      configure_sa(sas[b], 1'b1, esn, {tops[b] - 64'd64, 64'hFFFF_FFFF_FFFF_FFFF});
    end

    // RECEIVE ALL BUT THE HOLES
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      received = 0;
      /*verilator unroll_disable*/
      for (int d = 0; d < 64; d++) begin
        if (!holes[b][d]) begin
          offsets[b][received] = d;
          received = received + 1;
        end
      end
      /*verilator unroll_disable*/
      for (int i = received - 1; i > 0; i--) begin
        pick = random_range(0, i);
        value = offsets[b][i];
        offsets[b][i] = offsets[b][pick];
        offsets[b][pick] = value;
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < received; i++) begin
        number = tops[b] - 64'(offsets[b][i]);
        void'(push_inbound_number(sas[b], number[31:0], 1'b1));
      end
    end
    drain();

    // EVERY NUMBER AGAIN
    // Holes carry a failing ICV so that the windows stay as they are for the later probes
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      /*verilator unroll_disable*/
      for (int d = 0; d < 64; d++) begin
        offsets[b][d] = d;
      end
      /*verilator unroll_disable*/
      for (int i = 63; i > 0; i--) begin
        pick = random_range(0, i);
        value = offsets[b][i];
        offsets[b][i] = offsets[b][pick];
        offsets[b][pick] = value;
      end
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        number = tops[b] - 64'(offsets[b][i]);
        probes[b][i] = push_inbound_number(sas[b], number[31:0], !holes[b][offsets[b][i]]);
      end
    end
    drain();

    // PRE-CHECK VERDICTS
    accepted = 0;
    stopped = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 64; i++) begin
        s = slot(probes[b][i]);
        if (holes[b][offsets[b][i]]) begin
          if (pk_out[s] == OUT_DESCRIPTOR) begin
            accepted = accepted + 1;
          end else begin
            fail($sformatf("SA %0d top %h: unseen number at offset %0d was stopped in pass 1 (meta %h)", sas[b],
                           tops[b], offsets[b][i], pk_exc_meta[s]));
          end
        end else if (pk_out[s] == OUT_BEAT && pk_exc_meta[s][3:0] == REASON_REPLAY_PRECHECK) begin
          stopped = stopped + 1;
        end else begin
          fail($sformatf("SA %0d top %h: repeat at offset %0d was not stopped by the pre-check", sas[b], tops[b],
                         offsets[b][i]));
        end
      end
    end
    $display("dense windows on SAs %0d to %0d: %0d of 32 holes accepted, %0d of 224 repeats stopped", first_sa,
             first_sa + 10'd3, accepted, stopped);

    // FILL THE HOLES
    /*verilator unroll_disable*/
    for (int d = 0; d < 64; d++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        if (holes[b][d]) begin
          number = tops[b] - 64'(d);
          void'(push_inbound_number(sas[b], number[31:0], 1'b1));
        end
      end
    end
    drain();
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      table_read_word(TABLE_SEQ_IN, sas[b], 0, word);
      if (word != {tops[b], 64'hFFFF_FFFF_FFFF_FFFF}) begin
        fail($sformatf("SA %0d: window %h after the holes were filled, expected top %h and a full bitmap", sas[b],
                       word, tops[b]));
      end
    end
  endtask

  // WINDOW EDGES, ESN INFERENCE AND COUNTER WRAP
  task automatic test_replay();
    int unsigned last;
    logic [9:0] sa;
    int choice;
    start_block(8, 8);
    default_modes();
    configure_sa(20, 1'b1, 1'b1, {64'd1000, 64'h8000_0000_0000_0001});
    configure_sa(21, 1'b1, 1'b0, '0);
    configure_sa(22, 1'b0, 1'b1, {64'h0000_0000_FFFF_FFFF, 64'b0});
    configure_sa(23, 1'b0, 1'b0, {64'h0000_0000_FFFF_FFFF, 64'b0});

    // EDGES OF THE WINDOW
    probe(20, 32'd1000, 1'b1);
    probe(20, 32'd1000 - 32'd63, 1'b1);
    set_window(20, 64'd1000, 64'h1);
    probe(20, 32'd1000 - 32'd63, 1'b1);
    probe(20, 32'd1000 - 32'd63, 1'b1);
    probe(20, 32'd1000 - 32'd64, 1'b1);
    probe(20, 32'd1000 - 32'd62, 1'b1);
    probe(20, 32'd1001, 1'b1);
    probe(20, 32'd1001 + 32'd64, 1'b1);
    probe(20, 32'd1001 + 32'd64 + 32'd65, 1'b1);
    check_word(TABLE_SEQ_IN, 20);

    // HIGH HALF ACROSS 2^32, BOTH WAYS
    set_window(20, 64'h1_0000_0010, 64'h0);
    probe(20, 32'hFFFF_FFF0, 1'b1);
    probe(20, 32'h0000_0020, 1'b1);
    check_word(TABLE_SEQ_IN, 20);
    set_window(20, 64'h0_FFFF_FFF0, 64'h1);
    probe(20, 32'h0000_0010, 1'b1);
    check_word(TABLE_SEQ_IN, 20);
    set_window(20, 64'h2_FFFF_FFB1, 64'h1);
    probe(20, 32'hFFFF_FF72, 1'b1);
    probe(20, 32'hFFFF_FF71, 1'b1);
    check_word(TABLE_SEQ_IN, 20);
    set_window(20, 64'h5_0000_0005, 64'h1);
    probe(20, 32'hFFFF_FFC6, 1'b1);
    probe(20, 32'hFFFF_FFC6, 1'b1);
    probe(20, 32'h0000_0001, 1'b1);
    probe(20, 32'hFFFF_FFC5, 1'b1);
    check_word(TABLE_SEQ_IN, 20);
    set_window(21, 64'h0_FFFF_FFF0, 64'h1);
    probe(21, 32'h0000_0010, 1'b1);
    probe(21, 32'hFFFF_FFF5, 1'b1);
    check_word(TABLE_SEQ_IN, 21);

    // AUTHORITATIVE CHECK WITH PACKETS IN FLIGHT
    set_window(20, 64'd1000, 64'h0);
    sa_hold[20] = 1'b1;
    void'(push_inbound_number(20, 32'd1064, 1'b1));
    void'(push_inbound_number(20, 32'd1000, 1'b1));
    void'(push_inbound_number(20, 32'd1001, 1'b1));
    void'(push_inbound_number(20, 32'd1064, 1'b1));
    last = push_inbound_number(20, 32'd1065, 1'b0);
    wait_descriptors(last);
    sa_hold[20] = 1'b0;
    drain();
    check_word(TABLE_SEQ_IN, 20);

    // DENSE WINDOWS ON EVERY BANK, TOPS ALIGNED AND NOT
    dense_windows(64, {3'd3, 3'd4, 3'd0, 3'd7});
    dense_windows(68, {3'd4, 3'd3, 3'd7, 3'd0});

    // FULL-RATE INBOUND ON ONE BANK, WITH REPEATS AND OLD NUMBERS
    configure_sa(24, 1'b1, 1'b1, {64'h0000_0000_FFFF_FF80, 64'b0});
    configure_sa(28, 1'b1, 1'b1, {64'd5000, 64'hFFFF});
    configure_sa(32, 1'b1, 1'b0, {64'd70, 64'b0});
    configure_sa(36, 1'b1, 1'b1, {64'd1, 64'b1});
    cipher_delay_min = 4;
    cipher_delay_max = 60;
    /*verilator unroll_disable*/
    for (int i = 0; i < 800; i++) begin
      sa = 10'(24 + 4 * (i % 4));
      choice = random_range(0, 99);
      if (choice < 12) begin
        void'(push_inbound_number(sa, sa_next_seq[sa][31:0] - 32'(random_range(1, 40)), 1'b1));
      end else if (choice < 16) begin
        void'(push_inbound_number(sa, sa_next_seq[sa][31:0] - 32'(random_range(60, 70)), 1'b1));
      end else if (choice < 20) begin
        void'(push_inbound_number(sa, sa_next_seq[sa][31:0] + 32'(random_range(0, 80)), chance(50)));
      end else begin
        void'(push_for_sa(sa));
      end
    end
    drain();

    // OUTBOUND AND INBOUND SAS SHARING BANK 0 AT FULL RATE
    configure_sa(40, 1'b0, 1'b1, {64'h0000_0000_FFFF_FFF0, 64'b0});
    configure_sa(44, 1'b0, 1'b0, '0);
    configure_sa(48, 1'b1, 1'b1, {64'd900, 64'b0});
    configure_sa(52, 1'b1, 1'b1, {64'h0000_0001_0000_0010, 64'hFF});
    /*verilator unroll_disable*/
    for (int i = 0; i < 800; i++) begin
      sa = 10'(40 + 4 * random_range(0, 3));
      if (sa_inbound[sa] && chance(15)) begin
        void'(push_inbound_number(sa, sa_next_seq[sa][31:0] - 32'(random_range(1, 70)), 1'b1));
      end else begin
        void'(push_for_sa(sa));
      end
    end
    drain();
    default_modes();

    // STALE PRE-CHECK, WITHOUT AND WITH ESN ACROSS 2^32
    configure_sa(60, 1'b1, 1'b0, '0);
    configure_sa(61, 1'b1, 1'b1, {64'h0000_0000_FFFF_FF00, 64'b0});
    cipher_order = ORDER_OLDEST;
    cipher_delay_min = 2;
    cipher_delay_max = 6;
    stale_precheck_stream(60);
    stale_precheck_stream(61);
    check_word(TABLE_SEQ_IN, 60);
    check_word(TABLE_SEQ_IN, 61);
    default_modes();

    // OUTBOUND COUNTER PAST 32 AND 64 BITS
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      void'(push_outbound(22, 1'b1));
      void'(push_outbound(23, 1'b1));
    end
    drain();
    check_word(TABLE_SEQ_OUT, 22);
    check_word(TABLE_SEQ_OUT, 23);
    table_write_word(TABLE_SEQ_OUT, 22, 0, {64'hFFFF_FFFF_FFFF_FFFF, 64'b0});
    table_write_word(TABLE_SEQ_OUT, 23, 0, {64'hFFFF_FFFF_FFFF_FFFE, 64'b0});
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      void'(push_outbound(22, 1'b1));
      void'(push_outbound(23, 1'b1));
    end
    drain();
    check_sa_words(22);
    check_sa_words(23);
    check_sa_words(20);
    check_counters();
    check_all_sas();
  endtask

  // Table 3 writes a far higher window top while packets of the SA pop, held in the cipher model
  // and let go at a random time before the command, or arriving at full rate. Packets popped before the write move the
  // old window and those after it meet REPLAY, so the beats show where the write went in, and the
  // word read afterwards must be exactly the written one.
  task automatic window_write_race(input logic [9:0] sa, input int rounds);
    int unsigned last;
    int unsigned first;
    logic [63:0] top;
    logic [127:0] written;
    logic [1:0] resp;
    logic streaming;
    int split_rounds;
    split_rounds = 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < rounds; round++) begin
      top = sequence_word[sa][127:64];
      sa_next_seq[sa] = top + 64'd1;
      streaming = round % 3 == 2;
      sa_hold[sa] = !streaming;
      first = pushed;
      /*verilator unroll_disable*/
      for (int i = 0; i < (streaming ? 70 : 40); i++) begin
        last = push_for_sa(sa);
      end
      if (streaming) begin
        wait_sent(first + 4);
      end else begin
        wait_descriptors(last);
      end
      written = {top + 64'd5000, random32(), random32()};
      table_stage(written);
      sa_hold[sa] = 1'b0;
      wait_edges(streaming ? 0 : random_range(0, 90));
      table_issue(TABLE_SEQ_IN, sa, 0, 1'b1, 1'b1, 4'hF, unused_word, resp);
      if (resp != RESP_OKAY) begin
        fail("racing window write answered SLVERR");
      end
      drain();
      if (p2w_before > 0 && p2w_after > 0 && p2w_close > 0) begin
        split_rounds = split_rounds + 1;
      end
      $display("window write %0d on SA %0d: %0d packets before it and %0d after, %0d of them left open by the timing",
               round, sa, p2w_before, p2w_after, p2w_close);
      p2w_settle();
      check_word(TABLE_SEQ_IN, sa);
    end
    sa_next_seq[sa] = sequence_word[sa][127:64] + 64'd1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) begin
      void'(push_for_sa(sa));
    end
    drain();
    check_word(TABLE_SEQ_IN, sa);
    if (split_rounds < rounds / 2) begin
      fail($sformatf("only %0d of %0d window writes fell between racing packets", split_rounds, rounds));
    end
  endtask

  // SEQUENCE WORD OF AN IDLE SA WHILE ITS BANK IS BUSY
  // Four inbound SAs of one bank, in four queues, fail their ICV at full rate, so the bank is read by
  // pass 1 at every even edge and by pass 2 at every odd edge, and no buffered write can retire. A
  // table 2 write to an idle SA of that bank stays in the pass-1 buffer, and the table 3 read that
  // follows names the same word, so it must return the written word. Two rounds fill both pass-1
  // entries, and every bank takes its turn.
  task automatic buffered_word_other_path(input int bank);
    logic [9:0] stream [0:3];
    logic [9:0] idle_sa;
    logic [127:0] word;
    int unsigned last;
    idle_sa = 10'(160 + bank);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      stream[i] = 10'(128 + 8*i + bank);
      configure_sa(stream[i], 1'b1, 1'b0, {64'd300, 64'b0});
    end
    configure_sa(idle_sa, 1'b0, 1'b1, '0);
    default_modes();
    cipher_delay_min = 24;
    cipher_delay_max = 30;
    /*verilator unroll_disable*/
    for (int i = 0; i < 400; i++) begin
      sa_next_seq[stream[i % 4]] = sa_next_seq[stream[i % 4]] + 64'd1;
      last = push_inbound_number(stream[i % 4], sa_next_seq[stream[i % 4]][31:0] - 32'd1, 1'b0);
    end
    wait_edges(150);
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      table_write_word(TABLE_SEQ_OUT, idle_sa, 0, {random32(), random32(), 64'b0});
      table_read_word(TABLE_SEQ_IN, idle_sa, 0, word);
    end
    if (sent > last) begin
      fail($sformatf("the ICV stream on bank %0d ended before the table accesses", bank));
    end
    drain();
    check_sa_words(idle_sa);
  endtask

  // R5, R8, S5: TABLE ACCESSES RACING A FULL-RATE TUNNEL
  task automatic test_axi_race();
    logic [127:0] word;
    logic [1:0] resp;
    logic [31:0] value;
    logic [127:0] policy;
    int way;
    logic [7:0] set;
    start_block(8, 8);
    default_modes();
    cipher_delay_min = 8;
    cipher_delay_max = 60;
    configure_sa(40, 1'b0, 1'b1, {64'h0000_0000_FFFF_FE00, 64'b0});
    configure_sa(41, 1'b1, 1'b1, {64'd70000, 64'b0});
    configure_sa(44, 1'b0, 1'b1, '0);
    set = policy_set(sa_key[40]);
    way = -1;
    /*verilator unroll_disable*/
    for (int w = 0; w < WAYS; w++) begin
      if (policy_word[w*SETS + set][127:24] == sa_key[40]) begin
        way = w;
      end
    end
    race_start(40);
    race_start(41);
    /*verilator unroll_disable*/
    for (int i = 0; i < 2400; i++) begin
      void'(push_for_sa(i % 2 == 0 ? 10'd40 : 10'd41));
    end
    wait_edges(300);
    table_read_word(TABLE_SEQ_OUT, 40, 0, word);
    table_command(TABLE_COUNTER, 40, 0, 1'b0, '0, 1'b1, word, resp);
    table_command(TABLE_COUNTER, 41, 0, 1'b0, '0, 1'b1, word, resp);
    table_write_word(TABLE_SEQ_OUT, 40, 0, {32'h1, random32(), 64'b0});
    table_read_word(TABLE_SEQ_OUT, 40, 0, word);
    reg_write(ADDR_OUTER, 32'h0000_2E20, 4'b0011);
    reg_write(ADDR_RX_PACKETS, 32'h0, 4'hF);
    reg_read(ADDR_DESCRIPTORS, value);
    reg_write(ADDR_FWD_NORMAL, 32'h0, 4'hF);
    reg_read(ADDR_FWD_NORMAL, value);
    table_command(TABLE_COUNTER, 40, 0, 1'b0, '0, 1'b1, word, resp);
    table_write_word(TABLE_SEQ_OUT, 40, 0, {random32(), random32(), 64'b0});
    policy = policy_for(sa_key[40], 44, 2'd0, 1'b0, 1'b1);
    table_write_word(TABLE_POLICY, set, way, policy);
    wait_edges(100);
    reg_write(ADDR_OUTER, 32'h0000_0A80, 4'b0011);
    policy = policy_for(sa_key[40], 40, 2'd0, 1'b0, 1'b1);
    table_write_word(TABLE_POLICY, set, way, policy);
    table_read_word(TABLE_SEQ_OUT, 40, 0, word);
    table_read_word(TABLE_POLICY, set, way, word);
    table_command(TABLE_COUNTER, 40, 1'b0, 1'b1, 128'h0, 1'b1, word, resp);
    table_command(TABLE_COUNTER, 41, 1'b0, 1'b1, 128'h1000, 1'b1, word, resp);
    reg_write(ADDR_REASON + 12'h4, 32'h0, 4'hF);
    drain();
    race_settle(40);
    race_settle(41);
    check_sa_words(40);
    check_sa_words(41);
    check_sa_words(44);
    check_counters();
    check_all_sas();
    if (packet_count[44] == 0) begin
      fail("the policy write never moved packets to SA 44");
    end
    if (placed_by_packets == 0) begin
      fail("no table write was seen to fall between packets of its SA");
    end

    // INBOUND WINDOW WRITES RACING THEIR SA
    configure_sa(46, 1'b1, 1'b0, {64'd2000, 64'b0});
    cipher_delay_min = 4;
    cipher_delay_max = 12;
    window_write_race(46, 12);
    check_counters();
    /*verilator unroll_disable*/
    for (int bank = 0; bank < 4; bank++) begin
      buffered_word_other_path(bank);
    end
    check_counters();
  endtask

  // R7, S2: SA REWRITTEN WITH PACKETS IN THE CIPHER
  task automatic test_sa_rewrite();
    int unsigned last;
    int unsigned first;
    logic [127:0] sa_context;
    logic [103:0] old_key;
    start_block(8, 8);
    default_modes();
    configure_sa(50, 1'b0, 1'b1, '0);
    configure_sa(51, 1'b0, 1'b1, '0);
    configure_sa(52, 1'b0, 1'b1, '0);
    configure_sa(53, 1'b0, 1'b1, '0);
    configure_sa(54, 1'b1, 1'b1, {64'd300, 64'b0});

    // R7 RE-KEY IN PLACE
    sa_hold[50] = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) begin
      last = push_outbound(50, i != 7);
    end
    wait_descriptors(last);
    table_write_word(TABLE_CONTEXT, 50, 0, context_for(32'h0B00_0001, 32'h0C00_0001, 32'h5000_0001, 1'b1, 1'b0, 1'b1));
    sa_hold[50] = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++) begin
      void'(push_outbound(50, 1'b1));
    end
    drain();

    // R7 RE-KEY WITH NEARLY EVERY TAG IN THE CIPHER
    sa_hold[50] = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 120; i++) begin
      last = push_outbound(50, 1'b1);
    end
    wait_descriptors(last);
    table_write_word(TABLE_CONTEXT, 50, 0, context_for(random32(), random32(), random32(), 1'b1, 1'b0, 1'b1));
    sa_hold[50] = 1'b0;
    drain();

    // R7 RE-KEY WHILE PACKETS KEEP ARRIVING
    sa_hold[50] = 1'b1;
    first = pushed;
    /*verilator unroll_disable*/
    for (int i = 0; i < 100; i++) begin
      last = push_outbound(50, 1'b1);
    end
    wait_sent(first + 40);
    table_write_word(TABLE_CONTEXT, 50, 0, context_for(32'h0B00_0002, 32'h0C00_0002, 32'h5000_0002, 1'b1, 1'b0, 1'b1));
    wait_descriptors(last);
    wait_edges(20);
    sa_hold[50] = 1'b0;
    drain();

    // R7 OUTBOUND SA REUSED AS INBOUND
    sa_hold[51] = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++) begin
      last = push_outbound(51, 1'b1);
    end
    wait_descriptors(last);
    old_key = sa_key[51];
    table_write_word(TABLE_CONTEXT, 51, 0, context_for(32'h0D00_0001, 32'h0E00_0001, 32'h5100_0051, 1'b1, 1'b1, 1'b1));
    set_window(51, 64'd500, 64'h0);
    sa_key[51] = {8'd50, 32'h0E00_0001, 32'h0D00_0001, 32'h5100_0051};
    write_policy(sa_key[51], 51, 2'd0, 1'b1);
    sa_inbound[51] = 1'b1;
    sa_next_seq[51] = 64'd501;
    sa_hold[51] = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      void'(push_for_sa(51));
    end
    void'(push_packet(beat_with_key(old_key), random_meta(), 1'b1));
    drain();
    check_sa_words(51);

    // S2 FOUR WRITES BRING THE GENERATION BACK
    sa_hold[52] = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 120; i++) begin
      last = push_outbound(52, 1'b1);
    end
    wait_descriptors(last);
    sa_context = context_word[52];
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      table_write_word(TABLE_CONTEXT, 52, 0, sa_context);
    end
    sa_hold[52] = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      void'(push_outbound(52, 1'b1));
    end
    drain();
    check_sa_words(52);

    // VALID BIT CLEARED
    sa_hold[53] = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      last = push_outbound(53, 1'b1);
    end
    wait_descriptors(last);
    sa_context = context_word[53];
    sa_context[15] = 1'b0;
    table_write_word(TABLE_CONTEXT, 53, 0, sa_context);
    void'(push_outbound(53, 1'b1));
    last = push_outbound(53, 1'b1);
    wait_descriptors(last);
    sa_hold[53] = 1'b0;
    drain();

    // INBOUND SA KEEPS ITS WINDOW
    sa_hold[54] = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      last = push_for_sa(54);
    end
    wait_descriptors(last);
    table_write_word(TABLE_CONTEXT, 54, 0, context_word[54]);
    sa_hold[54] = 1'b0;
    drain();
    check_sa_words(54);
    check_sa_words(50);
    check_sa_words(53);
    check_counters();
    check_all_sas();
  endtask

  // RESETS
  task automatic configure_reset_set();
    configure_sa(80, 1'b0, 1'b1, '0);
    configure_sa(81, 1'b0, 1'b0, '0);
    configure_sa(82, 1'b1, 1'b1, '0);
    configure_sa(83, 1'b1, 1'b1, {64'h0000_0000_FFFF_FFC0, 64'b0});
  endtask

  task automatic push_reset_traffic(input int count);
    logic [9:0] sa;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      sa = 10'(80 + random_range(0, 3));
      void'(push_for_sa(sa));
    end
  endtask

  // Reads right after the reset input rises; the core answers only ID and STATUS
  task automatic first_cycle_reads();
    logic [31:0] value;
    @(posedge aclk);
    while (rst_core_n !== 1'b1) begin
      @(posedge aclk);
    end
    expect_read(ADDR_ID, ID_VALUE);
    reg_read(ADDR_STATUS, value);
    reg_read(ADDR_OUTER, value);
    reg_write(ADDR_OUTER, 32'h0000_1111, 4'hF);
    table_issue(TABLE_CONTEXT, 80, 0, 1'b0, 1'b0, 4'hF, unused_word, unused_resp);

    // Check order while the core is not ready: address, then readiness, then strobes and fields
    reg_write(ADDR_OUTER, 32'h0000_2222, 4'h0);
    reg_write(ADDR_TABLE_CMD, {13'b0, 3'd7, 1'b1, 3'd6, 12'd0}, 4'h0);
    reg_write(ADDR_REASON, 32'h0, 4'h0);
    reg_write(ADDR_ID, 32'h0, 4'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    reg_write(12'h006, 32'h0, 4'h0);
    reg_read(12'h005, value);
    reg_read(12'h030, value);
  endtask

  task automatic core_reset_in_traffic(input int cycles);
    push_reset_traffic(400);
    desc_mode = READY_RANDOM;
    desc_percent = 80;
    fwd_mode = READY_RANDOM;
    fwd_percent = 80;
    wait_edges(random_range(150, 600));
    fork
      pulse_core_reset(cycles, 0.05 + 0.9 * (random32() % 1000) / 1000.0);
      first_cycle_reads();
    join
    wait_ready();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDR_TABLE_DATA + 12'(4*i), 32'h0);
    end
    drain();
    configure_reset_set();
  endtask

  task automatic core_reset_until_flush(input int cycles);
    longint start;
    pulse_core_reset(cycles, 0.5);
    start = edge_number;
    while (!flush_seen) begin
      wait_edges(1);
      if (edge_number - start > 2000) begin
        fail("no flush descriptor after a core reset");
        finish_run();
      end
    end
  endtask

  task automatic fresh_core();
    pulse_core_reset(4, 0.5);
    wait_ready();
    configure_reset_set();
  endtask

  function automatic string tag_text(input int unsigned number);
    return $sformatf("%0d.%0d", pk_desc[slot(number)][255], pk_desc[slot(number)][254:248]);
  endfunction

  // R6 epoch alone fails after two resets: a completion held through both must not match a new packet
  task automatic held_completion_two_resets();
    int unsigned old_packet;
    int unsigned new_packet;
    fresh_core();
    sa_hold[80] = 1'b1;
    old_packet = push_outbound(80, 1'b1);
    wait_descriptors(old_packet);
    cipher_hold_flush = 1'b1;
    core_reset_until_flush(6);
    core_reset_until_flush(5);
    sa_hold[80] = 1'b0;
    cipher_hold_flush = 1'b0;
    wait_ready();
    configure_reset_set();
    new_packet = push_outbound(80, 1'b1);
    wait_output(new_packet);
    $display("two resets: held packet had tag %s, the first new packet took %s", tag_text(old_packet),
             tag_text(new_packet));
    drain();
    check_counters();
    if (event_total[EVENT_CPL_DROPPED] != 2) begin
      fail($sformatf("%0d completions dropped after two resets, expected the held packet and the first flush",
                     event_total[EVENT_CPL_DROPPED]));
    end
  endtask

  // Without the stray-flush rule the third flush matches the packet that holds tag 0 of its epoch
  task automatic stray_flushes_three_resets();
    int unsigned old_packet;
    int unsigned last;
    int unsigned first;
    longint start;
    fresh_core();
    sa_hold[80] = 1'b1;
    old_packet = push_outbound(80, 1'b1);
    wait_descriptors(old_packet);
    cipher_hold_flush = 1'b1;
    flush_passes = 0;
    core_reset_until_flush(4);
    core_reset_until_flush(4);
    core_reset_until_flush(4);
    sa_hold[80] = 1'b0;
    start = edge_number;
    while (ci_count != 3) begin
      wait_edges(1);
      if (edge_number - start > 2000) begin
        fail("the held packet did not leave the cipher model");
        finish_run();
      end
    end

    // First flush, of the current epoch, ends the recovery
    flush_passes = 1;
    wait_ready();
    configure_reset_set();
    sa_hold[80] = 1'b1;
    sa_hold[82] = 1'b1;
    first = pushed;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      last = push_for_sa(10'(80 + 2 * (i % 2)));
    end
    wait_descriptors(last);
    $display("three resets: first packet after the flush took tag %s, the last flush carries %0d.0", tag_text(first),
             epoch);

    // Second and third flushes return while those packets hold their tags
    flush_passes = 2;
    start = edge_number;
    while (ci_count != 6) begin
      wait_edges(1);
      if (edge_number - start > 2000) begin
        fail("the stray flushes did not leave the cipher model");
        finish_run();
      end
    end
    wait_edges(20);
    cipher_hold_flush = 1'b0;
    push_reset_traffic(100);
    drain();
    check_counters();
    if (event_total[EVENT_CPL_DROPPED] != 3) begin
      fail($sformatf("%0d completions dropped after three resets, expected the held packet and two flushes",
                     event_total[EVENT_CPL_DROPPED]));
    end
  endtask

  // Test mode gives no retiming, so the AXI4-Lite side must refuse transfers from the edge after
  // its reset input falls
  task automatic test_mode_axi_resets();
    logic [31:0] value;
    scan_mode = 1'b1;
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          case (offset % 4)
            0: reg_read(ADDR_OUTER, value);
            1: reg_write(ADDR_TABLE_DATA + 12'h8, random32(), 4'hF);
            2: reg_read(ADDR_ID, value);
            default: reg_write(ADDR_STATUS, random32(), 4'hF);
          endcase
        end
        begin
          wait_edges(offset);
          pulse_axi_reset(4, 0.15 + 0.2 * (offset % 4));
        end
      join
      table_data_known = '0;
      wait_edges(8);
      expect_read(ADDR_ID, ID_VALUE);
    end
    scan_mode = 1'b0;
    wait_edges(8);
  endtask

  task automatic test_reset();
    int unsigned last;
    logic [31:0] value;
    logic [1:0] resp;
    logic done;
    longint released;
    start_block(8, 8);
    default_modes();
    cipher_delay_min = 5;
    cipher_delay_max = 120;
    configure_reset_set();

    // R11 CORE RESET AT RANDOM POINTS IN TRAFFIC
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      core_reset_in_traffic(random_range(4, 12));
    end

    // R6 EVERY TAG IN THE CIPHER, OLD COMPLETIONS AFTER THE RESET
    default_modes();
    cipher_hold_all = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 140; i++) begin
      last = push_outbound(10'(80 + i % 2), 1'b1);
    end
    while (tags_busy < 128) begin
      wait_edges(10);
      if (processed1 >= pushed) begin
        break;
      end
    end
    wait_edges(100);
    if (tags_busy != 128) begin
      fail($sformatf("pass 1 stopped with %0d tags in use, not 128", tags_busy));
    end
    pulse_core_reset(6, 0.4);
    while (core_state != CORE_FLUSH) begin
      wait_edges(1);
    end
    cipher_hold_all = 1'b0;
    wait_ready();
    drain();
    check_counters();
    if (event_total[EVENT_CPL_DROPPED] != 128) begin
      fail($sformatf("%0d old completions were dropped after the reset, not 128", event_total[EVENT_CPL_DROPPED]));
    end
    configure_reset_set();

    // S3 SECOND RESET DURING THE SWEEP
    cipher_hold_all = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 60; i++) begin
      last = push_outbound(10'(80 + i % 2), 1'b1);
    end
    wait_descriptors(last);
    pulse_core_reset(5, 0.6);
    while (core_state != CORE_SWEEP) begin
      wait_edges(1);
    end
    wait_edges(100);
    cipher_hold_all = 1'b0;
    pulse_core_reset(4, 0.2);
    wait_ready();
    drain();
    check_counters();
    if (event_total[EVENT_CPL_DROPPED] < 60) begin
      fail($sformatf("only %0d old completions were dropped after two resets", event_total[EVENT_CPL_DROPPED]));
    end
    configure_reset_set();

    // R11 AXI4-LITE RESET ALONE IN TRAFFIC
    push_reset_traffic(300);
    fwd_mode = READY_RANDOM;
    fwd_percent = 70;
    wait_edges(100);
    fork
      begin
        reg_read(ADDR_RX_PACKETS, value);
        reg_write(ADDR_TABLE_DATA, 32'h5555_AAAA, 4'hF);
        reg_read(ADDR_OUTER, value);
      end
      begin
        wait_edges(random_range(2, 30));
        pulse_axi_reset(5, 0.9);
      end
    join
    table_data_known = '0;
    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_OUTER, {18'b0, outer_dscp, outer_ttl});
    drain();

    // S6 AXI4-LITE RESET WITH A TABLE ACCESS WAITING BEHIND desc_ready LOW
    desc_mode = READY_LOW;
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      void'(push_outbound(80, 1'b1));
    end
    wait_edges(200);
    table_stage(context_for(32'h0F00_0001, 32'h0F00_0002, 32'h8100_0001, 1'b1, 1'b0, 1'b0));
    fork
      table_issue(TABLE_CONTEXT, 81, 0, 1'b1, 1'b0, 4'hF, unused_word, resp);
      begin
        while (axi_state != AXI_WRITE_RESP) begin
          @(posedge aclk);
        end
        wait_edges(30);
        pulse_axi_reset(4, 0.5);
      end
    join
    released = 0;
    fork
      reg_write(ADDR_OUTER, 32'h0000_0133, 4'hF);
      begin
        wait_edges(200);
        released = edge_number;
        desc_mode = READY_HIGH;
      end
    join
    if (axi_issue_edge < released) begin
      fail("the AXI4-Lite side took a new access before the old table access could end");
    end
    expect_read(ADDR_OUTER, 32'h0000_0133);
    drain();
    check_sa_words(81);

    // R11 BOTH RESETS IN TRAFFIC
    push_reset_traffic(300);
    wait_edges(random_range(100, 300));
    pulse_both_resets(6, 4, 0.7);
    table_data_known = '0;
    wait_ready();
    drain();
    configure_reset_set();
    push_reset_traffic(200);
    drain();
    check_counters();
    check_sa_words(82);

    // PROTOCOL MODEL TRACES
    held_completion_two_resets();
    stray_flushes_three_resets();

    // TEST MODE, RESETS STRAIGHT FROM THEIR PORTS
    test_mode_axi_resets();
    scan_mode = 1'b1;
    push_reset_traffic(200);
    wait_edges(random_range(50, 150));
    pulse_both_resets(4, 4, 0.45);
    table_data_known = '0;
    wait_ready();
    drain();
    configure_reset_set();
    push_reset_traffic(100);
    drain();
    scan_mode = 1'b0;
    check_counters();
    check_all_sas();
  endtask

  // MINIMUM RESETS
  task automatic reset_during_table_write(input int kind, input int offset);
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] word;
    logic [1:0] resp;
    logic [31:0] data;
    logic done;
    new_word = context_for(random32(), random32(), random32(), 1'b1, 1'b0, 1'b1);
    table_stage(new_word);
    // The model applies the previous context write a few cycles after its response, so the
    // old word is taken only after the staging writes.
    old_word = context_word[70];
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDR_TABLE_DATA + 12'(4*i), new_word[32*i +: 32]);
    end
    fork
      table_issue(TABLE_CONTEXT, 70, 0, 1'b1, 1'b0, 4'hF, unused_word, resp);
      begin
        wait_edges(offset);
        case (kind)
          0: pulse_axi_reset(4, 0.1 + 1.8 * (random32() % 100) / 100.0);
          1: pulse_core_reset(4, 0.1 + 0.8 * (random32() % 100) / 100.0);
          default: pulse_both_resets(4, 4, 0.1 + 0.8 * (random32() % 100) / 100.0);
        endcase
      end
    join
    if (kind != 0) begin
      wait_ready();
      table_data_known = '0;
    end else begin
      wait_edges(12);
    end
    pending_forget();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      table_data_known[i] = 1'b0;
    end
    axi_write_raw(ADDR_TABLE_CMD, {13'b0, 3'd0, 1'b0, 3'(TABLE_CONTEXT), 2'b00, 10'd70}, 4'hF, resp, done);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      axi_read_raw(ADDR_TABLE_DATA + 12'(4*i), data, resp, done);
      word[32*i +: 32] = data;
    end
    if (kind == 0) begin
      if (word != old_word && word != context_after_write(old_word, new_word)) begin
        fail($sformatf("AXI4-Lite reset %0d cycles into a context write left %h, neither the old word %h nor the new %h",
                       offset, word, old_word, context_after_write(old_word, new_word)));
      end
      context_word[70] = word;
    end else if (word != 128'b0) begin
      fail($sformatf("context after a core reset in a table write is %h, not swept to zero", word));
    end
    table_read_result(TABLE_CONTEXT, word);
    reg_write(ADDR_OUTER, random32(), 4'hF);
    reg_read(ADDR_OUTER, data);
    if (kind != 0) begin
      configure_sa(70, 1'b0, 1'b1, '0);
    end
    check_word(TABLE_CONTEXT, 70);
  endtask

  task automatic test_rst_min();
    longint start;
    int length;
    start_block(4, 4);
    default_modes();
    configure_sa(70, 1'b0, 1'b1, '0);
    configure_reset_set();

    // EACH RESET ALONE AND BOTH, AT THE MINIMUM, IN TRAFFIC
    push_reset_traffic(300);
    wait_edges(random_range(100, 300));
    fork
      pulse_core_reset(4, 0.5);
      first_cycle_reads();
    join
    wait_ready();
    drain();
    configure_sa(70, 1'b0, 1'b1, '0);
    configure_reset_set();
    push_reset_traffic(300);
    wait_edges(random_range(50, 200));
    pulse_axi_reset(4, 1.3);
    table_data_known = '0;
    expect_read(ADDR_ID, ID_VALUE);
    drain();
    push_reset_traffic(300);
    wait_edges(random_range(50, 200));
    pulse_both_resets(4, 4, 0.25);
    table_data_known = '0;
    wait_ready();
    drain();
    configure_sa(70, 1'b0, 1'b1, '0);
    configure_reset_set();

    // LENGTH OF A TABLE WRITE
    table_stage(context_word[70]);
    start = edge_number;
    table_issue(TABLE_CONTEXT, 70, 0, 1'b1, 1'b0, 4'hF, unused_word, unused_resp);
    length = int'(edge_number - start);
    $display("rst_min: a context write takes %0d cycles from its command to its response", length);

    // S1 A RESET IN EACH CYCLE OF THE ACCESS
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++) begin
      /*verilator unroll_disable*/
      for (int offset = 0; offset <= length + 2; offset++) begin
        reset_during_table_write(kind, offset);
      end
    end
    push_reset_traffic(200);
    drain();
    check_counters();
    check_all_sas();
  endtask

  // BACK-PRESSURE AND TAG EXHAUSTION
  task automatic push_mixed(input int count, input logic [103:0] bypass_key);
    logic [9:0] sa;
    int choice;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      choice = random_range(0, 99);
      sa = 10'(90 + random_range(0, 7));
      if (choice < 5) begin
        void'(push_packet(beat_with_key(new_key(8'd17)), random_meta(), 1'b1));
      end else if (choice < 10) begin
        void'(push_packet(beat_with_key(bypass_key), random_meta(), 1'b1));
      end else if (choice < 13 && !sa_inbound[sa]) begin
        void'(push_outbound(sa, 1'b0));
      end else begin
        void'(push_for_sa(sa));
      end
    end
  endtask

  task automatic test_backpressure();
    logic [103:0] bypass_key;
    int unsigned last;
    longint quiet_since;
    int unsigned descriptors_before;
    start_block(8, 8);
    default_modes();
    /*verilator unroll_disable*/
    for (int sa = 90; sa < 98; sa++) begin
      configure_sa(10'(sa), sa % 4 == 1, sa % 3 != 0, '0);
    end
    bypass_key = new_key(8'd17);
    write_policy(bypass_key, 0, 2'd1, 1'b0);

    // RANDOM BACK-PRESSURE ON BOTH SIDES
    desc_mode = READY_RANDOM;
    desc_percent = 40;
    fwd_mode = READY_RANDOM;
    fwd_percent = 40;
    cipher_delay_min = 5;
    cipher_delay_max = 200;
    push_mixed(1200, bypass_key);
    drain();

    // POLICY READS WHILE PASS 1 HOLDS
    // Each read returns one set of one way, with valid and empty ways alike
    desc_mode = READY_RANDOM;
    desc_percent = 40;
    fwd_mode = READY_RANDOM;
    fwd_percent = 60;
    push_mixed(900, bypass_key);
    /*verilator unroll_disable*/
    for (int i = 0; i < 48; i++) begin
      table_read_word(TABLE_POLICY, policy_set(sa_key[90 + random_range(0, 7)]) ^ 8'(i % 3 == 0 ? random32() : 0),
                      random_range(0, WAYS - 1), unused_word);
      wait_edges(random_range(0, 9));
    end
    drain();

    // LONG STALLS
    push_mixed(600, bypass_key);
    wait_edges(200);
    desc_mode = READY_LOW;
    wait_edges(300);
    desc_mode = READY_HIGH;
    wait_edges(100);
    fwd_mode = READY_LOW;
    wait_edges(300);
    fwd_mode = READY_RANDOM;
    fwd_percent = 60;
    drain();

    // ALL 128 TAGS
    default_modes();
    cipher_hold_all = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++) begin
      last = push_outbound(10'(90 + 2 * random_range(0, 3)), 1'b1);
    end
    quiet_since = edge_number;
    descriptors_before = 0;
    while (edge_number - quiet_since < 150) begin
      if (tags_busy != int'(descriptors_before)) begin
        descriptors_before = tags_busy;
        quiet_since = edge_number;
      end
      wait_edges(1);
    end
    if (tags_busy != 128) begin
      fail($sformatf("descriptors stopped with %0d tags in use, not 128", tags_busy));
    end
    cipher_hold_all = 1'b0;
    drain();
    check_counters();
    check_all_sas();
    /*verilator unroll_disable*/
    for (int sa = 90; sa < 98; sa++) begin
      check_sa_words(10'(sa));
    end
  endtask

  // RANDOM MIX
  // Each pass starts the block again; a later pass takes the next seed, as a run of its own would
  task automatic test_random();
    int passes;
    int unsigned seed;
    passes = 1;
    seed = 1;
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("seed=%d", seed));
    /*verilator unroll_disable*/
    for (int pass = 0; pass < passes; pass++) begin
      if (pass > 0) begin
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ {seed + 32'(pass), ~(seed + 32'(pass))};
      end
      random_pass();
    end
  endtask

  task automatic random_pass();
    logic [103:0] bypass_key;
    logic [103:0] discard_key;
    logic [9:0] sa;
    logic [511:0] beat;
    int choice;
    int count;
    count = 2500;
    start_block(8, 8);
    default_modes();
    /*verilator unroll_disable*/
    for (int sa_index = 100; sa_index < 116; sa_index++) begin
      configure_sa(10'(sa_index), chance(40), chance(70), {32'b0, chance(20) ? 32'hFFFF_FF00 : 32'h0, 64'b0});
    end
    bypass_key = new_key(8'd17);
    write_policy(bypass_key, 0, 2'd1, 1'b0);
    discard_key = new_key(8'd6);
    write_policy(discard_key, 0, 2'd2, 1'b0);
    background_stop = 1'b0;
    background_tables = 1'b0;
    fork
      background_loop();
      begin
        /*verilator unroll_disable*/
        for (int round = 0; round < count / 250; round++) begin
          desc_mode = random_range(0, 1);
          desc_percent = random_range(30, 95);
          fwd_mode = random_range(0, 1);
          fwd_percent = random_range(30, 95);
          rx_gap_percent = random_range(0, 30);
          cipher_order = random_range(0, 1);
          cipher_delay_min = random_range(0, 20);
          cipher_delay_max = cipher_delay_min + random_range(0, 300);
          cipher_gap_percent = random_range(0, 20);
          /*verilator unroll_disable*/
          for (int i = 0; i < 250; i++) begin
            choice = random_range(0, 99);
            sa = 10'(100 + random_range(0, 15));
            if (choice < 4) begin
              void'(push_packet(beat_with_key(new_key(8'd17)), random_meta(), 1'b1));
            end else if (choice < 8) begin
              void'(push_packet(beat_with_key(bypass_key), random_meta(), 1'b1));
            end else if (choice < 10) begin
              void'(push_packet(beat_with_key(discard_key), random_meta(), 1'b1));
            end else if (choice < 12) begin
              beat = beat_with_key(sa_key[sa]);
              beat[511:504] = 8'h60;
              void'(push_packet(beat, random_meta(), 1'b1));
            end else if (choice < 15) begin
              if (sa_inbound[sa]) begin
                void'(push_inbound_number(sa, sa_next_seq[sa][31:0] - 32'(random_range(1, 80)), 1'b1));
              end else begin
                void'(push_outbound(sa, 1'b0));
              end
            end else begin
              void'(push_for_sa(sa));
            end
          end
          wait_processed();
        end
        background_stop = 1'b1;
      end
    join
    drain();
    check_counters();
    check_all_sas();
    /*verilator unroll_disable*/
    for (int sa_index = 100; sa_index < 116; sa_index++) begin
      check_sa_words(10'(sa_index));
    end
  endtask

  // PASS 1 WITH BYPASS PACKETS AMONG A TUNNEL'S
  // Both outputs ready and the cluster answering in order, so no frame may be held and every
  // descriptor must meet the 9-cycle budget.
  task automatic test_bypass_mix();
    logic [103:0] bypass_key;
    real pass1 [0:6];
    real worst;
    start_block(8, 8);
    configure_sa(5, 1'b0, 1'b1, '0);
    configure_sa(130, 1'b1, 1'b1, '0);
    bypass_key = new_key(8'd17);
    write_policy(bypass_key, 0, 2'd1, 1'b0);
    default_modes();
    cipher_order = ORDER_FIFO;
    cipher_delay_min = 4;
    cipher_delay_max = 100;
    mix_case("15% bypass", 5, 5, bypass_key, 15, 0, 2000, 1'b1, pass1[0]);
    mix_case("30% bypass", 5, 5, bypass_key, 30, 0, 2000, 1'b1, pass1[1]);
    mix_case("50% bypass", 5, 5, bypass_key, 50, 0, 2000, 1'b1, pass1[2]);
    mix_case("runs of 8", 5, 5, bypass_key, 0, 8, 2000, 1'b1, pass1[3]);
    mix_case("runs of 16", 5, 5, bypass_key, 0, 16, 2000, 1'b1, pass1[4]);
    mix_case("both directions, 30% bypass", 5, 130, bypass_key, 30, 0, 2000, 1'b1, pass1[5]);
    mix_case("both directions, runs of 8", 5, 130, bypass_key, 0, 8, 2000, 1'b1, pass1[6]);
    worst = pass1[0];
    /*verilator unroll_disable*/
    for (int i = 1; i < 7; i++) begin
      if (pass1[i] < worst) begin
        worst = pass1[i];
      end
    end
    $display("bypass_mix: pass 1 at least %0.1f packets per 1,000 cycles, %0d descriptors checked, %0d over their budget",
             worst, checked_pass1, late_pass1);
    if (checked_pass1 < 7000) begin
      fail($sformatf("bypass_mix: only %0d descriptors met the conditions of the budget", checked_pass1));
    end
    check_counters();
    check_sa_words(5);
    check_sa_words(130);
  endtask
