// AXI4-Lite slave on axi_clk and the core-side registers, counters and table access on clk.
module ipse_csr #(
  parameter int POLICY_WAYS = 4
) (
  input  logic         aclk,
  input  logic         axi_rst_n,
  input  logic         axi_port_rst_n,   // retimed reset copy for the AXI4-Lite handshakes
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_enable,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // CORE STATUS
  input  logic         core_ready,

  // TABLE ACCESS
  output logic         tbl_start,
  output logic [2:0]   tbl_table,
  output logic [9:0]   tbl_index,
  output logic [2:0]   tbl_way,
  output logic         tbl_write,
  output logic         tbl_load,       // tbl_write loads at this edge
  output logic         tbl_write_next,
  output logic [127:0] tbl_wdata,
  input  logic         policy_tbl_done,
  input  logic [127:0] policy_tbl_rdata,
  input  logic         sa_tbl_done,
  input  logic [127:0] sa_tbl_rdata,
  input  logic         reorder_tbl_done,
  input  logic [127:0] reorder_tbl_rdata,

  // CONFIGURATION
  output logic [7:0]   cfg_ttl,
  output logic [5:0]   cfg_dscp,

  // EVENTS
  input  logic         ev_rx_accept,
  input  logic         ev_desc_sent,
  input  logic         ev_cpl_dropped,
  input  logic         ev_fwd,
  input  logic         ev_fwd_normal,
  input  logic [3:0]   ev_fwd_reason
);

  localparam logic [31:0] ID_VALUE         = 32'h4950_5345;
  localparam logic [11:0] ADDR_OUTER       = 12'h008;
  localparam logic [11:0] ADDR_TABLE_DATA  = 12'h010;
  localparam logic [11:0] ADDR_TABLE_CMD   = 12'h020;
  localparam logic [11:0] ADDR_COUNTERS    = 12'h040;
  localparam int          COUNTERS         = 13;   // RX_PACKETS to REASON_9
  localparam logic [7:0]  TTL_RESET        = 8'd64;
  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  // CROSSING
  // aclk is clk divided by two with rising edges aligned, so every signal
  // between the two sides is a plain timed path. The request goes over with
  // req_toggle and is answered when core_resp_toggle equals it again.
  // A core reset clears both core toggles, and the AXI side clears its own
  // while it sees that reset, which lasts longer than one aclk cycle.
  logic        req_toggle;
  logic        core_req_seen;
  logic        core_resp_toggle;
  logic        core_resp_error;
  logic [31:0] core_rdata;
  logic        core_table_busy;
  logic        core_answered;

  assign core_answered = core_resp_toggle == req_toggle;

  // AXI SIDE STATE
  typedef enum logic [2:0] {
    AXI_SETTLE,    // after an AXI reset, until the core side is idle
    AXI_IDLE,
    AXI_WRITE,
    AXI_READ,
    AXI_SEND,
    AXI_WAIT,
    AXI_RESPOND
  } axi_state_t;

  axi_state_t  axi_state;
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        b_valid_q;
  logic        r_valid_q;
  logic        aw_taken;
  logic        w_taken;
  logic        req_write;
  logic        read_turn;     // a read goes first when both kinds wait
  logic        resp_error;
  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        response_taken;
  logic        req_local;
  logic        respond_now;

  // No transfer can complete while the AXI side is in reset
  assign axi_awready = aw_ready_q & axi_port_rst_n;
  assign axi_wready  = w_ready_q & axi_port_rst_n;
  assign axi_arready = ar_ready_q & axi_port_rst_n;
  assign axi_bvalid  = b_valid_q & axi_port_rst_n;
  assign axi_rvalid  = r_valid_q & axi_port_rst_n;
  assign axi_bresp   = resp_error ? RESP_SLVERR : RESP_OKAY;
  assign axi_rresp   = resp_error ? RESP_SLVERR : RESP_OKAY;

  assign aw_handshake   = axi_awvalid & axi_awready;
  assign w_handshake    = axi_wvalid & axi_wready;
  assign ar_handshake   = axi_arvalid & axi_arready;
  assign response_taken = (axi_bvalid & axi_bready) | (axi_rvalid & axi_rready);

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      axi_state  <= AXI_SETTLE;
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
      ar_ready_q <= 1'b0;
      b_valid_q  <= 1'b0;
      r_valid_q  <= 1'b0;
      aw_taken   <= 1'b0;
      w_taken    <= 1'b0;
      req_write  <= 1'b0;
      read_turn  <= 1'b0;
      resp_error <= 1'b0;
      // The core side is not reset here, so the toggle takes its value
      req_toggle <= core_req_seen & core_rst_n;
    end else begin
      case (axi_state)
        AXI_SETTLE: begin
          if (core_answered) begin
            axi_state <= AXI_IDLE;
          end
        end

        AXI_IDLE: begin
          if (axi_arvalid & (read_turn | ~(axi_awvalid | axi_wvalid))) begin
            axi_state  <= AXI_READ;
            ar_ready_q <= 1'b1;
            req_write  <= 1'b0;
            read_turn  <= 1'b0;
          end else if (axi_awvalid | axi_wvalid) begin
            axi_state  <= AXI_WRITE;
            aw_ready_q <= 1'b1;
            w_ready_q  <= 1'b1;
            req_write  <= 1'b1;
            read_turn  <= 1'b1;
          end
        end

        AXI_WRITE: begin
          if (aw_handshake) begin
            aw_ready_q <= 1'b0;
            aw_taken   <= 1'b1;
          end
          if (w_handshake) begin
            w_ready_q <= 1'b0;
            w_taken   <= 1'b1;
          end
          if ((aw_taken | aw_handshake) & (w_taken | w_handshake)) begin
            axi_state <= AXI_SEND;
            aw_taken  <= 1'b0;
            w_taken   <= 1'b0;
          end
        end

        AXI_READ: begin
          if (ar_handshake) begin
            axi_state  <= AXI_SEND;
            ar_ready_q <= 1'b0;
          end
        end

        // Core state is answered here with SLVERR while the core is in reset
        AXI_SEND: begin
          if (req_local | ~core_rst_n) begin
            axi_state  <= AXI_RESPOND;
            resp_error <= ~req_local;
            b_valid_q  <= req_write;
            r_valid_q  <= ~req_write;
          end else begin
            axi_state  <= AXI_WAIT;
            req_toggle <= ~req_toggle;
          end
        end

        AXI_WAIT: begin
          if (~core_rst_n | core_answered) begin
            axi_state  <= AXI_RESPOND;
            resp_error <= ~core_rst_n | core_resp_error;
            b_valid_q  <= req_write;
            r_valid_q  <= ~req_write;
          end
        end

        AXI_RESPOND: begin
          if (response_taken) begin
            axi_state <= AXI_IDLE;
            b_valid_q <= 1'b0;
            r_valid_q <= 1'b0;
          end
        end

        default: begin
          axi_state <= AXI_SETTLE;
        end
      endcase

      if (!core_rst_n) begin
        req_toggle <= 1'b0;
      end
    end
  end

  // AXI SIDE REQUEST
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        addr_clk;
  logic        wdata_clk;

  // The request registers sample their channel in every cycle in which its
  // ready is high and keep the word of the handshake, because the AXI4-Lite
  // valids arrive too late for a gate enable.
  clock_gate u_addr_gate (
    .clk         (aclk),
    .enable      (aw_ready_q | ar_ready_q),
    .test_enable (test_enable),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    req_addr <= ar_ready_q ? axi_araddr : axi_awaddr;
  end

  clock_gate u_wdata_gate (
    .clk         (aclk),
    .enable      (w_ready_q),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    req_wdata <= axi_wdata;
    req_wstrb <= axi_wstrb;
  end

  // ID and STATUS are answered on this side, so they read normally while the
  // core is in reset. Writes to them complete with OKAY and change nothing.
  assign req_local = (req_addr[11:3] == 9'd0) & (req_addr[1:0] == 2'd0);

  // AXI SIDE READ DATA
  logic [31:0] resp_rdata;
  logic        rdata_clk;

  assign respond_now = ((axi_state == AXI_SEND) & (req_local | ~core_rst_n))
                     | ((axi_state == AXI_WAIT) & (~core_rst_n | core_answered));

  clock_gate u_rdata_gate (
    .clk         (aclk),
    .enable      (respond_now & ~req_write),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (req_local & req_addr[2]) begin
      resp_rdata <= {30'd0, core_table_busy, core_ready};
    end else if (req_local) begin
      resp_rdata <= ID_VALUE;
    end else if (!core_rst_n) begin
      resp_rdata <= 32'd0;
    end else begin
      resp_rdata <= core_rdata;
    end
  end

  assign axi_rdata = resp_rdata;

  // CORE SIDE STATE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXEC,
    CORE_TABLE
  } core_state_t;

  core_state_t core_state;
  logic        core_capture;
  logic        exec;
  logic        exec_change;   // a write that may change a register
  logic        exec_start;
  logic        exec_error;
  logic        table_done;
  logic        table_load;
  logic [127:0] table_rdata;

  assign core_capture    = req_toggle != core_req_seen;
  assign exec            = core_state == CORE_EXEC;
  assign core_table_busy = core_state == CORE_TABLE;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state       <= CORE_IDLE;
      core_req_seen    <= 1'b0;
      core_resp_toggle <= 1'b0;
      core_resp_error  <= 1'b0;
      tbl_start        <= 1'b0;
    end else begin
      tbl_start <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (core_capture) begin
            core_state    <= CORE_EXEC;
            core_req_seen <= req_toggle;
          end
        end

        CORE_EXEC: begin
          if (exec_start) begin
            core_state <= CORE_TABLE;
            tbl_start  <= 1'b1;
          end else begin
            core_state       <= CORE_IDLE;
            core_resp_toggle <= core_req_seen;
            core_resp_error  <= exec_error;
          end
        end

        CORE_TABLE: begin
          if (table_done) begin
            core_state       <= CORE_IDLE;
            core_resp_toggle <= core_req_seen;
            core_resp_error  <= 1'b0;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // CORE SIDE REQUEST
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic [3:0]  core_wstrb;
  logic        core_write;
  logic        request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (core_capture),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    core_addr  <= req_addr;
    core_wdata <= req_wdata;
    core_wstrb <= req_wstrb;
    core_write <= req_write;
  end

  // DECODE
  logic                addr_outer;
  logic [3:0]          addr_data;
  logic                addr_cmd;
  logic [COUNTERS-1:0] addr_counter;
  logic                addr_mapped;
  logic [2:0]          cmd_table;
  logic [2:0]          cmd_way;
  logic                cmd_ok;

  always_comb begin
    addr_outer = core_addr == ADDR_OUTER;
    addr_cmd   = core_addr == ADDR_TABLE_CMD;
    for (int j = 0; j < 4; j++) begin
      addr_data[j] = core_addr == ADDR_TABLE_DATA + 12'(4 * j);
    end
    for (int k = 0; k < COUNTERS; k++) begin
      addr_counter[k] = core_addr == ADDR_COUNTERS + 12'(4 * k);
    end
  end

  assign addr_mapped = addr_outer | addr_cmd | (|addr_data) | (|addr_counter);
  assign cmd_table   = core_wdata[14:12];
  assign cmd_way     = core_wdata[18:16];
  assign cmd_ok      = (cmd_table <= 3'd4) & ((cmd_table != 3'd0) | (32'(cmd_way) < POLICY_WAYS));

  // Unmapped address and core not ready come before the strobe check
  assign exec_change = exec & core_write & (|core_wstrb) & core_ready & addr_mapped;
  assign exec_start  = exec_change & addr_cmd & cmd_ok;
  assign exec_error  = ~addr_mapped | ~core_ready | (core_write & (|core_wstrb) & addr_cmd & ~cmd_ok);

  // TABLE ACCESS
  logic table_clk;

  always_comb begin
    case (tbl_table)
      3'd0: begin
        table_done  = policy_tbl_done;
        table_rdata = policy_tbl_rdata;
      end
      3'd1, 3'd2: begin
        table_done  = sa_tbl_done;
        table_rdata = sa_tbl_rdata;
      end
      default: begin
        table_done  = reorder_tbl_done;
        table_rdata = reorder_tbl_rdata;
      end
    endcase
    table_done = table_done & core_table_busy;
  end

  assign table_load = table_done & ~tbl_write;
  assign tbl_load = exec_start;
  assign tbl_write_next = core_wdata[15];

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (exec_start | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  // Held from tbl_start until the owner's done
  always_ff @(posedge table_clk) begin
    if (!core_rst_n) begin
      tbl_table <= 3'd0;
      tbl_index <= 10'd0;
      tbl_way   <= 3'd0;
      tbl_write <= 1'b0;
    end else begin
      tbl_table <= cmd_table;
      tbl_index <= core_wdata[9:0];
      tbl_way   <= cmd_way;
      tbl_write <= core_wdata[15];
    end
  end

  // TABLE DATA
  logic [127:0] table_data;

  for (genvar j = 0; j < 4; j++) begin : g_table_word
    for (genvar k = 0; k < 4; k++) begin : g_byte
      logic       byte_clk;
      logic [7:0] data_byte;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (~core_rst_n | table_load | (exec_change & addr_data[j] & core_wstrb[k])),
        .test_enable (test_enable),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!core_rst_n) begin
          data_byte <= 8'd0;
        end else if (table_load) begin
          data_byte <= table_rdata[32 * j + 8 * k +: 8];
        end else begin
          data_byte <= core_wdata[8 * k +: 8];
        end
      end

      assign table_data[32 * j + 8 * k +: 8] = data_byte;
    end
  end

  assign tbl_wdata = table_data;

  // OUTER
  logic ttl_clk;
  logic dscp_clk;

  clock_gate u_ttl_gate (
    .clk         (clk),
    .enable      (~core_rst_n | (exec_change & addr_outer & core_wstrb[0])),
    .test_enable (test_enable),
    .gated_clk   (ttl_clk)
  );

  always_ff @(posedge ttl_clk) begin
    if (!core_rst_n) begin
      cfg_ttl <= TTL_RESET;
    end else begin
      cfg_ttl <= core_wdata[7:0];
    end
  end

  clock_gate u_dscp_gate (
    .clk         (clk),
    .enable      (~core_rst_n | (exec_change & addr_outer & core_wstrb[1])),
    .test_enable (test_enable),
    .gated_clk   (dscp_clk)
  );

  always_ff @(posedge dscp_clk) begin
    if (!core_rst_n) begin
      cfg_dscp <= 6'd0;
    end else begin
      cfg_dscp <= core_wdata[13:8];
    end
  end

  // COUNTERS
  // Events are registered here first because they come from units across
  // the block. An event at the edge of a clearing write is kept.
  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         counter_value [COUNTERS];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse[0] <= ev_rx_accept;
      event_pulse[1] <= ev_desc_sent;
      event_pulse[2] <= ev_fwd & ev_fwd_normal;
      event_pulse[3] <= ev_cpl_dropped;
      for (int n = 1; n <= 9; n++) begin
        event_pulse[3 + n] <= ev_fwd & (ev_fwd_reason == 4'(n));
      end
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        count_clk;
    logic        clear;
    logic [31:0] count;

    assign clear = exec_change & addr_counter[k];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~core_rst_n | clear | event_pulse[k]),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!core_rst_n) begin
        count <= 32'd0;
      end else if (clear) begin
        count <= {31'd0, event_pulse[k]};
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[k] = count;
  end

  // CORE READ DATA
  logic [31:0] read_word;
  logic        core_rdata_clk;

  always_comb begin
    read_word = {18'd0, cfg_dscp, cfg_ttl} & {32{addr_outer}};
    for (int j = 0; j < 4; j++) begin
      read_word = read_word | (table_data[32 * j +: 32] & {32{addr_data[j]}});
    end
    for (int k = 0; k < COUNTERS; k++) begin
      read_word = read_word | (counter_value[k] & {32{addr_counter[k]}});
    end
  end

  clock_gate u_core_rdata_gate (
    .clk         (clk),
    .enable      (exec),
    .test_enable (test_enable),
    .gated_clk   (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    if (exec_error) begin
      core_rdata <= 32'd0;
    end else begin
      core_rdata <= read_word;
    end
  end

endmodule
