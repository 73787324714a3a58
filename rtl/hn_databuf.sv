// Data buffer: two banks of three 256x48 macros, one beat in and one beat out a cycle
//
// A beat goes to bank dataid[0], row {entry, slot, dataid[1]}. Each cycle one write beat is
// chosen, the forwarded data, the memory read data and the ports taking turns, and the
// read command registered by the scheduler is issued. When both fall on one bank the read
// goes first and the write waits in that bank's two-slot queue, which drains whenever the
// bank is not read. A read whose row sits in the queue takes those bytes from the queue.
module hn_databuf
  import hn_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Forwarded beats
  input  logic                            forward_valid,
  input  logic [5:0]                      forward_index,
  input  logic [1:0]                      forward_dataid,
  input  logic                            forward_slot,
  input  logic [127:0]                    forward_data,
  input  logic [15:0]                     forward_parity,
  output logic                            forward_take,

  // Memory read beats
  input  logic                            memory_valid,
  input  logic [5:0]                      memory_index,
  input  logic [1:0]                      memory_dataid,
  input  logic [127:0]                    memory_data,
  input  logic [15:0]                     memory_parity,
  input  logic                            memory_error,
  output logic                            memory_take,

  // Requester write beats
  input  logic [3:0]                      port_valid,
  input  logic [3:0]                      port_legal,
  input  logic [3:0][WDAT_FLIT_WIDTH-1:0] port_flit,
  output logic [3:0]                      port_pop,
  input  logic                            port_hold,

  // Partial lines also write their byte enables into context macro B
  input  logic [63:0]                     partial_line,
  output logic                            mask_write_valid,
  output logic [5:0]                      mask_write_index,
  output logic [1:0]                      mask_write_dataid,
  output logic [15:0]                     mask_write_enable,

  // What was written this cycle
  output logic                            written_valid,
  output logic [1:0]                      written_source,
  output logic [5:0]                      written_index,
  output logic [1:0]                      written_dataid,
  output logic                            written_error,
  output logic                            written_dirty,

  // Read command and read-out
  input  logic                            read_valid,
  input  logic [5:0]                      read_index,
  input  logic                            read_slot,
  input  logic [1:0]                      read_dataid,
  output logic [143:0]                    out_data
);

  localparam logic [1:0] SOURCE_FORWARD = 2'd0;
  localparam logic [1:0] SOURCE_MEMORY = 2'd1;
  localparam logic [1:0] SOURCE_PORT = 2'd2;

  // Registered read command
  logic       command_valid;
  logic       command_bank;
  logic [7:0] command_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_bank <= 1'b0;
      command_row <= '0;
    end else begin
      command_valid <= read_valid;
      if (read_valid) begin
        command_bank <= read_dataid[0];
        command_row <= {read_index, read_slot, read_dataid[1]};
      end
    end
  end

  // Bank queues
  logic [1:0]        bank_read;
  logic [1:0]        bank_accept;
  logic [1:0][1:0]   queue_valid;
  logic [1:0]        queue_older;
  logic [1:0][1:0][7:0]   queue_row;
  logic [1:0][1:0][143:0] queue_data;
  logic [1:0][1:0][15:0]  queue_enable;
  logic [1:0][1:0]        queue_whole;
  logic [1:0]             hit_now;
  logic                   whole_hit;
  logic                   newer_hit;

  // A read whose row sits in the queue with every byte takes it from there and leaves the
  // bank free, so the queue can drain in the same cycle
  for (genvar s = 0; s < 2; s++) begin : g_hit
    assign hit_now[s] = queue_valid[command_bank][s] && (queue_row[command_bank][s] == command_row);
  end

  assign whole_hit = command_valid && (hit_now != 2'b00) && ((hit_now & ~queue_whole[command_bank]) == 2'b00);
  assign newer_hit = hit_now[!queue_older[command_bank]] ? !queue_older[command_bank] : queue_older[command_bank];

  for (genvar b = 0; b < 2; b++) begin : g_accept
    assign bank_read[b] = command_valid && (command_bank == 1'(b)) && !whole_hit;
    assign bank_accept[b] = !(&queue_valid[b]) || !bank_read[b];
  end

  // Write choice
  logic [1:0]   port_last;
  logic [1:0]   port_winner;
  logic         port_found;
  logic [3:0]   port_ready;

  for (genvar p = 0; p < 4; p++) begin : g_port_ready
    assign port_ready[p] = port_valid[p] && port_legal[p] && !port_hold
                        && bank_accept[port_flit[p][WDAT_DATAID_LSB]];
  end

  always_comb begin
    port_found = 1'b0;
    port_winner = port_last;
    for (int k = 1; k <= 4; k++) begin
      if (!port_found && port_ready[2'(port_last + 2'(k))]) begin
        port_found = 1'b1;
        port_winner = 2'(port_last + 2'(k));
      end
    end
  end

  logic [WDAT_FLIT_WIDTH-1:0] port_head;
  logic [11:0]                port_txnid;
  logic                       take_port;

  assign port_head = port_flit[port_winner];
  assign port_txnid = port_head[WDAT_TXNID_LSB +: 12];
  // The three sources take turns when more than one has a beat ready
  logic       forward_ready;
  logic       memory_ready;
  logic [1:0] source_last;

  assign forward_ready = forward_valid && bank_accept[forward_dataid[0]];
  assign memory_ready = memory_valid && bank_accept[memory_dataid[0]];

  always_comb begin
    forward_take = 1'b0;
    memory_take = 1'b0;
    take_port = 1'b0;
    case (source_last)
      SOURCE_FORWARD: begin
        memory_take = memory_ready;
        take_port = !memory_ready && port_found;
        forward_take = !memory_ready && !port_found && forward_ready;
      end
      SOURCE_MEMORY: begin
        take_port = port_found;
        forward_take = !port_found && forward_ready;
        memory_take = !port_found && !forward_ready && memory_ready;
      end
      default: begin
        forward_take = forward_ready;
        memory_take = !forward_ready && memory_ready;
        take_port = !forward_ready && !memory_ready && port_found;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_last <= SOURCE_PORT;
    end else if (forward_take) begin
      source_last <= SOURCE_FORWARD;
    end else if (memory_take) begin
      source_last <= SOURCE_MEMORY;
    end else if (take_port) begin
      source_last <= SOURCE_PORT;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pop
    assign port_pop[p] = (take_port && (port_winner == 2'(p))) || (port_valid[p] && !port_legal[p]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_last <= 2'd3;
    end else if (take_port) begin
      port_last <= port_winner;
    end
  end

  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_row;
  logic [143:0] write_data;
  logic [15:0]  write_enable;
  logic         write_whole;

  always_comb begin
    write_valid = forward_take || memory_take || take_port;
    written_source = SOURCE_PORT;
    written_index = port_txnid[5:0];
    written_dataid = port_head[WDAT_DATAID_LSB +: 2];
    written_error = (port_head[WDAT_ERR_LSB +: 2] != ERR_OK);
    written_dirty = (port_head[WDAT_OPCODE_LSB +: 3] == WDAT_COPY_BACK) && (port_head[WDAT_RESP_LSB +: 3] == WDAT_RESP_UD);
    write_row = {port_txnid[5:0], SLOT_INBOUND, port_head[WDAT_DATAID_LSB + 1]};
    write_data = {written_error ? ~port_head[143:128] : port_head[143:128], port_head[127:0]};
    write_enable = port_head[WDAT_BE_LSB +: 16];
    if (forward_take) begin
      written_source = SOURCE_FORWARD;
      written_index = forward_index;
      written_dataid = forward_dataid;
      written_error = 1'b0;
      written_dirty = 1'b0;
      write_row = {forward_index, forward_slot, forward_dataid[1]};
      write_data = {forward_parity, forward_data};
      write_enable = '1;
    end else if (memory_take) begin
      written_source = SOURCE_MEMORY;
      written_index = memory_index;
      written_dataid = memory_dataid;
      written_error = memory_error;
      written_dirty = 1'b0;
      write_row = {memory_index, SLOT_OUTBOUND, memory_dataid[1]};
      write_data = {memory_parity, memory_data};
      write_enable = '1;
    end
    write_bank = written_dataid[0];
    write_whole = &write_enable;
  end

  assign written_valid = write_valid;

  // Byte mask of partial lines
  assign mask_write_valid = take_port && partial_line[port_txnid[5:0]];
  assign mask_write_index = port_txnid[5:0];
  assign mask_write_dataid = port_head[WDAT_DATAID_LSB +: 2];
  assign mask_write_enable = port_head[WDAT_BE_LSB +: 16];

  // Macro access of each bank
  logic [1:0]             macro_enable;
  logic [1:0]             macro_write;
  logic [1:0][7:0]        macro_row;
  logic [1:0][143:0]      macro_data;
  logic [1:0][143:0]      macro_mask;
  logic [1:0][143:0]      macro_out;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       new_write;
    logic       drain;
    logic       direct;
    logic       enqueue;
    logic       drain_slot;
    logic       free_slot;
    logic [1:0] slot_load;
    logic       other_remains;

    assign new_write = write_valid && (write_bank == 1'(b));
    assign drain = !bank_read[b] && (|queue_valid[b]);
    assign direct = !bank_read[b] && !(|queue_valid[b]) && new_write;
    assign enqueue = new_write && !direct;
    assign drain_slot = (&queue_valid[b]) ? queue_older[b] : queue_valid[b][1];
    assign free_slot = !queue_valid[b][0] ? 1'b0 : (!queue_valid[b][1] ? 1'b1 : drain_slot);
    assign other_remains = queue_valid[b][!free_slot] && !(drain && (drain_slot == !free_slot));
    assign slot_load[0] = enqueue && (free_slot == 1'b0);
    assign slot_load[1] = enqueue && (free_slot == 1'b1);

    assign macro_enable[b] = bank_read[b] || drain || direct;
    assign macro_write[b] = drain || direct;
    assign macro_row[b] = bank_read[b] ? command_row : (drain ? queue_row[b][drain_slot] : write_row);
    assign macro_data[b] = drain ? queue_data[b][drain_slot] : write_data;
    assign macro_mask[b] = beat_mask(drain ? queue_enable[b][drain_slot] : write_enable);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_valid[b] <= '0;
        queue_older[b] <= 1'b0;
      end else begin
        for (int s = 0; s < 2; s++) begin
          if (slot_load[s]) begin
            queue_valid[b][s] <= 1'b1;
          end else if (drain && (drain_slot == 1'(s))) begin
            queue_valid[b][s] <= 1'b0;
          end
        end
        if (enqueue) begin
          queue_older[b] <= other_remains ? !free_slot : free_slot;
        end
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

  // Queue hits of the read, taken at the read edge
  logic         read_stage_valid;
  logic         read_stage_bank;
  logic [1:0]   read_stage_hit;
  logic         read_stage_older;
  logic         read_stage_whole;
  logic [143:0] whole_data;
  logic         whole_clock;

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
      whole_data <= queue_data[command_bank][newer_hit];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_stage_bank <= 1'b0;
      read_stage_hit <= '0;
      read_stage_older <= 1'b0;
      read_stage_whole <= 1'b0;
    end else begin
      read_stage_valid <= command_valid;
      if (command_valid) begin
        read_stage_bank <= command_bank;
        read_stage_hit <= whole_hit ? 2'b00 : hit_now;
        read_stage_older <= queue_older[command_bank];
        read_stage_whole <= whole_hit;
      end
    end
  end

  // Capture beside the macros, and the queued bytes of a partial hit. Those queue slots
  // cannot drain before this edge, because their bank was busy with the read.
  logic [1:0][143:0] capture;
  logic [143:0]      bypass_data;
  logic [15:0]       bypass_enable;
  logic [143:0]      merged_data;
  logic [15:0]       merged_enable;
  logic              capture_bank;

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

  always_comb begin
    logic newer;
    logic older;
    newer = !read_stage_older;
    older = read_stage_older;
    merged_enable = '0;
    merged_data = '0;
    if (read_stage_hit[older]) begin
      merged_enable = queue_enable[read_stage_bank][older];
      merged_data = queue_data[read_stage_bank][older];
    end
    if (read_stage_hit[newer]) begin
      merged_enable = merged_enable | queue_enable[read_stage_bank][newer];
      merged_data = (queue_data[read_stage_bank][newer] & beat_mask(queue_enable[read_stage_bank][newer]))
                  | (merged_data & ~beat_mask(queue_enable[read_stage_bank][newer]));
    end
  end

  logic bypass_clock;

  hn_clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (read_stage_valid && ((read_stage_hit != 2'b00) || read_stage_whole)),
    .scan_en (scan_en),
    .gclk    (bypass_clock)
  );

  always_ff @(posedge bypass_clock or negedge rst_n) begin
    if (!rst_n) begin
      bypass_data <= '0;
      bypass_enable <= '0;
    end else begin
      bypass_data <= read_stage_whole ? whole_data : merged_data;
      bypass_enable <= read_stage_whole ? '1 : merged_enable;
    end
  end

  logic bypass_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_bank <= 1'b0;
      bypass_used <= 1'b0;
    end else begin
      capture_bank <= read_stage_bank;
      bypass_used <= read_stage_valid && ((read_stage_hit != 2'b00) || read_stage_whole);
    end
  end

  assign out_data = bypass_used ? ((bypass_data & beat_mask(bypass_enable)) | (capture[capture_bank] & ~beat_mask(bypass_enable)))
                                : capture[capture_bank];

endmodule
