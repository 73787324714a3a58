// Snoop issue, response collection and forwarded data intake
//
// One entry that wants a snoop is picked a cycle, round robin from the last one sent, and
// its flit is registered onto the north pins while every requester that is not marked
// failed has a snoop credit. The four response channels are checked against the entries
// and passed on, and forwarded beats go to the buffer write port.
module hn_snoop
  import hn_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  output logic                              snp_txsnp_flitv,
  output logic [SNP_FLIT_WIDTH-1:0]         snp_txsnp_flit,
  input  logic [3:0]                        snp_txsnp_lcrdv,
  input  logic [3:0]                        snp_rxrsp_flitv,
  input  logic [3:0][SNP_RSP_FLIT_WIDTH-1:0] snp_rxrsp_flit,
  output logic [3:0]                        snp_rxrsp_lcrdv,
  input  logic                              snp_rxdat_flitv,
  input  logic [FWD_FLIT_WIDTH-1:0]         snp_rxdat_flit,
  output logic                              snp_rxdat_lcrdv,

  input  logic [TRACKER_DEPTH-1:0]          wants_snoop,
  input  logic [TRACKER_DEPTH-1:0][1:0]     snoop_opcode,
  input  logic [TRACKER_DEPTH-1:0][39:6]    entry_address,
  input  logic [TRACKER_DEPTH-1:0][3:0]     response_wait,
  input  logic [TRACKER_DEPTH-1:0]          collecting,
  input  logic [TRACKER_DEPTH-1:0]          forward_slot,
  input  logic [TRACKER_DEPTH-1:0]          timed_out_now,
  input  logic [TRACKER_DEPTH-1:0][16:0]    snoop_time,
  input  logic [15:0]                       timeout,
  output logic [16:0]                       snoop_now,
  output logic [1:0]                        expired_valid,
  output logic [1:0][5:0]                   expired_index,
  input  logic                              address_request,
  input  logic [5:0]                        address_index,
  output logic [39:6]                       address_value,

  output logic                              snoop_sent,
  output logic [5:0]                        snoop_index,
  output logic [3:0]                        snoop_expect,
  output logic                              snoop_partial,
  output logic [3:0]                        response_valid,
  output logic [3:0][5:0]                   response_index,
  output logic [3:0]                        response_dirty,

  output logic                              forward_valid,
  output logic [5:0]                        forward_index,
  output logic [1:0]                        forward_dataid,
  output logic                              forward_slot_out,
  output logic [127:0]                      forward_data,
  output logic [15:0]                       forward_parity,
  input  logic                              forward_take,

  output logic                              timeout_error,
  output logic                              protocol_error
);

  localparam int DEPTH = TRACKER_DEPTH;

  // Snoop credits and failed requesters
  logic [3:0]      credit_in;
  logic [3:0][3:0] credits;
  logic [3:0]      failed;
  logic [3:0]      credit_ok;
  logic            issue;

  for (genvar k = 0; k < 4; k++) begin : g_credit
    assign credit_ok[k] = failed[k] || (credits[k] != '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_in[k] <= 1'b0;
        credits[k] <= '0;
      end else begin
        credit_in[k] <= snp_txsnp_lcrdv[k];
        credits[k] <= credits[k] + 4'(credit_in[k]) - 4'(issue && !failed[k]);
      end
    end
  end

  // Round-robin pick of the next snoop
  logic [5:0]       pointer;
  logic [DEPTH-1:0] upper;
  logic             upper_found;
  logic [5:0]       upper_index;
  logic             any_found;
  logic [5:0]       any_index;
  logic [5:0]       chosen;

  for (genvar e = 0; e < DEPTH; e++) begin : g_upper
    assign upper[e] = wants_snoop[e] && (6'(e) >= pointer);
  end

  always_comb begin
    upper_found = 1'b0;
    upper_index = '0;
    any_found = 1'b0;
    any_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (upper[e]) begin
        upper_found = 1'b1;
        upper_index = 6'(e);
      end
      if (wants_snoop[e]) begin
        any_found = 1'b1;
        any_index = 6'(e);
      end
    end
  end

  // A CleanUnique write-back reads its address through this mux and takes the cycle
  assign chosen = address_request ? address_index : (upper_found ? upper_index : any_index);
  assign issue = any_found && (&credit_ok) && !address_request;
  assign address_value = entry_address[chosen];

  assign snoop_sent = issue;
  assign snoop_index = chosen;
  assign snoop_expect = ~failed;
  assign snoop_partial = |failed;

  logic flit_clock;

  hn_clock_gate u_flit_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (flit_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      snp_txsnp_flitv <= 1'b0;
    end else begin
      snp_txsnp_flitv <= issue;
      if (issue) begin
        pointer <= (chosen == 6'(DEPTH - 1)) ? '0 : chosen + 6'd1;
      end
    end
  end

  always_ff @(posedge flit_clock or negedge rst_n) begin
    if (!rst_n) begin
      snp_txsnp_flit <= '0;
    end else begin
      snp_txsnp_flit <= {address_value, chosen, snoop_opcode[chosen]};
    end
  end

  // Response channels
  logic [3:0] response_error;
  logic [3:0] queue_error;

  for (genvar k = 0; k < 4; k++) begin : g_response
    logic                          head_valid;
    logic [SNP_RSP_FLIT_WIDTH-1:0] head;
    logic [5:0]                    index;
    logic                          legal;
    logic                          shared_dirty;

    hn_rx_queue #(.WIDTH(SNP_RSP_FLIT_WIDTH), .DEPTH(4)) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .flitv      (snp_rxrsp_flitv[k]),
      .flit       (snp_rxrsp_flit[k]),
      .lcrdv      (snp_rxrsp_lcrdv[k]),
      .head_valid (head_valid),
      .head       (head),
      .pop        (head_valid),
      .error      (queue_error[k])
    );

    assign index = head[5:0];
    assign legal = (index < 6'(DEPTH)) && collecting[index] && response_wait[index][k];
    assign shared_dirty = head[SNP_RSP_PASS_DIRTY] && (head[SNP_RSP_RESP_LSB +: 2] == STATE_SC[1:0])
                       && (snoop_opcode[index] == SNP_UNIQUE);

    assign response_valid[k] = head_valid && legal && !shared_dirty;
    assign response_index[k] = index;
    assign response_dirty[k] = head[SNP_RSP_PASS_DIRTY];
    assign response_error[k] = head_valid && (!legal || shared_dirty);
  end

  // Forwarded data
  logic                      forward_head_valid;
  logic [FWD_FLIT_WIDTH-1:0] forward_head;
  logic                      forward_legal;
  logic                      forward_queue_error;
  logic [5:0]                index_forward;

  hn_rx_queue #(.WIDTH(FWD_FLIT_WIDTH), .DEPTH(4)) u_forward (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flitv      (snp_rxdat_flitv),
    .flit       (snp_rxdat_flit),
    .lcrdv      (snp_rxdat_lcrdv),
    .head_valid (forward_head_valid),
    .head       (forward_head),
    .pop        (forward_take || (forward_head_valid && !forward_legal)),
    .error      (forward_queue_error)
  );

  assign index_forward = forward_head[FWD_TXNID_LSB +: 6];
  assign forward_legal = (index_forward < 6'(DEPTH)) && collecting[index_forward];
  assign forward_valid = forward_head_valid && forward_legal;
  assign forward_index = index_forward;
  assign forward_dataid = forward_head[FWD_DATAID_LSB +: 2];
  assign forward_slot_out = forward_slot[index_forward];
  assign forward_data = forward_head[127:0];
  assign forward_parity = forward_head[FWD_PARITY_LSB +: 16];

  // Timeout scan. Every entry keeps the time its snoop was sent, and two scanners, each over
  // half of the entries, compare one elapsed time each a cycle with the timeout register, so
  // a snoop expires at most DEPTH/2 + 1 cycles after its timeout, never before it.
  localparam int HALF = (DEPTH + 1) / 2;
  localparam int SCAN_WIDTH = $clog2(HALF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_now <= '0;
    end else begin
      snoop_now <= snoop_now + 17'd1;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_scan
    logic [SCAN_WIDTH-1:0] position;
    logic [5:0]            index;
    logic [16:0]           elapsed;
    logic                  expired;

    assign index = 6'(s * HALF) + 6'(position);
    assign elapsed = snoop_now - snoop_time[index];
    assign expired = (index < 6'(DEPTH)) && collecting[index] && (timeout != '0) && (elapsed >= {1'b0, timeout});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
        expired_valid[s] <= 1'b0;
        expired_index[s] <= '0;
      end else begin
        position <= (position == SCAN_WIDTH'(HALF - 1)) ? '0 : position + 1'b1;
        expired_valid[s] <= expired;
        expired_index[s] <= index;
      end
    end
  end

  // Timeouts mark every requester that has not answered
  logic [3:0] unanswered;

  always_comb begin
    unanswered = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (timed_out_now[e]) begin
        unanswered = unanswered | response_wait[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= '0;
      timeout_error <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      failed <= failed | unanswered;
      timeout_error <= |timed_out_now;
      protocol_error <= |response_error || |queue_error || forward_queue_error
                     || (forward_head_valid && !forward_legal);
    end
  end

endmodule
