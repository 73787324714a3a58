// Unit test of the AXI bridge: traffic across the clocks, back pressure, throughput and resets
`timescale 1ns/1ps

module hn_axi_bridge_tb;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;
  logic core_rst_n;
  real  mem_phase;

  always #3.75 clk_core = ~clk_core;

  initial begin
    #(mem_phase);
    forever #5 clk_mem = ~clk_mem;
  end

  hn_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // core side
  logic         rd_cmd_valid;
  logic         rd_cmd_ready;
  logic [5:0]   rd_cmd_id;
  logic [39:6]  rd_cmd_addr;
  logic [3:0]   rd_cmd_cache;
  logic [2:0]   rd_cmd_prot;
  logic         wr_cmd_valid;
  logic         wr_cmd_ready;
  logic [5:0]   wr_cmd_id;
  logic [39:6]  wr_cmd_addr;
  logic [3:0]   wr_cmd_cache;
  logic [2:0]   wr_cmd_prot;
  logic         wr_beat_valid;
  logic         wr_beat_ready;
  logic [127:0] wr_beat_data;
  logic [15:0]  wr_beat_strb;
  logic [15:0]  wr_beat_parity;
  logic         wr_beat_last;
  logic         rd_beat_valid;
  logic         rd_beat_ready;
  logic [5:0]   rd_beat_id;
  logic [127:0] rd_beat_data;
  logic [15:0]  rd_beat_parity;
  logic [1:0]   rd_beat_resp;
  logic         rd_beat_last;
  logic         b_valid;
  logic         b_ready;
  logic [5:0]   b_id;
  logic [1:0]   b_resp;
  logic         mem_up;

  // AXI
  logic         axi_awvalid;
  logic         axi_awready;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic [15:0]  axi_wuser;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [15:0]  axi_ruser;

  hn_axi_bridge dut (.*, .test_mode(1'b0), .scan_en(1'b0));

  // checking
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
  endfunction

  function automatic logic [127:0] pattern(input logic [33:0] line, input int beat);
    logic [31:0] hash;
    hash = line[31:0] * 32'h9E3779B1 + beat * 32'h85EBCA6B;
    return {hash, ~hash, hash ^ 32'h5A5A5A5A, hash + 32'h01234567};
  endfunction

  function automatic logic [15:0] parity(input logic [127:0] data);
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      parity[byte_index] = ^data[8 * byte_index +: 8];
    end
  endfunction

  // Lines whose low nibble is 0xF answer with SLVERR, and such writes leave memory alone
  function automatic logic [1:0] line_response(input logic [33:0] line);
    return (line[3:0] == 4'hF) ? 2'd2 : 2'd0;
  endfunction

  function automatic int epoch_of(input logic [33:0] line);
    return int'(line[33:16]);
  endfunction

  // test knobs
  int  epoch = 0;
  bit  reads_on = 0;
  int  read_rate = 60;
  int  reads_wanted = 0;
  int  beat_ready_rate = 80;
  int  b_ready_rate = 80;
  int  cmd_rate = 70;
  int  beat_rate = 80;
  int  partial_write = -1;
  int  write_spacing = 0;
  int  aw_ready_rate = 80;
  int  w_ready_rate = 80;
  int  ar_ready_rate = 80;
  int  r_rate = 80;
  int  b_delay = 8;
  bit  hold_r = 0;
  bit  hold_b = 0;

  // core side model
  localparam int MAX_WRITES = 4096;

  bit          read_busy [32];
  logic [33:0] read_line [32];
  int          read_beat [32];
  logic [33:0] read_plan [$];
  int          reads_issued = 0;
  int          reads_completed = 0;

  logic [33:0]  write_line [MAX_WRITES];
  logic [127:0] write_data [MAX_WRITES][4];
  logic [15:0]  write_strb [MAX_WRITES][4];
  bit           write_issued [MAX_WRITES];
  bit           write_done [MAX_WRITES];
  bit           write_unknown [MAX_WRITES];
  int           write_of_id [64];
  int           write_count = 0;
  int           writes_completed = 0;
  int           cmd_next = 0;
  int           beat_write = 0;
  int           beat_number = 0;
  int           last_line_start = 0;
  int           line_stalls = 0;

  logic [127:0] expected_data [logic [35:0]];
  logic [15:0]  expected_parity [logic [35:0]];

  int core_cycle = 0;
  bit mem_up_before = 0;

  function automatic int next_write(input int from);
    int index;
    index = from;
    while (index < write_count && write_done[index]) begin
      index++;
    end
    return index;
  endfunction

  function automatic void plan_writes(input int count, input logic [33:0] base);
    for (int index = 0; index < count; index++) begin
      int k;
      k = write_count + index;
      write_line[k] = base + 34'(index);
      write_issued[k] = 0;
      write_done[k] = 0;
      write_unknown[k] = 0;
      for (int beat = 0; beat < 4; beat++) begin
        write_data[k][beat] = {$urandom, $urandom, $urandom, $urandom};
        write_strb[k][beat] = ($urandom % 3 == 0) ? 16'(($urandom)) : 16'hFFFF;
      end
    end
    write_count += count;
  endfunction

  function automatic void rewind_writes();
    for (int k = 0; k < write_count; k++) begin
      write_issued[k] = 0;
    end
    cmd_next = next_write(0);
    beat_write = cmd_next;
    beat_number = 0;
  endfunction

  function automatic void forget_reads();
    for (int id = 0; id < 32; id++) begin
      read_busy[id] = 0;
    end
  endfunction

  function automatic void check_read_beat();
    int          id;
    logic [35:0] key;
    logic [127:0] data;
    logic [15:0] data_parity;
    id = int'(rd_beat_id);
    if (id >= 32 || !read_busy[id]) begin
      fail($sformatf("read beat for id %0d, which has no read outstanding", id));
      return;
    end
    key = {read_line[id], 2'(read_beat[id])};
    data = expected_data.exists(key) ? expected_data[key] : pattern(read_line[id], read_beat[id]);
    data_parity = expected_parity.exists(key) ? expected_parity[key] : parity(data);
    if (rd_beat_data !== data || rd_beat_parity !== data_parity) begin
      fail($sformatf("read id %0d line %h beat %0d: data %h parity %h, expected %h %h", id, read_line[id], read_beat[id], rd_beat_data, rd_beat_parity, data, data_parity));
    end
    if (rd_beat_resp !== line_response(read_line[id])) begin
      fail($sformatf("read id %0d: resp %0d", id, rd_beat_resp));
    end
    if (rd_beat_last !== (read_beat[id] == 3)) begin
      fail($sformatf("read id %0d beat %0d: last %b", id, read_beat[id], rd_beat_last));
    end
    read_beat[id]++;
    if (read_beat[id] == 4) begin
      read_busy[id] = 0;
      reads_completed++;
    end
  endfunction

  function automatic void check_write_response();
    int id;
    int k;
    id = int'(b_id);
    k = (id >= 32) ? write_of_id[id] : -1;
    if (k < 0 || !write_issued[k] || write_done[k]) begin
      fail($sformatf("write response for id %0d, which has no write outstanding", id));
      return;
    end
    if (b_resp !== line_response(write_line[k])) begin
      fail($sformatf("write id %0d: resp %0d", id, b_resp));
    end
    write_done[k] = 1;
    writes_completed++;
    if (line_response(write_line[k]) == 2'd0) begin
      for (int beat = 0; beat < 4; beat++) begin
        logic [35:0]  key;
        logic [127:0] data;
        logic [15:0]  data_parity;
        key = {write_line[k], 2'(beat)};
        data = expected_data.exists(key) ? expected_data[key] : pattern(write_line[k], beat);
        data_parity = expected_parity.exists(key) ? expected_parity[key] : parity(data);
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
          if (write_strb[k][beat][byte_index]) begin
            data[8 * byte_index +: 8] = write_data[k][beat][8 * byte_index +: 8];
            data_parity[byte_index] = ^write_data[k][beat][8 * byte_index +: 8];
          end
        end
        expected_data[key] = data;
        expected_parity[key] = data_parity;
      end
    end
  endfunction

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_cmd_valid <= 1'b0;
      wr_cmd_valid <= 1'b0;
      wr_beat_valid <= 1'b0;
      rd_beat_ready <= 1'b0;
      b_ready <= 1'b0;
      mem_up_before = 0;
      forget_reads();
      for (int k = 0; k < write_count; k++) begin
        if (!write_done[k]) begin
          write_done[k] = 1;
          write_unknown[k] = 1;
        end
      end
      cmd_next = write_count;
      beat_write = write_count;
      beat_number = 0;
    end else begin
      core_cycle++;

      if ((rd_beat_valid || b_valid || rd_cmd_ready || wr_cmd_ready || wr_beat_ready) && !mem_up) begin
        fail("bridge active on the core side while mem_up is low");
      end

      if (!mem_up) begin
        forget_reads();
        rewind_writes();
        rd_cmd_valid <= 1'b0;
        wr_cmd_valid <= 1'b0;
        wr_beat_valid <= 1'b0;
      end else begin
        // responses
        if (rd_beat_valid && rd_beat_ready) begin
          check_read_beat();
        end
        if (b_valid && b_ready) begin
          check_write_response();
        end
        rd_beat_ready <= ($urandom % 100) < beat_ready_rate;
        b_ready <= ($urandom % 100) < b_ready_rate;

        // read commands
        if (rd_cmd_valid && rd_cmd_ready) begin
          read_busy[rd_cmd_id] = 1;
          read_line[rd_cmd_id] = rd_cmd_addr;
          read_beat[rd_cmd_id] = 0;
          reads_issued++;
        end
        if (!rd_cmd_valid || rd_cmd_ready) begin
          rd_cmd_valid <= 1'b0;
          if ((read_plan.size() > 0 || (reads_on && reads_issued < reads_wanted)) && ($urandom % 100) < read_rate) begin
            int start;
            start = $urandom % 32;
            for (int step = 0; step < 32; step++) begin
              int id;
              id = (start + step) % 32;
              if (!read_busy[id]) begin
                rd_cmd_valid <= 1'b1;
                rd_cmd_id <= 6'(id);
                rd_cmd_cache <= 4'($urandom);
                rd_cmd_prot <= 3'($urandom);
                if (read_plan.size() > 0) begin
                  rd_cmd_addr <= read_plan.pop_front();
                end else begin
                  rd_cmd_addr <= 34'h1000 + 34'($urandom % 256) + (34'(epoch) << 16);
                end
                break;
              end
            end
          end
        end

        // write commands
        if (wr_cmd_valid && wr_cmd_ready) begin
          write_issued[cmd_next] = 1;
          write_of_id[wr_cmd_id] = cmd_next;
          cmd_next = next_write(cmd_next + 1);
        end
        if (!wr_cmd_valid || wr_cmd_ready) begin
          wr_cmd_valid <= 1'b0;
          if (cmd_next < write_count && (cmd_next < 32 || write_done[cmd_next - 32]) && ($urandom % 100) < cmd_rate) begin
            wr_cmd_valid <= 1'b1;
            wr_cmd_id <= 6'(32 + cmd_next % 32);
            wr_cmd_addr <= write_line[cmd_next];
            wr_cmd_cache <= 4'($urandom);
            wr_cmd_prot <= 3'($urandom);
          end
        end

        // write beats
        if (wr_beat_valid && !wr_beat_ready && beat_number != 0) begin
          line_stalls++;
        end
        if (wr_beat_valid && wr_beat_ready) begin
          beat_number++;
          if (beat_number == 4) begin
            beat_write = next_write(beat_write + 1);
            beat_number = 0;
          end
        end
        if (!wr_beat_valid || wr_beat_ready) begin
          wr_beat_valid <= 1'b0;
          if (beat_write < write_count && beat_write <= cmd_next && !(beat_write == partial_write && beat_number >= 2)
              && (beat_number != 0 || core_cycle - last_line_start >= write_spacing) && ($urandom % 100) < beat_rate) begin
            if (beat_number == 0) begin
              last_line_start = core_cycle;
            end
            wr_beat_valid <= 1'b1;
            wr_beat_data <= write_data[beat_write][beat_number];
            wr_beat_strb <= write_strb[beat_write][beat_number];
            wr_beat_parity <= parity(write_data[beat_write][beat_number]);
            wr_beat_last <= (beat_number == 3);
          end
        end
      end
      mem_up_before = mem_up;
    end
  end

  // subordinate memory
  typedef struct {
    logic [5:0]  id;
    logic [33:0] line;
    int          beat;
  } read_t;

  typedef struct {
    logic [5:0]  id;
    logic [33:0] line;
  } address_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strb;
    logic [15:0]  user;
  } beat_t;

  typedef struct {
    logic [5:0] id;
    logic [1:0] resp;
    int         due;
    int         epoch;
  } response_t;

  logic [127:0] memory_data [logic [35:0]];
  logic [15:0]  memory_parity [logic [35:0]];
  read_t        active_reads [$];
  address_t     write_addresses [$];
  beat_t        write_beats [$];
  response_t    write_responses [$];
  int           mem_cycle = 0;
  int           w_beat_count = 0;
  int           w_handshakes = 0;
  int           r_handshakes = 0;
  int           zero_strobe_beats = 0;
  int           open_burst_epoch = -1;
  bit           zero_strobes_expected = 0;
  int           presented_read_epoch = 0;
  int           old_answers = 0;
  int           mem_up_fall_cycles = 0;

  function automatic int old_outstanding();
    int count;
    count = 0;
    foreach (active_reads[index]) begin
      if (epoch_of(active_reads[index].line) < epoch) count++;
    end
    foreach (write_addresses[index]) begin
      if (epoch_of(write_addresses[index].line) < epoch) count++;
    end
    foreach (write_responses[index]) begin
      if (write_responses[index].epoch < epoch) count++;
    end
    return count;
  endfunction

  function automatic void perform_write();
    address_t address;
    address = write_addresses.pop_front();
    for (int beat = 0; beat < 4; beat++) begin
      beat_t       item;
      logic [35:0] key;
      item = write_beats.pop_front();
      key = {address.line, 2'(beat)};
      if (line_response(address.line) == 2'd0) begin
        logic [127:0] data;
        logic [15:0]  data_parity;
        data = memory_data.exists(key) ? memory_data[key] : pattern(address.line, beat);
        data_parity = memory_parity.exists(key) ? memory_parity[key] : parity(data);
        for (int byte_index = 0; byte_index < 16; byte_index++) begin
          if (item.strb[byte_index]) begin
            data[8 * byte_index +: 8] = item.data[8 * byte_index +: 8];
            data_parity[byte_index] = item.user[byte_index];
          end
        end
        memory_data[key] = data;
        memory_parity[key] = data_parity;
      end
    end
    write_responses.push_back('{id: address.id, resp: line_response(address.line), due: mem_cycle + 1 + int'($urandom % (b_delay + 1)), epoch: epoch_of(address.line)});
  endfunction

  function automatic void check_address(input string channel, input logic [39:0] address, input logic [7:0] length, input logic [2:0] size, input logic [1:0] burst);
    if (address[5:0] != 6'd0 || length != 8'd3 || size != 3'd4 || burst != 2'd1) begin
      fail($sformatf("%s: addr %h len %0d size %0d burst %0d", channel, address, length, size, burst));
    end
    if (epoch_of(address[39:6]) == epoch && old_outstanding() != 0) begin
      fail($sformatf("%s issued while %0d transactions from before the core reset are unanswered", channel, old_outstanding()));
    end
  endfunction

  always @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_bvalid <= 1'b0;
      active_reads.delete();
      write_addresses.delete();
      write_beats.delete();
      write_responses.delete();
      w_beat_count = 0;
    end else begin
      mem_cycle++;

      // write address and data
      if (axi_awvalid && axi_awready) begin
        check_address("AW", axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        write_addresses.push_back('{id: axi_awid, line: axi_awaddr[39:6]});
      end
      if (axi_wvalid && axi_wready) begin
        w_handshakes++;
        if (axi_wlast !== (w_beat_count == 3)) begin
          fail($sformatf("wlast %b on beat %0d", axi_wlast, w_beat_count));
        end
        if (axi_wstrb != 16'd0 && axi_wuser !== parity(axi_wdata)) begin
          fail("wuser is not the byte parity of wdata");
        end
        if (zero_strobes_expected) begin
          zero_strobe_beats++;
          if (axi_wstrb != 16'd0) begin
            fail($sformatf("beat %0d of the burst cut by the core reset has strobes %h", w_beat_count, axi_wstrb));
          end
        end
        w_beat_count = (w_beat_count + 1) % 4;
        write_beats.push_back('{data: axi_wdata, strb: axi_wstrb, user: axi_wuser});
        if (w_beat_count == 0) begin
          zero_strobes_expected = 0;
        end
      end
      while (write_addresses.size() > 0 && write_beats.size() >= 4) begin
        perform_write();
      end
      axi_awready <= ($urandom % 100) < aw_ready_rate;
      axi_wready <= ($urandom % 100) < w_ready_rate;

      // write responses
      if (axi_bvalid && axi_bready) begin
        response_t answered;
        answered = write_responses.pop_front();
        axi_bvalid <= 1'b0;
        if (answered.epoch < epoch) begin
          old_answers++;
        end
      end
      if ((!axi_bvalid || axi_bready) && !hold_b && write_responses.size() > 0) begin
        response_t next;
        next = write_responses[0];
        if (next.due <= mem_cycle) begin
          axi_bvalid <= 1'b1;
          axi_bid <= next.id;
          axi_bresp <= next.resp;
        end
      end

      // read address
      if (axi_arvalid && axi_arready) begin
        check_address("AR", axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        active_reads.push_back('{id: axi_arid, line: axi_araddr[39:6], beat: 0});
      end
      axi_arready <= ($urandom % 100) < ar_ready_rate;

      // read data, interleaved over the active reads
      if (axi_rvalid && axi_rready) begin
        r_handshakes++;
        axi_rvalid <= 1'b0;
        if (axi_rlast && presented_read_epoch < epoch) begin
          old_answers++;
        end
      end
      if ((!axi_rvalid || axi_rready) && !hold_r && active_reads.size() > 0 && ($urandom % 100) < r_rate) begin
        int          pick;
        logic [35:0] key;
        logic [127:0] data;
        pick = $urandom % active_reads.size();
        key = {active_reads[pick].line, 2'(active_reads[pick].beat)};
        data = memory_data.exists(key) ? memory_data[key] : pattern(active_reads[pick].line, active_reads[pick].beat);
        axi_rvalid <= 1'b1;
        presented_read_epoch = epoch_of(active_reads[pick].line);
        axi_rid <= active_reads[pick].id;
        axi_rdata <= data;
        axi_ruser <= memory_parity.exists(key) ? memory_parity[key] : parity(data);
        axi_rresp <= line_response(active_reads[pick].line);
        axi_rlast <= (active_reads[pick].beat == 3);
        active_reads[pick].beat++;
        if (active_reads[pick].beat == 4) begin
          active_reads.delete(pick);
        end
      end
    end
  end

  // The model is reset with the master, and nothing is valid or ready while rst_mem_n is low
  always @(clk_mem or rst_mem_n) begin
    #0.1;
    if (!rst_mem_n && (axi_awvalid || axi_wvalid || axi_arvalid || axi_rready || axi_bready)) begin
      fail("AXI valid or ready high while rst_mem_n is low");
    end
  end

  // mem_up falls within a few core cycles of rst_mem_n
  always @(negedge rst_mem_n) begin
    if (core_rst_n && mem_up) begin
      int cycles;
      cycles = 0;
      while (mem_up && cycles < 4) begin
        @(posedge clk_core);
        #0.1;
        cycles++;
      end
      if (mem_up) begin
        fail("mem_up still high four core cycles after rst_mem_n");
      end
      mem_up_fall_cycles = (cycles > mem_up_fall_cycles) ? cycles : mem_up_fall_cycles;
    end
  end

  // mem_up rises only when every transaction from before a core reset is answered
  always @(posedge mem_up) begin
    if (old_outstanding() != 0) begin
      fail($sformatf("mem_up rose with %0d transactions from before the core reset unanswered", old_outstanding()));
    end
  end

  // sequences
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_until_done(input string phase, input int limit);
    int cycles;
    cycles = 0;
    while (cycles < limit) begin
      bit busy;
      busy = read_plan.size() > 0 || (reads_on && reads_issued < reads_wanted) || next_write(0) < write_count;
      for (int id = 0; id < 32; id++) begin
        busy |= read_busy[id];
      end
      if (!busy) begin
        return;
      end
      @(posedge clk_core);
      cycles++;
    end
    fail($sformatf("%s did not finish in %0d cycles", phase, limit));
  endtask

  task automatic verify_writes(input string phase);
    for (int k = 0; k < write_count; k++) begin
      if (!write_unknown[k] && epoch_of(write_line[k]) == epoch) begin
        read_plan.push_back(write_line[k]);
      end
    end
    wait_until_done({phase, " read-back"}, 20000);
  endtask

  task automatic start_traffic(input int reads, input int writes);
    reads_on = 1;
    reads_wanted = reads_issued + reads;
    plan_writes(writes, 34'h2000 + 34'(write_count) + (34'(epoch) << 16));
  endtask

  task automatic pulse_core_reset(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_mem_reset(input real length);
    rst_mem_n = 1'b0;
    #(length);
    rst_mem_n = 1'b1;
  endtask

  task automatic wait_mem_up(input string phase);
    int cycles;
    cycles = 0;
    while (!mem_up && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!mem_up) begin
      fail($sformatf("%s: mem_up did not rise", phase));
    end
  endtask

  task automatic test_normal();
    start_traffic(400, 300);
    wait_until_done("normal traffic", 40000);
    verify_writes("normal traffic");
    $display("normal: %0d reads, %0d writes completed", reads_completed, writes_completed);
  endtask

  task automatic test_core_reset(input real length);
    int first;
    // Reads held at the memory, two whole writes whose responses are held, one write cut after two beats
    hold_r = 1;
    hold_b = 1;
    w_ready_rate = 100;
    first = write_count;
    partial_write = first + 2;
    start_traffic(6, 3);
    while (write_responses.size() < 2 || write_addresses.size() < 1 || write_beats.size() < 2 || active_reads.size() < 6) begin
      @(posedge clk_mem);
    end
    wait_core(int'($urandom % 5));
    zero_strobes_expected = 1;
    epoch++;
    fork
      pulse_core_reset(length);
      begin
        wait_core(10 + int'($urandom % 20));
        hold_r = 0;
        hold_b = 0;
      end
    join
    partial_write = -1;
    w_ready_rate = 80;
    wait_mem_up("core reset");
    if (zero_strobe_beats != 2 || zero_strobes_expected) begin
      fail($sformatf("the cut burst ended with %0d zero-strobe beats", zero_strobe_beats));
    end
    // six reads, the two whole writes and the cut one
    if (old_answers != 9) begin
      fail($sformatf("%0d responses from before the core reset were taken, not 9", old_answers));
    end
    $display("core reset of %0.1f ns: %0d zero-strobe beats, %0d old responses dropped", length, zero_strobe_beats, old_answers);
    old_answers = 0;
    start_traffic(100, 60);
    wait_until_done("after core reset", 40000);
    verify_writes("after core reset");
    zero_strobe_beats = 0;
  endtask

  task automatic test_mem_reset(input real length, input bit both);
    start_traffic(200, 120);
    wait_core(150 + int'($urandom % 150));
    hold_r = ($urandom % 2) == 1;
    hold_b = ($urandom % 2) == 1;
    wait_core(int'($urandom % 30));
    if (both) begin
      epoch++;
      fork
        pulse_mem_reset(length);
        begin
          #($urandom % 20);
          pulse_core_reset(length);
        end
      join
    end else begin
      pulse_mem_reset(length);
    end
    hold_r = 0;
    hold_b = 0;
    wait_mem_up("memory reset");
    if (both) begin
      start_traffic(100, 60);
    end
    wait_until_done("after memory reset", 60000);
    verify_writes("after memory reset");
    $display("memory reset of %0.1f ns, core reset %0d: %0d reads, %0d writes completed so far", length, both, reads_completed, writes_completed);
  endtask

  task automatic test_short_pulses(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      real length;
      int  which;
      length = 0.5 + real'($urandom % 150) / 10.0;
      which = $urandom % 3;
      start_traffic(60, 40);
      wait_core(20 + int'($urandom % 200));
      #($urandom % 7);
      if (which != 1) begin
        epoch++;
      end
      case (which)
        0: pulse_core_reset(length);
        1: pulse_mem_reset(length);
        default: fork
          pulse_core_reset(length);
          pulse_mem_reset(length);
        join
      endcase
      wait_mem_up("short pulse");
      if (which != 1) begin
        start_traffic(60, 40);
      end
      wait_until_done("after short pulse", 40000);
      verify_writes("after short pulse");
    end
  endtask

  task automatic test_throughput();
    int start_handshakes;
    int start_cycle;
    aw_ready_rate = 100;
    w_ready_rate = 100;
    ar_ready_rate = 100;
    r_rate = 100;
    beat_ready_rate = 100;
    b_ready_rate = 100;
    cmd_rate = 100;
    beat_rate = 100;
    read_rate = 100;
    b_delay = 0;

    // one line every six core cycles, just slower than memory takes them
    write_spacing = 6;
    line_stalls = 0;
    plan_writes(200, 34'h3000 + (34'(epoch) << 16));
    wait_until_done("paced writes", 20000);
    $display("FIGURE w_stalls_within_lines %0d", line_stalls);
    if (line_stalls != 0) begin
      fail("a paced line stalled between its beats");
    end

    // back-to-back lines, the memory side must take a beat every cycle
    write_spacing = 0;
    plan_writes(400, 34'h4000 + (34'(epoch) << 16));
    wait_core(200);
    start_handshakes = w_handshakes;
    start_cycle = mem_cycle;
    wait_core(1330);
    $display("FIGURE w_beats_per_kcycle %0d", (w_handshakes - start_handshakes) * 1000 / (mem_cycle - start_cycle));
    if ((w_handshakes - start_handshakes) * 1000 / (mem_cycle - start_cycle) < 990) begin
      fail("write data do not flow at one beat a memory cycle");
    end
    wait_until_done("back-to-back writes", 20000);

    // reads as fast as the memory returns them
    reads_on = 1;
    reads_wanted = reads_issued + 600;
    wait_core(300);
    start_handshakes = r_handshakes;
    start_cycle = mem_cycle;
    wait_core(1330);
    $display("FIGURE r_beats_per_kcycle %0d", (r_handshakes - start_handshakes) * 1000 / (mem_cycle - start_cycle));
    if ((r_handshakes - start_handshakes) * 1000 / (mem_cycle - start_cycle) < 990) begin
      fail("read data do not flow at one beat a memory cycle");
    end
    wait_until_done("reads", 20000);
  endtask

  string test_name;
  int    seed;
  int    rounds;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-9, 2, " ns", 0);
    mem_phase = real'($urandom % 100) / 10.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "normal";
    end

    #40;
    rst_mem_n = 1'b1;
    #7;
    rst_core_n = 1'b1;
    wait_mem_up("power-up");

    case (test_name)
      "normal": test_normal();
      "core_reset": begin
        test_normal();
        test_core_reset(30.0);
        test_core_reset(0.7);
      end
      "mem_reset": begin
        test_mem_reset(45.0, 0);
        test_mem_reset(1.0, 0);
      end
      "both_resets": begin
        test_mem_reset(45.0, 1);
        test_mem_reset(2.0, 1);
      end
      "short_pulses": begin
        if (!$value$plusargs("rounds=%d", rounds)) begin
          rounds = 12;
        end
        test_short_pulses(rounds);
      end
      "throughput": test_throughput();
      default: fail({"unknown test ", test_name});
    endcase

    $display("largest delay from rst_mem_n to mem_up low: %0d core cycles", mem_up_fall_cycles);
    if (errors == 0) begin
      $display("PASS %s seed %0d", test_name, seed);
    end else begin
      $display("FAIL %s seed %0d: %0d errors", test_name, seed, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
