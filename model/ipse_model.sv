// Reference model of the IPsec loop engine slice as seen at its ports and registers.
package ipse_model;

  // REASON CODES
  localparam logic [3:0] REASON_NONE            = 4'd0;
  localparam logic [3:0] REASON_BYPASS          = 4'd1;
  localparam logic [3:0] REASON_DISCARD         = 4'd2;
  localparam logic [3:0] REASON_POLICY_MISS     = 4'd3;
  localparam logic [3:0] REASON_SA_INVALID      = 4'd4;
  localparam logic [3:0] REASON_REPLAY_PRECHECK = 4'd5;
  localparam logic [3:0] REASON_ICV_FAIL        = 4'd6;
  localparam logic [3:0] REASON_REPLAY          = 4'd7;
  localparam logic [3:0] REASON_SA_CHANGED      = 4'd8;
  localparam logic [3:0] REASON_HEADER          = 4'd9;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_OUTER       = 12'h008;
  localparam logic [11:0] ADDR_TABLE_DATA  = 12'h010;
  localparam logic [11:0] ADDR_TABLE_CMD   = 12'h020;
  localparam logic [11:0] ADDR_RX_PACKETS  = 12'h040;
  localparam logic [11:0] ADDR_DESCRIPTORS = 12'h044;
  localparam logic [11:0] ADDR_FWD_NORMAL  = 12'h048;
  localparam logic [11:0] ADDR_CPL_DROPPED = 12'h04C;
  localparam logic [11:0] ADDR_REASON      = 12'h050;
  localparam logic [31:0] ID_VALUE         = 32'h4950_5345;
  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  // TABLES
  localparam int TABLE_POLICY   = 0;
  localparam int TABLE_CONTEXT  = 1;
  localparam int TABLE_SEQ_OUT  = 2;
  localparam int TABLE_SEQ_IN   = 3;
  localparam int TABLE_COUNTER  = 4;
  localparam int WAYS           = 3;
  localparam int SETS           = 256;
  localparam int SAS            = 1024;

  // EVENT COUNTERS
  // Index n + 3 holds REASON_n
  localparam int EVENT_RX          = 0;
  localparam int EVENT_DESC        = 1;
  localparam int EVENT_FWD_NORMAL  = 2;
  localparam int EVENT_CPL_DROPPED = 3;
  localparam int EVENTS            = 13;

  typedef struct packed {
    logic [3:0]  reason;
    logic [9:0]  sa;
    logic        dir;
    logic        esn;
    logic [63:0] seq;
    logic [31:0] spi;
  } pass1_result_t;

  // STATE
  logic [127:0] policy_word [0:WAYS*SETS-1];  // way * 256 + set
  logic [127:0] context_word [0:SAS-1];
  logic [127:0] sequence_word [0:SAS-1];
  logic [63:0]  packet_count [0:SAS-1];
  logic [7:0]   outer_ttl;
  logic [5:0]   outer_dscp;
  logic [31:0]  table_data [0:3];
  logic [3:0]   table_data_known;
  logic [31:0]  event_total [0:EVENTS-1];      // events since the core reset
  logic [31:0]  event_base_low [0:EVENTS-1];   // total at the last clear, earliest
  logic [31:0]  event_base_high [0:EVENTS-1];  // total at the last clear, latest
  logic [15:0]  ip_id;

  // CORE RESET
  function automatic void core_reset();
    for (int i = 0; i < WAYS*SETS; i++) begin
      policy_word[i] = '0;
    end
    for (int i = 0; i < SAS; i++) begin
      context_word[i] = '0;
      sequence_word[i] = '0;
      packet_count[i] = '0;
    end
    for (int i = 0; i < EVENTS; i++) begin
      event_total[i] = '0;
      event_base_low[i] = '0;
      event_base_high[i] = '0;
    end
    outer_ttl = 8'd64;
    outer_dscp = 6'd0;
    ip_id = '0;
    for (int i = 0; i < 4; i++) begin
      table_data[i] = '0;
    end
    table_data_known = 4'b1111;
  endfunction

  // HEADER FIELDS
  function automatic logic [7:0] beat_byte(input logic [511:0] beat, input int index);
    return beat[511 - 8*index -: 8];
  endfunction

  function automatic logic [103:0] packet_key(input logic [511:0] beat);
    return {beat[439:432], beat[415:384], beat[383:352], beat[351:320]};
  endfunction

  function automatic logic [31:0] packet_seq_low(input logic [511:0] beat);
    return beat[319:288];
  endfunction

  // POLICY LOOKUP
  function automatic logic [7:0] policy_set(input logic [103:0] key);
    logic [7:0] hash;
    logic [7:0] key_byte;
    int shift;
    hash = 8'h00;
    for (int i = 0; i < 13; i++) begin
      key_byte = key[103 - 8*i -: 8];
      shift = i % 8;
      hash = hash ^ ((key_byte << shift) | (key_byte >> (8 - shift)));
    end
    return hash;
  endfunction

  // Returns {hit, word}; an override stands for a write not yet in the table
  function automatic logic [128:0] policy_lookup(input logic [103:0] key, input logic override_valid,
                                                 input int override_index, input logic [127:0] override_word);
    logic [7:0] set;
    logic [127:0] word;
    set = policy_set(key);
    for (int way = 0; way < WAYS; way++) begin
      word = policy_word[way*SETS + set];
      if (override_valid && override_index == way*SETS + set) begin
        word = override_word;
      end
      if (word[10] && word[127:24] == key) begin
        return {1'b1, word};
      end
    end
    return {1'b0, 128'b0};
  endfunction

  // CHECKSUM
  function automatic logic [15:0] fold(input logic [31:0] sum);
    sum = {16'b0, sum[15:0]} + {16'b0, sum[31:16]};
    sum = {16'b0, sum[15:0]} + {16'b0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [15:0] checksum_constant(input logic [31:0] source, input logic [31:0] destination);
    logic [31:0] sum;
    sum = 32'h4500 + 32'h0032 + source[31:16] + source[15:0] + destination[31:16] + destination[15:0];
    return fold(sum);
  endfunction

  function automatic logic [15:0] ipv4_checksum(input logic [159:0] header);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 10; i++) begin
      sum = sum + header[159 - 16*i -: 16];
    end
    return ~fold(sum);
  endfunction

  // SEQUENCE NUMBERS AND WINDOW
  function automatic logic [63:0] infer_sequence(input logic esn, input logic [31:0] low, input logic [63:0] top);
    logic [31:0] top_low;
    logic [31:0] top_high;
    logic [31:0] bottom;
    if (!esn) begin
      return {32'b0, low};
    end
    top_low = top[31:0];
    top_high = top[63:32];
    bottom = top_low - 32'd63;
    if (top_low >= 32'd63) begin
      return {(low >= bottom) ? top_high : top_high + 32'd1, low};
    end
    return {(low >= bottom) ? top_high - 32'd1 : top_high, low};
  endfunction

  function automatic logic window_passes(input logic [63:0] number, input logic [127:0] window);
    logic [63:0] top;
    logic [63:0] distance;
    top = window[127:64];
    if (number > top) begin
      return 1'b1;
    end
    distance = top - number;
    return (distance < 64) && !window[distance[5:0]];
  endfunction

  function automatic logic [127:0] window_update(input logic [63:0] number, input logic [127:0] window);
    logic [63:0] top;
    logic [63:0] bitmap;
    logic [63:0] distance;
    top = window[127:64];
    bitmap = window[63:0];
    if (number > top) begin
      distance = number - top;
      bitmap = (distance >= 64) ? 64'b0 : bitmap << distance[5:0];
      bitmap[0] = 1'b1;
      top = number;
    end else begin
      distance = top - number;
      bitmap[distance[5:0]] = 1'b1;
    end
    return {top, bitmap};
  endfunction

  // PASS 1
  // Checks in the order of the reason table, with HEADER ahead of all of them
  function automatic pass1_result_t pass1_evaluate(input logic [511:0] beat, input logic hit, input logic [127:0] policy,
                                                   input logic [127:0] sa_context, input logic [127:0] sa_sequence);
    pass1_result_t result;
    result = '0;
    result.sa = policy[23:14];
    result.dir = policy[11];
    result.esn = sa_context[13];
    result.spi = sa_context[63:32];
    if (beat_byte(beat, 0) != 8'h45 || (hit && policy[11] && beat_byte(beat, 9) != 8'd50)) begin
      result.reason = REASON_HEADER;
    end else if (!hit) begin
      result.reason = REASON_POLICY_MISS;
    end else if (policy[13:12] == 2'd1) begin
      result.reason = REASON_BYPASS;
    end else if (policy[13:12] != 2'd0) begin
      result.reason = REASON_DISCARD;
    end else if (!sa_context[15] || sa_context[14] != policy[11]) begin
      result.reason = REASON_SA_INVALID;
    end else if (policy[11]) begin
      result.seq = infer_sequence(sa_context[13], packet_seq_low(beat), sa_sequence[127:64]);
      if (!window_passes(result.seq, sa_sequence)) begin
        result.reason = REASON_REPLAY_PRECHECK;
      end
    end else begin
      result.seq = sa_sequence[127:64] + 64'd1;
    end
    return result;
  endfunction

  // PASS 2
  function automatic logic [3:0] pass2_reason(input logic stale, input logic icv_good, input logic dir,
                                              input logic [63:0] number, input logic [127:0] window);
    if (stale) begin
      return REASON_SA_CHANGED;
    end
    if (!icv_good) begin
      return REASON_ICV_FAIL;
    end
    if (dir && !window_passes(number, window)) begin
      return REASON_REPLAY;
    end
    return REASON_NONE;
  endfunction

  // PORT WORDS
  function automatic logic [255:0] descriptor(input logic [7:0] tag, input pass1_result_t result,
                                              input logic [63:0] meta);
    return {tag, 1'b0, result.dir, result.esn, result.sa, meta[63:40], meta[39:24], result.seq, result.spi, 99'b0};
  endfunction

  function automatic logic [255:0] flush_descriptor(input logic epoch);
    return {epoch, 7'd0, 1'b1, 247'b0};
  endfunction

  function automatic logic [63:0] pass1_meta(input logic [63:0] meta, input logic [3:0] reason);
    return {meta[63:8], 4'b0000, reason};
  endfunction

  function automatic logic [63:0] pass2_meta(input logic [23:0] handle, input logic [15:0] length,
                                             input logic [9:0] sa, input logic dir, input logic [3:0] reason);
    return {handle, length, 6'b0, sa, 1'b1, dir, 2'b00, reason};
  endfunction

  function automatic logic [511:0] outbound_beat(input logic [127:0] sa_context, input logic [15:0] length,
                                                 input logic [15:0] id, input logic [7:0] ttl,
                                                 input logic [5:0] dscp, input logic [63:0] number);
    logic [159:0] header;
    header = {8'h45, dscp, 2'b00, length, id, 16'h0000, ttl, 8'd50, 16'h0000, sa_context[127:96],
              sa_context[95:64]};
    header[79:64] = ipv4_checksum(header);
    return {header, sa_context[63:32], number[31:0], number, 224'b0};
  endfunction

  function automatic logic [511:0] inbound_beat(input logic [127:0] sa_context, input logic [63:0] number);
    return {sa_context[63:32], number, 416'b0};
  endfunction

  // REGISTERS
  function automatic logic address_mapped(input logic [11:0] address);
    if (address == ADDR_ID || address == ADDR_STATUS || address == ADDR_OUTER || address == ADDR_TABLE_CMD) begin
      return 1'b1;
    end
    if (address >= ADDR_TABLE_DATA && address <= ADDR_TABLE_DATA + 12'hC && address[1:0] == 2'b00) begin
      return 1'b1;
    end
    return address >= ADDR_RX_PACKETS && address <= ADDR_REASON + 12'h20 && address[1:0] == 2'b00;
  endfunction

  function automatic logic address_core(input logic [11:0] address);
    return address != ADDR_ID && address != ADDR_STATUS;
  endfunction

  function automatic int event_index(input logic [11:0] address);
    return (address - ADDR_RX_PACKETS) / 4;
  endfunction

  // Returns {known, data} for a read that completes with OKAY
  function automatic logic [32:0] register_read(input logic [11:0] address, input logic ready);
    int index;
    if (address == ADDR_ID) begin
      return {1'b1, ID_VALUE};
    end
    if (address == ADDR_STATUS) begin
      return {1'b1, 30'b0, 1'b0, ready};
    end
    if (address == ADDR_OUTER) begin
      return {1'b1, 18'b0, outer_dscp, outer_ttl};
    end
    if (address == ADDR_TABLE_CMD) begin
      return {1'b1, 32'b0};
    end
    if (address >= ADDR_TABLE_DATA && address < ADDR_TABLE_CMD) begin
      index = (address - ADDR_TABLE_DATA) / 4;
      return {table_data_known[index], table_data[index]};
    end
    return {1'b1, event_total[event_index(address)] - event_base_low[event_index(address)]};
  endfunction

  // Checks in the order: unmapped address, core not ready, no strobes, table command fields
  function automatic logic [1:0] register_resp(input logic [11:0] address, input logic write, input logic ready,
                                               input logic [31:0] data, input logic [3:0] strobes);
    logic [2:0] table_number;
    if (!address_mapped(address)) begin
      return RESP_SLVERR;
    end
    if (address_core(address) && !ready) begin
      return RESP_SLVERR;
    end
    if (write && strobes == 4'b0000) begin
      return RESP_OKAY;
    end
    if (write && address == ADDR_TABLE_CMD) begin
      table_number = data[14:12];
      if (table_number > 3'd4 || (table_number == 3'd0 && data[18:16] >= WAYS)) begin
        return RESP_SLVERR;
      end
    end
    return RESP_OKAY;
  endfunction

  function automatic logic [31:0] apply_strobes(input logic [31:0] old_value, input logic [31:0] data,
                                                input logic [3:0] strobes);
    logic [31:0] result;
    result = old_value;
    for (int i = 0; i < 4; i++) begin
      if (strobes[i]) begin
        result[8*i +: 8] = data[8*i +: 8];
      end
    end
    return result;
  endfunction

  // Register writes other than TABLE_CMD, after an OKAY response
  function automatic void register_write(input logic [11:0] address, input logic [31:0] data,
                                         input logic [3:0] strobes);
    logic [31:0] outer;
    int index;
    if (strobes == 4'b0000) begin
      return;
    end
    if (address == ADDR_OUTER) begin
      outer = apply_strobes({18'b0, outer_dscp, outer_ttl}, data, strobes);
      outer_ttl = outer[7:0];
      outer_dscp = outer[13:8];
    end else if (address >= ADDR_TABLE_DATA && address < ADDR_TABLE_CMD) begin
      index = (address - ADDR_TABLE_DATA) / 4;
      if (strobes == 4'b1111 || table_data_known[index]) begin
        table_data[index] = apply_strobes(table_data[index], data, strobes);
        table_data_known[index] = 1'b1;
      end
    end
  endfunction

  function automatic logic [127:0] staged_word();
    return {table_data[3], table_data[2], table_data[1], table_data[0]};
  endfunction

  // EVENT COUNTERS
  // A clear or a read that races traffic is known only to lie between two totals
  function automatic void count_event(input int index);
    event_total[index] = event_total[index] + 32'd1;
  endfunction

  function automatic void clear_event(input int index, input logic [31:0] total_low, input logic [31:0] total_high);
    event_base_low[index] = total_low;
    event_base_high[index] = total_high;
  endfunction

  function automatic logic event_read_ok(input int index, input logic [31:0] value,
                                         input logic [31:0] total_low, input logic [31:0] total_high);
    logic [31:0] least;
    logic [31:0] span;
    least = total_low - event_base_high[index];
    span = (total_high - event_base_low[index]) - least;
    return (value - least) <= span;
  endfunction

  function automatic void event_read_settle(input int index, input logic [31:0] value);
    event_base_low[index] = event_total[index] - value;
    event_base_high[index] = event_base_low[index];
  endfunction

  // TABLE ACCESS
  function automatic logic [127:0] table_word(input int table_number, input int index, input int way);
    case (table_number)
      TABLE_POLICY: return policy_word[way*SETS + index[7:0]];
      TABLE_CONTEXT: return context_word[index];
      TABLE_SEQ_OUT, TABLE_SEQ_IN: return sequence_word[index];
      default: return {64'b0, packet_count[index]};
    endcase
  endfunction

  function automatic logic [127:0] context_after_write(input logic [127:0] old_word, input logic [127:0] new_word);
    logic [127:0] word;
    word = new_word;
    word[12:11] = old_word[12:11] + 2'd1;
    return word;
  endfunction

  function automatic void table_write(input int table_number, input int index, input int way, input logic [127:0] word);
    case (table_number)
      TABLE_POLICY: policy_word[way*SETS + index[7:0]] = word;
      TABLE_CONTEXT: context_word[index] = context_after_write(context_word[index], word);
      TABLE_SEQ_OUT, TABLE_SEQ_IN: sequence_word[index] = word;
      default: packet_count[index] = word[63:0];
    endcase
  endfunction

  // A table read leaves the word in the staging registers
  function automatic void table_read_result(input int table_number, input logic [127:0] word);
    table_data[0] = word[31:0];
    table_data[1] = word[63:32];
    table_data_known[1:0] = 2'b11;
    if (table_number != TABLE_COUNTER) begin
      table_data[2] = word[95:64];
      table_data[3] = word[127:96];
      table_data_known[3:2] = 2'b11;
    end else begin
      table_data_known[3:2] = 2'b00;
    end
  endfunction

endpackage
