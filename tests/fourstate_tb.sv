// Four-state check of merced_hn: no control output may be unknown once reset has acted
`timescale 1ns/1ps

module fourstate_tb;

  reg clk_core = 1'b0;
  reg clk_mem = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_mem_n = 1'b0;
  integer errors = 0;
  integer cycle = 0;
  reg checking = 1'b0;

  always #3.75 clk_core = ~clk_core;
  always #5.0 clk_mem = ~clk_mem;

  // Requester inputs: payloads stay unknown whenever their valid is low
  reg          req_valid [0:3];
  reg  [65:0]  req_flit [0:3];
  reg          ack_valid [0:3];
  reg  [26:0]  ack_flit [0:3];
  reg          dat_valid [0:3];
  reg  [181:0] dat_flit [0:3];
  reg          txrsp_credit [0:3];
  reg          txdat_credit [0:3];
  reg  [3:0]   snoop_credit;
  reg          snoop_answer_valid [0:3];
  reg  [8:0]   snoop_answer [0:3];
  reg          forward_valid;
  reg  [153:0] forward_flit;

  wire         req_lcrdv [0:3];
  wire         rsp_valid [0:3];
  wire [26:0]  rsp_flit [0:3];
  wire         ack_lcrdv [0:3];
  wire         dat_lcrdv [0:3];
  wire         read_valid [0:3];
  wire [168:0] read_flit [0:3];
  wire         snoop_valid;
  wire [41:0]  snoop_flit;
  wire         snoop_answer_lcrdv [0:3];
  wire         forward_lcrdv;

  // AXI
  wire         axi_awvalid;
  reg          axi_awready = 1'b1;
  wire [5:0]   axi_awid;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire [3:0]   axi_awcache;
  wire [2:0]   axi_awprot;
  wire         axi_wvalid;
  reg          axi_wready = 1'b1;
  wire [127:0] axi_wdata;
  wire [15:0]  axi_wstrb;
  wire         axi_wlast;
  wire [15:0]  axi_wuser;
  reg          axi_bvalid = 1'b0;
  wire         axi_bready;
  reg  [5:0]   axi_bid = 6'd0;
  reg  [1:0]   axi_bresp = 2'd0;
  wire         axi_arvalid;
  reg          axi_arready = 1'b1;
  wire [5:0]   axi_arid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire [3:0]   axi_arcache;
  wire [2:0]   axi_arprot;
  reg          axi_rvalid = 1'b0;
  wire         axi_rready;
  reg  [5:0]   axi_rid = 6'd0;
  reg  [127:0] axi_rdata = 128'd0;
  reg  [1:0]   axi_rresp = 2'd0;
  reg          axi_rlast = 1'b0;
  reg  [15:0]  axi_ruser = 16'd0;

  wire [7:0]   scan_out;
  wire         err_snoop_timeout;
  wire         err_parity;
  wire         err_axi;
  wire         err_protocol;

  merced_hn dut (
    .clk_core (clk_core), .clk_mem (clk_mem), .rst_core_n (rst_core_n), .rst_mem_n (rst_mem_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out),
    .err_snoop_timeout (err_snoop_timeout), .err_parity (err_parity), .err_axi (err_axi),
    .err_protocol (err_protocol),
    .rn0_rxreq_flitv (req_valid[0]), .rn0_rxreq_flit (req_flit[0]), .rn0_rxreq_lcrdv (req_lcrdv[0]),
    .rn0_txrsp_flitv (rsp_valid[0]), .rn0_txrsp_flit (rsp_flit[0]), .rn0_txrsp_lcrdv (txrsp_credit[0]),
    .rn0_rxrsp_flitv (ack_valid[0]), .rn0_rxrsp_flit (ack_flit[0]), .rn0_rxrsp_lcrdv (ack_lcrdv[0]),
    .rn0_rxdat_flitv (dat_valid[0]), .rn0_rxdat_flit (dat_flit[0]), .rn0_rxdat_lcrdv (dat_lcrdv[0]),
    .rn0_txdat_flitv (read_valid[0]), .rn0_txdat_flit (read_flit[0]), .rn0_txdat_lcrdv (txdat_credit[0]),
    .rn1_rxreq_flitv (req_valid[1]), .rn1_rxreq_flit (req_flit[1]), .rn1_rxreq_lcrdv (req_lcrdv[1]),
    .rn1_txrsp_flitv (rsp_valid[1]), .rn1_txrsp_flit (rsp_flit[1]), .rn1_txrsp_lcrdv (txrsp_credit[1]),
    .rn1_rxrsp_flitv (ack_valid[1]), .rn1_rxrsp_flit (ack_flit[1]), .rn1_rxrsp_lcrdv (ack_lcrdv[1]),
    .rn1_rxdat_flitv (dat_valid[1]), .rn1_rxdat_flit (dat_flit[1]), .rn1_rxdat_lcrdv (dat_lcrdv[1]),
    .rn1_txdat_flitv (read_valid[1]), .rn1_txdat_flit (read_flit[1]), .rn1_txdat_lcrdv (txdat_credit[1]),
    .rn2_rxreq_flitv (req_valid[2]), .rn2_rxreq_flit (req_flit[2]), .rn2_rxreq_lcrdv (req_lcrdv[2]),
    .rn2_txrsp_flitv (rsp_valid[2]), .rn2_txrsp_flit (rsp_flit[2]), .rn2_txrsp_lcrdv (txrsp_credit[2]),
    .rn2_rxrsp_flitv (ack_valid[2]), .rn2_rxrsp_flit (ack_flit[2]), .rn2_rxrsp_lcrdv (ack_lcrdv[2]),
    .rn2_rxdat_flitv (dat_valid[2]), .rn2_rxdat_flit (dat_flit[2]), .rn2_rxdat_lcrdv (dat_lcrdv[2]),
    .rn2_txdat_flitv (read_valid[2]), .rn2_txdat_flit (read_flit[2]), .rn2_txdat_lcrdv (txdat_credit[2]),
    .rn3_rxreq_flitv (req_valid[3]), .rn3_rxreq_flit (req_flit[3]), .rn3_rxreq_lcrdv (req_lcrdv[3]),
    .rn3_txrsp_flitv (rsp_valid[3]), .rn3_txrsp_flit (rsp_flit[3]), .rn3_txrsp_lcrdv (txrsp_credit[3]),
    .rn3_rxrsp_flitv (ack_valid[3]), .rn3_rxrsp_flit (ack_flit[3]), .rn3_rxrsp_lcrdv (ack_lcrdv[3]),
    .rn3_rxdat_flitv (dat_valid[3]), .rn3_rxdat_flit (dat_flit[3]), .rn3_rxdat_lcrdv (dat_lcrdv[3]),
    .rn3_txdat_flitv (read_valid[3]), .rn3_txdat_flit (read_flit[3]), .rn3_txdat_lcrdv (txdat_credit[3]),
    .snp_txsnp_flitv (snoop_valid), .snp_txsnp_flit (snoop_flit), .snp_txsnp_lcrdv (snoop_credit),
    .snp_rxrsp0_flitv (snoop_answer_valid[0]), .snp_rxrsp0_flit (snoop_answer[0]),
    .snp_rxrsp0_lcrdv (snoop_answer_lcrdv[0]),
    .snp_rxrsp1_flitv (snoop_answer_valid[1]), .snp_rxrsp1_flit (snoop_answer[1]),
    .snp_rxrsp1_lcrdv (snoop_answer_lcrdv[1]),
    .snp_rxrsp2_flitv (snoop_answer_valid[2]), .snp_rxrsp2_flit (snoop_answer[2]),
    .snp_rxrsp2_lcrdv (snoop_answer_lcrdv[2]),
    .snp_rxrsp3_flitv (snoop_answer_valid[3]), .snp_rxrsp3_flit (snoop_answer[3]),
    .snp_rxrsp3_lcrdv (snoop_answer_lcrdv[3]),
    .snp_rxdat_flitv (forward_valid), .snp_rxdat_flit (forward_flit), .snp_rxdat_lcrdv (forward_lcrdv),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awid (axi_awid), .axi_awaddr (axi_awaddr),
    .axi_awlen (axi_awlen), .axi_awsize (axi_awsize), .axi_awburst (axi_awburst), .axi_awcache (axi_awcache),
    .axi_awprot (axi_awprot), .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata),
    .axi_wstrb (axi_wstrb), .axi_wlast (axi_wlast), .axi_wuser (axi_wuser), .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready), .axi_bid (axi_bid), .axi_bresp (axi_bresp), .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready), .axi_arid (axi_arid), .axi_araddr (axi_araddr), .axi_arlen (axi_arlen),
    .axi_arsize (axi_arsize), .axi_arburst (axi_arburst), .axi_arcache (axi_arcache), .axi_arprot (axi_arprot),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rid (axi_rid), .axi_rdata (axi_rdata),
    .axi_rresp (axi_rresp), .axi_rlast (axi_rlast), .axi_ruser (axi_ruser)
  );

  function automatic known(input [255:0] value, input integer width);
    integer i;
    begin
      known = 1'b1;
      for (i = 0; i < width; i = i + 1)
        if (value[i] !== 1'b0 && value[i] !== 1'b1)
          known = 1'b0;
    end
  endfunction

  task automatic check(input [255:0] value, input integer width, input [8*40-1:0] name);
    begin
      if (!known(value, width)) begin
        errors = errors + 1;
        if (errors < 20)
          $display("ERROR %0t: %0s is %b", $time, name, value[15:0]);
      end
    end
  endtask

  function [15:0] byte_parity(input [127:0] data);
    integer i;
    begin
      for (i = 0; i < 16; i = i + 1)
        byte_parity[i] = ^data[8*i +: 8];
    end
  endfunction

  // Control outputs on every rising edge once reset has acted
  integer p;
  integer r;
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (checking) begin
      for (p = 0; p < 4; p = p + 1) begin
        check(req_lcrdv[p], 1, "rxreq_lcrdv");
        check(ack_lcrdv[p], 1, "rxrsp_lcrdv");
        check(dat_lcrdv[p], 1, "rxdat_lcrdv");
        check(rsp_valid[p], 1, "txrsp_flitv");
        check(read_valid[p], 1, "txdat_flitv");
        check(snoop_answer_lcrdv[p], 1, "snp_rxrsp_lcrdv");
        if (rsp_valid[p] === 1'b1)
          check(rsp_flit[p], 27, "txrsp_flit");
        if (read_valid[p] === 1'b1)
          check(read_flit[p][168:144], 25, "txdat_flit fields");
      end
      check(snoop_valid, 1, "snp_txsnp_flitv");
      if (snoop_valid === 1'b1)
        check(snoop_flit, 42, "snp_txsnp_flit");
      check(forward_lcrdv, 1, "snp_rxdat_lcrdv");
      check(err_snoop_timeout, 1, "err_snoop_timeout");
      check(err_parity, 1, "err_parity");
      check(err_axi, 1, "err_axi");
      check(err_protocol, 1, "err_protocol");
      if ({err_snoop_timeout, err_parity, err_axi, err_protocol} !== 4'b0000) begin
        errors = errors + 1;
        if (errors < 20)
          $display("ERROR %0t: error flags %b", $time, {err_snoop_timeout, err_parity, err_axi, err_protocol});
      end
    end
  end

  integer byte_index;
  always @(posedge clk_mem) begin
    if (checking) begin
      check(axi_awvalid, 1, "axi_awvalid");
      check(axi_wvalid, 1, "axi_wvalid");
      check(axi_arvalid, 1, "axi_arvalid");
      check(axi_bready, 1, "axi_bready");
      check(axi_rready, 1, "axi_rready");
      if (axi_awvalid === 1'b1)
        check({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}, 59, "AW fields");
      if (axi_wvalid === 1'b1) begin
        check({axi_wstrb, axi_wlast}, 17, "W strobes and last");
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1)
          if (axi_wstrb[byte_index] === 1'b1)
            check({axi_wuser[byte_index], axi_wdata[8*byte_index +: 8]}, 9, "written byte and parity");
      end
      if (axi_arvalid === 1'b1)
        check({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}, 59, "AR fields");
    end
  end

  // Requesters: eight credits on each channel, answered snoops, CompAck for reads
  integer snoop_count = 0;
  integer dbid = -1;
  integer read_beats = 0;
  integer comps = 0;
  integer credits_given = 0;
  reg [5:0] snoop_entry;
  reg answer_due = 1'b0;
  integer q;

  always @(negedge clk_core) begin
    for (q = 0; q < 4; q = q + 1) begin
      txrsp_credit[q] = checking && credits_given < 8;
      txdat_credit[q] = checking && credits_given < 8;
      snoop_credit[q] = checking && credits_given < 8;
      snoop_answer_valid[q] = answer_due;
      snoop_answer[q] = answer_due ? {1'b0, 2'd0, snoop_entry} : 9'bx;
    end
    if (checking && credits_given < 8)
      credits_given = credits_given + 1;
    answer_due = 1'b0;
  end

  always @(posedge clk_core) begin
    if (snoop_valid === 1'b1) begin
      snoop_count = snoop_count + 1;
      snoop_entry = snoop_flit[7:2];
      answer_due = 1'b1;
    end
    for (r = 0; r < 4; r = r + 1) begin
      if (rsp_valid[r] === 1'b1 && (rsp_flit[r][3:0] == 4'd4))
        dbid = rsp_flit[r][21:16];
      if (rsp_valid[r] === 1'b1 && (rsp_flit[r][3:0] == 4'd3))
        comps = comps + 1;
      if (read_valid[r] === 1'b1) begin
        read_beats = read_beats + 1;
        dbid = read_flit[r][163:158];
      end
    end
  end

  // Memory: accepts everything, answers B after each last W beat and R after each AR
  reg [5:0] read_id;
  reg       read_pending = 1'b0;
  integer   beat;
  always @(posedge clk_mem) begin
    if (axi_bvalid && axi_bready)
      axi_bvalid <= 1'b0;
    if (axi_awvalid === 1'b1 && axi_awready)
      axi_bid <= axi_awid;
    if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1)
      axi_bvalid <= 1'b1;
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_id <= axi_arid;
      read_pending <= 1'b1;
    end
  end

  initial begin
    forever begin
      @(posedge clk_mem);
      if (read_pending) begin
        read_pending <= 1'b0;
        for (beat = 0; beat < 4; beat = beat + 1) begin
          @(negedge clk_mem);
          axi_rvalid = 1'b1;
          axi_rid = read_id;
          axi_rdata = {4{32'h1234_5600 + beat}};
          axi_ruser = byte_parity({4{32'h1234_5600 + beat}});
          axi_rresp = 2'd0;
          axi_rlast = beat == 3;
          @(posedge clk_mem);
          while (axi_rready !== 1'b1)
            @(posedge clk_mem);
        end
        @(negedge clk_mem);
        axi_rvalid = 1'b0;
        axi_rlast = 1'b0;
      end
    end
  end

  // Request credits held by each requester
  integer request_credits [0:3];
  initial
    for (p = 0; p < 4; p = p + 1)
      request_credits[p] = 0;

  always @(posedge clk_core)
    for (r = 0; r < 4; r = r + 1)
      if (req_lcrdv[r] === 1'b1)
        request_credits[r] = request_credits[r] + 1;

  task automatic send_request(input integer port, input [5:0] opcode, input [11:0] txnid,
                              input [33:0] line);
    begin
      while (request_credits[port] == 0)
        @(posedge clk_core);
      request_credits[port] = request_credits[port] - 1;
      @(negedge clk_core);
      req_valid[port] = 1'b1;
      req_flit[port] = {3'd0, 4'd0, 1'b1, line, 6'd0, txnid, opcode};
      @(negedge clk_core);
      req_valid[port] = 1'b0;
      req_flit[port] = 66'bx;
    end
  endtask

  task automatic send_data(input integer port, input [5:0] entry, input [15:0] enable);
    integer b;
    begin
      for (b = 0; b < 4; b = b + 1) begin
        @(negedge clk_core);
        dat_valid[port] = 1'b1;
        dat_flit[port] = {2'd0, 3'd0, 3'd1, 6'd0, entry, b[1:0], b == 0 ? enable : 16'd0,
                          byte_parity({4{32'hcafe_0000 + b}}), {4{32'hcafe_0000 + b}}};
      end
      @(negedge clk_core);
      dat_valid[port] = 1'b0;
      dat_flit[port] = 182'bx;
    end
  endtask

  task automatic send_ack(input integer port, input [5:0] entry);
    begin
      @(negedge clk_core);
      ack_valid[port] = 1'b1;
      ack_flit[port] = {2'd0, 3'd0, entry, 6'd0, entry, 4'd6};
      @(negedge clk_core);
      ack_valid[port] = 1'b0;
      ack_flit[port] = 27'bx;
    end
  endtask

  task automatic wait_for(input integer limit, inout integer waited);
    begin
      @(posedge clk_core);
      waited = waited + 1;
      if (waited > limit) begin
        $display("ERROR %0t: the sequence stalled", $time);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    #20000;
    $display("ERROR %0t: watchdog, the sequence did not finish (dbid %0d, %0d Comp, %0d read beats, %0d snoops)",
             $time, dbid, comps, read_beats, snoop_count);
    $display("FOURSTATE FAIL (%0d errors)", errors + 1);
    $finish;
  end

  integer waited;
  initial begin
    for (p = 0; p < 4; p = p + 1) begin
      req_valid[p] = 1'b0;
      req_flit[p] = 66'bx;
      ack_valid[p] = 1'b0;
      ack_flit[p] = 27'bx;
      dat_valid[p] = 1'b0;
      dat_flit[p] = 182'bx;
    end
    forward_valid = 1'b0;
    forward_flit = 154'bx;

    // Both resets at power-up, longer than the minimum
    #100;
    rst_mem_n = 1'b1;
    #7;
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    checking = 1'b1;

    // A partial write into an entry that was never written, then a read of its line
    waited = 0;
    send_request(0, 6'h07, 12'h001, 34'h0_0000_0040);
    while (dbid < 0 && waited <= 400)
      wait_for(400, waited);
    send_data(0, dbid[5:0], 16'h000f);
    while (comps < 1 && waited <= 400)
      wait_for(400, waited);
    send_request(0, 6'h01, 12'h002, 34'h0_0000_0040);
    while (read_beats < 4 && waited <= 400)
      wait_for(400, waited);

    // A coherent read: snoop, four clean answers, memory read, CompAck
    send_request(1, 6'h02, 12'h003, 34'h0_0000_0080);
    while (read_beats < 8 && waited <= 400)
      wait_for(400, waited);
    send_ack(1, dbid[5:0]);
    repeat (40) @(posedge clk_core);

    if (snoop_count != 1) begin
      $display("ERROR: %0d snoops, expected 1", snoop_count);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
