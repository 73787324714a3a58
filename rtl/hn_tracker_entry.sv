// One tracker entry: the request's fields and the flags of its progress
//
// An entry runs the steps of its opcode as a set of flags: snoop, collect, read memory,
// send data, wait for CompAck, send a response, take write data, write memory. Each step
// clears its own flag in the same edge that sets the next one, so the entry is done in the
// first cycle in which no flag is set, and the tracker then retires it.
module hn_tracker_entry
  import hn_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Allocation in P2
  input  logic        allocate,
  input  request_class_t allocate_class,
  input  logic [1:0]  allocate_requester,
  input  logic [11:0] allocate_txnid,
  input  logic [39:6] allocate_address,
  input  logic [6:0]  allocate_attributes,
  input  logic        linked_last,
  input  logic [5:0]  predecessor_last,
  input  logic        linked_behind,

  // Retirement, own and of the predecessor
  input  logic        retire,
  input  logic        release_quota,
  input  logic [TRACKER_DEPTH-1:0] retire_pick,

  // Snoop
  input  logic        snoop_sent,
  input  logic [3:0]  snoop_expect,
  input  logic [3:0]  expect_last,
  input  logic        snoop_partial,
  input  logic [3:0]  snoop_response,
  input  logic [3:0]  snoop_pass_dirty,
  input  logic [3:0]  failed_answer,
  input  logic [3:0]  failed_dirty,
  input  logic        forward_beat,
  input  logic [3:0]  forward_beat_id,
  input  logic [3:0]  forward_source,
  input  logic        return_beat,
  input  logic [16:0] snoop_now,
  input  logic        timeout_expired,
  input  logic        timeout_off,

  // Memory read
  input  logic        memory_up,
  input  logic        read_issued,
  input  logic        read_beat,
  input  logic [3:0]  read_beat_id,
  input  logic        read_error,

  // Requester data and responses
  input  logic        data_sent,
  input  logic        data_finished,
  input  logic        response_sent,
  input  logic        comp_ack,
  input  logic        write_beat,
  input  logic [3:0]  write_beat_id,
  input  logic        write_dirty,

  // Memory write
  input  logic        write_pushed,
  input  logic        bresp,
  input  logic        bresp_error,

  // State seen by the tracker
  output logic        valid,
  output logic        done,
  output logic        compare_enable,
  output logic        counts,
  output logic        wants_release,
  output logic [39:6] address,
  output logic [1:0]  requester,
  output logic [11:0] txnid,
  output request_class_t kind,
  output logic [6:0]  attributes,
  output logic        wants_snoop,
  output logic [1:0]  snoop_opcode,
  output logic [3:0]  response_wait,
  output logic        collecting,
  output logic [3:0]  takes_failed,
  output logic        snoop_open,
  output logic [3:0]  forward_from,
  output logic [3:0]  forward_have,
  output logic        return_open,
  output logic [3:0]  return_have,
  output logic [16:0] snoop_time,
  output logic        forward_slot,
  output logic        stream_ok,
  output logic        timed_out_now,
  output logic        wants_read,
  output logic        read_outstanding,
  output logic [3:0]  out_valid,
  output logic        data_ready,
  output logic [1:0]  data_beat,
  output logic        data_zero,
  output logic [2:0]  data_state,
  output logic [1:0]  data_error,
  output logic        response_pending,
  output logic [3:0]  response_opcode,
  output logic [2:0]  response_state,
  output logic [1:0]  response_error,
  output logic        expects_ack,
  output logic        expects_data,
  output logic [3:0]  in_valid,
  output logic        wants_write,
  output logic        write_slot,
  output logic        write_full,
  output logic        write_partial
);

  // Fields written at allocation
  logic static_clock;
  logic attribute_clock;

  hn_clock_gate u_static_gate (
    .clk     (clk),
    .enable  (allocate),
    .scan_en (scan_en),
    .gclk    (static_clock)
  );

  always_ff @(posedge static_clock or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      requester <= '0;
      txnid <= '0;
      kind <= '0;
    end else begin
      address <= allocate_address;
      requester <= allocate_requester;
      txnid <= allocate_txnid;
      kind <= allocate_class;
    end
  end

  // Only a CleanUnique keeps its attributes here, because it does not write context macro A
  hn_clock_gate u_attribute_gate (
    .clk     (clk),
    .enable  (allocate && allocate_class.clean_unique),
    .scan_en (scan_en),
    .gclk    (attribute_clock)
  );

  always_ff @(posedge attribute_clock or negedge rst_n) begin
    if (!rst_n) begin
      attributes <= '0;
    end else begin
      attributes <= allocate_attributes;
    end
  end

  // Time of the snoop, read by the timeout scan
  logic snoop_clock;

  hn_clock_gate u_snoop_gate (
    .clk     (clk),
    .enable  (snoop_sent),
    .scan_en (scan_en),
    .gclk    (snoop_clock)
  );

  always_ff @(posedge snoop_clock or negedge rst_n) begin
    if (!rst_n) begin
      snoop_time <= '0;
    end else begin
      snoop_time <= snoop_now;
    end
  end

  // Request class. Only the allocation itself looks at the new class, so that the P2
  // decision stays out of everything the entry drives.
  logic       read_no_snoop;
  logic       read_shared;
  logic       read_unique;
  logic       clean_unique;
  logic       evict;
  logic       write_no_snoop;
  logic       write_unique;
  logic       write_back;
  logic       coherent;
  logic       allocate_coherent;

  assign read_no_snoop = kind.read_no_snoop;
  assign read_shared = kind.read_shared;
  assign read_unique = kind.read_unique;
  assign clean_unique = kind.clean_unique;
  assign evict = kind.evict;
  assign write_no_snoop = kind.write_no_snoop;
  assign write_unique = kind.write_unique;
  assign write_back = kind.write_back;
  assign coherent = read_shared || read_unique || clean_unique || write_unique;

  assign allocate_coherent = allocate_class.read_shared || allocate_class.read_unique
                          || allocate_class.clean_unique || allocate_class.write_unique;

  // Progress flags
  logic        waiting;
  logic [5:0]  predecessor;
  logic        tail;
  logic        snoop_request;
  logic        partial;
  logic        dirty;
  logic [3:0]  forward_valid;
  logic [3:0]  returned;
  logic        return_due;
  logic        return_line;
  logic [3:0]  left_out;
  logic [3:0]  failed_wait;
  logic [3:0]  failed_passed;
  logic [3:0]  lapsed;
  logic        timed_out;
  logic        read_request;
  logic        memory_error;
  logic        sending;
  logic [2:0]  sent;
  logic        send_zero;
  logic        finished;
  logic [3:0]  beat_error;
  logic        release_wanted;
  logic [2:0]  send_state;
  logic [1:0]  send_error;
  logic        ack_wait;
  logic        data_wait;
  logic        write_back_dirty;
  logic        write_need;
  logic        write_queued;
  logic        full;
  logic        response_due;

  logic start;
  logic fresh;
  logic held;

  // The allocation of the last edge, and whether P2 found it linked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= allocate;
    end
  end

  assign held = fresh && linked_last;
  logic complete;
  logic fire;
  logic busy;
  logic busy_rest;
  logic [3:0] in_valid_next;
  logic data_complete;

  assign start = valid && waiting && retire_pick[predecessor];
  // A failed requester's first beat in the cycle of the decision may already stream out, so
  // it puts the decision off and the line counts as forwarded
  assign complete = collecting && (response_wait == '0) && (!dirty || (forward_valid == 4'hF))
                 && (!return_due || (returned == 4'hF))
                 && !(partial && !dirty && forward_beat) && !(return_beat && !return_due);
  assign fire = collecting && !timed_out && timeout_expired && !complete;
  assign in_valid_next = in_valid | (write_beat_id & {4{write_beat}});
  assign data_complete = data_wait && (in_valid_next == 4'hF);

  // A failed requester gets no copy. Its request is refused where it would ask to snoop,
  // by the mark of the cycle before, because the snoop pick reads the mark of this cycle and
  // may already hold the entry.
  logic barred;
  logic refuse;

  assign barred = !write_unique && !snoop_expect[requester];
  assign refuse = snoop_request && !fresh && !write_unique && !expect_last[requester];

  // A dirty line of a failed requester that comes after the decision is collected again
  // and written to memory, as after a timeout
  logic late;

  assign late = partial && !dirty && !(collecting && !complete) && (|failed_dirty || forward_beat);

  logic read_after_snoop;

  assign read_after_snoop = !timed_out && (read_shared || read_unique) && !dirty && !partial && !return_due;

  assign busy_rest = waiting || snoop_request || collecting || read_request || read_outstanding
                  || (sending && !finished) || ack_wait || response_due || data_wait
                  || write_need || write_queued;
  assign busy = busy_rest || (failed_wait != '0);

  // A read's own requester may answer its snoop with the line it was just forwarded and has
  // written since. That line is passed back, never counted as a forwarded one.
  logic       read_entry;
  logic [3:0] own_mask;
  logic       other_dirty;
  logic       own_dirty;

  assign read_entry = read_shared || read_unique;
  assign own_mask = read_entry ? (4'b0001 << requester) : 4'b0000;
  assign other_dirty = |(snoop_pass_dirty & ~own_mask);
  assign own_dirty = |(snoop_pass_dirty & own_mask);

  // A failed requester's answer is awaited without a flag until it comes or the snoop times out.
  // An index whose wait ended unanswered takes nothing more from that requester, because a late
  // answer could not be told from one to the index's next snoop.
  logic window_close;

  assign window_close = timeout_expired || (timeout_off && !busy_rest);

  // Next values of the progress flags
  // The retirement pick reads done from its own flop, because valid and the flags drive most
  // of the entry and their fanout trees made the pick too slow.
  logic        next_valid;
  logic        next_counts;
  logic        next_release_wanted;
  logic        next_tail;
  logic        next_waiting;
  logic [5:0]  next_predecessor;
  logic        next_snoop_request;
  logic        next_collecting;
  logic [3:0]  next_response_wait;
  logic        next_partial;
  logic        next_dirty;
  logic [3:0]  next_forward_valid;
  logic [3:0]  next_returned;
  logic        next_return_due;
  logic        next_return_line;
  logic [3:0]  next_left_out;
  logic [3:0]  next_failed_wait;
  logic [3:0]  next_failed_passed;
  logic [3:0]  next_lapsed;
  logic        next_timed_out;
  logic        next_read_request;
  logic        next_read_outstanding;
  logic        next_memory_error;
  logic [3:0]  next_out_valid;
  logic        next_sending;
  logic [2:0]  next_sent;
  logic        next_finished;
  logic        next_send_zero;
  logic [2:0]  next_send_state;
  logic [1:0]  next_send_error;
  logic [3:0]  next_beat_error;
  logic        next_ack_wait;
  logic        next_response_due;
  logic [3:0]  next_response_opcode;
  logic [2:0]  next_response_state;
  logic [1:0]  next_response_error;
  logic        next_data_wait;
  logic [3:0]  next_in_valid;
  logic        next_write_back_dirty;
  logic        next_write_need;
  logic        next_write_queued;
  logic        next_full;
  logic        next_done;

  always_comb begin
    next_valid = valid;
    next_counts = counts;
    next_release_wanted = release_wanted;
    next_tail = tail;
    next_waiting = waiting;
    next_predecessor = predecessor;
    next_snoop_request = snoop_request;
    next_collecting = collecting;
    next_response_wait = response_wait;
    next_partial = partial;
    next_dirty = dirty;
    next_forward_valid = forward_valid;
    next_returned = returned;
    next_return_due = return_due;
    next_return_line = return_line;
    next_left_out = left_out;
    next_failed_wait = failed_wait;
    next_failed_passed = failed_passed;
    next_lapsed = lapsed;
    next_timed_out = timed_out;
    next_read_request = read_request;
    next_read_outstanding = read_outstanding;
    next_memory_error = memory_error;
    next_out_valid = out_valid;
    next_sending = sending;
    next_sent = sent;
    next_finished = finished;
    next_send_zero = send_zero;
    next_send_state = send_state;
    next_send_error = send_error;
    next_beat_error = beat_error;
    next_ack_wait = ack_wait;
    next_response_due = response_due;
    next_response_opcode = response_opcode;
    next_response_state = response_state;
    next_response_error = response_error;
    next_data_wait = data_wait;
    next_in_valid = in_valid;
    next_write_back_dirty = write_back_dirty;
    next_write_need = write_need;
    next_write_queued = write_queued;
    next_full = full;

    // Flags other than those of the allocation below are cleared here rather than at
    // allocation, so that the P2 write enable reaches only those few. The busy flags are
    // clear already.
    if (retire) begin
      next_valid = 1'b0;
      next_counts = 1'b0;
      next_tail = 1'b0;
      next_release_wanted = 1'b0;
      next_response_wait = '0;
      next_partial = 1'b0;
      next_dirty = 1'b0;
      next_forward_valid = '0;
      next_returned = '0;
      next_return_due = 1'b0;
      next_return_line = 1'b0;
      next_left_out = '0;
      next_failed_wait = '0;
      next_failed_passed = '0;
      next_timed_out = 1'b0;
      next_memory_error = 1'b0;
      next_out_valid = '0;
      next_sending = 1'b0;
      next_sent = '0;
      next_finished = 1'b0;
      next_send_zero = 1'b0;
      next_send_state = STATE_I;
      next_send_error = ERR_OK;
      next_beat_error = '0;
      next_response_state = STATE_I;
      next_response_error = ERR_OK;
      next_in_valid = '0;
      next_write_back_dirty = 1'b0;
    end else if (valid) begin
      // An entry allocated as if it started at once learns in P3 whether P2 linked it behind
      // a live entry, and then waits. That entry was busy in P2, and a retirement is chosen
      // a cycle after the entry is done, so it cannot retire in P3.
      if (held) begin
        next_waiting = 1'b1;
        next_predecessor = predecessor_last;
        next_snoop_request = 1'b0;
        next_read_request = 1'b0;
        next_response_due = 1'b0;
      end

      if (linked_behind) begin
        next_tail = 1'b0;
      end

      if (release_quota) begin
        next_counts = 1'b0;
      end

      // Start behind a retired predecessor
      if (start) begin
        next_waiting = 1'b0;
        if (coherent) begin
          next_snoop_request = 1'b1;
        end
        if (read_no_snoop) begin
          next_read_request = 1'b1;
        end
        if (evict || write_no_snoop || write_back) begin
          next_response_due = 1'b1;
        end
      end

      // Snoop issue and collection
      if (snoop_sent) begin
        next_snoop_request = 1'b0;
        next_collecting = 1'b1;
        next_response_wait = snoop_expect;
        next_partial = snoop_partial;
        next_left_out = ~snoop_expect;
        next_failed_wait = ~snoop_expect & ~lapsed;
        next_failed_passed = '0;
      end

      // Answers of failed requesters. A beat counts as an announced line, so that the rest of
      // that line is still taken once the wait is over.
      if (failed_answer != '0) begin
        next_failed_wait = next_failed_wait & ~failed_answer;
      end

      next_failed_passed = failed_passed | failed_dirty | ({4{forward_beat}} & left_out & forward_source);

      if (window_close) begin
        next_lapsed = lapsed | (failed_wait & ~failed_answer);
        next_failed_wait = '0;
      end

      if (collecting) begin
        next_response_wait = response_wait & ~snoop_response;
      end

      if (other_dirty || (failed_dirty != '0) || forward_beat) begin
        next_dirty = 1'b1;
      end

      if (own_dirty || return_beat) begin
        next_return_due = 1'b1;
      end

      if (return_beat) begin
        next_returned = returned | forward_beat_id;
      end

      if (forward_beat) begin
        next_forward_valid = forward_valid | forward_beat_id;
        if (read_shared || read_unique) begin
          next_out_valid = out_valid | forward_beat_id;
          if (!sending && !timed_out) begin
            next_sending = 1'b1;
            next_send_state = read_shared ? STATE_SC : STATE_UD;
            next_ack_wait = 1'b1;
          end
        end
      end

      if (complete) begin
        next_collecting = 1'b0;
        next_return_line = return_due;
        if (timed_out) begin
          if (dirty || return_due) begin
            next_write_need = 1'b1;
            next_full = 1'b1;
          end
        end else if (read_shared || read_unique) begin
          // A forwarded line set the CompAck wait at its first beat, and the CompAck may have come.
          // A line passed back goes to memory in place of the forwarded one.
          if (dirty) begin
            next_write_need = read_shared || return_due;
            next_full = 1'b1;
          end else if (partial || return_due) begin
            next_write_need = return_due;
            next_full = return_due;
            next_ack_wait = 1'b1;
            next_sending = 1'b1;
            next_send_zero = 1'b1;
            next_send_state = STATE_I;
            next_send_error = ERR_NDERR;
          end else begin
            next_ack_wait = 1'b1;
            next_read_request = 1'b1;
          end
        end else if (clean_unique) begin
          next_ack_wait = 1'b1;
          next_response_due = 1'b1;
          next_response_opcode = RSP_COMP;
          next_response_state = STATE_UC;
          if (dirty) begin
            next_write_need = 1'b1;
            next_full = 1'b1;
          end
        end else if (partial && !dirty) begin
          next_response_due = 1'b1;
          next_response_opcode = RSP_COMP;
          next_response_error = ERR_NDERR;
        end else begin
          next_response_due = 1'b1;
          next_response_opcode = RSP_DBID_RESP;
          if (dirty) begin
            next_full = 1'b1;
          end
        end
      end

      if (late) begin
        next_collecting = 1'b1;
        next_timed_out = 1'b1;
      end

      // Snoop timeout: complete the requester now, keep collecting. A refused request ends
      // the same way without a snoop.
      if (refuse) begin
        next_snoop_request = 1'b0;
      end

      if (fire || refuse) begin
        next_timed_out = 1'b1;
        if (read_shared || read_unique) begin
          if (!sending) begin
            next_ack_wait = 1'b1;
          end else if (!ack_wait) begin
            next_release_wanted = 1'b1;
          end
          next_sending = 1'b1;
          next_send_zero = 1'b1;
          next_send_state = STATE_I;
          next_send_error = ERR_NDERR;
        end else begin
          next_ack_wait = clean_unique;
          next_response_due = 1'b1;
          next_response_opcode = RSP_COMP;
          next_response_state = STATE_I;
          next_response_error = ERR_NDERR;
        end
      end

      // Memory read
      if (read_issued) begin
        next_read_request = 1'b0;
        next_read_outstanding = 1'b1;
        next_sending = 1'b1;
        next_send_state = read_no_snoop ? STATE_I : (read_shared ? STATE_SC : STATE_UC);
      end

      if (read_beat) begin
        next_out_valid = out_valid | read_beat_id;
        next_beat_error = (beat_error & ~read_beat_id) | (read_beat_id & {4{read_error}});
        if (read_beat_id[3]) begin
          next_read_outstanding = 1'b0;
        end
      end

      if (read_outstanding && !memory_up) begin
        next_read_outstanding = 1'b0;
        next_memory_error = 1'b1;
      end

      // Data to the requester
      if (data_sent) begin
        next_sent = sent + 3'd1;
      end

      if (data_finished) begin
        next_finished = 1'b1;
      end

      if (comp_ack) begin
        next_ack_wait = 1'b0;
        if (timed_out || fire) begin
          next_release_wanted = 1'b1;
        end
      end

      // Responses
      if (response_sent) begin
        next_response_due = 1'b0;
        if ((response_opcode == RSP_DBID_RESP) || (response_opcode == RSP_COMP_DBID_RESP)) begin
          next_data_wait = 1'b1;
        end
        if (timed_out && write_unique) begin
          next_release_wanted = 1'b1;
        end
      end

      // Write data from the requester
      if (write_beat) begin
        next_in_valid = in_valid | write_beat_id;
        if (write_dirty) begin
          next_write_back_dirty = 1'b1;
        end
      end

      if (data_complete) begin
        next_data_wait = 1'b0;
        next_write_need = !write_back || write_back_dirty || write_dirty;
      end

      // Memory write
      if (write_pushed) begin
        next_write_need = 1'b0;
        next_write_queued = 1'b1;
      end

      if (bresp) begin
        next_write_queued = 1'b0;
        if ((write_no_snoop || write_unique) && !timed_out) begin
          next_response_due = 1'b1;
          next_response_opcode = RSP_COMP;
          next_response_state = STATE_I;
          next_response_error = bresp_error ? ERR_NDERR : ERR_OK;
        end
      end
    end

    // The flags that start, held and snoop_sent write are taken as if none came, because each
    // of them leaves the entry busy and they arrive late: start and held through waiting, and
    // snoop_sent only to an entry that still asks to snoop.
    next_done = next_valid && !((waiting || held) || (snoop_request && !held) || (collecting && !complete) || late
                                || (!read_issued && (read_request || (complete && read_after_snoop)))
                                || next_read_outstanding || (next_sending && !next_finished) || next_ack_wait
                                || (bresp && (write_no_snoop || write_unique) && !timed_out)
                                || (!response_sent && (response_due || (complete && !timed_out && !(read_shared || read_unique))
                                                       || (fire && !(read_shared || read_unique))))
                                || next_data_wait || next_write_need || next_write_queued
                                || (next_failed_wait != '0));

    // An allocation takes a free entry or the one that retires at this edge, so it comes last
    // and wins over the clears of the retirement
    if (allocate) begin
      next_valid = 1'b1;
      next_counts = 1'b1;
      next_tail = 1'b1;
      next_waiting = 1'b0;
      next_snoop_request = allocate_coherent;
      next_read_request = allocate_class.read_no_snoop;
      next_response_due = allocate_class.evict || allocate_class.write_no_snoop || allocate_class.write_back;
      next_response_opcode = allocate_class.write_back ? RSP_COMP_DBID_RESP : (allocate_class.write_no_snoop ? RSP_DBID_RESP : RSP_COMP);
      next_full = (allocate_class.write_no_snoop || allocate_class.write_unique || allocate_class.write_back) && !allocate_class.partial;
      // Every class sets a busy flag, so the allocation clears done without the flags
      next_done = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      done <= 1'b0;
      counts <= 1'b0;
      release_wanted <= 1'b0;
      tail <= 1'b0;
      waiting <= 1'b0;
      predecessor <= '0;
      snoop_request <= 1'b0;
      collecting <= 1'b0;
      response_wait <= '0;
      partial <= 1'b0;
      dirty <= 1'b0;
      forward_valid <= '0;
      returned <= '0;
      return_due <= 1'b0;
      return_line <= 1'b0;
      left_out <= '0;
      failed_wait <= '0;
      failed_passed <= '0;
      lapsed <= '0;
      timed_out <= 1'b0;
      read_request <= 1'b0;
      read_outstanding <= 1'b0;
      memory_error <= 1'b0;
      out_valid <= '0;
      sending <= 1'b0;
      sent <= '0;
      finished <= 1'b0;
      send_zero <= 1'b0;
      send_state <= STATE_I;
      send_error <= ERR_OK;
      beat_error <= '0;
      ack_wait <= 1'b0;
      response_due <= 1'b0;
      response_opcode <= '0;
      response_state <= STATE_I;
      response_error <= ERR_OK;
      data_wait <= 1'b0;
      in_valid <= '0;
      write_back_dirty <= 1'b0;
      write_need <= 1'b0;
      write_queued <= 1'b0;
      full <= 1'b0;
    end else begin
      valid <= next_valid;
      done <= next_done;
      counts <= next_counts;
      release_wanted <= next_release_wanted;
      tail <= next_tail;
      waiting <= next_waiting;
      predecessor <= next_predecessor;
      snoop_request <= next_snoop_request;
      collecting <= next_collecting;
      response_wait <= next_response_wait;
      partial <= next_partial;
      dirty <= next_dirty;
      forward_valid <= next_forward_valid;
      returned <= next_returned;
      return_due <= next_return_due;
      return_line <= next_return_line;
      left_out <= next_left_out;
      failed_wait <= next_failed_wait;
      failed_passed <= next_failed_passed;
      lapsed <= next_lapsed;
      timed_out <= next_timed_out;
      read_request <= next_read_request;
      read_outstanding <= next_read_outstanding;
      memory_error <= next_memory_error;
      out_valid <= next_out_valid;
      sending <= next_sending;
      sent <= next_sent;
      finished <= next_finished;
      send_zero <= next_send_zero;
      send_state <= next_send_state;
      send_error <= next_send_error;
      beat_error <= next_beat_error;
      ack_wait <= next_ack_wait;
      response_due <= next_response_due;
      response_opcode <= next_response_opcode;
      response_state <= next_response_state;
      response_error <= next_response_error;
      data_wait <= next_data_wait;
      in_valid <= next_in_valid;
      write_back_dirty <= next_write_back_dirty;
      write_need <= next_write_need;
      write_queued <= next_write_queued;
      full <= next_full;
    end
  end

  // Outputs
  logic zero_now;

  assign compare_enable = valid && tail && busy;
  // The progress flags are clear whenever the entry is not valid, so the outputs below need
  // not test valid. A new entry stays out of the snoop, read and response choices in P3,
  // where it learns whether it waits, and the snoop unit sends its snoop from its own copy
  // of the request.
  assign wants_release = counts && (release_wanted || ((failed_wait != '0) && !busy_rest)) && !done;
  assign wants_snoop = snoop_request && !fresh && !barred;
  assign takes_failed = failed_wait;
  assign snoop_open = collecting || (failed_wait != '0);
  assign forward_from = ({4{collecting}} & (~left_out | failed_passed)) | failed_wait;
  assign forward_have = forward_valid;
  assign return_open = collecting && read_entry;
  assign return_have = returned;
  assign snoop_opcode = read_shared ? SNP_SHARED : SNP_UNIQUE;
  assign forward_slot = (read_shared || read_unique) ? SLOT_OUTBOUND : SLOT_INBOUND;
  assign timed_out_now = valid && fire;
  assign wants_read = read_request && !fresh;

  // A forwarded beat goes out as it is written, whether or not the snoop responses are in,
  // because only the owner of a UD line forwards and the granted state is known. The flag is
  // registered from the next values of the flags it reads, because the read scheduler's
  // stream path has no time for the entry's own logic.
  logic       stream_next;
  logic       collecting_next;

  assign collecting_next = snoop_sent || (collecting && !complete);
  assign stream_next = (read_shared || read_unique) && collecting_next && !timed_out && !fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_ok <= 1'b0;
    end else begin
      stream_ok <= valid && !retire && stream_next;

      // Checks of the registered flags, of the P3 link and of what next_done relies on
      assert (stream_ok == ((read_shared || read_unique) && collecting && !timed_out));
      assert (!held || !retire_pick[predecessor_last]);
      assert (done == (valid && !busy));
      assert (valid || (!counts && !release_wanted));
      assert (!snoop_sent || (snoop_request && !held));
    end
  end

  // The read scheduler reports a beat in the cycle after it sent it, from a register, and the
  // count is read with that beat added
  logic [2:0] sent_now;

  assign sent_now = sent + 3'(data_sent);
  assign data_beat = sent_now[1:0];
  assign zero_now = send_zero || (memory_error && !out_valid[data_beat]);
  assign data_ready = sending && !sent_now[2] && (zero_now || out_valid[data_beat]);
  assign data_zero = zero_now;
  assign data_state = memory_error ? STATE_I : (sending ? send_state : (read_shared ? STATE_SC : STATE_UD));
  assign data_error = zero_now ? ERR_NDERR : (beat_error[data_beat] ? ERR_DERR : send_error);

  assign response_pending = response_due && !fresh;
  assign expects_ack = valid && ack_wait;
  assign expects_data = valid && data_wait;
  assign wants_write = valid && write_need;
  assign write_slot = return_line ? SLOT_INBOUND : forward_slot;
  assign write_full = full;
  assign write_partial = kind.partial;

endmodule
