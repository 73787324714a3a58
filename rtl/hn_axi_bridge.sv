// AXI bridge between the home node on clk_core and the AXI4 master on clk_mem. Commands and
// write beats go toward memory through three asynchronous FIFOs (AW, W, AR), read beats and
// write responses come back through two more (R, B). Each side is reset by its own reset only
// and learns of the other's through a synchronized handshake (core_waiting, mem_ready), which
// empties the FIFO ends on its side and lets the memory side finish or drain the AXI
// transactions it has started.
//
// A response that is not OKAY sets axi_failed on the memory side as it is accepted, so err_axi
// does not wait for the beat to leave its FIFO. That level is reset by the core reset alone and
// crosses through its own synchronizer.
//
// The bridge needs no minimum reset length of its own in functional mode. rst_core_n is caught
// by u_mem/u_core_reset, which takes a pulse of any length and stays low for two more clk_mem
// edges, so u_mem/u_core_alive_sync always sees it. mem_ready falls with rst_mem_n and rises again
// only after the core side has answered with core_waiting, so clk_core always sees it low. In test
// mode the reset synchronizers are bypassed, and rst_core_n must then be low for more than one
// clk_mem period (40 ns in shift), which the interface's four cycles of each clock cover.
module hn_axi_bridge (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         clk_mem,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         rd_cmd_valid,
  output logic         rd_cmd_ready,
  input  logic [5:0]   rd_cmd_id,
  input  logic [39:6]  rd_cmd_addr,
  input  logic [3:0]   rd_cmd_cache,
  input  logic [2:0]   rd_cmd_prot,

  input  logic         wr_cmd_valid,
  output logic         wr_cmd_ready,
  input  logic [5:0]   wr_cmd_id,
  input  logic [39:6]  wr_cmd_addr,
  input  logic [3:0]   wr_cmd_cache,
  input  logic [2:0]   wr_cmd_prot,

  input  logic         wr_beat_valid,
  output logic         wr_beat_ready,
  input  logic [127:0] wr_beat_data,
  input  logic [15:0]  wr_beat_strb,
  input  logic [15:0]  wr_beat_parity,
  input  logic         wr_beat_last,

  output logic         rd_beat_valid,
  input  logic         rd_beat_ready,
  output logic [5:0]   rd_beat_id,
  output logic [127:0] rd_beat_data,
  output logic [15:0]  rd_beat_parity,
  output logic [1:0]   rd_beat_resp,
  output logic         rd_beat_last,

  output logic         b_valid,
  input  logic         b_ready,
  output logic [5:0]   b_id,
  output logic [1:0]   b_resp,

  output logic         mem_up,
  output logic         axi_error,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic [15:0]  axi_wuser,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [15:0]  axi_ruser
);

  // FIFO depths, as address widths
  localparam int AW_ADDR_WIDTH = 2;
  localparam int W_ADDR_WIDTH = 3;
  localparam int AR_ADDR_WIDTH = 2;
  localparam int R_ADDR_WIDTH = 3;
  localparam int B_ADDR_WIDTH = 2;

  logic mem_ready;
  logic core_waiting;
  logic core_fifo_clear;
  logic mem_fifo_clear;
  logic mem_rst_n;
  logic axi_failed;

  logic                   ar_push;
  logic [46:0]            ar_write_data;
  logic                   ar_full;
  logic [AR_ADDR_WIDTH:0] ar_count;
  logic                   ar_pop;
  logic [46:0]            ar_read_data;
  logic                   ar_empty;

  logic                   aw_push;
  logic [46:0]            aw_write_data;
  logic                   aw_full;
  logic [AW_ADDR_WIDTH:0] aw_count;
  logic                   aw_pop;
  logic [46:0]            aw_read_data;
  logic                   aw_empty;

  logic                   w_push;
  logic [159:0]           w_write_data;
  logic                   w_full;
  logic [W_ADDR_WIDTH:0]  w_count;
  logic                   w_pop;
  logic [159:0]           w_read_data;
  logic                   w_empty;

  logic                   r_push;
  logic [152:0]           r_write_data;
  logic [R_ADDR_WIDTH:0]  r_count;
  logic                   r_pop;
  logic [152:0]           r_read_data;
  logic                   r_empty;

  logic                   b_push;
  logic [7:0]             b_write_data;
  logic [B_ADDR_WIDTH:0]  b_count;
  logic                   b_pop;
  logic [7:0]             b_read_data;
  logic                   b_empty;

  // A count reaches the depth only when the FIFO is full
  assign ar_full = ar_count[AR_ADDR_WIDTH];
  assign aw_full = aw_count[AW_ADDR_WIDTH];
  assign w_full = w_count[W_ADDR_WIDTH];

  hn_axi_core u_core (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .rd_cmd_valid   (rd_cmd_valid),
    .rd_cmd_ready   (rd_cmd_ready),
    .rd_cmd_id      (rd_cmd_id),
    .rd_cmd_addr    (rd_cmd_addr),
    .rd_cmd_cache   (rd_cmd_cache),
    .rd_cmd_prot    (rd_cmd_prot),
    .wr_cmd_valid   (wr_cmd_valid),
    .wr_cmd_ready   (wr_cmd_ready),
    .wr_cmd_id      (wr_cmd_id),
    .wr_cmd_addr    (wr_cmd_addr),
    .wr_cmd_cache   (wr_cmd_cache),
    .wr_cmd_prot    (wr_cmd_prot),
    .wr_beat_valid  (wr_beat_valid),
    .wr_beat_ready  (wr_beat_ready),
    .wr_beat_data   (wr_beat_data),
    .wr_beat_strb   (wr_beat_strb),
    .wr_beat_parity (wr_beat_parity),
    .wr_beat_last   (wr_beat_last),
    .rd_beat_valid  (rd_beat_valid),
    .rd_beat_ready  (rd_beat_ready),
    .rd_beat_id     (rd_beat_id),
    .rd_beat_data   (rd_beat_data),
    .rd_beat_parity (rd_beat_parity),
    .rd_beat_resp   (rd_beat_resp),
    .rd_beat_last   (rd_beat_last),
    .b_valid        (b_valid),
    .b_ready        (b_ready),
    .b_id           (b_id),
    .b_resp         (b_resp),
    .mem_up         (mem_up),
    .mem_ready      (mem_ready),
    .axi_failed     (axi_failed),
    .axi_error      (axi_error),
    .core_waiting   (core_waiting),
    .fifo_clear     (core_fifo_clear),
    .ar_push        (ar_push),
    .ar_data        (ar_write_data),
    .ar_full        (ar_full),
    .aw_push        (aw_push),
    .aw_data        (aw_write_data),
    .aw_full        (aw_full),
    .w_push         (w_push),
    .w_data         (w_write_data),
    .w_full         (w_full),
    .r_pop          (r_pop),
    .r_data         (r_read_data),
    .r_empty        (r_empty),
    .b_pop          (b_pop),
    .b_data         (b_read_data),
    .b_empty        (b_empty)
  );

  // toward memory
  hn_async_fifo #(.WIDTH(47), .ADDR_WIDTH(AW_ADDR_WIDTH)) u_aw_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n),
    .wr_clear (core_fifo_clear),
    .wr_push  (aw_push),
    .wr_data  (aw_write_data),
    .wr_count (aw_count),
    .rd_clk   (clk_mem),
    .rd_rst_n (mem_rst_n),
    .rd_clear (mem_fifo_clear),
    .rd_pop   (aw_pop),
    .rd_data  (aw_read_data),
    .rd_empty (aw_empty)
  );

  hn_async_fifo #(.WIDTH(160), .ADDR_WIDTH(W_ADDR_WIDTH)) u_w_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n),
    .wr_clear (core_fifo_clear),
    .wr_push  (w_push),
    .wr_data  (w_write_data),
    .wr_count (w_count),
    .rd_clk   (clk_mem),
    .rd_rst_n (mem_rst_n),
    .rd_clear (mem_fifo_clear),
    .rd_pop   (w_pop),
    .rd_data  (w_read_data),
    .rd_empty (w_empty)
  );

  hn_async_fifo #(.WIDTH(47), .ADDR_WIDTH(AR_ADDR_WIDTH)) u_ar_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n),
    .wr_clear (core_fifo_clear),
    .wr_push  (ar_push),
    .wr_data  (ar_write_data),
    .wr_count (ar_count),
    .rd_clk   (clk_mem),
    .rd_rst_n (mem_rst_n),
    .rd_clear (mem_fifo_clear),
    .rd_pop   (ar_pop),
    .rd_data  (ar_read_data),
    .rd_empty (ar_empty)
  );

  // back to the core
  hn_async_fifo #(.WIDTH(153), .ADDR_WIDTH(R_ADDR_WIDTH)) u_r_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_mem),
    .wr_rst_n (mem_rst_n),
    .wr_clear (mem_fifo_clear),
    .wr_push  (r_push),
    .wr_data  (r_write_data),
    .wr_count (r_count),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .rd_clear (core_fifo_clear),
    .rd_pop   (r_pop),
    .rd_data  (r_read_data),
    .rd_empty (r_empty)
  );

  hn_async_fifo #(.WIDTH(8), .ADDR_WIDTH(B_ADDR_WIDTH)) u_b_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_mem),
    .wr_rst_n (mem_rst_n),
    .wr_clear (mem_fifo_clear),
    .wr_push  (b_push),
    .wr_data  (b_write_data),
    .wr_count (b_count),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .rd_clear (core_fifo_clear),
    .rd_pop   (b_pop),
    .rd_data  (b_read_data),
    .rd_empty (b_empty)
  );

  hn_axi_mem #(.R_ADDR_WIDTH(R_ADDR_WIDTH), .B_ADDR_WIDTH(B_ADDR_WIDTH)) u_mem (
    .clk_mem      (clk_mem),
    .rst_mem_n    (rst_mem_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .core_waiting (core_waiting),
    .mem_ready    (mem_ready),
    .mem_rst_n    (mem_rst_n),
    .fifo_clear   (mem_fifo_clear),
    .axi_failed   (axi_failed),
    .aw_pop       (aw_pop),
    .aw_data      (aw_read_data),
    .aw_empty     (aw_empty),
    .w_pop        (w_pop),
    .w_data       (w_read_data),
    .w_empty      (w_empty),
    .ar_pop       (ar_pop),
    .ar_data      (ar_read_data),
    .ar_empty     (ar_empty),
    .r_push       (r_push),
    .r_data       (r_write_data),
    .r_count      (r_count),
    .b_push       (b_push),
    .b_data       (b_write_data),
    .b_count      (b_count),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_wuser    (axi_wuser),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arcache  (axi_arcache),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_ruser    (axi_ruser)
  );

endmodule
