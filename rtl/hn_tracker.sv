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
  input  logic [3:0]                         entry_rst_n,
  input  logic                               scan_en,

  // P1 register
  input  logic                               pick_valid,
  input  logic [1:0]                         pick_port,
  input  logic [3:0]                         pick_select,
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
  input  logic                               timeout_off,
  output logic [TRACKER_DEPTH-1:0][16:0]     snoop_time,

  // Immediate responses to the ports
  output logic [3:0]                         early_valid,
  output logic [3:0][RSP_FLIT_WIDTH-1:0]     early_flit,

  // Responses of the entries to the ports
  output logic [3:0]                         response_valid,
  output logic [3:0][RSP_FLIT_WIDTH-1:0]     response_flit,
  input  logic [3:0]                         response_take,

  // CompAck queues
  input  logic [3:0]                         ack_valid,
  input  logic [3:0][RSP_FLIT_WIDTH-1:0]     ack_flit,
  output logic [3:0]                         ack_pop,

  // P3 context write
  output logic                               context_write_valid,
  output logic [5:0]                         context_write_index,
  output logic [40:0]                        context_write_data,

  // Snoop unit
  output logic                               fresh_valid,
  output logic                               fresh_linked,
  output logic [5:0]                         fresh_index,
  output logic [1:0]                         fresh_opcode,
  output logic [39:6]                        fresh_address,
  output logic [TRACKER_DEPTH-1:0]           wants_snoop,
  output logic [TRACKER_DEPTH-1:0][1:0]      snoop_opcode,
  output logic [TRACKER_DEPTH-1:0][39:6]     entry_address,
  output logic [TRACKER_DEPTH-1:0][3:0]      response_wait,
  output logic [TRACKER_DEPTH-1:0]           collecting,
  output logic [TRACKER_DEPTH-1:0][3:0]      takes_failed,
  output logic [TRACKER_DEPTH-1:0]           snoop_open,
  output logic [TRACKER_DEPTH-1:0][3:0]      forward_from,
  output logic [TRACKER_DEPTH-1:0][3:0]      forward_have,
  output logic [TRACKER_DEPTH-1:0]           return_open,
  output logic [TRACKER_DEPTH-1:0][3:0]      return_have,
  output logic [TRACKER_DEPTH-1:0]           forward_slot,
  output logic [TRACKER_DEPTH-1:0]           timed_out_now,
  input  logic [TRACKER_DEPTH-1:0]           snoop_sent,
  input  logic [3:0]                         snoop_expect,
  input  logic                               snoop_partial,
  input  logic [3:0][TRACKER_DEPTH-1:0]      snoop_response_entry,
  input  logic [3:0]                         snoop_response_dirty,
  input  logic [3:0]                         snoop_response_shared_dirty,

  // Buffer writes this cycle, one strobe an entry for each source
  input  logic [TRACKER_DEPTH-1:0]           written_forward,
  input  logic [TRACKER_DEPTH-1:0]           written_return,
  input  logic [TRACKER_DEPTH-1:0]           written_memory,
  input  logic [TRACKER_DEPTH-1:0]           written_port,
  input  logic [3:0]                         written_beat,
  input  logic [3:0]                         written_source,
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
  input  logic [TRACKER_DEPTH-1:0]           data_sent,
  input  logic                               data_finished,
  input  logic [5:0]                         data_finished_index,

  // Memory issue
  input  logic                               memory_up,
  output logic [TRACKER_DEPTH-1:0]           wants_read,
  output logic [TRACKER_DEPTH-1:0]           read_outstanding,
  output logic [TRACKER_DEPTH-1:0]           expects_data,
  output logic [TRACKER_DEPTH-1:0][3:0]      in_valid,
  output logic [TRACKER_DEPTH-1:0][3:0]      out_valid,
  output logic [TRACKER_DEPTH-1:0]           wants_write,
  output logic [TRACKER_DEPTH-1:0]           write_slot,
  output logic [TRACKER_DEPTH-1:0]           write_full,
  output logic [TRACKER_DEPTH-1:0]           write_partial,
  output request_class_t [TRACKER_DEPTH-1:0] entry_kind,
  output logic [TRACKER_DEPTH-1:0][6:0]      entry_attributes,
  input  logic [TRACKER_DEPTH-1:0]           read_issued,
  input  logic [TRACKER_DEPTH-1:0]           write_pushed,
  input  logic                               bresp_valid,
  input  logic [5:0]                         bresp_index,
  input  logic                               bresp_error,

  // Retry unit counters
  output logic                               retire_valid,
  output logic [3:0]                         retire_of,
  output logic [3:0]                         release_of,

  output logic                               protocol_error
);

  localparam int DEPTH = TRACKER_DEPTH;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_counts;
  logic [DEPTH-1:0]       wants_release;
  logic [DEPTH-1:0]       entry_done;
  logic [DEPTH-1:0]       compare_enable;
  logic [DEPTH-1:0]       response_pending;
  logic [DEPTH-1:0][3:0]  response_opcode;
  logic [DEPTH-1:0][2:0]  response_state;
  logic [DEPTH-1:0][1:0]  response_error;
  logic [DEPTH-1:0]       expects_ack;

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
  // The decision selects by the one-hot copy of the port, because the binary one also
  // carries the requester into every entry
  assign credited = !request_allow_retry && |(pick_select & has_reservation);
  assign allocate = pick_valid && known && (credited || |(pick_select & accept_ok)) && index_valid;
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

  // Immediate responses: RetryAck, and Comp for packets that take no entry. They are
  // registered here and reach the port's response queue a cycle after P2, which the
  // arbiter counts when it checks the queue's room.
  logic [1:0]                early_error;
  logic                      early_send;
  logic [RSP_FLIT_WIDTH-1:0] early_next;
  logic [RSP_FLIT_WIDTH-1:0] early_stored;

  assign early_send = retry || (pick_valid && !known);
  assign early_error = (is_config && config_legal) ? ERR_OK : ERR_NDERR;

  always_comb begin
    early_next = '0;
    early_next[RSP_OPCODE_LSB +: 4] = retry ? RSP_RETRY_ACK : RSP_COMP;
    early_next[RSP_TXNID_LSB +: 12] = request_txnid;
    early_next[RSP_ERR_LSB +: 2] = retry ? ERR_OK : early_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid <= '0;
      early_stored <= '0;
    end else begin
      early_valid <= pick_select & {4{early_send}};
      early_stored <= early_next;
    end
  end

  assign early_flit = {4{early_stored}};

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

  // The link found in P2 reaches the new entry in P3, so that P2 itself only writes the hits
  logic       linked_last;
  logic [5:0] predecessor_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linked_last <= 1'b0;
      predecessor_last <= '0;
    end else begin
      linked_last <= linked;
      predecessor_last <= predecessor;
    end
  end

  // Two lowest free entries, one cycle old. An entry that retires at the edge that registers
  // them is counted as free.
  logic       free_first_valid;
  logic [5:0] free_first;
  logic       free_second_valid;
  logic [5:0] free_second;
  logic [5:0] allocate_index;

  logic [DEPTH-1:0] retiring;
  logic [DEPTH-1:0] staying;
  logic [DEPTH-1:0] free_now;
  logic [DEPTH-1:0] free_below_any;
  logic [DEPTH-1:0] free_below_many;
  logic [DEPTH-1:0] first_pick;
  logic [DEPTH-1:0] second_pick;

  assign free_now = ~entry_valid | ~staying;

  // For each entry, whether one or more and whether two or more lower entries are free, as
  // one parallel prefix, so that the second pick does not wait for the first
  always_comb begin
    logic [DEPTH-1:0] any;
    logic [DEPTH-1:0] many;
    any = free_now << 1;
    many = '0;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      many = many | (many << step) | (any & (any << step));
      any = any | (any << step);
    end
    free_below_any = any;
    free_below_many = many;
  end

  assign first_pick = free_now & ~free_below_any;
  assign second_pick = free_now & free_below_any & ~free_below_many;

  // Both are kept one-hot too, for the entries' write enables
  logic [DEPTH-1:0] free_first_pick;
  logic [DEPTH-1:0] free_second_pick;
  logic             take_second;
  logic [DEPTH-1:0] allocate_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_first_valid <= 1'b0;
      free_first <= '0;
      free_first_pick <= '0;
      free_second_valid <= 1'b0;
      free_second <= '0;
      free_second_pick <= '0;
    end else begin
      free_first_valid <= |first_pick;
      free_first <= one_hot_index(64'(first_pick));
      free_first_pick <= first_pick;
      free_second_valid <= |second_pick;
      free_second <= one_hot_index(64'(second_pick));
      free_second_pick <= second_pick;
    end
  end

  // The entry that retires at the next edge was still busy when the two were found. An
  // allocation may take it at that same edge, because its retirement clears what the
  // allocation does not write.
  logic [5:0] retiring_index;
  logic       use_retiring;

  assign use_retiring = take_second ? !free_second_valid : !free_first_valid;
  assign allocate_index = use_retiring ? retiring_index : (take_second ? free_second : free_first);
  assign allocate_pick = use_retiring ? retiring : (take_second ? free_second_pick : free_first_pick);
  assign index_valid = !use_retiring || retire_valid;

  // The entry allocated at this edge is compared with the new lowest one here, so that the
  // choice in the next cycle reads a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_second <= 1'b0;
    end else begin
      take_second <= allocate && ((allocate_pick & first_pick) != '0);
    end
  end

  // Copy of the new entry's snoop, so that P3 can send it without the entry mux. A failed
  // requester's request that the entry refuses gets none.
  logic request_coherent;
  logic request_snooped;

  assign request_coherent = request_class.read_shared || request_class.read_unique
                         || request_class.clean_unique || request_class.write_unique;
  assign request_snooped = request_class.write_unique || (request_coherent && snoop_expect[pick_port]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_valid <= 1'b0;
      fresh_index <= '0;
      fresh_opcode <= '0;
      fresh_address <= '0;
    end else begin
      fresh_valid <= allocate && request_snooped;
      fresh_index <= allocate_index;
      fresh_opcode <= request_class.read_shared ? SNP_SHARED : SNP_UNIQUE;
      fresh_address <= request_address;
    end
  end

  assign fresh_linked = linked_last;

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

  // Retirement, one done entry a cycle, and the early quota release of a timed-out entry.
  // The choice is registered and the entry retires at the edge after it, so that the entries
  // and counters that follow a retirement see a flop and not the picker.
  logic [DEPTH-1:0] retire_candidate;
  logic [DEPTH-1:0] retire_next;
  logic [DEPTH-1:0] release_pick;

  assign retire_candidate = entry_done & staying;
  assign retire_next = DEPTH'(lowest_bit(64'(retire_candidate)));

  // The same choice as a tree of pairs in which the lower one wins, carrying the index and the
  // requester whose quota it frees. Its outputs go to the far side of the block, and the tree
  // keeps them off the prefix and its fanout.
  localparam int LEAVES = 2 ** $clog2(DEPTH);

  logic [2*LEAVES-1:1]      tree_any;
  logic [2*LEAVES-1:1][5:0] tree_index;
  logic [2*LEAVES-1:1][3:0] tree_of;

  always_comb begin
    tree_any = '0;
    tree_index = '0;
    tree_of = '0;
    for (int e = 0; e < DEPTH; e++) begin
      tree_any[LEAVES + e] = retire_candidate[e];
      tree_index[LEAVES + e] = retire_candidate[e] ? 6'(e) : 6'd0;
      for (int r = 0; r < 4; r++) begin
        tree_of[LEAVES + e][r] = retire_candidate[e] && entry_counts[e] && (entry_requester[e] == 2'(r));
      end
    end
    for (int n = LEAVES - 1; n >= 1; n--) begin
      tree_any[n] = tree_any[2 * n] || tree_any[2 * n + 1];
      tree_index[n] = tree_any[2 * n] ? tree_index[2 * n] : tree_index[2 * n + 1];
      tree_of[n] = tree_any[2 * n] ? tree_of[2 * n] : tree_of[2 * n + 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retiring <= '0;
      retiring_index <= '0;
      retire_valid <= 1'b0;
      retire_of <= '0;
    end else begin
      retiring <= retire_next;
      retiring_index <= tree_index[1];
      retire_valid <= tree_any[1];
      retire_of <= tree_of[1];
    end
  end

  // An inverted copy for the picker and the free list, because `retiring` drives the clears of
  // its entry and every entry's start. Synthesis merges a plain copy back into it even when the
  // copy is marked keep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staying <= '1;
    end else begin
      staying <= ~retire_next;
    end
  end

  assign release_pick = DEPTH'(lowest_bit(64'(wants_release)));

  // Quota counts released early by timed-out entries, with a tree like the one above because
  // they reach the counters in the same cycle
  logic [2*LEAVES-1:1]      release_any;
  logic [2*LEAVES-1:1][3:0] release_tree;

  always_comb begin
    release_any = '0;
    release_tree = '0;
    for (int e = 0; e < DEPTH; e++) begin
      release_any[LEAVES + e] = wants_release[e];
      for (int r = 0; r < 4; r++) begin
        release_tree[LEAVES + e][r] = wants_release[e] && (entry_requester[e] == 2'(r));
      end
    end
    for (int n = LEAVES - 1; n >= 1; n--) begin
      release_any[n] = release_any[2 * n] || release_any[2 * n + 1];
      release_tree[n] = release_any[2 * n] ? release_tree[2 * n] : release_tree[2 * n + 1];
    end
  end

  assign release_of = release_tree[1];

  // CompAck checks, one-hot by entry
  logic [3:0]            ack_good;
  logic [3:0][DEPTH-1:0] ack_entry;

  for (genvar p = 0; p < 4; p++) begin : g_ack
    logic [11:0] id;
    logic        is_ack;

    assign id = ack_flit[p][RSP_TXNID_LSB +: 12];
    assign is_ack = ack_valid[p] && (ack_flit[p][RSP_OPCODE_LSB +: 4] == RSP_COMP_ACK);
    assign ack_pop[p] = ack_valid[p];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign ack_entry[p][e] = is_ack && (id == 12'(e)) && expects_ack[e] && (entry_requester[e] == 2'(p));
    end

    assign ack_good[p] = |ack_entry[p];
  end

  // Responses to the ports: one selector a port, taking the lowest pending entry of its
  // requester. The pick is registered beside the selector, and the flit is read through it in
  // the next cycle and registered beside the port, because the ports are far from the entries.
  // The port takes from the second register. Both entries in flight are left out of the next
  // pick whether or not the port takes them, because an entry's response flag clears only at
  // the edge after the take. A pending entry keeps its response fields fixed.
  logic [3:0][DEPTH-1:0] response_chosen;
  logic [3:0][DEPTH-1:0] response_pick;

  for (genvar p = 0; p < 4; p++) begin : g_response_port
    logic [DEPTH-1:0]          candidate;
    logic [DEPTH-1:0]          next_pick;
    logic [RSP_FLIT_WIDTH-1:0] next_flit;
    logic [3:0]                opcode;
    logic [11:0]               txnid;
    logic [2:0]                state;
    logic [1:0]                error;

    for (genvar e = 0; e < DEPTH; e++) begin : g_candidate
      assign candidate[e] = response_pending[e] && (entry_requester[e] == 2'(p)) && !response_chosen[p][e]
                         && !response_pick[p][e];
    end

    assign next_pick = DEPTH'(lowest_bit(64'(candidate)));

    always_comb begin
      opcode = '0;
      txnid = '0;
      state = '0;
      error = '0;
      for (int e = 0; e < DEPTH; e++) begin
        opcode = opcode | ({4{response_chosen[p][e]}} & response_opcode[e]);
        txnid = txnid | ({12{response_chosen[p][e]}} & entry_txnid[e]);
        state = state | ({3{response_chosen[p][e]}} & response_state[e]);
        error = error | ({2{response_chosen[p][e]}} & response_error[e]);
      end
    end

    always_comb begin
      next_flit = '0;
      next_flit[RSP_OPCODE_LSB +: 4] = opcode;
      next_flit[RSP_TXNID_LSB +: 12] = txnid;
      next_flit[RSP_DBID_LSB +: 6] = one_hot_index(64'(response_chosen[p]));
      next_flit[RSP_RESP_LSB +: 3] = state;
      next_flit[RSP_ERR_LSB +: 2] = error;
    end

    logic chosen_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        response_chosen[p] <= '0;
        chosen_valid <= 1'b0;
        response_pick[p] <= '0;
        response_valid[p] <= 1'b0;
        response_flit[p] <= '0;
      end else begin
        response_chosen[p] <= next_pick;
        chosen_valid <= |candidate;
        response_pick[p] <= response_chosen[p];
        response_valid[p] <= chosen_valid;
        response_flit[p] <= next_flit;
      end
    end
  end

  // Failed marks of the cycle before, for the entries' refusal
  logic [3:0] expect_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_last <= '1;
    end else begin
      expect_last <= snoop_expect;
    end
  end

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       here_allocate;
    logic [3:0] here_response;
    logic [3:0] here_dirty;
    logic [3:0] here_failed_answer;
    logic [3:0] here_failed_dirty;
    logic       here_ack;
    logic       here_response_sent;

    assign here_allocate = allocate && allocate_pick[e];

    assign here_response_sent = |(response_take & {response_pick[3][e], response_pick[2][e], response_pick[1][e], response_pick[0][e]});

    always_comb begin
      here_dirty = '0;
      here_failed_answer = '0;
      here_failed_dirty = '0;
      here_ack = 1'b0;
      for (int k = 0; k < 4; k++) begin
        here_response[k] = snoop_response_entry[k][e] && collecting[e] && response_wait[e][k]
                        && !(snoop_response_shared_dirty[k] && (snoop_opcode[e] == SNP_UNIQUE));
        here_dirty[k] = here_response[k] && snoop_response_dirty[k];
        here_failed_answer[k] = snoop_response_entry[k][e] && !snoop_expect[k] && takes_failed[e][k];
        here_failed_dirty[k] = here_failed_answer[k] && snoop_response_dirty[k]
                            && !(snoop_response_shared_dirty[k] && (snoop_opcode[e] == SNP_UNIQUE));
        if (ack_entry[k][e]) begin
          here_ack = 1'b1;
        end
      end
    end

    hn_tracker_entry #(.TRACKER_DEPTH(DEPTH)) u_entry (
      .clk                  (clk),
      .rst_n                (entry_rst_n[e * 4 / DEPTH]),
      .scan_en              (scan_en),
      .allocate             (here_allocate),
      .allocate_class       (request_class),
      .allocate_requester   (pick_port),
      .allocate_txnid       (request_txnid),
      .allocate_address     (request_address),
      .allocate_attributes  (request_attributes),
      .linked_last          (linked_last),
      .predecessor_last     (predecessor_last),
      .linked_behind        (allocate && hit[e]),
      .retire               (retiring[e]),
      .release_quota        (release_pick[e]),
      .retire_pick          (retiring),
      .snoop_sent           (snoop_sent[e]),
      .snoop_expect         (snoop_expect),
      .expect_last          (expect_last),
      .snoop_partial        (snoop_partial),
      .snoop_response       (here_response),
      .snoop_pass_dirty     (here_dirty),
      .failed_answer        (here_failed_answer),
      .failed_dirty         (here_failed_dirty),
      .forward_beat         (written_forward[e]),
      .forward_beat_id      (written_beat),
      .forward_source       (written_source),
      .return_beat          (written_return[e]),
      .snoop_now            (snoop_now),
      .timeout_expired      ((expired_valid[0] && (expired_index[0] == 6'(e))) || (expired_valid[1] && (expired_index[1] == 6'(e)))),
      .timeout_off          (timeout_off),
      .memory_up            (memory_up),
      .read_issued          (read_issued[e]),
      .read_beat            (written_memory[e]),
      .read_beat_id         (written_beat),
      .read_error           (written_error),
      .data_sent            (data_sent[e]),
      .data_finished        (data_finished && (data_finished_index == 6'(e))),
      .response_sent        (here_response_sent),
      .comp_ack             (here_ack),
      .write_beat           (written_port[e]),
      .write_beat_id        (written_beat),
      .write_dirty          (written_dirty),
      .write_pushed         (write_pushed[e]),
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
      .takes_failed         (takes_failed[e]),
      .snoop_open           (snoop_open[e]),
      .forward_from         (forward_from[e]),
      .forward_have         (forward_have[e]),
      .return_open          (return_open[e]),
      .return_have          (return_have[e]),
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
                     || |(ack_valid & ~ack_good);
    end
  end

endmodule
