// Data buffer: two banks of three 256x48 macros, one beat in and one beat out a cycle
//
// A beat goes to bank dataid[0], row {entry, slot, dataid[1]}. Each cycle one beat is chosen
// from the queue heads of the sources (forwarded data, memory read data and the ports, taking
// turns) into a write stage, and in the next cycle the stage is checked against its entry,
// written and reported to the tracker. When the stage and the registered read command fall
// on one bank the read goes first and the write waits in that bank's two-slot queue, which
// drains whenever the bank is not read. A read whose row sits in the queue takes those bytes
// from the queue.
module hn_databuf
  import hn_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                memory_up,

  // Forwarded beats
  input  logic                                forward_valid,
  input  logic [5:0]                          forward_index,
  input  logic [1:0]                          forward_dataid,
  input  logic [1:0]                          forward_source,
  input  logic [127:0]                        forward_data,
  input  logic [15:0]                         forward_parity,
  output logic                                forward_take,

  // Memory read beats
  input  logic                                memory_valid,
  input  logic [5:0]                          memory_index,
  input  logic [1:0]                          memory_dataid,
  input  logic [127:0]                        memory_data,
  input  logic [15:0]                         memory_parity,
  input  logic                                memory_error,
  output logic                                memory_take,

  // Requester write beats
  input  logic [3:0]                          port_valid,
  input  logic [3:0][WDAT_FLIT_WIDTH-1:0]     port_flit,
  output logic [3:0]                          port_pop,
  input  logic                                port_hold,

  // Entry state that a staged beat is checked against
  input  logic [TRACKER_DEPTH-1:0][3:0]       forward_from,
  input  logic [TRACKER_DEPTH-1:0][3:0]       forward_have,
  input  logic [TRACKER_DEPTH-1:0]            return_open,
  input  logic [TRACKER_DEPTH-1:0][3:0]       return_have,
  input  logic [TRACKER_DEPTH-1:0]            read_outstanding,
  input  logic [TRACKER_DEPTH-1:0]            expects_data,
  input  logic [TRACKER_DEPTH-1:0][1:0]       entry_requester,
  input  logic [TRACKER_DEPTH-1:0][3:0]       in_valid,
  input  logic [TRACKER_DEPTH-1:0]            forward_slot,
  input  logic [TRACKER_DEPTH-1:0]            partial_line,

  // Partial lines also write their byte enables into context macro B
  output logic                                mask_write_valid,
  output logic [5:0]                          mask_write_index,
  output logic [1:0]                          mask_write_dataid,
  output logic [15:0]                         mask_write_enable,

  // Beat written this cycle, one strobe an entry for each source
  output logic [TRACKER_DEPTH-1:0]            written_forward,
  output logic [TRACKER_DEPTH-1:0]            written_return,
  output logic [TRACKER_DEPTH-1:0]            written_memory,
  output logic [TRACKER_DEPTH-1:0]            written_port,
  output logic [5:0]                          written_index,
  output logic [1:0]                          written_dataid,
  output logic [3:0]                          written_beat,
  output logic [3:0]                          written_source,
  output logic                                written_error,
  output logic                                written_dirty,
  output logic                                staged_memory,
  output logic                                written_illegal,

  // Read command and read-out
  input  logic                                read_valid,
  input  logic [5:0]                          read_index,
  input  logic                                read_slot,
  input  logic [1:0]                          read_dataid,
  output logic [143:0]                        out_data
);

  localparam int DEPTH = TRACKER_DEPTH;

  // Registered read command. The bank is also kept one-hot with the valid, for the bank
  // read that the choice waits on. It is not the same function as the bank flop, so synthesis
  // keeps it apart from the wide bypass select.
  logic       command_valid;
  logic       command_bank;
  logic [1:0] command_to;
  logic [7:0] command_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_bank <= 1'b0;
      command_to <= '0;
      command_row <= '0;
    end else begin
      command_valid <= read_valid;
      command_to <= {read_valid && read_dataid[0], read_valid && !read_dataid[0]};
      if (read_valid) begin
        command_bank <= read_dataid[0];
        command_row <= {read_index, read_slot, read_dataid[1]};
      end
    end
  end

  // The row again for the queue compares, which the bank room waits on, so that the long
  // wires of the macro address do not load it. It loads in every cycle, which keeps it apart
  // from command_row in synthesis, and its compares count only with a command.
  logic [7:0] hit_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_row <= '0;
    end else begin
      hit_row <= {read_index, read_slot, read_dataid[1]};
    end
  end

  // Bank queues
  logic [1:0]             bank_read;
  logic [1:0]             bank_room;
  logic [1:0]             drain;
  logic [1:0][1:0]        queue_valid;
  logic [1:0]             queue_older;
  logic [1:0][1:0][7:0]   queue_row;
  logic [1:0][1:0][143:0] queue_data;
  logic [1:0][1:0][15:0]  queue_enable;
  logic [1:0][1:0]        queue_whole;
  logic                   whole_hit;
  logic [1:0][1:0]        bank_hit;
  logic [1:0]             bank_whole;
  logic [1:0]             bank_newer;

  // A read whose row sits in the queue with every byte takes it from there and leaves the
  // bank free, so the queue can drain in the same cycle. The hits are worked out in both banks
  // and picked by the command bank last, which keeps that flop off the row compares.
  for (genvar b = 0; b < 2; b++) begin : g_hit
    for (genvar s = 0; s < 2; s++) begin : g_slot
      assign bank_hit[b][s] = queue_valid[b][s] && (queue_row[b][s] == hit_row);
    end

    assign bank_whole[b] = (bank_hit[b] != 2'b00) && ((bank_hit[b] & ~queue_whole[b]) == 2'b00);
    assign bank_newer[b] = bank_hit[b][!queue_older[b]] ? !queue_older[b] : queue_older[b];
  end

  assign whole_hit = command_valid && (command_bank ? bank_whole[1] : bank_whole[0]);

  // Write stage
  logic                   stage_valid;
  logic [1:0]             stage_port;
  logic [3:0]             stage_source;
  logic [5:0]             stage_index;
  logic [1:0]             stage_dataid;
  logic [3:0]             stage_beat;
  logic [3:0]             port_beat_staged;
  logic [5:0]             stage_pick;
  logic                   stage_poison;
  logic [143:0]           memory_word;
  logic [15:0]            stage_enable;
  logic                   stage_error;
  logic                   stage_dirty;

  // A new beat is chosen only for a bank whose queue will have a free slot in the next
  // cycle, counting the beat in the stage now, so the stage never has to wait. The staged beat
  // counts before its entry check, which keeps the check out of the choice. A queue drains in
  // this cycle unless its bank is read, and the bank read comes from registers and the row
  // compares alone. Forwarded lines often bring one beat number after another to one bank, and
  // then every beat passes through the queue while the read takes it from there.
  for (genvar b = 0; b < 2; b++) begin : g_room
    logic staged;
    logic read_now;

    assign staged = stage_valid && (stage_dataid[0] == 1'(b));
    assign read_now = command_to[b] && !bank_whole[b];

    always_comb begin
      case (queue_valid[b])
        2'b00: bank_room[b] = 1'b1;
        2'b11: bank_room[b] = !read_now && !staged;
        default: bank_room[b] = !read_now || !staged;
      endcase
    end
  end

  // Choice among the sources: the ports round robin, then forward, memory and port data
  // taking turns when more than one has a beat ready, each take one-hot. A memory beat waits
  // for room in both banks, because its beat number comes late from the entry's data-valid
  // bits. The round robin keeps the ports after the last winner as a mask, and the turn of
  // the sources is one-hot, so the choice is a few gates after the room.
  logic [3:0] port_upper;
  logic [2:0] turn;
  logic [3:0] port_bank;
  logic [3:0] port_ready;
  logic [3:0] port_first;
  logic [3:0] port_grant;
  logic       port_found;
  logic       forward_ok;
  logic       memory_ok;
  logic       take_port;
  logic [1:0] port_winner;

  localparam int TURN_FORWARD = 0;
  localparam int TURN_MEMORY = 1;
  localparam int TURN_PORT = 2;

  for (genvar p = 0; p < 4; p++) begin : g_port_ready
    assign port_bank[p] = port_flit[p][WDAT_DATAID_LSB];
    assign port_ready[p] = port_valid[p] && !port_hold && bank_room[port_bank[p]];
    assign port_first[p] = port_ready[p] && port_upper[p];
  end

  assign port_grant = (port_first != '0) ? 4'(lowest_bit(64'(port_first))) : 4'(lowest_bit(64'(port_ready)));
  assign port_found = |port_ready;
  assign port_winner = {port_grant[3] || port_grant[2], port_grant[3] || port_grant[1]};

  assign forward_ok = forward_valid && bank_room[forward_dataid[0]];
  assign memory_ok = memory_valid && (&bank_room);

  // Order after a forwarded beat: memory, port, forward. After memory: port, forward, memory.
  // After a port beat: forward, memory, port.
  assign forward_take = forward_ok && (turn[TURN_PORT] || (turn[TURN_MEMORY] && !port_found)
                                       || (turn[TURN_FORWARD] && !memory_ok && !port_found));
  assign memory_take = memory_ok && (turn[TURN_FORWARD] || (turn[TURN_PORT] && !forward_ok)
                                     || (turn[TURN_MEMORY] && !port_found && !forward_ok));
  assign take_port = port_found && (turn[TURN_MEMORY] || (turn[TURN_FORWARD] && !memory_ok)
                                    || (turn[TURN_PORT] && !forward_ok && !memory_ok));
  assign port_pop = port_grant & {4{take_port}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 3'(1 << TURN_PORT);
    end else if (forward_take) begin
      turn <= 3'(1 << TURN_FORWARD);
    end else if (memory_take) begin
      turn <= 3'(1 << TURN_MEMORY);
    end else if (take_port) begin
      turn <= 3'(1 << TURN_PORT);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_upper <= '0;
    end else if (take_port) begin
      port_upper <= 4'(any_below(64'(port_grant)));
    end
  end

  // Fields of every source head, ahead of the choice
  logic [DEPTH-1:0]      forward_entry;
  logic [DEPTH-1:0]      memory_entry;
  logic [3:0][DEPTH-1:0] port_entry;
  logic [3:0]            port_error;
  logic [3:0]            port_dirty;

  for (genvar e = 0; e < DEPTH; e++) begin : g_head_entry
    assign forward_entry[e] = (forward_index == 6'(e));
    assign memory_entry[e] = (memory_index == 6'(e));
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign port_entry[p][e] = (port_flit[p][WDAT_TXNID_LSB +: 12] == 12'(e));
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port_fields
    assign port_error[p] = (port_flit[p][WDAT_ERR_LSB +: 2] != ERR_OK);
    assign port_dirty[p] = (port_flit[p][WDAT_OPCODE_LSB +: 3] == WDAT_COPY_BACK)
                        && (port_flit[p][WDAT_RESP_LSB +: 3] == WDAT_RESP_UD);
  end

  // Stage load. Only the fields that the entry check and the bank need are loaded here, as an
  // AND-OR of the sources by their one-hot takes. The 144 data bits of a forwarded or port
  // beat are taken in the next cycle from the queue that it left, which shows the payload of
  // its last head for one more cycle, so the takes never reach the data bits. Memory data sit
  // in a register that only its own clock gate loads.
  logic                   stage_load;
  logic                   stage_clock;
  logic                   memory_clock;
  logic [1:0]             load_port;
  logic [5:0]             load_index;
  logic [DEPTH-1:0]       load_port_entry;
  logic [1:0]             load_dataid;
  logic [3:0]             load_beat;
  logic [3:0]             load_port_beat;
  logic [15:0]            load_enable;
  logic                   load_dirty;

  assign stage_load = forward_take || memory_take || take_port;

  always_comb begin
    load_port = port_winner & {2{take_port}};
    load_index = ({6{forward_take}} & forward_index) | ({6{memory_take}} & memory_index);
    load_port_entry = '0;
    load_dataid = ({2{forward_take}} & forward_dataid) | ({2{memory_take}} & memory_dataid);
    load_beat = ({4{forward_take}} & (4'b0001 << forward_dataid)) | ({4{memory_take}} & (4'b0001 << memory_dataid));
    load_port_beat = '0;
    load_enable = {16{forward_take || memory_take}};
    load_dirty = 1'b0;
    for (int p = 0; p < 4; p++) begin
      load_index = load_index | ({6{port_pop[p]}} & port_flit[p][WDAT_TXNID_LSB +: 6]);
      load_port_entry = load_port_entry | ({DEPTH{port_pop[p]}} & port_entry[p]);
      load_dataid = load_dataid | ({2{port_pop[p]}} & port_flit[p][WDAT_DATAID_LSB +: 2]);
      load_port_beat = load_port_beat | ({4{port_pop[p]}} & (4'b0001 << port_flit[p][WDAT_DATAID_LSB +: 2]));
      load_enable = load_enable | ({16{port_pop[p]}} & port_flit[p][WDAT_BE_LSB +: 16]);
      load_dirty = load_dirty | (port_pop[p] && port_dirty[p]);
    end
    load_beat = load_beat | load_port_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_pick <= '0;
    end else begin
      stage_valid <= stage_load;
      stage_pick <= {port_pop, memory_take, forward_take};
    end
  end

  hn_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  // The entries' repeat check reads port_beat_staged, the port beat again and zero for other
  // sources. It is not the same function as the beat, so synthesis keeps it apart from the
  // beat's wide fanout to the tracker.
  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage_port <= '0;
      stage_source <= '0;
      stage_index <= '0;
      stage_dataid <= '0;
      stage_beat <= '0;
      port_beat_staged <= '0;
      stage_enable <= '0;
      stage_dirty <= 1'b0;
    end else begin
      stage_port <= load_port;
      stage_source <= 4'b0001 << forward_source;
      stage_index <= load_index;
      stage_dataid <= load_dataid;
      stage_beat <= load_beat;
      port_beat_staged <= load_port_beat;
      stage_enable <= load_enable;
      stage_dirty <= load_dirty;
    end
  end

  // The error flags of every head are registered as they are and picked in the stage by the
  // registered takes, because the takes come too late to gate them in the choice cycle
  logic [3:0] head_port_error;
  logic       head_memory_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_port_error <= '0;
      head_memory_error <= 1'b0;
    end else begin
      head_port_error <= port_error;
      head_memory_error <= memory_error;
    end
  end

  assign stage_poison = |(stage_pick[5:2] & head_port_error);
  assign stage_error = (stage_pick[1] && head_memory_error) || stage_poison;

  hn_clock_gate u_memory_gate (
    .clk     (clk),
    .enable  (memory_take),
    .scan_en (scan_en),
    .gclk    (memory_clock)
  );

  always_ff @(posedge memory_clock or negedge rst_n) begin
    if (!rst_n) begin
      memory_word <= '0;
    end else begin
      memory_word <= {memory_parity, memory_data};
    end
  end

  // Data of the staged beat. The picks are kept again for each 48-bit channel of the banks,
  // because each copy selects the data of its own channel only. Synthesis would merge the
  // copies, so they are marked keep. Poisoned requester beats get inverted parity, so that the
  // read-out reports them.
  logic [2:0][5:0] channel_pick;
  logic [143:0]    forward_word;
  logic [143:0]    stage_data;

  assign forward_word = {forward_parity, forward_data};

  for (genvar k = 0; k < 3; k++) begin : g_channel
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_pick[k] <= '0;
      end else begin
        channel_pick[k] <= {port_pop, memory_take, forward_take};
      end
    end

    always_comb begin
      stage_data[48*k +: 48] = ({48{channel_pick[k][0]}} & forward_word[48*k +: 48])
                             | ({48{channel_pick[k][1]}} & memory_word[48*k +: 48]);
      for (int p = 0; p < 4; p++) begin
        stage_data[48*k +: 48] = stage_data[48*k +: 48] | ({48{channel_pick[k][2 + p]}} & port_flit[p][48*k +: 48]);
      end
    end
  end

  // The staged entry again, one vector for each source and cleared when no beat is staged, so
  // that an entry's strobe needs neither the stage valid nor the source. A read's own requester
  // that forwards passes its line back; that is told apart in the choice cycle, because the
  // sender's compare would otherwise lie on the stream path.
  logic [DEPTH-1:0] forward_staged;
  logic [DEPTH-1:0] return_staged;
  logic [DEPTH-1:0] memory_staged;
  logic [DEPTH-1:0] port_staged;
  logic [DEPTH-1:0] from_requester;

  for (genvar e = 0; e < DEPTH; e++) begin : g_from_requester
    assign from_requester[e] = (forward_slot[e] == SLOT_OUTBOUND) && (entry_requester[e] == forward_source);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_staged <= '0;
      return_staged <= '0;
      memory_staged <= '0;
      port_staged <= '0;
    end else begin
      forward_staged <= forward_entry & ~from_requester & {DEPTH{forward_take}};
      return_staged <= forward_entry & from_requester & {DEPTH{forward_take}};
      memory_staged <= memory_entry & {DEPTH{memory_take}};
      port_staged <= load_port_entry;
    end
  end

  // Check of the staged beat against its entry. A beat that no entry expects is dropped, and so
  // is a memory beat once the memory side is down, because its read is then completed as cut off.
  // A read's own requester that forwards answers its own snoop, so its beats go to the inbound
  // slot as a line passed back. A forwarded beat that its entry already holds is dropped.
  logic stage_forward;
  logic stage_memory;
  logic stage_port_beat;
  logic stage_slot;
  logic stage_partial;
  logic write_valid;
  logic [DEPTH-1:0] stage_outbound;

  assign stage_forward = stage_pick[0];
  assign stage_memory = stage_pick[1] && memory_up;
  assign stage_port_beat = |stage_pick[5:2];

  for (genvar e = 0; e < DEPTH; e++) begin : g_check
    assign written_forward[e] = forward_staged[e] && ((forward_from[e] & stage_source) != '0)
                             && ((forward_have[e] & stage_beat) == '0);
    assign written_return[e] = return_staged[e] && return_open[e] && ((return_have[e] & stage_beat) == '0);
    assign stage_outbound[e] = forward_staged[e] && forward_slot[e];
    assign written_memory[e] = memory_staged[e] && read_outstanding[e] && memory_up;
    assign written_port[e] = port_staged[e] && expects_data[e]
                          && (entry_requester[e] == stage_port) && ((in_valid[e] & port_beat_staged) == '0);
  end

  assign stage_slot = stage_forward ? |stage_outbound : stage_memory;
  assign stage_partial = |(port_staged & partial_line);

  assign write_valid = |{written_forward, written_return, written_memory, written_port};
  assign written_index = stage_index;
  assign written_dataid = stage_dataid;
  assign written_beat = stage_beat;
  assign written_source = stage_source;
  assign written_error = stage_error;
  assign written_dirty = stage_dirty;
  assign staged_memory = stage_memory;
  assign written_illegal = stage_valid && !write_valid && !stage_pick[1];

  logic         write_bank;
  logic [7:0]   write_row;
  logic [143:0] write_data;
  logic [15:0]  write_enable;
  logic         write_whole;

  assign write_bank = stage_dataid[0];
  assign write_row = {stage_index, stage_slot, stage_dataid[1]};
  assign write_data = {stage_data[143:128] ^ {16{stage_poison}}, stage_data[127:0]};
  assign write_enable = stage_enable;
  assign write_whole = &stage_enable;

  // Byte mask of partial lines
  assign mask_write_valid = stage_port_beat && (|written_port) && stage_partial;
  assign mask_write_index = stage_index;
  assign mask_write_dataid = stage_dataid;
  assign mask_write_enable = stage_enable;

  // Macro access of each bank
  logic [1:0]             macro_enable;
  logic [1:0]             macro_write;
  logic [1:0][7:0]        macro_row;
  logic [1:0][143:0]      macro_data;
  logic [1:0][143:0]      macro_mask;
  logic [1:0][143:0]      macro_out;

  // The macro takes its data, mask and write row from the queue whenever the queue holds a
  // beat, because a write then can only be a drain. That select and the slot to drain are kept
  // again in registers of their own, so the wide data and mask selects neither wait for the
  // read command nor load the flops that the choice reads.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       new_write;
    logic       queued;
    logic       held;
    logic       held_slot;
    logic [1:0] valid_next;
    logic       older_next;
    logic       direct;
    logic       enqueue;
    logic       drain_slot;
    logic       free_slot;
    logic [1:0] slot_load;
    logic       other_remains;

    assign bank_read[b] = command_to[b] && !bank_whole[b];
    assign new_write = write_valid && (write_bank == 1'(b));
    assign queued = |queue_valid[b];
    assign drain[b] = !bank_read[b] && queued;
    assign direct = !bank_read[b] && !queued && new_write;
    assign enqueue = new_write && !direct;
    assign drain_slot = (&queue_valid[b]) ? queue_older[b] : queue_valid[b][1];
    assign free_slot = !queue_valid[b][0] ? 1'b0 : (!queue_valid[b][1] ? 1'b1 : drain_slot);
    assign other_remains = queue_valid[b][!free_slot] && !(drain[b] && (drain_slot == !free_slot));
    assign slot_load[0] = enqueue && (free_slot == 1'b0);
    assign slot_load[1] = enqueue && (free_slot == 1'b1);

    assign macro_enable[b] = bank_read[b] || queued || new_write;
    assign macro_write[b] = !bank_read[b] && (queued || new_write);
    assign macro_row[b] = bank_read[b] ? command_row : (held ? queue_row[b][held_slot] : write_row);
    assign macro_data[b] = held ? queue_data[b][held_slot] : write_data;
    assign macro_mask[b] = beat_mask(held ? queue_enable[b][held_slot] : write_enable);

    for (genvar s = 0; s < 2; s++) begin : g_next
      assign valid_next[s] = slot_load[s] || (queue_valid[b][s] && !(drain[b] && (drain_slot == 1'(s))));
    end

    assign older_next = enqueue ? (other_remains ? !free_slot : free_slot) : queue_older[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_valid[b] <= '0;
        queue_older[b] <= 1'b0;
        held <= 1'b0;
        held_slot <= 1'b0;
      end else begin
        queue_valid[b] <= valid_next;
        queue_older[b] <= older_next;
        held <= |valid_next;
        held_slot <= (&valid_next) ? older_next : valid_next[1];
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic slot_clock;

      hn_clock_gate u_gate (
        .clk     (clk),
        .enable  (slot_load[s]),
        .scan_en (scan_en),
        .gclk    (slot_clock)
      );

      logic [7:0]   row;
      logic [143:0] data;
      logic [15:0]  enable;
      logic         whole;

      always_ff @(posedge slot_clock or negedge rst_n) begin
        if (!rst_n) begin
          row <= '0;
          data <= '0;
          enable <= '0;
          whole <= 1'b0;
        end else begin
          row <= write_row;
          data <= write_data;
          enable <= write_enable;
          whole <= write_whole;
        end
      end

      assign queue_row[b][s] = row;
      assign queue_data[b][s] = data;
      assign queue_enable[b][s] = enable;
      assign queue_whole[b][s] = whole;
    end
  end

  // Macros, slice k holding bits 48k to 48k+47
  hn_sram_256x48 u_bank0_slice0 (
    .clk    (clk),
    .enable (macro_enable[0]),
    .write  (macro_write[0]),
    .addr   (macro_row[0]),
    .wdata  (macro_data[0][47:0]),
    .wmask  (macro_mask[0][47:0]),
    .rdata  (macro_out[0][47:0])
  );

  hn_sram_256x48 u_bank0_slice1 (
    .clk    (clk),
    .enable (macro_enable[0]),
    .write  (macro_write[0]),
    .addr   (macro_row[0]),
    .wdata  (macro_data[0][95:48]),
    .wmask  (macro_mask[0][95:48]),
    .rdata  (macro_out[0][95:48])
  );

  hn_sram_256x48 u_bank0_slice2 (
    .clk    (clk),
    .enable (macro_enable[0]),
    .write  (macro_write[0]),
    .addr   (macro_row[0]),
    .wdata  (macro_data[0][143:96]),
    .wmask  (macro_mask[0][143:96]),
    .rdata  (macro_out[0][143:96])
  );

  hn_sram_256x48 u_bank1_slice0 (
    .clk    (clk),
    .enable (macro_enable[1]),
    .write  (macro_write[1]),
    .addr   (macro_row[1]),
    .wdata  (macro_data[1][47:0]),
    .wmask  (macro_mask[1][47:0]),
    .rdata  (macro_out[1][47:0])
  );

  hn_sram_256x48 u_bank1_slice1 (
    .clk    (clk),
    .enable (macro_enable[1]),
    .write  (macro_write[1]),
    .addr   (macro_row[1]),
    .wdata  (macro_data[1][95:48]),
    .wmask  (macro_mask[1][95:48]),
    .rdata  (macro_out[1][95:48])
  );

  hn_sram_256x48 u_bank1_slice2 (
    .clk    (clk),
    .enable (macro_enable[1]),
    .write  (macro_write[1]),
    .addr   (macro_row[1]),
    .wdata  (macro_data[1][143:96]),
    .wmask  (macro_mask[1][143:96]),
    .rdata  (macro_out[1][143:96])
  );

  // Queue hits of the read, taken at the read edge. A partial hit is kept as one-hot slot
  // selects, the older slot first and the newer one written over it, so that the merge in
  // the next cycle is an AND-OR of registered selects.
  logic                 read_stage_valid;
  logic                 read_stage_bank;
  logic                 read_stage_whole;
  logic [1:0][1:0]      read_first;
  logic [1:0][1:0]      read_second;
  logic [1:0][1:0]      first_next;
  logic [1:0][1:0]      second_next;
  logic [143:0]         whole_data;
  logic                 whole_clock;

  for (genvar b = 0; b < 2; b++) begin : g_partial
    for (genvar s = 0; s < 2; s++) begin : g_slot
      assign first_next[b][s] = command_to[b] && !bank_whole[b] && bank_hit[b][s] && (queue_older[b] == 1'(s));
      assign second_next[b][s] = command_to[b] && !bank_whole[b] && bank_hit[b][s] && (queue_older[b] != 1'(s));
    end
  end

  hn_clock_gate u_whole_gate (
    .clk     (clk),
    .enable  (whole_hit),
    .scan_en (scan_en),
    .gclk    (whole_clock)
  );

  always_ff @(posedge whole_clock or negedge rst_n) begin
    if (!rst_n) begin
      whole_data <= '0;
    end else begin
      whole_data <= command_bank ? queue_data[1][bank_newer[1]] : queue_data[0][bank_newer[0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_stage_bank <= 1'b0;
      read_stage_whole <= 1'b0;
      read_first <= '0;
      read_second <= '0;
    end else begin
      read_stage_valid <= command_valid;
      read_first <= first_next;
      read_second <= second_next;
      if (command_valid) begin
        read_stage_bank <= command_bank;
        read_stage_whole <= whole_hit;
      end
    end
  end

  // Capture beside the macros, and the queued bytes of a partial hit. Those queue slots
  // cannot drain before this edge, because their bank was busy with the read.
  logic [1:0][143:0] capture;
  logic [143:0]      bypass_data;
  logic [143:0]      merged_data;
  logic [15:0]       merged_enable;

  for (genvar b = 0; b < 2; b++) begin : g_capture
    logic capture_clock;

    hn_clock_gate u_gate (
      .clk     (clk),
      .enable  (read_stage_valid && (read_stage_bank == 1'(b)) && !read_stage_whole),
      .scan_en (scan_en),
      .gclk    (capture_clock)
    );

    logic [143:0] captured;

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= macro_out[b];
      end
    end

    assign capture[b] = captured;
  end

  logic [143:0] first_data;
  logic [143:0] second_data;
  logic [15:0]  second_enable;
  logic         partial_hit;

  always_comb begin
    first_data = '0;
    second_data = '0;
    second_enable = '0;
    merged_enable = '0;
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 2; s++) begin
        first_data = first_data | ({144{read_first[b][s]}} & queue_data[b][s]);
        second_data = second_data | ({144{read_second[b][s]}} & queue_data[b][s]);
        second_enable = second_enable | ({16{read_second[b][s]}} & queue_enable[b][s]);
        merged_enable = merged_enable | ({16{read_first[b][s] || read_second[b][s]}} & queue_enable[b][s]);
      end
    end
    merged_data = (second_data & beat_mask(second_enable)) | (first_data & ~beat_mask(second_enable));
  end

  assign partial_hit = (read_first != '0) || (read_second != '0);

  logic bypass_clock;

  hn_clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (partial_hit || (read_stage_valid && read_stage_whole)),
    .scan_en (scan_en),
    .gclk    (bypass_clock)
  );

  always_ff @(posedge bypass_clock or negedge rst_n) begin
    if (!rst_n) begin
      bypass_data <= '0;
    end else begin
      bypass_data <= read_stage_whole ? whole_data : merged_data;
    end
  end

  // Read-out. The bytes that come from the queue are registered one flag a byte, and the bank
  // of the capture is kept once for each 48-bit channel, so that no select of the read-out
  // reaches all 144 bits. Synthesis would merge the copies, so they are marked keep.
  logic [15:0]  byte_bypass;
  logic [2:0]   channel_bank;
  logic [143:0] bit_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_bypass <= '0;
    end else begin
      byte_bypass <= {16{partial_hit || (read_stage_valid && read_stage_whole)}} & (read_stage_whole ? 16'hFFFF : merged_enable);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_out
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_bank[k] <= 1'b0;
      end else begin
        channel_bank[k] <= read_stage_bank;
      end
    end

    assign out_data[48*k +: 48] = (bypass_data[48*k +: 48] & bit_bypass[48*k +: 48])
                                | ((channel_bank[k] ? capture[1][48*k +: 48] : capture[0][48*k +: 48]) & ~bit_bypass[48*k +: 48]);
  end

  assign bit_bypass = beat_mask(byte_bypass);

endmodule
