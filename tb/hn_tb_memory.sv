// AXI4 subordinate memory with adjustable latency, reordering and error responses.
// Writes are applied to the array when their B response is issued, so a read
// that the master sends before that B returns the old line, as AXI4 allows.
// Every handshake is also put on a queue of events for the scoreboard.
`timescale 1ns/1ps

module hn_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic [15:0]  wuser,
  output logic         bvalid,
  input  logic         bready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [15:0]  ruser
);
  import hn_tb_pkg::*;

  typedef struct packed {
    logic [5:0]   id;
    line_t        line;
    logic [3:0]   cache;
    logic [2:0]   prot;
    logic [63:0]  valid_ps;
    longint       due;
  } request_t;

  typedef struct packed {
    request_t     request;
    logic [511:0] data;
    logic [63:0]  strb;
    logic [63:0]  user;
    logic [255:0] beat_ps;
  } burst_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic [15:0]  user;
    logic [63:0]  time_ps;
  } beat_t;

  // Settings, written by the bench
  int read_latency_min = 2;
  int read_latency_max = 2;
  int write_latency_min = 2;
  int write_latency_max = 2;
  int ready_percent = 100;
  int gap_percent = 0;
  bit reorder = 1'b0;
  logic [1:0] read_error [line_t];
  // With an entry here only that beat of the line's read carries the error
  int read_error_beat [line_t];
  logic [1:0] write_error [line_t];
  logic [63:0] ruser_flip [line_t];
  int read_latency_line [line_t];
  // BRESPs with these IDs and no write behind them, which AXI4 forbids, in free B slots
  int stray_b_ids [$];

  // Contents
  logic [511:0] store_data [line_t];
  logic [63:0] store_parity [line_t];

  axi_event_t events [$];

  request_t aw_waiting [$];
  beat_t w_waiting [$];
  burst_t writes [$];
  request_t reads [$];
  int line_busy [line_t];
  bit write_id_busy [64];
  bit read_id_busy [64];

  longint cycle = 0;
  int w_count = 0;
  bit b_active = 1'b0;
  bit b_stray = 1'b0;
  burst_t b_item;
  bit r_active = 1'b0;
  request_t r_item;
  int r_beat = 0;
  logic [511:0] r_data;
  logic [63:0] r_user;
  logic [1:0] r_resp;

  logic aw_was_stalled = 1'b0;
  logic w_was_stalled = 1'b0;
  logic ar_was_stalled = 1'b0;
  logic [65:0] aw_last_payload;
  logic [160:0] w_last_payload;
  logic [65:0] ar_last_payload;
  logic [63:0] aw_valid_since = '0;
  logic [63:0] ar_valid_since = '0;
  bit aw_waiting_valid = 1'b0;
  bit ar_waiting_valid = 1'b0;
  int outstanding_count = 0;

  logic awready_next = 1'b0;
  logic wready_next = 1'b0;
  logic arready_next = 1'b0;
  logic bvalid_next = 1'b0;
  logic [5:0] bid_next = '0;
  logic [1:0] bresp_next = '0;
  logic rvalid_next = 1'b0;
  logic [127:0] rdata_next = '0;
  logic [15:0] ruser_next = '0;
  logic [1:0] rresp_next = '0;
  logic rlast_next = 1'b0;
  logic [5:0] rid_next = '0;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    ruser = '0;
    for (int i = 0; i < 64; i++) begin
      write_id_busy[i] = 1'b0;
      read_id_busy[i] = 1'b0;
    end
  end

  function automatic logic [63:0] now_ps();
    return 64'(longint'($realtime * 1000.0));
  endfunction

  function automatic logic [511:0] peek_data(input line_t line);
    if (store_data.exists(line))
      return store_data[line];
    return initial_line(line);
  endfunction

  function automatic logic [63:0] peek_parity(input line_t line);
    if (store_parity.exists(line))
      return store_parity[line];
    return line_parity(initial_line(line));
  endfunction

  function automatic bit idle();
    return outstanding_count == 0 && aw_waiting.size() == 0 && w_waiting.size() == 0;
  endfunction

  function automatic longint pick_delay(input int low, input int high);
    if (high <= low)
      return longint'(low);
    return longint'(random_between(high, low));
  endfunction

  function automatic bit ready_now();
    return ready_percent >= 100 || int'(random_between(99, 0)) < ready_percent;
  endfunction

  function automatic void add_event(input axi_event_kind_t kind, input request_t request);
    axi_event_t event_item;
    event_item = '0;
    event_item.kind = kind;
    event_item.id = request.id;
    event_item.line = request.line;
    event_item.cache = request.cache;
    event_item.prot = request.prot;
    event_item.valid_ps = request.valid_ps;
    event_item.time_ps = now_ps();
    events.push_back(event_item);
  endfunction

  function automatic void check_address(input string channel, input logic [39:0] address,
                                        input logic [7:0] length, input logic [2:0] size,
                                        input logic [1:0] burst, input logic [5:0] id);
    if (address[5:0] != 6'd0)
      report_error($sformatf("AXI %s address 0x%010h is not line aligned", channel, address));
    if (length != 8'd3)
      report_error($sformatf("AXI %s length %0d, expected 3", channel, length));
    if (size != 3'd4)
      report_error($sformatf("AXI %s size %0d, expected 4", channel, size));
    if (burst != 2'd1)
      report_error($sformatf("AXI %s burst %0d, expected INCR", channel, burst));
    if (id >= TRACKER_DEPTH)
      report_error($sformatf("AXI %s id %0d is not a tracker entry", channel, id));
  endfunction

  function automatic void open_line(input string channel, input line_t line);
    if (line_busy.exists(line) && line_busy[line] > 0)
      report_error($sformatf("AXI %s to line 0x%09h while another transaction to it is outstanding",
                             channel, line));
    line_busy[line] = line_busy.exists(line) ? line_busy[line] + 1 : 1;
    outstanding_count++;
  endfunction

  function automatic void close_line(input line_t line);
    line_busy[line] = line_busy[line] - 1;
    outstanding_count--;
  endfunction

  function automatic void apply_write(input burst_t burst);
    logic [511:0] data;
    logic [63:0] parity;
    data = peek_data(burst.request.line);
    parity = peek_parity(burst.request.line);
    store_data[burst.request.line] = merge_line(data, burst.data, burst.strb);
    store_parity[burst.request.line] = merge_mask(parity, burst.user, burst.strb);
  endfunction

  // A read held by a long latency returns from the next cycle
  function automatic void release_reads(input line_t line);
    foreach (reads[i])
      if (reads[i].line == line && reads[i].due > cycle)
        reads[i].due = cycle;
  endfunction

  // No read sends R beats now or within the next count cycles
  function automatic bit reads_quiet_for(input int count);
    if (r_active)
      return 1'b0;
    foreach (reads[i])
      if (reads[i].due <= cycle + count)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void clear_state();
    aw_waiting.delete();
    w_waiting.delete();
    writes.delete();
    reads.delete();
    line_busy.delete();
    for (int i = 0; i < 64; i++) begin
      write_id_busy[i] = 1'b0;
      read_id_busy[i] = 1'b0;
    end
    w_count = 0;
    b_active = 1'b0;
    b_stray = 1'b0;
    stray_b_ids.delete();
    r_active = 1'b0;
    r_beat = 0;
    aw_was_stalled = 1'b0;
    w_was_stalled = 1'b0;
    ar_was_stalled = 1'b0;
    aw_waiting_valid = 1'b0;
    ar_waiting_valid = 1'b0;
    outstanding_count = 0;
    awready_next = 1'b0;
    wready_next = 1'b0;
    arready_next = 1'b0;
    bvalid_next = 1'b0;
    rvalid_next = 1'b0;
    rlast_next = 1'b0;
  endfunction

  // Master outputs while the memory side is in reset
  int reset_edges = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges = 0;
    end else begin
      if (reset_edges > 0 && (awvalid || wvalid || arvalid || bready || rready))
        report_error($sformatf("AXI master drives valid or ready during rst_mem_n (aw %b w %b ar %b b %b r %b)",
                               awvalid, wvalid, arvalid, bready, rready));
      reset_edges++;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state();
    end else begin
      cycle++;

      // AW channel
      if (awvalid) begin
        if (!aw_waiting_valid) begin
          aw_valid_since = now_ps();
          aw_waiting_valid = 1'b1;
        end
        check_address("AW", awaddr, awlen, awsize, awburst, awid);
      end
      if (aw_was_stalled && (!awvalid || {awid, awaddr, awlen, awsize, awburst, awcache, awprot} != aw_last_payload))
        report_error("AXI AW valid or payload changed before awready");
      aw_was_stalled = awvalid && !awready;
      aw_last_payload = {awid, awaddr, awlen, awsize, awburst, awcache, awprot};
      if (awvalid && awready) begin
        request_t request;
        request.id = awid;
        request.line = awaddr[39:6];
        request.cache = awcache;
        request.prot = awprot;
        request.valid_ps = aw_valid_since;
        request.due = 0;
        aw_waiting_valid = 1'b0;
        if (write_id_busy[awid] || read_id_busy[awid])
          report_error($sformatf("AXI AW id %0d is still outstanding", awid));
        write_id_busy[awid] = 1'b1;
        open_line("AW", request.line);
        aw_waiting.push_back(request);
        add_event(EV_AW, request);
      end

      // W channel
      if (w_was_stalled && (!wvalid || {wdata, wstrb, wlast, wuser} != w_last_payload))
        report_error("AXI W valid or payload changed before wready");
      w_was_stalled = wvalid && !wready;
      w_last_payload = {wdata, wstrb, wlast, wuser};
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.user = wuser;
        beat.time_ps = now_ps();
        w_waiting.push_back(beat);
        w_count++;
        if (wlast != (w_count == 4))
          report_error($sformatf("AXI wlast is %b on beat %0d of a burst", wlast, w_count - 1));
        if (wlast || w_count == 4)
          w_count = 0;
      end

      // Whole bursts
      while (aw_waiting.size() > 0 && w_waiting.size() >= 4) begin
        burst_t burst;
        axi_event_t event_item;
        burst.request = aw_waiting.pop_front();
        for (int b = 0; b < 4; b++) begin
          beat_t beat;
          beat = w_waiting.pop_front();
          burst.data[128*b +: 128] = beat.data;
          burst.strb[16*b +: 16] = beat.strb;
          burst.user[16*b +: 16] = beat.user;
          burst.beat_ps[64*b +: 64] = beat.time_ps;
        end
        burst.request.due = cycle + pick_delay(write_latency_min, write_latency_max);
        writes.push_back(burst);
        event_item = '0;
        event_item.kind = EV_W_BURST;
        event_item.id = burst.request.id;
        event_item.line = burst.request.line;
        event_item.data = burst.data;
        event_item.strb = burst.strb;
        event_item.user = burst.user;
        event_item.beat_ps = burst.beat_ps;
        event_item.time_ps = now_ps();
        events.push_back(event_item);
      end

      // AR channel
      if (arvalid) begin
        if (!ar_waiting_valid) begin
          ar_valid_since = now_ps();
          ar_waiting_valid = 1'b1;
        end
        check_address("AR", araddr, arlen, arsize, arburst, arid);
      end
      if (ar_was_stalled && (!arvalid || {arid, araddr, arlen, arsize, arburst, arcache, arprot} != ar_last_payload))
        report_error("AXI AR valid or payload changed before arready");
      ar_was_stalled = arvalid && !arready;
      ar_last_payload = {arid, araddr, arlen, arsize, arburst, arcache, arprot};
      if (arvalid && arready) begin
        request_t request;
        request.id = arid;
        request.line = araddr[39:6];
        request.cache = arcache;
        request.prot = arprot;
        request.valid_ps = ar_valid_since;
        request.due = cycle + pick_delay(read_latency_min, read_latency_max);
        if (read_latency_line.exists(request.line))
          request.due = cycle + longint'(read_latency_line[request.line]);
        ar_waiting_valid = 1'b0;
        if (read_id_busy[arid] || write_id_busy[arid])
          report_error($sformatf("AXI AR id %0d is still outstanding", arid));
        read_id_busy[arid] = 1'b1;
        open_line("AR", request.line);
        reads.push_back(request);
        add_event(EV_AR, request);
      end

      // B channel
      if (b_active && b_stray && bvalid && bready) begin
        b_active = 1'b0;
        b_stray = 1'b0;
      end
      if (b_active && bvalid && bready) begin
        axi_event_t event_item;
        event_item = '0;
        event_item.kind = EV_B;
        event_item.id = b_item.request.id;
        event_item.line = b_item.request.line;
        event_item.resp = bresp;
        event_item.time_ps = now_ps();
        events.push_back(event_item);
        write_id_busy[b_item.request.id] = 1'b0;
        close_line(b_item.request.line);
        b_active = 1'b0;
      end
      if (!b_active && stray_b_ids.size() > 0) begin
        b_active = 1'b1;
        b_stray = 1'b1;
        bid_next = 6'(stray_b_ids.pop_front());
        bresp_next = AXI_OKAY;
      end
      if (!b_active) begin
        int chosen;
        chosen = -1;
        for (int i = 0; i < writes.size(); i++) begin
          if (writes[i].request.due <= cycle && (chosen < 0 || (reorder && random_between(1, 0) == 1)))
            chosen = i;
          if (chosen >= 0 && !reorder)
            break;
        end
        if (chosen >= 0) begin
          b_item = writes[chosen];
          writes.delete(chosen);
          b_active = 1'b1;
          bid_next = b_item.request.id;
          bresp_next = AXI_OKAY;
          if (write_error.exists(b_item.request.line))
            bresp_next = write_error[b_item.request.line];
          else
            apply_write(b_item);
        end
      end
      bvalid_next = b_active;

      // R channel
      if (r_active && rvalid && rready) begin
        axi_event_t event_item;
        event_item = '0;
        event_item.kind = EV_R_BEAT;
        event_item.id = r_item.id;
        event_item.line = r_item.line;
        event_item.beat = 2'(r_beat);
        event_item.beat_data = rdata;
        event_item.beat_user = ruser;
        event_item.resp = rresp;
        event_item.time_ps = now_ps();
        events.push_back(event_item);
        r_beat++;
        if (r_beat == 4) begin
          read_id_busy[r_item.id] = 1'b0;
          close_line(r_item.line);
          r_active = 1'b0;
        end
      end
      if (!r_active) begin
        int chosen;
        chosen = -1;
        for (int i = 0; i < reads.size(); i++) begin
          if (reads[i].due <= cycle && (chosen < 0 || (reorder && random_between(1, 0) == 1)))
            chosen = i;
          if (chosen >= 0 && !reorder)
            break;
        end
        if (chosen >= 0) begin
          r_item = reads[chosen];
          reads.delete(chosen);
          r_active = 1'b1;
          r_beat = 0;
          r_data = peek_data(r_item.line);
          r_user = peek_parity(r_item.line);
          if (ruser_flip.exists(r_item.line))
            r_user = r_user ^ ruser_flip[r_item.line];
          r_resp = read_error.exists(r_item.line) ? read_error[r_item.line] : AXI_OKAY;
        end
      end
      if (r_active && !(rvalid && !rready)) begin
        if (gap_percent > 0 && int'(random_between(99, 0)) < gap_percent) begin
          rvalid_next = 1'b0;
        end else begin
          rvalid_next = 1'b1;
          rid_next = r_item.id;
          rdata_next = r_data[128*r_beat +: 128];
          ruser_next = r_user[16*r_beat +: 16];
          rresp_next = r_resp;
          if (read_error_beat.exists(r_item.line) && read_error_beat[r_item.line] != r_beat)
            rresp_next = AXI_OKAY;
          rlast_next = r_beat == 3;
        end
      end else if (!r_active) begin
        rvalid_next = 1'b0;
      end

      awready_next = ready_now();
      wready_next = ready_now();
      arready_next = ready_now();
    end
  end

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      awready <= awready_next;
      wready <= wready_next;
      arready <= arready_next;
      bvalid <= bvalid_next;
      bid <= bid_next;
      bresp <= bresp_next;
      rvalid <= rvalid_next;
      rid <= rid_next;
      rdata <= rdata_next;
      ruser <= ruser_next;
      rresp <= rresp_next;
      rlast <= rlast_next;
    end
  end

endmodule
