// Snoop issue, response collection and forwarded data intake
//
// One snoop is sent a cycle while every requester that is not marked failed has a snoop
// credit. Entries that wait for a snoop are picked round robin a cycle ahead into a register,
// and the entry that P2 allocated in the last cycle goes straight out from its own copy of
// the request when no picked entry is waiting. The four response channels are checked
// against the entries and passed on, and forwarded beats go to the buffer write port.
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

  input  logic                              fresh_valid,
  input  logic                              fresh_linked,
  input  logic [5:0]                        fresh_index,
  input  logic [1:0]                        fresh_opcode,
  input  logic [39:6]                       fresh_address,
  input  logic [TRACKER_DEPTH-1:0]          wants_snoop,
  input  logic [TRACKER_DEPTH-1:0][1:0]     snoop_opcode,
  input  logic [TRACKER_DEPTH-1:0][39:6]    entry_address,
  input  logic [TRACKER_DEPTH-1:0][3:0]     response_wait,
  input  logic [TRACKER_DEPTH-1:0]          collecting,
  input  logic [TRACKER_DEPTH-1:0][3:0]     takes_failed,
  input  logic [TRACKER_DEPTH-1:0]          snoop_open,
  input  logic [TRACKER_DEPTH-1:0]          timed_out_now,
  input  logic [TRACKER_DEPTH-1:0][16:0]    snoop_time,
  input  logic [15:0]                       timeout,
  output logic [16:0]                       snoop_now,
  output logic [1:0]                        expired_valid,
  output logic [1:0][5:0]                   expired_index,
  input  logic                              address_request,
  input  logic [5:0]                        address_index,
  output logic [39:6]                       address_value,

  output logic [TRACKER_DEPTH-1:0]          snoop_sent,
  output logic [3:0]                        snoop_expect,
  output logic                              snoop_partial,
  output logic [3:0][TRACKER_DEPTH-1:0]     response_entry,
  output logic [3:0]                        response_dirty,
  output logic [3:0]                        response_shared_dirty,

  output logic                              forward_valid,
  output logic [5:0]                        forward_index,
  output logic [1:0]                        forward_dataid,
  output logic [1:0]                        forward_source,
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
        case ({credit_in[k], issue && !failed[k]})
          2'b10: credits[k] <= credits[k] + 4'd1;
          2'b01: credits[k] <= credits[k] - 4'd1;
          default: credits[k] <= credits[k];
        endcase
      end
    end
  end

  // Round-robin pick for the next cycle, one-hot, with the picked entry's address and opcode.
  // The entries above the last one sent are kept as a mask. The entry picked last is left out
  // whether or not it was sent, because a sent entry's flag clears only at this edge.
  logic [DEPTH-1:0] upper_mask;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] upper;
  logic [DEPTH-1:0] next_pick;
  logic [DEPTH-1:0] round_pick;
  logic             round_valid;
  logic [5:0]       round_index;
  logic [39:6]      round_address;
  logic [1:0]       round_opcode;

  assign candidate = wants_snoop & ~round_pick;
  assign upper = candidate & upper_mask;
  assign next_pick = DEPTH'((upper != '0) ? lowest_bit(64'(upper)) : lowest_bit(64'(candidate)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_pick <= '0;
      round_valid <= 1'b0;
      round_index <= '0;
    end else begin
      round_pick <= next_pick;
      round_valid <= |candidate;
      round_index <= one_hot_index(64'(next_pick));
    end
  end

  // The picked entry's address and opcode are read through the registered pick, because the
  // pick itself has no time left for the mux. An entry that waits to snoop keeps both fixed.
  always_comb begin
    round_address = '0;
    round_opcode = '0;
    for (int e = 0; e < DEPTH; e++) begin
      round_address = round_address | ({34{round_pick[e]}} & entry_address[e]);
      round_opcode = round_opcode | ({2{round_pick[e]}} & snoop_opcode[e]);
    end
  end

  // Issue. A CleanUnique write-back reads its address through a mux of its own and takes the
  // cycle.
  logic [DEPTH-1:0] address_pick;
  logic [DEPTH-1:0] fresh_pick;
  logic             go;
  logic             issue_round;
  logic             issue_fresh;

  for (genvar e = 0; e < DEPTH; e++) begin : g_address_pick
    assign address_pick[e] = (address_index == 6'(e));
    assign fresh_pick[e] = (fresh_index == 6'(e));
  end

  always_comb begin
    address_value = '0;
    for (int e = 0; e < DEPTH; e++) begin
      address_value = address_value | ({34{address_pick[e]}} & entry_address[e]);
    end
  end

  assign go = (&credit_ok) && !address_request;
  assign issue_round = go && round_valid;
  assign issue_fresh = go && !round_valid && fresh_valid && !fresh_linked;
  assign issue = issue_round || issue_fresh;

  assign snoop_sent = (round_pick & {DEPTH{issue_round}}) | (fresh_pick & {DEPTH{issue_fresh}});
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
      upper_mask <= '1;
      snp_txsnp_flitv <= 1'b0;
    end else begin
      snp_txsnp_flitv <= issue;
      if (issue_round) begin
        upper_mask <= DEPTH'(any_below(64'(round_pick)));
      end
    end
  end

  always_ff @(posedge flit_clock or negedge rst_n) begin
    if (!rst_n) begin
      snp_txsnp_flit <= '0;
    end else if (issue_round) begin
      snp_txsnp_flit <= {round_address, round_index, round_opcode};
    end else begin
      snp_txsnp_flit <= {fresh_address, fresh_index, fresh_opcode};
    end
  end

  // Response channels. Each head is decoded here to a one-hot entry, and the entry checks
  // that it is collecting and waits for that channel. A failed requester's response is also
  // taken by an entry whose snoop left it out, while that entry still waits for its answer.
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
    assign legal = (index < 6'(DEPTH))
                && ((collecting[index] && response_wait[index][k]) || (failed[k] && takes_failed[index][k]));
    assign shared_dirty = head[SNP_RSP_PASS_DIRTY] && (head[SNP_RSP_RESP_LSB +: 2] == STATE_SC[1:0])
                       && (snoop_opcode[index] == SNP_UNIQUE);

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign response_entry[k][e] = head_valid && (index == 6'(e));
    end

    assign response_dirty[k] = head[SNP_RSP_PASS_DIRTY];
    assign response_shared_dirty[k] = head[SNP_RSP_PASS_DIRTY] && (head[SNP_RSP_RESP_LSB +: 2] == STATE_SC[1:0]);
    assign response_error[k] = head_valid && (!legal || shared_dirty);
  end

  // Forwarded data
  logic                      forward_head_valid;
  logic [FWD_FLIT_WIDTH-1:0] forward_head;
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
    .pop        (forward_take),
    .error      (forward_queue_error)
  );

  assign index_forward = forward_head[FWD_TXNID_LSB +: 6];
  assign forward_valid = forward_head_valid;
  assign forward_index = index_forward;
  assign forward_dataid = forward_head[FWD_DATAID_LSB +: 2];
  assign forward_source = forward_head[FWD_SRCID_LSB +: 2];
  assign forward_data = forward_head[127:0];
  assign forward_parity = forward_head[FWD_PARITY_LSB +: 16];

  // Timeout scan. Every entry keeps the time its snoop was sent, and two scanners, each over
  // half of the entries, check one entry each a cycle against the timeout register, so a
  // snoop expires at most DEPTH/2 + 1 cycles after its timeout, never before it. The time
  // read out is registered and compared with the counter of the next cycle, which keeps
  // those bounds. The entry must be collecting at both steps, because a snoop sent in the
  // cycle of the read writes its time only at the edge where the old one is taken. An entry
  // that has completed stays open while it waits for a failed requester's answer, whose wait
  // ends at the same expiry.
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
    logic                  read_valid;
    logic                  read_open;
    logic [5:0]            read_index;
    logic [16:0]           read_time;
    logic [16:0]           elapsed;
    logic                  expired;

    assign index = 6'(s * HALF) + 6'(position);
    assign elapsed = snoop_now - read_time;
    assign expired = read_valid && read_open && snoop_open[read_index] && (timeout != '0)
                  && (elapsed >= {1'b0, timeout});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
        read_valid <= 1'b0;
        read_open <= 1'b0;
        read_index <= '0;
        read_time <= '0;
        expired_valid[s] <= 1'b0;
        expired_index[s] <= '0;
      end else begin
        position <= (position == SCAN_WIDTH'(HALF - 1)) ? '0 : position + 1'b1;
        read_valid <= (index < 6'(DEPTH));
        read_open <= snoop_open[index];
        read_index <= index;
        read_time <= snoop_time[index];
        expired_valid[s] <= expired;
        expired_index[s] <= read_index;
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
      protocol_error <= |response_error || |queue_error || forward_queue_error;
    end
  end

endmodule
