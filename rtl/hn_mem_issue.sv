// Memory issue: AR and AW commands, write order, W streams and AXI responses
//
// Reads go out in any order. Writes enter an order ring when their data is complete and are
// issued from it in that order, and a BRESP completes its entry and marks its ring slot. When
// the memory side resets, the issue pointer goes back to the oldest unmarked slot, so every
// write without a BRESP is issued again in its old order.
module hn_mem_issue
  import hn_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               memory_up,

  // Tracker state
  input  logic [TRACKER_DEPTH-1:0]           wants_read,
  input  logic [TRACKER_DEPTH-1:0][3:0]      out_valid,
  input  logic [TRACKER_DEPTH-1:0]           wants_write,
  input  logic [TRACKER_DEPTH-1:0]           write_slot,
  input  logic [TRACKER_DEPTH-1:0]           write_full,
  input  logic [TRACKER_DEPTH-1:0]           write_partial,
  input  request_class_t [TRACKER_DEPTH-1:0] entry_kind,
  input  logic [TRACKER_DEPTH-1:0][6:0]      entry_attributes,

  // Tracker events
  output logic [TRACKER_DEPTH-1:0]           read_issued,
  output logic [TRACKER_DEPTH-1:0]           write_pushed,
  output logic                               bresp_valid,
  output logic [5:0]                         bresp_index,
  output logic                               bresp_error,

  // Context macros, and the snoop unit's address read for a CleanUnique
  output logic                               context_read_request,
  output logic [5:0]                         context_read_index,
  input  logic                               context_read_grant,
  input  logic                               context_valid,
  input  logic [40:0]                        context_data,
  output logic                               address_request,
  output logic [5:0]                         address_index,
  input  logic [39:6]                        address_value,
  output logic                               mask_read_request,
  output logic [5:0]                         mask_read_index,
  input  logic                               mask_read_grant,
  input  logic                               mask_valid,
  input  logic [63:0]                        mask_data,

  // Bridge commands and responses
  output logic                               rd_cmd_valid,
  input  logic                               rd_cmd_ready,
  output logic [5:0]                         rd_cmd_id,
  output logic [39:6]                        rd_cmd_addr,
  output logic [3:0]                         rd_cmd_cache,
  output logic [2:0]                         rd_cmd_prot,
  output logic                               wr_cmd_valid,
  input  logic                               wr_cmd_ready,
  output logic [5:0]                         wr_cmd_id,
  output logic [39:6]                        wr_cmd_addr,
  output logic [3:0]                         wr_cmd_cache,
  output logic [2:0]                         wr_cmd_prot,
  input  logic                               b_valid,
  output logic                               b_ready,
  input  logic [5:0]                         b_id,
  input  logic [1:0]                         b_resp,
  input  logic                               rd_beat_valid,
  output logic                               rd_beat_ready,
  input  logic [5:0]                         rd_beat_id,
  input  logic [1:0]                         rd_beat_resp,

  // Read data to the buffer write port
  output logic                               memory_valid,
  output logic [5:0]                         memory_index,
  output logic [1:0]                         memory_dataid,
  output logic                               memory_error,
  input  logic                               memory_take,
  input  logic                               staged_memory,
  input  logic [5:0]                         staged_index,
  input  logic [3:0]                         staged_beat,

  // W stream for the read scheduler
  output logic                               stream_valid,
  output logic [5:0]                         stream_index,
  output logic                               stream_slot,
  output logic [1:0]                         stream_beat,
  output logic [15:0]                        stream_strobe,
  input  logic                               stream_take
);

  localparam int DEPTH = TRACKER_DEPTH;

  // Macro A turns between the read and the write side
  logic read_wants_context;
  logic write_wants_context;
  logic write_turn;
  logic read_granted;
  logic write_granted;
  logic [1:0] owner_stage;
  logic [1:0] owner_valid;

  assign context_read_request = read_wants_context || write_wants_context;
  assign write_granted = context_read_grant && write_wants_context && (write_turn || !read_wants_context);
  assign read_granted = context_read_grant && !write_granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turn <= 1'b0;
      owner_stage <= '0;
      owner_valid <= '0;
    end else begin
      if (context_read_grant) begin
        write_turn <= !write_granted;
      end
      owner_stage <= {owner_stage[0], write_granted};
      owner_valid <= {owner_valid[0], context_read_grant};
    end
  end

  // Read issue
  logic             read_busy;
  logic             read_asked;
  logic [5:0]       read_index;
  logic             read_found;
  logic [DEPTH-1:0] read_first;
  logic [5:0]       read_pick;
  logic             read_start;
  logic             read_have;
  logic [40:0]      read_context;

  assign read_found = |wants_read;
  assign read_first = DEPTH'(lowest_bit(64'(wants_read)));
  assign read_pick = one_hot_index(64'(read_first));
  assign read_start = !read_busy && read_found && memory_up;
  assign read_issued = read_first & {DEPTH{read_start}};
  assign read_wants_context = read_busy && !read_asked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_asked <= 1'b0;
      read_index <= '0;
      read_have <= 1'b0;
      read_context <= '0;
      rd_cmd_valid <= 1'b0;
      rd_cmd_id <= '0;
      rd_cmd_addr <= '0;
      rd_cmd_cache <= '0;
      rd_cmd_prot <= '0;
    end else if (!memory_up) begin
      read_busy <= 1'b0;
      read_asked <= 1'b0;
      read_have <= 1'b0;
      rd_cmd_valid <= 1'b0;
    end else begin
      if (read_start) begin
        read_busy <= 1'b1;
        read_asked <= 1'b0;
        read_have <= 1'b0;
        read_index <= read_pick;
      end

      if (read_granted) begin
        read_asked <= 1'b1;
      end

      if (context_valid && owner_valid[1] && !owner_stage[1]) begin
        read_have <= 1'b1;
        read_context <= context_data;
      end

      if (rd_cmd_valid && rd_cmd_ready) begin
        rd_cmd_valid <= 1'b0;
      end

      if (read_busy && read_have && (!rd_cmd_valid || rd_cmd_ready)) begin
        read_busy <= 1'b0;
        read_have <= 1'b0;
        rd_cmd_valid <= 1'b1;
        rd_cmd_id <= read_index;
        rd_cmd_addr <= read_context[40:7];
        rd_cmd_cache <= read_context[3:0];
        rd_cmd_prot <= read_context[6:4];
      end
    end
  end

  // Write order ring
  localparam int RING_WIDTH = $clog2(DEPTH);

  logic [5:0]            ring [DEPTH];
  logic [DEPTH-1:0]      ring_done;
  logic [RING_WIDTH-1:0] slot_of [DEPTH];
  logic                  ring_full;
  logic [RING_WIDTH-1:0] ring_tail;
  logic [RING_WIDTH-1:0] ring_issue;
  logic [RING_WIDTH-1:0] ring_retire;
  logic [6:0]            ring_unissued;
  logic [6:0]            ring_issued;
  logic                  push_found;
  logic [DEPTH-1:0]      push_first;
  logic                  push;
  logic                  pushed;
  logic [DEPTH-1:0]      pushed_entry;
  logic [5:0]            pushed_index;

  // The pick among the entries is registered one-hot before it goes into the ring, because
  // the entries' flags arrive late. The ring counts the registered push as taken.
  assign push_found = |wants_write;
  assign push_first = DEPTH'(lowest_bit(64'(wants_write)));
  assign ring_full = (ring_unissued + ring_issued + 7'(pushed)) == 7'(DEPTH);
  assign push = push_found && !ring_full;
  assign write_pushed = push_first & {DEPTH{push}};
  assign pushed_index = one_hot_index(64'(pushed_entry));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= 1'b0;
      pushed_entry <= '0;
    end else begin
      pushed <= push;
      pushed_entry <= write_pushed;
    end
  end

  function automatic logic [RING_WIDTH-1:0] ring_next(input logic [RING_WIDTH-1:0] position);
    return (position == RING_WIDTH'(DEPTH - 1)) ? '0 : position + 1'b1;
  endfunction

  // Write preparation: address and attributes from macro A, mask from macro B. A CleanUnique
  // has its attributes in its entry and borrows the snoop unit's address read for one cycle.
  logic       prepare_busy;
  logic       prepare_fresh;
  logic       prepare_asking;
  logic [5:0] prepare_index;
  logic       prepare_need_context;
  logic       prepare_have_address;
  logic [39:6] prepare_address;
  logic       prepare_need_mask;
  logic       prepare_asked_context;
  logic       prepare_asked_mask;
  logic       prepare_have_context;
  logic       prepare_have_mask;
  logic [6:0] prepare_attributes;
  logic       prepare_ready;
  logic       skip;
  logic       take_slot;
  logic [5:0] issue_entry;
  logic       load;
  logic       stream_busy;
  logic [2:0] stream_count;
  logic       stream_taken;
  logic [2:0] stream_position;
  logic [63:0] stream_mask;
  logic        stream_full;
  logic        retire_now;

  assign issue_entry = ring[ring_issue];
  assign skip = !prepare_busy && (ring_unissued != '0) && ring_done[ring_issue];
  assign take_slot = !prepare_busy && (ring_unissued != '0) && !ring_done[ring_issue] && memory_up;
  // The entry's fields are read in the cycle after the slot is taken, from the registered index,
  // because the ring read and the entry select in one cycle were too long. Nothing is asked for
  // in that cycle.
  assign prepare_asking = prepare_busy && !prepare_fresh;
  assign write_wants_context = prepare_asking && prepare_need_context && !prepare_asked_context;
  assign mask_read_request = prepare_asking && prepare_need_mask && !prepare_asked_mask;
  assign mask_read_index = prepare_index;
  assign context_read_index = write_wants_context && (write_turn || !read_wants_context) ? prepare_index : read_index;
  assign prepare_ready = prepare_asking && (prepare_need_context ? prepare_have_context : prepare_have_address)
                      && (!prepare_need_mask || prepare_have_mask);
  assign load = prepare_ready && !stream_valid && (!wr_cmd_valid || wr_cmd_ready);
  // A CleanUnique asks for its address in the first cycle after its fields are read, which is
  // known a cycle ahead, so the request to the snoop unit is a register. The index of the
  // request follows prepare_index a cycle later, which is in time for the request, so the
  // address mux has a select flop of its own beside it.
  logic       address_asked;
  logic [5:0] address_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_entry <= '0;
    end else begin
      address_entry <= prepare_index;
    end
  end

  assign address_request = address_asked;
  assign address_index = address_entry;

  assign retire_now = (ring_issued != '0) && ring_done[ring_retire];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        ring[s] <= '0;
        slot_of[s] <= '0;
      end
      ring_done <= '0;
      ring_tail <= '0;
      ring_issue <= '0;
      ring_retire <= '0;
      ring_unissued <= '0;
      ring_issued <= '0;
    end else begin
      if (pushed) begin
        ring[ring_tail] <= pushed_index;
        ring_done[ring_tail] <= 1'b0;
        ring_tail <= ring_next(ring_tail);
      end

      for (int e = 0; e < DEPTH; e++) begin
        if (pushed_entry[e]) begin
          slot_of[e] <= ring_tail;
        end
      end

      if (bresp_valid) begin
        ring_done[slot_of[b_id]] <= 1'b1;
      end

      if (retire_now) begin
        ring_retire <= ring_next(ring_retire);
      end

      if (!memory_up) begin
        ring_issue <= retire_now ? ring_next(ring_retire) : ring_retire;
        ring_unissued <= ring_unissued + ring_issued + 7'(pushed) - 7'(retire_now);
        ring_issued <= '0;
      end else begin
        if (skip || load) begin
          ring_issue <= ring_next(ring_issue);
        end
        ring_unissued <= ring_unissued + 7'(pushed) - 7'(skip || load);
        ring_issued <= ring_issued + 7'(skip || load) - 7'(retire_now);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_busy <= 1'b0;
      prepare_fresh <= 1'b0;
      address_asked <= 1'b0;
      prepare_index <= '0;
      prepare_need_context <= 1'b0;
      prepare_need_mask <= 1'b0;
      prepare_asked_context <= 1'b0;
      prepare_asked_mask <= 1'b0;
      prepare_have_context <= 1'b0;
      prepare_have_mask <= 1'b0;
      prepare_attributes <= '0;
      prepare_have_address <= 1'b0;
      prepare_address <= '0;
    end else if (!memory_up) begin
      prepare_busy <= 1'b0;
      prepare_fresh <= 1'b0;
      address_asked <= 1'b0;
    end else begin
      address_asked <= prepare_fresh && entry_kind[prepare_index].clean_unique;

      if (take_slot) begin
        prepare_busy <= 1'b1;
        prepare_fresh <= 1'b1;
        prepare_index <= issue_entry;
        prepare_asked_context <= 1'b0;
        prepare_asked_mask <= 1'b0;
        prepare_have_context <= 1'b0;
        prepare_have_mask <= 1'b0;
        prepare_have_address <= 1'b0;
      end

      if (prepare_fresh) begin
        prepare_fresh <= 1'b0;
        prepare_need_context <= !entry_kind[prepare_index].clean_unique;
        prepare_need_mask <= write_partial[prepare_index] && !write_full[prepare_index];
        prepare_attributes <= entry_attributes[prepare_index];
      end

      if (address_request) begin
        prepare_have_address <= 1'b1;
        prepare_address <= address_value;
      end

      if (write_granted) begin
        prepare_asked_context <= 1'b1;
      end

      if (mask_read_grant) begin
        prepare_asked_mask <= 1'b1;
      end

      if (context_valid && owner_valid[1] && owner_stage[1]) begin
        prepare_have_context <= 1'b1;
        prepare_attributes <= context_data[6:0];
        prepare_address <= context_data[40:7];
      end

      if (mask_valid) begin
        prepare_have_mask <= 1'b1;
      end

      if (load) begin
        prepare_busy <= 1'b0;
      end
    end
  end

  // AW command and W stream. The read scheduler's take comes late in the cycle, so it is only
  // registered, and the beat count adds it in the next cycle.
  assign stream_position = stream_count + 3'(stream_taken);
  assign stream_valid = stream_busy && (stream_position != 3'd4);
  assign stream_beat = stream_position[1:0];
  assign stream_strobe = stream_full ? 16'hFFFF : stream_mask[16*stream_beat +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_cmd_valid <= 1'b0;
      wr_cmd_id <= '0;
      wr_cmd_addr <= '0;
      wr_cmd_cache <= '0;
      wr_cmd_prot <= '0;
      stream_busy <= 1'b0;
      stream_count <= '0;
      stream_taken <= 1'b0;
      stream_index <= '0;
      stream_slot <= 1'b0;
      stream_mask <= '0;
      stream_full <= 1'b0;
    end else if (!memory_up) begin
      wr_cmd_valid <= 1'b0;
      stream_busy <= 1'b0;
      stream_taken <= 1'b0;
    end else begin
      if (wr_cmd_valid && wr_cmd_ready) begin
        wr_cmd_valid <= 1'b0;
      end

      if (load) begin
        wr_cmd_valid <= 1'b1;
        wr_cmd_id <= prepare_index;
        wr_cmd_addr <= prepare_address;
        wr_cmd_cache <= prepare_attributes[3:0];
        wr_cmd_prot <= prepare_attributes[6:4];
        stream_busy <= 1'b1;
        stream_count <= '0;
        stream_taken <= 1'b0;
        stream_index <= prepare_index;
        stream_slot <= write_slot[prepare_index];
        stream_mask <= mask_data;
        stream_full <= write_full[prepare_index] || !prepare_need_mask;
      end else begin
        stream_taken <= stream_take;
        stream_count <= stream_position;
        if (stream_position == 3'd4) begin
          stream_busy <= 1'b0;
        end
      end
    end
  end

  // Read data and write responses. The beat in the buffer's write stage has not reached its
  // entry's out_valid yet, so it counts as arrived here. The buffer drops beats of entries
  // that have no read outstanding.
  logic [3:0] arrived;

  assign arrived = out_valid[rd_beat_id]
                 | ((staged_memory && (staged_index == rd_beat_id)) ? staged_beat : 4'b0000);
  assign memory_valid = rd_beat_valid;
  assign memory_index = rd_beat_id;
  assign memory_dataid = !arrived[0] ? 2'd0 : (!arrived[1] ? 2'd1 : (!arrived[2] ? 2'd2 : 2'd3));
  assign memory_error = (rd_beat_resp != 2'b00);
  assign rd_beat_ready = memory_take;

  assign b_ready = 1'b1;
  assign bresp_valid = b_valid && (b_id < 6'(DEPTH));
  assign bresp_index = b_id;
  assign bresp_error = (b_resp != 2'b00);

endmodule
