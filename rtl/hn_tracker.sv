// Transaction table and the P2 decision
//
// P2 compares the picked request's line address with every entry in full, decides retry
// or allocation with the flags that hn_retry precomputed, and writes the new entry, all in
// one cycle. The free entry comes from the two lowest free entries found a cycle earlier,
// skipping the one that last cycle's allocation took. A request that hits a live entry of
// its line is linked behind the youngest one (the tail) and starts when that one retires.
module hn_tracker
  import hn_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // P1 register
  input  logic                               pick_valid,
  input  logic [1:0]                         pick_port,
  input  logic [REQ_FLIT_WIDTH-1:0]          pick_flit,

  // Retry unit
  input  logic [3:0]                         accept_ok,
  input  logic [3:0]                         has_reservation,
  output logic                               retry_valid,
  output logic                               allocate_normal,
  output logic                               allocate_credited,
  output logic [1:0]                         decision_port,

  // Configuration
  output logic                               config_valid,
  output logic [1:0]                         config_port,
  output logic [3:0]                         config_register,
  output logic [15:0]                        config_value,
  input  logic                               config_legal,
  input  logic [16:0]                        snoop_now,
  input  logic [1:0]                         expired_valid,
  input  logic [1:0][5:0]                    expired_index,
  output logic [TRACKER_DEPTH-1:0][16:0]     snoop_time,

  // Immediate responses to the ports
  output logic [3:0]                         early_valid,
  output logic [3:0][RSP_FLIT_WIDTH-1:0]     early_flit,

  // Responses of the entries to the ports
  output logic [3:0]                         response_valid,
  output logic [3:0][RSP_FLIT_WIDTH-1:0]     response_flit,
  input  logic [3:0]                         response_take,
  input  logic [3:0]                         response_ready,

  // CompAck queues
  input  logic [3:0]                         ack_valid,
  input  logic [3:0][RSP_FLIT_WIDTH-1:0]     ack_flit,
  output logic [3:0]                         ack_pop,

  // Write data queue heads, checked against the entries
  input  logic [3:0]                         data_valid,
  input  logic [3:0][WDAT_FLIT_WIDTH-1:0]    data_flit,
  output logic [3:0]                         data_legal,

  // P3 context write
  output logic                               context_write_valid,
  output logic [5:0]                         context_write_index,
  output logic [40:0]                        context_write_data,

  // Snoop unit
  output logic [TRACKER_DEPTH-1:0]           wants_snoop,
  output logic [TRACKER_DEPTH-1:0][1:0]      snoop_opcode,
  output logic [TRACKER_DEPTH-1:0][39:6]     entry_address,
  output logic [TRACKER_DEPTH-1:0][3:0]      response_wait,
  output logic [TRACKER_DEPTH-1:0]           collecting,
  output logic [TRACKER_DEPTH-1:0]           forward_slot,
  output logic [TRACKER_DEPTH-1:0]           timed_out_now,
  input  logic                               snoop_sent,
  input  logic [5:0]                         snoop_index,
  input  logic [3:0]                         snoop_expect,
  input  logic                               snoop_partial,
  input  logic [3:0]                         snoop_response_valid,
  input  logic [3:0][5:0]                    snoop_response_index,
  input  logic [3:0]                         snoop_response_dirty,

  // Buffer writes this cycle
  input  logic                               written_valid,
  input  logic [1:0]                         written_source,
  input  logic [5:0]                         written_index,
  input  logic [1:0]                         written_dataid,
  input  logic                               written_error,
  input  logic                               written_dirty,

  // Read scheduler
  output logic [TRACKER_DEPTH-1:0]           data_ready,
  output logic [TRACKER_DEPTH-1:0][1:0]      data_beat,
  output logic [TRACKER_DEPTH-1:0]           data_zero,
  output logic [TRACKER_DEPTH-1:0][2:0]      data_state,
  output logic [TRACKER_DEPTH-1:0][1:0]      data_error,
  output logic [TRACKER_DEPTH-1:0]           stream_ok,
  output logic [TRACKER_DEPTH-1:0][1:0]      entry_requester,
  output logic [TRACKER_DEPTH-1:0][11:0]     entry_txnid,
  input  logic                               data_sent,
  input  logic [5:0]                         data_sent_index,
  input  logic                               data_finished,
  input  logic [5:0]                         data_finished_index,

  // Memory issue
  input  logic                               memory_up,
  output logic [TRACKER_DEPTH-1:0]           wants_read,
  output logic [TRACKER_DEPTH-1:0]           read_outstanding,
  output logic [TRACKER_DEPTH-1:0][3:0]      out_valid,
  output logic [TRACKER_DEPTH-1:0]           wants_write,
  output logic [TRACKER_DEPTH-1:0]           write_slot,
  output logic [TRACKER_DEPTH-1:0]           write_full,
  output logic [TRACKER_DEPTH-1:0]           write_partial,
  output request_class_t [TRACKER_DEPTH-1:0] entry_kind,
  output logic [TRACKER_DEPTH-1:0][6:0]      entry_attributes,
  input  logic                               read_issued,
  input  logic [5:0]                         read_issued_index,
  input  logic                               write_pushed,
  input  logic [5:0]                         write_pushed_index,
  input  logic                               bresp_valid,
  input  logic [5:0]                         bresp_index,
  input  logic                               bresp_error,

  // Retry unit counters
  output logic                               retire_valid,
  output logic                               retire_counts,
  output logic [1:0]                         retire_requester,
  output logic                               release_valid,
  output logic [1:0]                         release_requester,

  output logic                               protocol_error
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam logic [1:0] SOURCE_FORWARD = 2'd0;
  localparam logic [1:0] SOURCE_MEMORY = 2'd1;
  localparam logic [1:0] SOURCE_PORT = 2'd2;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_counts;
  logic [DEPTH-1:0]       wants_release;
  logic [DEPTH-1:0]       entry_done;
  logic [5:0]             retire_index;
  logic [5:0]             release_index;
  logic [DEPTH-1:0]       compare_enable;
  logic [DEPTH-1:0]       response_pending;
  logic [DEPTH-1:0][3:0]  response_opcode;
  logic [DEPTH-1:0][2:0]  response_state;
  logic [DEPTH-1:0][1:0]  response_error;
  logic [DEPTH-1:0]       expects_ack;
  logic [DEPTH-1:0]       expects_data;
  logic [DEPTH-1:0][3:0]  in_valid;

  // P2 request fields
  logic [5:0]  request_opcode;
  request_class_t request_class;
  logic [11:0] request_txnid;
  logic [39:6] request_address;
  logic        request_allow_retry;
  logic [6:0]  request_attributes;
  logic        known;
  logic        is_config;
  logic        credited;
  logic        allocate;
  logic        retry;
  logic        index_valid;

  assign request_opcode = pick_flit[REQ_OPCODE_LSB +: 6];
  assign request_class = classify(request_opcode);
  assign request_txnid = pick_flit[REQ_TXNID_LSB +: 12];
  assign request_address = pick_flit[REQ_ADDR_LSB + 6 +: 34];
  assign request_allow_retry = pick_flit[REQ_ALLOW_RETRY];
  assign request_attributes = pick_flit[REQ_MEMATTR_LSB +: 7];

  assign known = (request_opcode >= OP_READ_NO_SNP) && (request_opcode <= OP_WRITE_BACK_FULL);
  assign is_config = (request_opcode == OP_CFG_WRITE);
  assign credited = !request_allow_retry && has_reservation[pick_port];
  assign allocate = pick_valid && known && (credited || accept_ok[pick_port]) && index_valid;
  assign retry = pick_valid && known && !allocate;

  assign retry_valid = retry;
  assign allocate_normal = allocate && !credited;
  assign allocate_credited = allocate && credited;
  assign decision_port = pick_port;

  // Configuration packets
  assign config_valid = pick_valid && is_config;
  assign config_port = pick_port;
  assign config_register = pick_flit[REQ_ADDR_LSB +: 4];
  assign config_value = pick_flit[REQ_ADDR_LSB + 16 +: 16];

  // Immediate responses: RetryAck, and Comp for packets that take no entry
  logic [1:0] early_error;
  logic       early_send;

  assign early_send = retry || (pick_valid && !known);
  assign early_error = (is_config && config_legal) ? ERR_OK : ERR_NDERR;

  for (genvar p = 0; p < 4; p++) begin : g_early
    always_comb begin
      early_valid[p] = early_send && (pick_port == 2'(p));
      early_flit[p] = '0;
      early_flit[p][RSP_OPCODE_LSB +: 4] = retry ? RSP_RETRY_ACK : RSP_COMP;
      early_flit[p][RSP_TXNID_LSB +: 12] = request_txnid;
      early_flit[p][RSP_ERR_LSB +: 2] = retry ? ERR_OK : early_error;
    end
  end

  // Full address compare with every live tail
  logic [DEPTH-1:0] hit;
  logic             linked;
  logic [5:0]       predecessor;

  for (genvar e = 0; e < DEPTH; e++) begin : g_compare
    assign hit[e] = compare_enable[e] && (entry_address[e] == request_address);
  end

  always_comb begin
    predecessor = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (hit[e]) begin
        predecessor = predecessor | 6'(e);
      end
    end
  end

  assign linked = |hit;

  // Two lowest free entries, one cycle old, counting the entry that retires at this edge
  logic       free_first_valid;
  logic [5:0] free_first;
  logic       free_second_valid;
  logic [5:0] free_second;
  logic       last_allocate;
  logic [5:0] last_index;
  logic [5:0] allocate_index;

  logic       first_found;
  logic [5:0] first;
  logic       second_found;
  logic [5:0] second;

  always_comb begin
    first_found = 1'b0;
    first = '0;
    second_found = 1'b0;
    second = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (!entry_valid[e] || (retire_valid && (retire_index == 6'(e)))) begin
        if (!first_found) begin
          first_found = 1'b1;
          first = 6'(e);
        end else if (!second_found) begin
          second_found = 1'b1;
          second = 6'(e);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_first_valid <= 1'b0;
      free_first <= '0;
      free_second_valid <= 1'b0;
      free_second <= '0;
    end else begin
      free_first_valid <= first_found;
      free_first <= first;
      free_second_valid <= second_found;
      free_second <= second;
    end
  end

  assign allocate_index = (last_allocate && (last_index == free_first)) ? free_second : free_first;
  assign index_valid = (last_allocate && (last_index == free_first)) ? free_second_valid : free_first_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_allocate <= 1'b0;
      last_index <= '0;
    end else begin
      last_allocate <= allocate;
      last_index <= allocate_index;
    end
  end

  // P3 register for the context write
  logic data_moving;

  assign data_moving = (request_opcode != OP_CLEAN_UNIQUE) && (request_opcode != OP_EVICT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_write_valid <= 1'b0;
      context_write_index <= '0;
      context_write_data <= '0;
    end else begin
      context_write_valid <= allocate && data_moving;
      if (allocate && data_moving) begin
        context_write_index <= allocate_index;
        context_write_data <= {request_address, request_attributes};
      end
    end
  end

  // Retirement, one done entry a cycle, and the early quota release of a timed-out entry

  always_comb begin
    retire_valid = 1'b0;
    retire_index = '0;
    release_valid = 1'b0;
    release_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (entry_done[e]) begin
        retire_valid = 1'b1;
        retire_index = 6'(e);
      end
      if (wants_release[e]) begin
        release_valid = 1'b1;
        release_index = 6'(e);
      end
    end
  end

  assign retire_counts = entry_counts[retire_index];
  assign retire_requester = entry_requester[retire_index];
  assign release_requester = entry_requester[release_index];

  // CompAck checks
  logic [3:0]       ack_good;
  logic [3:0][5:0]  ack_index;

  for (genvar p = 0; p < 4; p++) begin : g_ack
    logic [11:0] id;

    assign id = ack_flit[p][RSP_TXNID_LSB +: 12];
    assign ack_index[p] = id[5:0];
    assign ack_pop[p] = ack_valid[p];
    assign ack_good[p] = ack_valid[p] && (ack_flit[p][RSP_OPCODE_LSB +: 4] == RSP_COMP_ACK)
                      && (id[11:6] == '0) && (id[5:0] < 6'(DEPTH))
                      && expects_ack[id[5:0]] && (entry_requester[id[5:0]] == 2'(p));
  end

  // Write data checks
  for (genvar p = 0; p < 4; p++) begin : g_data
    logic [11:0] id;
    logic [1:0]  dataid;

    assign id = data_flit[p][WDAT_TXNID_LSB +: 12];
    assign dataid = data_flit[p][WDAT_DATAID_LSB +: 2];
    assign data_legal[p] = (id[11:6] == '0) && (id[5:0] < 6'(DEPTH)) && expects_data[id[5:0]]
                        && (entry_requester[id[5:0]] == 2'(p)) && !in_valid[id[5:0]][dataid];
  end

  // Responses to the ports: two selectors, each serving a pair of ports and taking the
  // lowest pending entry whose port holds a txrsp credit
  logic [1:0]      pair_found;
  logic [1:0][5:0] pair_index;

  for (genvar s = 0; s < 2; s++) begin : g_response
    always_comb begin
      pair_found[s] = 1'b0;
      pair_index[s] = '0;
      for (int e = DEPTH - 1; e >= 0; e--) begin
        if (response_pending[e] && (entry_requester[e][1] == 1'(s)) && response_ready[entry_requester[e]]) begin
          pair_found[s] = 1'b1;
          pair_index[s] = 6'(e);
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_response_port
    logic [5:0] index;

    assign index = pair_index[p / 2];

    always_comb begin
      response_valid[p] = pair_found[p / 2] && (entry_requester[index] == 2'(p));
      response_flit[p] = '0;
      response_flit[p][RSP_OPCODE_LSB +: 4] = response_opcode[index];
      response_flit[p][RSP_TXNID_LSB +: 12] = entry_txnid[index];
      response_flit[p][RSP_DBID_LSB +: 6] = index;
      response_flit[p][RSP_RESP_LSB +: 3] = response_state[index];
      response_flit[p][RSP_ERR_LSB +: 2] = response_error[index];
    end
  end

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       here_allocate;
    logic [3:0] here_response;
    logic       here_dirty;
    logic       here_ack;
    logic       here_response_sent;

    assign here_allocate = allocate && (allocate_index == 6'(e));

    always_comb begin
      here_dirty = 1'b0;
      here_ack = 1'b0;
      here_response_sent = 1'b0;
      for (int k = 0; k < 4; k++) begin
        here_response[k] = snoop_response_valid[k] && (snoop_response_index[k] == 6'(e));
        if (here_response[k] && snoop_response_dirty[k]) begin
          here_dirty = 1'b1;
        end
        if (ack_good[k] && (ack_index[k] == 6'(e))) begin
          here_ack = 1'b1;
        end
        if (response_take[k] && response_valid[k] && (pair_index[k / 2] == 6'(e))) begin
          here_response_sent = 1'b1;
        end
      end
    end

    hn_tracker_entry u_entry (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .allocate             (here_allocate),
      .allocate_class       (request_class),
      .allocate_requester   (pick_port),
      .allocate_txnid       (request_txnid),
      .allocate_address     (request_address),
      .allocate_attributes  (request_attributes),
      .allocate_linked      (linked),
      .allocate_predecessor (predecessor),
      .linked_behind        (allocate && hit[e]),
      .retire               (retire_valid && (retire_index == 6'(e))),
      .release_quota        (release_valid && (release_index == 6'(e))),
      .retire_valid         (retire_valid),
      .retire_index         (retire_index),
      .snoop_sent           (snoop_sent && (snoop_index == 6'(e))),
      .snoop_expect         (snoop_expect),
      .snoop_partial        (snoop_partial),
      .snoop_response       (here_response),
      .snoop_pass_dirty     (here_dirty),
      .forward_beat         (written_valid && (written_source == SOURCE_FORWARD) && (written_index == 6'(e))),
      .forward_dataid       (written_dataid),
      .snoop_now            (snoop_now),
      .timeout_expired      ((expired_valid[0] && (expired_index[0] == 6'(e))) || (expired_valid[1] && (expired_index[1] == 6'(e)))),
      .memory_up            (memory_up),
      .read_issued          (read_issued && (read_issued_index == 6'(e))),
      .read_beat            (written_valid && (written_source == SOURCE_MEMORY) && (written_index == 6'(e))),
      .read_dataid          (written_dataid),
      .read_error           (written_error),
      .data_sent            (data_sent && (data_sent_index == 6'(e))),
      .data_finished        (data_finished && (data_finished_index == 6'(e))),
      .response_sent        (here_response_sent),
      .comp_ack             (here_ack),
      .write_beat           (written_valid && (written_source == SOURCE_PORT) && (written_index == 6'(e))),
      .write_dataid         (written_dataid),
      .write_dirty          (written_dirty),
      .write_pushed         (write_pushed && (write_pushed_index == 6'(e))),
      .bresp                (bresp_valid && (bresp_index == 6'(e))),
      .bresp_error          (bresp_error),
      .valid                (entry_valid[e]),
      .done                 (entry_done[e]),
      .compare_enable       (compare_enable[e]),
      .counts               (entry_counts[e]),
      .wants_release        (wants_release[e]),
      .address              (entry_address[e]),
      .requester            (entry_requester[e]),
      .txnid                (entry_txnid[e]),
      .kind                 (entry_kind[e]),
      .attributes           (entry_attributes[e]),
      .wants_snoop          (wants_snoop[e]),
      .snoop_opcode         (snoop_opcode[e]),
      .response_wait        (response_wait[e]),
      .collecting           (collecting[e]),
      .snoop_time           (snoop_time[e]),
      .forward_slot         (forward_slot[e]),
      .stream_ok            (stream_ok[e]),
      .timed_out_now        (timed_out_now[e]),
      .wants_read           (wants_read[e]),
      .read_outstanding     (read_outstanding[e]),
      .out_valid            (out_valid[e]),
      .data_ready           (data_ready[e]),
      .data_beat            (data_beat[e]),
      .data_zero            (data_zero[e]),
      .data_state           (data_state[e]),
      .data_error           (data_error[e]),
      .response_pending     (response_pending[e]),
      .response_opcode      (response_opcode[e]),
      .response_state       (response_state[e]),
      .response_error       (response_error[e]),
      .expects_ack          (expects_ack[e]),
      .expects_data         (expects_data[e]),
      .in_valid             (in_valid[e]),
      .wants_write          (wants_write[e]),
      .write_slot           (write_slot[e]),
      .write_full           (write_full[e]),
      .write_partial        (write_partial[e])
    );
  end

  // Protocol errors seen here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= (pick_valid && !known && !(is_config && config_legal))
                     || (pick_valid && known && !request_allow_retry && !has_reservation[pick_port])
                     || |(ack_valid & ~ack_good)
                     || |(data_valid & ~data_legal);
    end
  end

endmodule
