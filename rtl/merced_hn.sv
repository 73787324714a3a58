// Merced-HN coherent home node
//
// Four requester ports feed one request a cycle into the tracker, which orders every access
// to a line, snoops the four caches on the shared snoop bus and moves the data through the
// two-bank data buffer. Memory is reached through an AXI4 master on clk_mem behind
// asynchronous FIFOs, and everything else runs on clk_core.
module merced_hn
  import hn_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic         rn0_rxreq_flitv,
  input  logic [65:0]  rn0_rxreq_flit,
  output logic         rn0_rxreq_lcrdv,
  output logic         rn0_txrsp_flitv,
  output logic [26:0]  rn0_txrsp_flit,
  input  logic         rn0_txrsp_lcrdv,
  input  logic         rn0_rxrsp_flitv,
  input  logic [26:0]  rn0_rxrsp_flit,
  output logic         rn0_rxrsp_lcrdv,
  input  logic         rn0_rxdat_flitv,
  input  logic [181:0] rn0_rxdat_flit,
  output logic         rn0_rxdat_lcrdv,
  output logic         rn0_txdat_flitv,
  output logic [168:0] rn0_txdat_flit,
  input  logic         rn0_txdat_lcrdv,

  input  logic         rn1_rxreq_flitv,
  input  logic [65:0]  rn1_rxreq_flit,
  output logic         rn1_rxreq_lcrdv,
  output logic         rn1_txrsp_flitv,
  output logic [26:0]  rn1_txrsp_flit,
  input  logic         rn1_txrsp_lcrdv,
  input  logic         rn1_rxrsp_flitv,
  input  logic [26:0]  rn1_rxrsp_flit,
  output logic         rn1_rxrsp_lcrdv,
  input  logic         rn1_rxdat_flitv,
  input  logic [181:0] rn1_rxdat_flit,
  output logic         rn1_rxdat_lcrdv,
  output logic         rn1_txdat_flitv,
  output logic [168:0] rn1_txdat_flit,
  input  logic         rn1_txdat_lcrdv,

  input  logic         rn2_rxreq_flitv,
  input  logic [65:0]  rn2_rxreq_flit,
  output logic         rn2_rxreq_lcrdv,
  output logic         rn2_txrsp_flitv,
  output logic [26:0]  rn2_txrsp_flit,
  input  logic         rn2_txrsp_lcrdv,
  input  logic         rn2_rxrsp_flitv,
  input  logic [26:0]  rn2_rxrsp_flit,
  output logic         rn2_rxrsp_lcrdv,
  input  logic         rn2_rxdat_flitv,
  input  logic [181:0] rn2_rxdat_flit,
  output logic         rn2_rxdat_lcrdv,
  output logic         rn2_txdat_flitv,
  output logic [168:0] rn2_txdat_flit,
  input  logic         rn2_txdat_lcrdv,

  input  logic         rn3_rxreq_flitv,
  input  logic [65:0]  rn3_rxreq_flit,
  output logic         rn3_rxreq_lcrdv,
  output logic         rn3_txrsp_flitv,
  output logic [26:0]  rn3_txrsp_flit,
  input  logic         rn3_txrsp_lcrdv,
  input  logic         rn3_rxrsp_flitv,
  input  logic [26:0]  rn3_rxrsp_flit,
  output logic         rn3_rxrsp_lcrdv,
  input  logic         rn3_rxdat_flitv,
  input  logic [181:0] rn3_rxdat_flit,
  output logic         rn3_rxdat_lcrdv,
  output logic         rn3_txdat_flitv,
  output logic [168:0] rn3_txdat_flit,
  input  logic         rn3_txdat_lcrdv,

  output logic         snp_txsnp_flitv,
  output logic [41:0]  snp_txsnp_flit,
  input  logic [3:0]   snp_txsnp_lcrdv,
  input  logic         snp_rxrsp0_flitv,
  input  logic [8:0]   snp_rxrsp0_flit,
  output logic         snp_rxrsp0_lcrdv,
  input  logic         snp_rxrsp1_flitv,
  input  logic [8:0]   snp_rxrsp1_flit,
  output logic         snp_rxrsp1_lcrdv,
  input  logic         snp_rxrsp2_flitv,
  input  logic [8:0]   snp_rxrsp2_flit,
  output logic         snp_rxrsp2_lcrdv,
  input  logic         snp_rxrsp3_flitv,
  input  logic [8:0]   snp_rxrsp3_flit,
  output logic         snp_rxrsp3_lcrdv,
  input  logic         snp_rxdat_flitv,
  input  logic [153:0] snp_rxdat_flit,
  output logic         snp_rxdat_lcrdv,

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
  input  logic [15:0]  axi_ruser,

  input  logic         clk_core,
  input  logic         clk_mem,
  input  logic         rst_core_n,
  input  logic         rst_mem_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         err_snoop_timeout,
  output logic         err_parity,
  output logic         err_axi,
  output logic         err_protocol
);

  localparam int DEPTH = TRACKER_DEPTH;

  // Core reset
  logic core_rst_n;

  hn_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Core reset fanout
  // Each region (a port, the tracker, a quarter of its entries, the buffer, the bridge's core
  // side, ...) takes its own copy of the synchronized reset, one cycle later, so that no single
  // net reaches every core flop and the recovery paths stay local. Like the synchronizer, the
  // copies are bypassed in test mode. They must stay separate flops, hence the keep.
  localparam int RESET_REGIONS = 16;

  logic [RESET_REGIONS-1:0] region_reset;
  logic [RESET_REGIONS-1:0] region_rst_n;

  for (genvar r = 0; r < RESET_REGIONS; r++) begin : g_reset_region
    (* keep *)
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        region_reset[r] <= 1'b0;
      end else begin
        region_reset[r] <= 1'b1;
      end
    end

    assign region_rst_n[r] = test_mode ? core_rst_n : region_reset[r];
  end

  // Port side
  logic [3:0]                       request_valid;
  logic [3:0][REQ_FLIT_WIDTH-1:0]   request_flit;
  logic [3:0]                       request_pop;
  logic [3:0]                       ack_valid;
  logic [3:0][RSP_FLIT_WIDTH-1:0]   ack_flit;
  logic [3:0]                       ack_pop;
  logic [3:0]                       data_valid;
  logic [3:0][WDAT_FLIT_WIDTH-1:0]  data_flit;
  logic [3:0]                       data_pop;
  logic [3:0]                       early_valid;
  logic [3:0][RSP_FLIT_WIDTH-1:0]   early_flit;
  logic [3:0][2:0]                  early_room;
  logic [3:0]                       response_valid;
  logic [3:0][RSP_FLIT_WIDTH-1:0]   response_flit;
  logic [3:0]                       response_take;
  logic [3:0]                       txdat_valid;
  logic [3:0][RDAT_FLIT_WIDTH-1:0]  txdat_flit;
  logic [3:0]                       port_credit_take;
  logic [3:0]                       port_credit;
  logic [3:0]                       port_error;
  logic                             grant;
  logic [1:0]                       grant_port;

  hn_port u_port0 (
    .clk              (clk_core),
    .rst_n            (region_rst_n[0]),
    .scan_en          (scan_en),
    .rxreq_flitv      (rn0_rxreq_flitv),
    .rxreq_flit       (rn0_rxreq_flit),
    .rxreq_lcrdv      (rn0_rxreq_lcrdv),
    .txrsp_flitv      (rn0_txrsp_flitv),
    .txrsp_flit       (rn0_txrsp_flit),
    .txrsp_lcrdv      (rn0_txrsp_lcrdv),
    .rxrsp_flitv      (rn0_rxrsp_flitv),
    .rxrsp_flit       (rn0_rxrsp_flit),
    .rxrsp_lcrdv      (rn0_rxrsp_lcrdv),
    .rxdat_flitv      (rn0_rxdat_flitv),
    .rxdat_flit       (rn0_rxdat_flit),
    .rxdat_lcrdv      (rn0_rxdat_lcrdv),
    .txdat_flitv      (rn0_txdat_flitv),
    .txdat_flit       (rn0_txdat_flit),
    .txdat_lcrdv      (rn0_txdat_lcrdv),
    .request_valid    (request_valid[0]),
    .request_flit     (request_flit[0]),
    .request_pop      (request_pop[0]),
    .ack_valid        (ack_valid[0]),
    .ack_flit         (ack_flit[0]),
    .ack_pop          (ack_pop[0]),
    .data_valid       (data_valid[0]),
    .data_flit        (data_flit[0]),
    .data_pop         (data_pop[0]),
    .early_valid      (early_valid[0]),
    .early_flit       (early_flit[0]),
    .early_room       (early_room[0]),
    .grant            (grant && (grant_port == 2'd0)),
    .tracker_valid    (response_valid[0]),
    .tracker_flit     (response_flit[0]),
    .tracker_take     (response_take[0]),
    .read_valid       (txdat_valid[0]),
    .read_flit        (txdat_flit[0]),
    .read_credit_take (port_credit_take[0]),
    .read_credit      (port_credit[0]),
    .error            (port_error[0])
  );

  hn_port u_port1 (
    .clk              (clk_core),
    .rst_n            (region_rst_n[1]),
    .scan_en          (scan_en),
    .rxreq_flitv      (rn1_rxreq_flitv),
    .rxreq_flit       (rn1_rxreq_flit),
    .rxreq_lcrdv      (rn1_rxreq_lcrdv),
    .txrsp_flitv      (rn1_txrsp_flitv),
    .txrsp_flit       (rn1_txrsp_flit),
    .txrsp_lcrdv      (rn1_txrsp_lcrdv),
    .rxrsp_flitv      (rn1_rxrsp_flitv),
    .rxrsp_flit       (rn1_rxrsp_flit),
    .rxrsp_lcrdv      (rn1_rxrsp_lcrdv),
    .rxdat_flitv      (rn1_rxdat_flitv),
    .rxdat_flit       (rn1_rxdat_flit),
    .rxdat_lcrdv      (rn1_rxdat_lcrdv),
    .txdat_flitv      (rn1_txdat_flitv),
    .txdat_flit       (rn1_txdat_flit),
    .txdat_lcrdv      (rn1_txdat_lcrdv),
    .request_valid    (request_valid[1]),
    .request_flit     (request_flit[1]),
    .request_pop      (request_pop[1]),
    .ack_valid        (ack_valid[1]),
    .ack_flit         (ack_flit[1]),
    .ack_pop          (ack_pop[1]),
    .data_valid       (data_valid[1]),
    .data_flit        (data_flit[1]),
    .data_pop         (data_pop[1]),
    .early_valid      (early_valid[1]),
    .early_flit       (early_flit[1]),
    .early_room       (early_room[1]),
    .grant            (grant && (grant_port == 2'd1)),
    .tracker_valid    (response_valid[1]),
    .tracker_flit     (response_flit[1]),
    .tracker_take     (response_take[1]),
    .read_valid       (txdat_valid[1]),
    .read_flit        (txdat_flit[1]),
    .read_credit_take (port_credit_take[1]),
    .read_credit      (port_credit[1]),
    .error            (port_error[1])
  );

  hn_port u_port2 (
    .clk              (clk_core),
    .rst_n            (region_rst_n[2]),
    .scan_en          (scan_en),
    .rxreq_flitv      (rn2_rxreq_flitv),
    .rxreq_flit       (rn2_rxreq_flit),
    .rxreq_lcrdv      (rn2_rxreq_lcrdv),
    .txrsp_flitv      (rn2_txrsp_flitv),
    .txrsp_flit       (rn2_txrsp_flit),
    .txrsp_lcrdv      (rn2_txrsp_lcrdv),
    .rxrsp_flitv      (rn2_rxrsp_flitv),
    .rxrsp_flit       (rn2_rxrsp_flit),
    .rxrsp_lcrdv      (rn2_rxrsp_lcrdv),
    .rxdat_flitv      (rn2_rxdat_flitv),
    .rxdat_flit       (rn2_rxdat_flit),
    .rxdat_lcrdv      (rn2_rxdat_lcrdv),
    .txdat_flitv      (rn2_txdat_flitv),
    .txdat_flit       (rn2_txdat_flit),
    .txdat_lcrdv      (rn2_txdat_lcrdv),
    .request_valid    (request_valid[2]),
    .request_flit     (request_flit[2]),
    .request_pop      (request_pop[2]),
    .ack_valid        (ack_valid[2]),
    .ack_flit         (ack_flit[2]),
    .ack_pop          (ack_pop[2]),
    .data_valid       (data_valid[2]),
    .data_flit        (data_flit[2]),
    .data_pop         (data_pop[2]),
    .early_valid      (early_valid[2]),
    .early_flit       (early_flit[2]),
    .early_room       (early_room[2]),
    .grant            (grant && (grant_port == 2'd2)),
    .tracker_valid    (response_valid[2]),
    .tracker_flit     (response_flit[2]),
    .tracker_take     (response_take[2]),
    .read_valid       (txdat_valid[2]),
    .read_flit        (txdat_flit[2]),
    .read_credit_take (port_credit_take[2]),
    .read_credit      (port_credit[2]),
    .error            (port_error[2])
  );

  hn_port u_port3 (
    .clk              (clk_core),
    .rst_n            (region_rst_n[3]),
    .scan_en          (scan_en),
    .rxreq_flitv      (rn3_rxreq_flitv),
    .rxreq_flit       (rn3_rxreq_flit),
    .rxreq_lcrdv      (rn3_rxreq_lcrdv),
    .txrsp_flitv      (rn3_txrsp_flitv),
    .txrsp_flit       (rn3_txrsp_flit),
    .txrsp_lcrdv      (rn3_txrsp_lcrdv),
    .rxrsp_flitv      (rn3_rxrsp_flitv),
    .rxrsp_flit       (rn3_rxrsp_flit),
    .rxrsp_lcrdv      (rn3_rxrsp_lcrdv),
    .rxdat_flitv      (rn3_rxdat_flitv),
    .rxdat_flit       (rn3_rxdat_flit),
    .rxdat_lcrdv      (rn3_rxdat_lcrdv),
    .txdat_flitv      (rn3_txdat_flitv),
    .txdat_flit       (rn3_txdat_flit),
    .txdat_lcrdv      (rn3_txdat_lcrdv),
    .request_valid    (request_valid[3]),
    .request_flit     (request_flit[3]),
    .request_pop      (request_pop[3]),
    .ack_valid        (ack_valid[3]),
    .ack_flit         (ack_flit[3]),
    .ack_pop          (ack_pop[3]),
    .data_valid       (data_valid[3]),
    .data_flit        (data_flit[3]),
    .data_pop         (data_pop[3]),
    .early_valid      (early_valid[3]),
    .early_flit       (early_flit[3]),
    .early_room       (early_room[3]),
    .grant            (grant && (grant_port == 2'd3)),
    .tracker_valid    (response_valid[3]),
    .tracker_flit     (response_flit[3]),
    .tracker_take     (response_take[3]),
    .read_valid       (txdat_valid[3]),
    .read_flit        (txdat_flit[3]),
    .read_credit_take (port_credit_take[3]),
    .read_credit      (port_credit[3]),
    .error            (port_error[3])
  );
  // P1
  logic                      pick_valid;
  logic [1:0]                pick_port;
  logic [3:0]                pick_select;
  logic [REQ_FLIT_WIDTH-1:0] pick_flit;

  hn_req_arb u_req_arb (
    .clk           (clk_core),
    .rst_n         (region_rst_n[10]),
    .request_valid (request_valid),
    .request_flit  (request_flit),
    .early_room    (early_room),
    .early_pending (early_valid),
    .request_pop   (request_pop),
    .pick_valid    (pick_valid),
    .pick_port     (pick_port),
    .pick_select   (pick_select),
    .pick_flit     (pick_flit)
  );

  // Configuration and retry
  logic            config_valid;
  logic [1:0]      config_port;
  logic [3:0]      config_register;
  logic [15:0]     config_value;
  logic            config_legal;
  logic [3:0][6:0] quota;
  logic [15:0]     timeout;
  logic [3:0]      accept_ok;
  logic [3:0]      has_reservation;
  logic            retry_valid;
  logic            allocate_normal;
  logic            allocate_credited;
  logic [1:0]      decision_port;

  hn_config #(.TRACKER_DEPTH(DEPTH)) u_config (
    .clk            (clk_core),
    .rst_n          (region_rst_n[10]),
    .write_valid    (config_valid),
    .write_port     (config_port),
    .write_register (config_register),
    .write_value    (config_value),
    .write_legal    (config_legal),
    .quota          (quota),
    .timeout        (timeout)
  );

  logic                  retire_valid;
  logic [3:0]            retire_of;
  logic [3:0]            release_of;
  logic [DEPTH-1:0][1:0] entry_requester;

  hn_retry #(.TRACKER_DEPTH(DEPTH)) u_retry (
    .clk               (clk_core),
    .rst_n             (region_rst_n[10]),
    .retire_valid      (retire_valid),
    .retire_of         (retire_of),
    .release_of        (release_of),
    .quota             (quota),
    .quota_written     (config_valid && config_legal && (config_register < 4'd4)),
    .retry_valid       (retry_valid),
    .allocate_normal   (allocate_normal),
    .allocate_credited (allocate_credited),
    .decision_port     (decision_port),
    .accept_ok         (accept_ok),
    .has_reservation   (has_reservation),
    .grant             (grant),
    .grant_port        (grant_port)
  );

  // Tracker
  logic                        context_write_valid;
  logic [5:0]                  context_write_index;
  logic [40:0]                 context_write_data;
  logic                        fresh_valid;
  logic                        fresh_linked;
  logic [5:0]                  fresh_index;
  logic [1:0]                  fresh_opcode;
  logic [39:6]                 fresh_address;
  logic [DEPTH-1:0]            wants_snoop;
  logic [DEPTH-1:0][1:0]       snoop_opcode;
  logic [DEPTH-1:0][39:6]      entry_address;
  logic [DEPTH-1:0][3:0]       response_wait;
  logic [DEPTH-1:0]            collecting;
  logic [DEPTH-1:0][3:0]       takes_failed;
  logic [DEPTH-1:0]            snoop_open;
  logic [DEPTH-1:0][3:0]       forward_from;
  logic [DEPTH-1:0][3:0]       forward_have;
  logic [DEPTH-1:0]            return_open;
  logic [DEPTH-1:0][3:0]       return_have;
  logic [DEPTH-1:0]            forward_slot;
  logic [DEPTH-1:0]            timed_out_now;
  logic [DEPTH-1:0][16:0]      snoop_time;
  logic [16:0]                 snoop_now;
  logic [1:0]                  expired_valid;
  logic [1:0][5:0]             expired_index;
  logic [DEPTH-1:0]            snoop_sent;
  logic [3:0]                  snoop_expect;
  logic                        snoop_partial;
  logic [3:0][DEPTH-1:0]       snoop_response_entry;
  logic [3:0]                  snoop_response_dirty;
  logic [3:0]                  snoop_response_shared_dirty;
  logic [DEPTH-1:0]            written_forward;
  logic [DEPTH-1:0]            written_return;
  logic [DEPTH-1:0]            written_memory;
  logic [DEPTH-1:0]            written_port;
  logic [5:0]                  written_index;
  logic [1:0]                  written_dataid;
  logic [3:0]                  written_beat;
  logic [3:0]                  written_source;
  logic                        written_error;
  logic                        written_dirty;
  logic                        staged_memory;
  logic                        written_illegal;
  logic [DEPTH-1:0]            data_ready;
  logic [DEPTH-1:0][1:0]       data_beat;
  logic [DEPTH-1:0]            data_zero;
  logic [DEPTH-1:0][2:0]       data_state;
  logic [DEPTH-1:0][1:0]       data_error;
  logic [DEPTH-1:0]            stream_ok;
  logic [DEPTH-1:0][11:0]      entry_txnid;
  logic [DEPTH-1:0]            data_sent;
  logic                        data_finished;
  logic [5:0]                  data_finished_index;
  logic                        memory_up;
  logic [DEPTH-1:0]            wants_read;
  logic [DEPTH-1:0]            read_outstanding;
  logic [DEPTH-1:0]            expects_data;
  logic [DEPTH-1:0][3:0]       in_valid;
  logic [DEPTH-1:0][3:0]       out_valid;
  logic [DEPTH-1:0]            wants_write;
  logic [DEPTH-1:0]            write_slot;
  logic [DEPTH-1:0]            write_full;
  logic [DEPTH-1:0]            write_partial;
  request_class_t [DEPTH-1:0]  entry_kind;
  logic [DEPTH-1:0][6:0]       entry_attributes;
  logic [DEPTH-1:0]            read_issued;
  logic [DEPTH-1:0]            write_pushed;
  logic                        bresp_valid;
  logic [5:0]                  bresp_index;
  logic                        bresp_error;
  logic                        tracker_error;

  hn_tracker #(.TRACKER_DEPTH(DEPTH)) u_tracker (
    .clk                      (clk_core),
    .rst_n                    (region_rst_n[4]),
    .entry_rst_n              (region_rst_n[15:12]),
    .scan_en                  (scan_en),
    .pick_valid               (pick_valid),
    .pick_port                (pick_port),
    .pick_select              (pick_select),
    .pick_flit                (pick_flit),
    .accept_ok                (accept_ok),
    .has_reservation          (has_reservation),
    .retry_valid              (retry_valid),
    .allocate_normal          (allocate_normal),
    .allocate_credited        (allocate_credited),
    .decision_port            (decision_port),
    .config_valid             (config_valid),
    .config_port              (config_port),
    .config_register          (config_register),
    .config_value             (config_value),
    .config_legal             (config_legal),
    .snoop_now                (snoop_now),
    .expired_valid            (expired_valid),
    .expired_index            (expired_index),
    .timeout_off              (timeout == '0),
    .snoop_time               (snoop_time),
    .early_valid              (early_valid),
    .early_flit               (early_flit),
    .response_valid           (response_valid),
    .response_flit            (response_flit),
    .response_take            (response_take),
    .ack_valid                (ack_valid),
    .ack_flit                 (ack_flit),
    .ack_pop                  (ack_pop),
    .context_write_valid      (context_write_valid),
    .context_write_index      (context_write_index),
    .context_write_data       (context_write_data),
    .fresh_valid              (fresh_valid),
    .fresh_linked             (fresh_linked),
    .fresh_index              (fresh_index),
    .fresh_opcode             (fresh_opcode),
    .fresh_address            (fresh_address),
    .wants_snoop              (wants_snoop),
    .snoop_opcode             (snoop_opcode),
    .entry_address            (entry_address),
    .response_wait            (response_wait),
    .collecting               (collecting),
    .takes_failed             (takes_failed),
    .snoop_open               (snoop_open),
    .forward_from             (forward_from),
    .forward_have             (forward_have),
    .return_open              (return_open),
    .return_have              (return_have),
    .forward_slot             (forward_slot),
    .timed_out_now            (timed_out_now),
    .snoop_sent               (snoop_sent),
    .snoop_expect             (snoop_expect),
    .snoop_partial            (snoop_partial),
    .snoop_response_entry     (snoop_response_entry),
    .snoop_response_dirty     (snoop_response_dirty),
    .snoop_response_shared_dirty (snoop_response_shared_dirty),
    .written_forward          (written_forward),
    .written_return           (written_return),
    .written_memory           (written_memory),
    .written_port             (written_port),
    .written_beat             (written_beat),
    .written_source           (written_source),
    .written_error            (written_error),
    .written_dirty            (written_dirty),
    .data_ready               (data_ready),
    .data_beat                (data_beat),
    .data_zero                (data_zero),
    .data_state               (data_state),
    .data_error               (data_error),
    .stream_ok                (stream_ok),
    .entry_requester          (entry_requester),
    .entry_txnid              (entry_txnid),
    .data_sent                (data_sent),
    .data_finished            (data_finished),
    .data_finished_index      (data_finished_index),
    .memory_up                (memory_up),
    .wants_read               (wants_read),
    .read_outstanding         (read_outstanding),
    .expects_data             (expects_data),
    .in_valid                 (in_valid),
    .out_valid                (out_valid),
    .wants_write              (wants_write),
    .write_slot               (write_slot),
    .write_full               (write_full),
    .write_partial            (write_partial),
    .entry_kind               (entry_kind),
    .entry_attributes         (entry_attributes),
    .read_issued              (read_issued),
    .write_pushed             (write_pushed),
    .bresp_valid              (bresp_valid),
    .bresp_index              (bresp_index),
    .bresp_error              (bresp_error),
    .retire_valid             (retire_valid),
    .retire_of                (retire_of),
    .release_of               (release_of),
    .protocol_error           (tracker_error)
  );

  // Snoop bus
  logic         forward_valid;
  logic [5:0]   forward_index;
  logic [1:0]   forward_dataid;
  logic [1:0]   forward_source;
  logic [127:0] forward_data;
  logic [15:0]  forward_parity;
  logic         forward_take;
  logic         timeout_error;
  logic         snoop_error;
  logic         address_request;
  logic [5:0]   address_index;
  logic [39:6]  address_value;

  hn_snoop #(.TRACKER_DEPTH(DEPTH)) u_snoop (
    .clk                  (clk_core),
    .rst_n                (region_rst_n[5]),
    .scan_en              (scan_en),
    .snp_txsnp_flitv      (snp_txsnp_flitv),
    .snp_txsnp_flit       (snp_txsnp_flit),
    .snp_txsnp_lcrdv      (snp_txsnp_lcrdv),
    .snp_rxrsp_flitv      ({snp_rxrsp3_flitv, snp_rxrsp2_flitv, snp_rxrsp1_flitv, snp_rxrsp0_flitv}),
    .snp_rxrsp_flit       ({snp_rxrsp3_flit, snp_rxrsp2_flit, snp_rxrsp1_flit, snp_rxrsp0_flit}),
    .snp_rxrsp_lcrdv      ({snp_rxrsp3_lcrdv, snp_rxrsp2_lcrdv, snp_rxrsp1_lcrdv, snp_rxrsp0_lcrdv}),
    .snp_rxdat_flitv      (snp_rxdat_flitv),
    .snp_rxdat_flit       (snp_rxdat_flit),
    .snp_rxdat_lcrdv      (snp_rxdat_lcrdv),
    .fresh_valid          (fresh_valid),
    .fresh_linked         (fresh_linked),
    .fresh_index          (fresh_index),
    .fresh_opcode         (fresh_opcode),
    .fresh_address        (fresh_address),
    .wants_snoop          (wants_snoop),
    .snoop_opcode         (snoop_opcode),
    .entry_address        (entry_address),
    .response_wait        (response_wait),
    .collecting           (collecting),
    .takes_failed         (takes_failed),
    .snoop_open           (snoop_open),
    .timed_out_now        (timed_out_now),
    .snoop_time           (snoop_time),
    .timeout              (timeout),
    .snoop_now            (snoop_now),
    .expired_valid        (expired_valid),
    .expired_index        (expired_index),
    .address_request      (address_request),
    .address_index        (address_index),
    .address_value        (address_value),
    .snoop_sent           (snoop_sent),
    .snoop_expect         (snoop_expect),
    .snoop_partial        (snoop_partial),
    .response_entry       (snoop_response_entry),
    .response_dirty       (snoop_response_dirty),
    .response_shared_dirty (snoop_response_shared_dirty),
    .forward_valid        (forward_valid),
    .forward_index        (forward_index),
    .forward_dataid       (forward_dataid),
    .forward_source       (forward_source),
    .forward_data         (forward_data),
    .forward_parity       (forward_parity),
    .forward_take         (forward_take),
    .timeout_error        (timeout_error),
    .protocol_error       (snoop_error)
  );

  // Context macros
  logic        context_read_request;
  logic [5:0]  context_read_index;
  logic        context_read_grant;
  logic        context_valid;
  logic [40:0] context_data;
  logic        mask_read_request;
  logic [5:0]  mask_read_index;
  logic        mask_read_grant;
  logic        mask_valid;
  logic [63:0] mask_data;
  logic        mask_write_valid;
  logic [5:0]  mask_write_index;
  logic [1:0]  mask_write_dataid;
  logic [15:0] mask_write_enable;

  hn_ctx u_ctx (
    .clk                    (clk_core),
    .rst_n                  (region_rst_n[7]),
    .scan_en                (scan_en),
    .context_write_valid    (context_write_valid),
    .context_write_index    (context_write_index),
    .context_write_data     (context_write_data),
    .context_read_request   (context_read_request),
    .context_read_index     (context_read_index),
    .context_read_grant     (context_read_grant),
    .context_valid          (context_valid),
    .context_data           (context_data),
    .mask_write_valid       (mask_write_valid),
    .mask_write_index       (mask_write_index),
    .mask_write_dataid      (mask_write_dataid),
    .mask_write_enable      (mask_write_enable),
    .mask_read_request      (mask_read_request),
    .mask_read_index        (mask_read_index),
    .mask_read_grant        (mask_read_grant),
    .mask_valid             (mask_valid),
    .mask_data              (mask_data)
  );

  // Data buffer
  logic         memory_valid;
  logic [5:0]   memory_index;
  logic [1:0]   memory_dataid;
  logic         memory_error;
  logic         memory_take;
  logic [127:0] rd_beat_data;
  logic [15:0]  rd_beat_parity;
  logic         read_valid;
  logic [5:0]   read_index;
  logic         read_slot;
  logic [1:0]   read_dataid;
  logic [143:0] buffer_out_data;
  logic [DEPTH-1:0] partial_line;

  assign partial_line = write_partial & ~write_full;

  hn_databuf #(.TRACKER_DEPTH(DEPTH)) u_databuf (
    .clk               (clk_core),
    .rst_n             (region_rst_n[6]),
    .scan_en           (scan_en),
    .memory_up         (memory_up),
    .forward_valid     (forward_valid),
    .forward_index     (forward_index),
    .forward_dataid    (forward_dataid),
    .forward_source    (forward_source),
    .forward_data      (forward_data),
    .forward_parity    (forward_parity),
    .forward_take      (forward_take),
    .memory_valid      (memory_valid),
    .memory_index      (memory_index),
    .memory_dataid     (memory_dataid),
    .memory_data       (rd_beat_data),
    .memory_parity     (rd_beat_parity),
    .memory_error      (memory_error),
    .memory_take       (memory_take),
    .port_valid        (data_valid),
    .port_flit         (data_flit),
    .port_pop          (data_pop),
    .port_hold         (mask_read_request),
    .forward_from      (forward_from),
    .forward_have      (forward_have),
    .return_open       (return_open),
    .return_have       (return_have),
    .read_outstanding  (read_outstanding),
    .expects_data      (expects_data),
    .entry_requester   (entry_requester),
    .in_valid          (in_valid),
    .forward_slot      (forward_slot),
    .partial_line      (partial_line),
    .mask_write_valid  (mask_write_valid),
    .mask_write_index  (mask_write_index),
    .mask_write_dataid (mask_write_dataid),
    .mask_write_enable (mask_write_enable),
    .written_forward   (written_forward),
    .written_return    (written_return),
    .written_memory    (written_memory),
    .written_port      (written_port),
    .written_index     (written_index),
    .written_dataid    (written_dataid),
    .written_beat      (written_beat),
    .written_source    (written_source),
    .written_error     (written_error),
    .written_dirty     (written_dirty),
    .staged_memory     (staged_memory),
    .written_illegal   (written_illegal),
    .read_valid        (read_valid),
    .read_index        (read_index),
    .read_slot         (read_slot),
    .read_dataid       (read_dataid),
    .out_data          (buffer_out_data)
  );

  // Memory issue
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
  logic [1:0]   rd_beat_resp;
  logic         rd_beat_last;
  logic         b_valid;
  logic         b_ready;
  logic [5:0]   b_id;
  logic [1:0]   b_resp;
  logic         stream_valid;
  logic [5:0]   stream_index;
  logic         stream_slot;
  logic [1:0]   stream_beat;
  logic [15:0]  stream_strobe;
  logic         stream_take;
  logic         axi_error;

  hn_mem_issue #(.TRACKER_DEPTH(DEPTH)) u_mem_issue (
    .clk                    (clk_core),
    .rst_n                  (region_rst_n[8]),
    .memory_up              (memory_up),
    .wants_read             (wants_read),
    .out_valid              (out_valid),
    .wants_write            (wants_write),
    .write_slot             (write_slot),
    .write_full             (write_full),
    .write_partial          (write_partial),
    .entry_kind             (entry_kind),
    .entry_attributes       (entry_attributes),
    .read_issued            (read_issued),
    .write_pushed           (write_pushed),
    .bresp_valid            (bresp_valid),
    .bresp_index            (bresp_index),
    .bresp_error            (bresp_error),
    .context_read_request   (context_read_request),
    .context_read_index     (context_read_index),
    .context_read_grant     (context_read_grant),
    .context_valid          (context_valid),
    .context_data           (context_data),
    .address_request        (address_request),
    .address_index          (address_index),
    .address_value          (address_value),
    .mask_read_request      (mask_read_request),
    .mask_read_index        (mask_read_index),
    .mask_read_grant        (mask_read_grant),
    .mask_valid             (mask_valid),
    .mask_data              (mask_data),
    .rd_cmd_valid           (rd_cmd_valid),
    .rd_cmd_ready           (rd_cmd_ready),
    .rd_cmd_id              (rd_cmd_id),
    .rd_cmd_addr            (rd_cmd_addr),
    .rd_cmd_cache           (rd_cmd_cache),
    .rd_cmd_prot            (rd_cmd_prot),
    .wr_cmd_valid           (wr_cmd_valid),
    .wr_cmd_ready           (wr_cmd_ready),
    .wr_cmd_id              (wr_cmd_id),
    .wr_cmd_addr            (wr_cmd_addr),
    .wr_cmd_cache           (wr_cmd_cache),
    .wr_cmd_prot            (wr_cmd_prot),
    .b_valid                (b_valid),
    .b_ready                (b_ready),
    .b_id                   (b_id),
    .b_resp                 (b_resp),
    .rd_beat_valid          (rd_beat_valid),
    .rd_beat_ready          (rd_beat_ready),
    .rd_beat_id             (rd_beat_id),
    .rd_beat_resp           (rd_beat_resp),
    .memory_valid           (memory_valid),
    .memory_index           (memory_index),
    .memory_dataid          (memory_dataid),
    .memory_error           (memory_error),
    .memory_take            (memory_take),
    .staged_memory          (staged_memory),
    .staged_index           (written_index),
    .staged_beat            (written_beat),
    .stream_valid           (stream_valid),
    .stream_index           (stream_index),
    .stream_slot            (stream_slot),
    .stream_beat            (stream_beat),
    .stream_strobe          (stream_strobe),
    .stream_take            (stream_take)
  );

  // Read scheduling and beats out
  logic parity_error;

  hn_rsp #(.TRACKER_DEPTH(DEPTH)) u_rsp (
    .clk              (clk_core),
    .rst_n            (region_rst_n[9]),
    .scan_en          (scan_en),
    .memory_up        (memory_up),
    .data_ready       (data_ready),
    .data_beat        (data_beat),
    .data_zero        (data_zero),
    .data_state       (data_state),
    .data_error       (data_error),
    .stream_ok        (stream_ok),
    .entry_requester  (entry_requester),
    .entry_txnid      (entry_txnid),
    .data_sent        (data_sent),
    .data_finished    (data_finished),
    .data_finished_index (data_finished_index),
    .forward_written  (written_forward),
    .forward_index    (written_index),
    .forward_dataid   (written_dataid),
    .forward_beat     (written_beat),
    .port_credit      (port_credit),
    .port_credit_take (port_credit_take),
    .stream_valid     (stream_valid),
    .stream_index     (stream_index),
    .stream_slot      (stream_slot),
    .stream_beat      (stream_beat),
    .stream_strobe    (stream_strobe),
    .stream_take      (stream_take),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .read_slot        (read_slot),
    .read_dataid      (read_dataid),
    .out_data         (buffer_out_data),
    .txdat_valid      (txdat_valid),
    .txdat_flit       (txdat_flit),
    .wr_beat_valid    (wr_beat_valid),
    .wr_beat_ready    (wr_beat_ready),
    .wr_beat_data     (wr_beat_data),
    .wr_beat_strb     (wr_beat_strb),
    .wr_beat_parity   (wr_beat_parity),
    .wr_beat_last     (wr_beat_last),
    .parity_error     (parity_error)
  );

  // AXI bridge
  hn_axi_bridge u_axi (
    .clk_core       (clk_core),
    .core_rst_n     (region_rst_n[11]),
    .clk_mem        (clk_mem),
    .rst_core_n     (rst_core_n),
    .rst_mem_n      (rst_mem_n),
    .test_mode      (test_mode),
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
    .mem_up         (memory_up),
    .axi_error      (axi_error),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_wuser          (axi_wuser),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_ruser          (axi_ruser)
  );

  // Sticky error flags
  always_ff @(posedge clk_core or negedge region_rst_n[10]) begin
    if (!region_rst_n[10]) begin
      err_snoop_timeout <= 1'b0;
      err_parity <= 1'b0;
      err_axi <= 1'b0;
      err_protocol <= 1'b0;
    end else begin
      err_snoop_timeout <= err_snoop_timeout || timeout_error;
      err_parity <= err_parity || parity_error;
      err_axi <= err_axi || axi_error;
      err_protocol <= err_protocol || (|port_error) || tracker_error || snoop_error || written_illegal;
    end
  end

  // The flow stitches the scan chains
  assign scan_out = '0;

endmodule
