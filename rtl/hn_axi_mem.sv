// Memory side of the AXI bridge, the AXI4 master on clk_mem. It issues AW and AR from the FIFOs,
// sends four W beats for every AW it has issued, and writes R beats and B responses into the
// FIFOs back to the core straight from the pins. When it sees the core reset it empties its FIFO
// ends, finishes every open write burst with zero strobes, takes and drops the responses still
// outstanding, and raises mem_ready again only when all are answered and the core side waits.
module hn_axi_mem #(
  parameter int R_ADDR_WIDTH = 3,
  parameter int B_ADDR_WIDTH = 2
) (
  input  logic                  clk_mem,
  input  logic                  rst_mem_n,
  input  logic                  rst_core_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  input  logic                  core_waiting,
  output logic                  mem_ready,
  output logic                  mem_rst_n,
  output logic                  fifo_clear,
  output logic                  axi_failed,

  output logic                  aw_pop,
  input  logic [46:0]           aw_data,
  input  logic                  aw_empty,
  output logic                  w_pop,
  input  logic [159:0]          w_data,
  input  logic                  w_empty,
  output logic                  ar_pop,
  input  logic [46:0]           ar_data,
  input  logic                  ar_empty,
  output logic                  r_push,
  output logic [152:0]          r_data,
  input  logic [R_ADDR_WIDTH:0] r_count,
  output logic                  b_push,
  output logic [7:0]            b_data,
  input  logic [B_ADDR_WIDTH:0] b_count,

  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [5:0]            axi_awid,
  output logic [39:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic [3:0]            axi_awcache,
  output logic [2:0]            axi_awprot,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [127:0]          axi_wdata,
  output logic [15:0]           axi_wstrb,
  output logic                  axi_wlast,
  output logic [15:0]           axi_wuser,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [5:0]            axi_bid,
  input  logic [1:0]            axi_bresp,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  output logic [5:0]            axi_arid,
  output logic [39:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic [3:0]            axi_arcache,
  output logic [2:0]            axi_arprot,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic [5:0]            axi_rid,
  input  logic [127:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic [15:0]           axi_ruser
);

  localparam int R_DEPTH = 1 << R_ADDR_WIDTH;
  localparam int B_DEPTH = 1 << B_ADDR_WIDTH;

  // resets and the core side's state
  logic core_reset_n;
  logic core_alive;
  logic core_waiting_seen;

  hn_reset_sync u_mem_reset (
    .clk       (clk_mem),
    .rst_n_in  (rst_mem_n),
    .test_mode (test_mode),
    .rst_n_out (mem_rst_n)
  );

  // The core reset is caught by a reset synchronizer, which takes a pulse of any length, and is
  // then synchronized again as a level, because this side is not reset by it and must see it
  // change only at a clock edge.
  hn_reset_sync u_core_reset (
    .clk       (clk_mem),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  hn_sync u_core_alive_sync (
    .clk   (clk_mem),
    .rst_n (mem_rst_n),
    .d     (core_reset_n),
    .q     (core_alive)
  );

  hn_sync u_core_waiting_sync (
    .clk   (clk_mem),
    .rst_n (mem_rst_n),
    .d     (core_waiting),
    .q     (core_waiting_seen)
  );

  logic issue_enable;
  logic idle;
  logic [6:0] reads_outstanding;
  logic [6:0] writes_outstanding;
  logic [1:0] bursts_pending;

  assign issue_enable = mem_ready & core_alive;
  assign fifo_clear = ~core_alive;
  assign idle = (reads_outstanding == 7'd0) & (writes_outstanding == 7'd0) & (bursts_pending == 2'd0) & ~axi_awvalid & ~axi_arvalid & ~axi_wvalid;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      mem_ready <= 1'b0;
    end else if (!core_alive) begin
      mem_ready <= 1'b0;
    end else if (core_waiting_seen && idle) begin
      mem_ready <= 1'b1;
    end
  end

  // write address
  logic aw_load;
  logic aw_clock;
  logic w_load;
  logic w_fill;
  logic [1:0] w_beat;
  logic burst_done;

  assign aw_load = issue_enable & ~aw_empty & (~axi_awvalid | axi_awready) & (bursts_pending != 2'd3);
  assign aw_pop = aw_load;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  hn_clock_gate u_aw_gate (
    .clk     (clk_mem),
    .enable  (aw_load),
    .scan_en (scan_en),
    .gclk    (aw_clock)
  );

  logic [33:0] aw_line;

  always_ff @(posedge aw_clock or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      axi_awid <= 6'd0;
      aw_line <= 34'd0;
      axi_awcache <= 4'd0;
      axi_awprot <= 3'd0;
    end else begin
      axi_awid <= aw_data[46:41];
      aw_line <= aw_data[40:7];
      axi_awcache <= aw_data[6:3];
      axi_awprot <= aw_data[2:0];
    end
  end

  assign axi_awaddr = {aw_line, 6'd0};
  assign axi_awlen = 8'd3;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'd1;

  // write data
  // A burst whose AW has gone out is finished from the FIFO while the core side is up, and with
  // zero strobes once it is not, because its remaining beats will never come.
  assign w_fill = ~issue_enable;
  assign w_load = (bursts_pending != 2'd0) & (~axi_wvalid | axi_wready) & (w_fill | ~w_empty);
  assign w_pop = w_load & ~w_fill;
  assign burst_done = w_load & (w_beat == 2'd3);

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      bursts_pending <= 2'd0;
    end else if (aw_load && !burst_done) begin
      bursts_pending <= bursts_pending + 2'd1;
    end else if (burst_done && !aw_load) begin
      bursts_pending <= bursts_pending - 2'd1;
    end
  end

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      axi_wvalid <= 1'b0;
      w_beat <= 2'd0;
    end else if (w_load) begin
      axi_wvalid <= 1'b1;
      w_beat <= w_beat + 2'd1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  logic w_clock;

  hn_clock_gate u_w_gate (
    .clk     (clk_mem),
    .enable  (w_load),
    .scan_en (scan_en),
    .gclk    (w_clock)
  );

  always_ff @(posedge w_clock or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      axi_wdata <= 128'd0;
      axi_wstrb <= 16'd0;
      axi_wuser <= 16'd0;
      axi_wlast <= 1'b0;
    end else begin
      axi_wdata <= w_data[159:32];
      axi_wstrb <= w_fill ? 16'd0 : w_data[31:16];
      axi_wuser <= w_data[15:0];
      axi_wlast <= (w_beat == 2'd3);
    end
  end

  // read address
  logic ar_load;
  logic ar_clock;

  assign ar_load = issue_enable & ~ar_empty & (~axi_arvalid | axi_arready);
  assign ar_pop = ar_load;

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  hn_clock_gate u_ar_gate (
    .clk     (clk_mem),
    .enable  (ar_load),
    .scan_en (scan_en),
    .gclk    (ar_clock)
  );

  logic [33:0] ar_line;

  always_ff @(posedge ar_clock or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      axi_arid <= 6'd0;
      ar_line <= 34'd0;
      axi_arcache <= 4'd0;
      axi_arprot <= 3'd0;
    end else begin
      axi_arid <= ar_data[46:41];
      ar_line <= ar_data[40:7];
      axi_arcache <= ar_data[6:3];
      axi_arprot <= ar_data[2:0];
    end
  end

  assign axi_araddr = {ar_line, 6'd0};
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  // read data and write responses
  // Both are written into the FIFO rows straight from the pins. Ready is a flop, so it
  // is dropped while a beat in flight could still fill the last free row. While the core side
  // is down every beat is taken and dropped.
  assign r_push = axi_rvalid & axi_rready & issue_enable;
  assign r_data = {axi_rid, axi_rdata, axi_ruser, axi_rresp, axi_rlast};
  assign b_push = axi_bvalid & axi_bready & issue_enable;
  assign b_data = {axi_bid, axi_bresp};

  logic [R_ADDR_WIDTH:0] r_committed;
  logic [B_ADDR_WIDTH:0] b_committed;

  assign r_committed = r_count + {{R_ADDR_WIDTH{1'b0}}, axi_rready};
  assign b_committed = b_count + {{B_ADDR_WIDTH{1'b0}}, axi_bready};

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      axi_rready <= ~issue_enable | (r_committed < R_DEPTH[R_ADDR_WIDTH:0]);
      axi_bready <= ~issue_enable | (b_committed < B_DEPTH[B_ADDR_WIDTH:0]);
    end
  end

  // A response that is not OKAY is flagged as it is accepted, however long it then waits in its
  // FIFO. The flag is cleared by the core reset alone, so a memory reset neither clears it nor
  // raises it again, and it is low whenever the core side leaves reset.
  always_ff @(posedge clk_mem or negedge core_reset_n) begin
    if (!core_reset_n) begin
      axi_failed <= 1'b0;
    end else if ((r_push && (axi_rresp != 2'b00)) || (b_push && (axi_bresp != 2'b00))) begin
      axi_failed <= 1'b1;
    end
  end

  // outstanding transactions
  logic read_issued;
  logic read_answered;
  logic write_issued;
  logic write_answered;

  assign read_issued = axi_arvalid & axi_arready;
  assign read_answered = axi_rvalid & axi_rready & axi_rlast & (reads_outstanding != 7'd0);
  assign write_issued = axi_awvalid & axi_awready;
  assign write_answered = axi_bvalid & axi_bready & (writes_outstanding != 7'd0);

  always_ff @(posedge clk_mem or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      reads_outstanding <= 7'd0;
      writes_outstanding <= 7'd0;
    end else begin
      reads_outstanding <= reads_outstanding + {6'd0, read_issued} - {6'd0, read_answered};
      writes_outstanding <= writes_outstanding + {6'd0, write_issued} - {6'd0, write_answered};
    end
  end

endmodule
