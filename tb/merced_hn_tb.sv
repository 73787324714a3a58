// Self-checking top-level testbench of merced_hn, which sees the design only at its pins.
// Four requester models (caches with link credits and snoop responders), an AXI4
// memory and a scoreboard surround the design. The scoreboard follows every
// request from its flit to the freeing of its tracker entry and checks states,
// data, responses, ordering, quotas, credits and error flags on every cycle.
`timescale 1ns/1ps

module merced_hn_tb;
  import hn_tb_pkg::*;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 7.5;
  real mem_period = 10.0;
  bit verbose = 1'b0;

  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.5;
    #(core_period / 2.0);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    if (!$value$plusargs("mem_period_ns=%f", mem_period))
      mem_period = 10.0;
    #(mem_period / 3.0);
    forever begin
      clk_mem = 1'b1;
      #(mem_period / 2.0);
      clk_mem = 1'b0;
      #(mem_period / 2.0);
    end
  end

  // Requester ports
  logic          rxreq_flitv [PORTS];
  req_flit_t     rxreq_flit [PORTS];
  logic          rxreq_lcrdv [PORTS];
  logic          txrsp_flitv [PORTS];
  rsp_flit_t     txrsp_flit [PORTS];
  logic          txrsp_lcrdv [PORTS];
  logic          rxrsp_flitv [PORTS];
  rsp_flit_t     rxrsp_flit [PORTS];
  logic          rxrsp_lcrdv [PORTS];
  logic          rxdat_flitv [PORTS];
  wdat_flit_t    rxdat_flit [PORTS];
  logic          rxdat_lcrdv [PORTS];
  logic          txdat_flitv [PORTS];
  rdat_flit_t    txdat_flit [PORTS];
  logic          txdat_lcrdv [PORTS];

  // Snoop bus
  logic          snp_txsnp_flitv;
  snp_flit_t     snp_txsnp_flit;
  logic [3:0]    snp_txsnp_lcrdv;
  logic          snp_rxrsp_flitv [PORTS];
  snp_rsp_flit_t snp_rxrsp_flit [PORTS];
  logic          snp_rxrsp_lcrdv [PORTS];
  logic          snp_rxdat_flitv;
  fwd_flit_t     snp_rxdat_flit;
  logic          snp_rxdat_lcrdv;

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

  // Test and error pins
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic       err_snoop_timeout;
  logic       err_parity;
  logic       err_axi;
  logic       err_protocol;

  merced_hn dut (
    .clk_core           (clk_core),
    .clk_mem            (clk_mem),
    .rst_core_n         (rst_core_n),
    .rst_mem_n          (rst_mem_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .err_snoop_timeout  (err_snoop_timeout),
    .err_parity         (err_parity),
    .err_axi            (err_axi),
    .err_protocol       (err_protocol),
    .rn0_rxreq_flitv    (rxreq_flitv[0]),
    .rn0_rxreq_flit     (rxreq_flit[0]),
    .rn0_rxreq_lcrdv    (rxreq_lcrdv[0]),
    .rn0_txrsp_flitv    (txrsp_flitv[0]),
    .rn0_txrsp_flit     (txrsp_flit[0]),
    .rn0_txrsp_lcrdv    (txrsp_lcrdv[0]),
    .rn0_rxrsp_flitv    (rxrsp_flitv[0]),
    .rn0_rxrsp_flit     (rxrsp_flit[0]),
    .rn0_rxrsp_lcrdv    (rxrsp_lcrdv[0]),
    .rn0_rxdat_flitv    (rxdat_flitv[0]),
    .rn0_rxdat_flit     (rxdat_flit[0]),
    .rn0_rxdat_lcrdv    (rxdat_lcrdv[0]),
    .rn0_txdat_flitv    (txdat_flitv[0]),
    .rn0_txdat_flit     (txdat_flit[0]),
    .rn0_txdat_lcrdv    (txdat_lcrdv[0]),
    .rn1_rxreq_flitv    (rxreq_flitv[1]),
    .rn1_rxreq_flit     (rxreq_flit[1]),
    .rn1_rxreq_lcrdv    (rxreq_lcrdv[1]),
    .rn1_txrsp_flitv    (txrsp_flitv[1]),
    .rn1_txrsp_flit     (txrsp_flit[1]),
    .rn1_txrsp_lcrdv    (txrsp_lcrdv[1]),
    .rn1_rxrsp_flitv    (rxrsp_flitv[1]),
    .rn1_rxrsp_flit     (rxrsp_flit[1]),
    .rn1_rxrsp_lcrdv    (rxrsp_lcrdv[1]),
    .rn1_rxdat_flitv    (rxdat_flitv[1]),
    .rn1_rxdat_flit     (rxdat_flit[1]),
    .rn1_rxdat_lcrdv    (rxdat_lcrdv[1]),
    .rn1_txdat_flitv    (txdat_flitv[1]),
    .rn1_txdat_flit     (txdat_flit[1]),
    .rn1_txdat_lcrdv    (txdat_lcrdv[1]),
    .rn2_rxreq_flitv    (rxreq_flitv[2]),
    .rn2_rxreq_flit     (rxreq_flit[2]),
    .rn2_rxreq_lcrdv    (rxreq_lcrdv[2]),
    .rn2_txrsp_flitv    (txrsp_flitv[2]),
    .rn2_txrsp_flit     (txrsp_flit[2]),
    .rn2_txrsp_lcrdv    (txrsp_lcrdv[2]),
    .rn2_rxrsp_flitv    (rxrsp_flitv[2]),
    .rn2_rxrsp_flit     (rxrsp_flit[2]),
    .rn2_rxrsp_lcrdv    (rxrsp_lcrdv[2]),
    .rn2_rxdat_flitv    (rxdat_flitv[2]),
    .rn2_rxdat_flit     (rxdat_flit[2]),
    .rn2_rxdat_lcrdv    (rxdat_lcrdv[2]),
    .rn2_txdat_flitv    (txdat_flitv[2]),
    .rn2_txdat_flit     (txdat_flit[2]),
    .rn2_txdat_lcrdv    (txdat_lcrdv[2]),
    .rn3_rxreq_flitv    (rxreq_flitv[3]),
    .rn3_rxreq_flit     (rxreq_flit[3]),
    .rn3_rxreq_lcrdv    (rxreq_lcrdv[3]),
    .rn3_txrsp_flitv    (txrsp_flitv[3]),
    .rn3_txrsp_flit     (txrsp_flit[3]),
    .rn3_txrsp_lcrdv    (txrsp_lcrdv[3]),
    .rn3_rxrsp_flitv    (rxrsp_flitv[3]),
    .rn3_rxrsp_flit     (rxrsp_flit[3]),
    .rn3_rxrsp_lcrdv    (rxrsp_lcrdv[3]),
    .rn3_rxdat_flitv    (rxdat_flitv[3]),
    .rn3_rxdat_flit     (rxdat_flit[3]),
    .rn3_rxdat_lcrdv    (rxdat_lcrdv[3]),
    .rn3_txdat_flitv    (txdat_flitv[3]),
    .rn3_txdat_flit     (txdat_flit[3]),
    .rn3_txdat_lcrdv    (txdat_lcrdv[3]),
    .snp_txsnp_flitv    (snp_txsnp_flitv),
    .snp_txsnp_flit     (snp_txsnp_flit),
    .snp_txsnp_lcrdv    (snp_txsnp_lcrdv),
    .snp_rxrsp0_flitv   (snp_rxrsp_flitv[0]),
    .snp_rxrsp0_flit    (snp_rxrsp_flit[0]),
    .snp_rxrsp0_lcrdv   (snp_rxrsp_lcrdv[0]),
    .snp_rxrsp1_flitv   (snp_rxrsp_flitv[1]),
    .snp_rxrsp1_flit    (snp_rxrsp_flit[1]),
    .snp_rxrsp1_lcrdv   (snp_rxrsp_lcrdv[1]),
    .snp_rxrsp2_flitv   (snp_rxrsp_flitv[2]),
    .snp_rxrsp2_flit    (snp_rxrsp_flit[2]),
    .snp_rxrsp2_lcrdv   (snp_rxrsp_lcrdv[2]),
    .snp_rxrsp3_flitv   (snp_rxrsp_flitv[3]),
    .snp_rxrsp3_flit    (snp_rxrsp_flit[3]),
    .snp_rxrsp3_lcrdv   (snp_rxrsp_lcrdv[3]),
    .snp_rxdat_flitv    (snp_rxdat_flitv),
    .snp_rxdat_flit     (snp_rxdat_flit),
    .snp_rxdat_lcrdv    (snp_rxdat_lcrdv),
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

  hn_tb_memory u_memory (
    .clk     (clk_mem),
    .rst_n   (rst_mem_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wuser   (axi_wuser),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .ruser   (axi_ruser)
  );

  // Credits the requesters give on the channels they receive
  logic       link_up [PORTS];
  logic [3:0] txrsp_limit [PORTS];
  logic [3:0] txdat_limit [PORTS];
  logic [3:0] txsnp_limit [PORTS];
  logic       txrsp_hold [PORTS];
  logic       txdat_hold [PORTS];
  logic       txsnp_hold [PORTS];
  logic       txsnp_exempt [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : requester
    hn_tb_credit_sink #(.NAME("txrsp"), .INDEX(p)) u_txrsp (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .link_up (link_up[p]),
      .flitv   (txrsp_flitv[p]),
      .limit   (txrsp_limit[p]),
      .hold    (txrsp_hold[p]),
      .exempt  (1'b0),
      .lcrdv   (txrsp_lcrdv[p])
    );

    hn_tb_credit_sink #(.NAME("txdat"), .INDEX(p)) u_txdat (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .link_up (link_up[p]),
      .flitv   (txdat_flitv[p]),
      .limit   (txdat_limit[p]),
      .hold    (txdat_hold[p]),
      .exempt  (1'b0),
      .lcrdv   (txdat_lcrdv[p])
    );

    hn_tb_credit_sink #(.NAME("snp_txsnp"), .INDEX(p)) u_txsnp (
      .clk     (clk_core),
      .rst_n   (rst_core_n),
      .link_up (link_up[p]),
      .flitv   (snp_txsnp_flitv),
      .limit   (txsnp_limit[p]),
      .hold    (txsnp_hold[p]),
      .exempt  (txsnp_exempt[p]),
      .lcrdv   (snp_txsnp_lcrdv[p])
    );
  end

  // Requests as the requesters see them, indexed by port * 4096 + txnid
  typedef struct packed {
    logic         live;
    logic         done;
    logic [1:0]   port;
    logic [11:0]  txnid;
    logic [5:0]   opcode;
    logic         no_line;
    logic [13:0]  line;
    logic [39:0]  raw_addr;
    logic [3:0]   memattr;
    logic [2:0]   prot;
    logic         allow_retry;
    logic         illegal_no_retry;
    logic         sent;
    logic         retried;
    logic         granted;
    logic         counted;
    logic         snooped;
    logic [5:0]   snoop_entry;
    logic         bound;
    logic [5:0]   entry;
    logic [2:0]   beats;
    logic         dbid_seen;
    logic         nderr;
    logic         had_sc;
    logic [63:0]  unique_seen;
    logic         mem_reset_seen;
    logic         state_lost;
    logic         window;
    logic         wb_dirty;
    logic [31:0]  issue_cycle;
    logic [31:0]  send_cycle;
    logic [31:0]  done_cycle;
    logic [511:0] wdata;
    logic [63:0]  wbe;
    logic [3:0]   poison;
    logic [63:0]  bad_parity;
  } txn_t;

  // Tracker entries as the pins show them
  typedef struct packed {
    logic         busy;
    logic [13:0]  line;
    logic         bound;
    logic [13:0]  key;
    logic         snooped;
    logic [1:0]   snoop_op;
    logic [31:0]  snoop_cycle;
    logic [31:0]  timeout_low;
    logic [3:0]   rsp_pending;
    logic         forwarded;
    logic [1:0]   forwarder;
    logic [3:0]   fwd_sent;
    logic [511:0] fwd_data;
    logic [63:0]  fwd_bad;
    logic [31:0]  all_in_cycle;
    logic         failed_present;
    logic [3:0]   left_out;
    logic [3:0]   late_taken;
    logic         txn_released;
    logic         passed_back;
    logic [3:0]   back_sent;
    logic [511:0] back_data;
    logic         timed_out;
    logic         unasked;
    logic         late_dirty;
    logic         ar_seen;
    logic         ar_cut;
    logic [3:0]   r_beats;
    logic [3:0]   r_bad;
    logic [3:0]   r_fail;
    logic         r_error;
    logic [3:0]   ax_cache;
    logic [2:0]   ax_prot;
    logic         aw_seen;
    logic         b_done;
    logic         b_error;
    logic         requester_done;
    logic         stuck;
  } entry_t;

  typedef struct packed {
    logic [13:0] key;
    logic [31:0] ready;
  } send_item_t;

  typedef struct packed {
    rsp_flit_t   flit;
    logic [31:0] ready;
    logic [13:0] key;
    logic        ack;
    logic        forced;
  } rsp_item_t;

  typedef struct packed {
    wdat_flit_t  flit;
    logic [31:0] ready;
    logic [13:0] key;
    logic        forced;
  } dat_item_t;

  typedef struct packed {
    snp_rsp_flit_t flit;
    logic [31:0]   ready;
    logic [13:0]   line;
    logic [1:0]    final_state;
    logic          change;
    logic          illegal;
    logic          failed_answer;
    logic          dropped;
    logic          second;
    logic [31:0]   snoop_cycle;
  } snp_item_t;

  typedef struct packed {
    fwd_flit_t   flit;
    logic [31:0] ready;
    logic        passed_back;
    logic        dropped;
    logic [31:0] snoop_cycle;
  } fwd_item_t;

  // Lines
  line_t line_addr [LINES];
  int line_lookup [line_t];
  int line_count = 0;
  logic [511:0] golden [LINES];
  logic [63:0] golden_bad [LINES];
  bit line_unknown [LINES];
  bit line_resync [LINES];
  int line_writes [LINES];
  logic [1:0] cache_state [PORTS][LINES];
  int line_txn [PORTS][LINES];
  logic [3:0] snoop_busy [LINES];
  int line_entry [LINES];
  logic [31:0] last_bound_send [PORTS][LINES];

  txn_t txns [PORTS * 4096];
  entry_t entries [64];

  // Requester state
  send_item_t send_queue [PORTS][$];
  rsp_item_t rsp_queue [PORTS][$];
  dat_item_t dat_queue [PORTS][$];
  snp_item_t snp_queue [PORTS][$];
  fwd_item_t fwd_queue [PORTS][$];
  int retry_queue [PORTS][$];
  int live_keys [PORTS][$];
  longint released [PORTS][$];
  int held_req [PORTS];
  int held_rsp [PORTS];
  int held_dat [PORTS];
  int dat_sent [PORTS][$];
  bit dat_hold [PORTS];
  bit fwd_hold = 1'b0;
  // Writes whose entries were sent a BRESP without a write, and which are owed a Comp for it
  bit stray_comp_owed [int];
  int dat_passed [PORTS];
  int held_snp [PORTS];
  int held_fwd = 0;
  int got_req [PORTS];
  int got_rsp [PORTS];
  int got_dat [PORTS];
  int got_snp [PORTS];
  int got_fwd = 0;
  int outstanding [PORTS];
  int lower_count [PORTS];
  int retry_owed [PORTS];
  int grants_passed [PORTS];
  longint retry_seen_cycle [PORTS];
  int quota [PORTS];
  int quota_check [PORTS];
  int quota_pending [PORTS];
  longint quota_raised_cycle [PORTS];
  int snoop_timeout = DEFAULT_TIMEOUT;
  int timeout_low_now = DEFAULT_TIMEOUT;
  bit failed [PORTS];
  bit silent [PORTS];
  // A failed requester that still answers every snoop it sees
  bit carry_on [PORTS];
  // Entry indices on which a failed requester let its wait for an answer end
  bit lapsed [PORTS][64];
  int fwd_pointer = 0;

  // Requester behaviour, set by the tests
  int rsp_delay_min [PORTS];
  int rsp_delay_max [PORTS];
  int fwd_delay_min [PORTS];
  int fwd_delay_max [PORTS];
  int ack_delay_min [PORTS];
  int ack_delay_max [PORTS];
  int data_gap_percent [PORTS];
  int special_rsp_line [PORTS];
  int special_rsp_delay [PORTS];
  int special_fwd_delay [PORTS];
  int special_fwd_split [PORTS];
  logic [63:0] fwd_bad_next [PORTS];
  bit illegal_answer_next [PORTS];
  int credit_hold_percent = 0;

  // Cycle count and figures
  longint cycle = 0;
  longint core_reset_cycle = 0;
  longint last_progress = 0;
  bit core_in_reset = 1'b1;
  int reset_edges = 0;
  real core_reset_ps = 0.0;
  int snoop_latency = -1;
  int forward_latency = -1;
  bit measure_latency = 1'b0;
  longint window_start = -1;
  longint window_end = -1;
  int window_tries = 0;
  int window_retries = 0;
  int window_beats_in = 0;
  int window_beats_out = 0;
  int window_credit_stalls = 0;
  longint fwd_sample_cycle [64][4];
  longint snoop_answer_cycle [64][PORTS];

  // Error flags: a flag may rise once its cause has happened and must rise by its deadline
  bit flag_allowed [4];
  real axi_failure_ps = -1.0;
  int axi_flag_edges = -1;
  real flag_deadline_ps [4];
  bit flag_was_high [4];
  longint flag_rise_cycle [4];
  longint protocol_cause_cycle = -1;

  // CompData beats at each port's pins, counted from where a test clears the count
  int pin_beats [PORTS];
  rdat_flit_t pin_flits [PORTS][8];

  always @(posedge clk_core)
    for (int p = 0; p < PORTS; p++)
      if (rst_core_n && txdat_flitv[p]) begin
        if (pin_beats[p] < 8)
          pin_flits[p][pin_beats[p]] = txdat_flit[p];
        pin_beats[p]++;
      end

  // AXI transactions that are outstanding at the pins, by id
  bit axi_write_open [64];
  bit axi_read_open [64];
  bit old_write [64];
  bit old_read [64];
  line_t axi_write_line [64];
  int old_count = 0;

  localparam int FLAG_TIMEOUT = 0;
  localparam int FLAG_PARITY = 1;
  localparam int FLAG_AXI = 2;
  localparam int FLAG_PROTOCOL = 3;

  function automatic string flag_name(input int flag);
    case (flag)
      FLAG_TIMEOUT: return "err_snoop_timeout";
      FLAG_PARITY: return "err_parity";
      FLAG_AXI: return "err_axi";
      default: return "err_protocol";
    endcase
  endfunction

  function automatic void fail(input string message);
    error_cycle = longint'(cycle);
    report_error(message);
  endfunction

  function automatic void note(input string message);
    if (verbose)
      $display("%0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int key_of(input int port, input int txnid);
    return port * 4096 + txnid;
  endfunction

  function automatic string describe(input int key);
    txn_t t;
    t = txns[key];
    if (t.no_line)
      return $sformatf("%s from requester %0d txnid 0x%03h", opcode_name(t.opcode), t.port, t.txnid);
    return $sformatf("%s from requester %0d txnid 0x%03h line 0x%09h", opcode_name(t.opcode), t.port,
                     t.txnid, line_addr[t.line]);
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return int'(random_between(high, low));
  endfunction

  function automatic bit chance(input int percent);
    return percent > 0 && int'(random_between(99, 0)) < percent;
  endfunction

  function automatic logic [127:0] random_128();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic logic [511:0] random_line();
    return {random_128(), random_128(), random_128(), random_128()};
  endfunction

  // Lines
  function automatic int add_line(input line_t address);
    int index;
    if (line_lookup.exists(address))
      return line_lookup[address];
    index = line_count;
    line_count++;
    line_addr[index] = address;
    line_lookup[address] = index;
    golden[index] = u_memory.peek_data(address);
    golden_bad[index] = u_memory.peek_parity(address) ^ line_parity(golden[index]);
    line_unknown[index] = 1'b0;
    line_resync[index] = 1'b0;
    line_writes[index] = 0;
    snoop_busy[index] = 4'd0;
    line_entry[index] = -1;
    for (int p = 0; p < PORTS; p++) begin
      cache_state[p][index] = ST_I;
      line_txn[p][index] = -1;
      last_bound_send[p][index] = 0;
    end
    return index;
  endfunction

  longint address_counter = 1;

  function automatic int new_line();
    line_t address;
    do begin
      address = line_t'(mix64(64'(address_counter) ^ 64'h5A5A_0000_1234_0000));
      address_counter++;
    end while (line_lookup.exists(address));
    return add_line(address);
  endfunction

  function automatic int find_line(input line_t address, input string what);
    if (!line_lookup.exists(address)) begin
      fail($sformatf("%s names line 0x%09h, which no request used", what, address));
      return -1;
    end
    return line_lookup[address];
  endfunction

  // Error flags
  function automatic void allow_flag(input int flag);
    flag_allowed[flag] = 1'b1;
  endfunction

  function automatic void expect_flag(input int flag, input real deadline_ps);
    flag_allowed[flag] = 1'b1;
    if (!flag_was_high[flag] && (flag_deadline_ps[flag] == 0.0 || deadline_ps < flag_deadline_ps[flag]))
      flag_deadline_ps[flag] = deadline_ps;
  endfunction

  function automatic real cycles_ps(input int count);
    return $realtime * 1000.0 + real'(count) * core_period * 1000.0;
  endfunction

  function automatic void check_flags();
    logic [3:0] flags;
    flags = {err_protocol, err_axi, err_parity, err_snoop_timeout};
    for (int f = 0; f < 4; f++) begin
      // Reported once, so that the run goes on to show what else went wrong
      if (flags[f] && !flag_allowed[f]) begin
        fail($sformatf("%s raised without a cause", flag_name(f)));
        flag_allowed[f] = 1'b1;
      end
      if (flag_was_high[f] && !flags[f])
        fail($sformatf("%s fell without rst_core_n", flag_name(f)));
      if (!flags[f] && flag_deadline_ps[f] != 0.0 && $realtime * 1000.0 > flag_deadline_ps[f]) begin
        fail($sformatf("%s not raised in time", flag_name(f)));
        flag_deadline_ps[f] = 0.0;
      end
      if (flags[f])
        flag_deadline_ps[f] = 0.0;
      if (flags[f] && !flag_was_high[f])
        flag_rise_cycle[f] = cycle;
      flag_was_high[f] = flags[f];
    end
  endfunction

  // Coherence: one owner, or any number of sharers
  function automatic void check_coherence(input int line);
    int owners;
    int sharers;
    owners = 0;
    sharers = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (cache_state[p][line] == ST_SC)
        sharers++;
      if (cache_state[p][line] == ST_UC || cache_state[p][line] == ST_UD)
        owners++;
    end
    if (owners > 1 || (owners == 1 && sharers > 0))
      fail($sformatf("line 0x%09h held by %0d owners and %0d sharers (states %0d %0d %0d %0d)",
                     line_addr[line], owners, sharers, cache_state[0][line], cache_state[1][line],
                     cache_state[2][line], cache_state[3][line]));
  endfunction

  // Quota: counted from the first response or the grant to completion at the requester
  function automatic void count_in(input int port);
    lower_count[port]++;
    if (lower_count[port] > quota_check[port])
      fail($sformatf("requester %0d holds %0d entries, over its quota of %0d", port, lower_count[port],
                     quota_check[port]));
  endfunction

  // Entries that the home node still counts against a requester, seen from above
  function automatic int upper_count(input int port);
    int count;
    // An entry counts against its requester until the sixth cycle after the event that completes it
    while (released[port].size() > 0 && cycle - released[port][0] > 6)
      void'(released[port].pop_front());
    count = released[port].size();
    foreach (live_keys[port][i]) begin
      txn_t t;
      t = txns[live_keys[port][i]];
      if (!t.live || t.no_line)
        continue;
      if (t.granted && !t.bound)
        count++;
      else if (t.sent && !t.retried && !(t.done && t.nderr))
        count++;
    end
    return count;
  endfunction

  // A lowered quota binds once no request that the old one admitted can still appear
  function automatic void settle_quota(input int port);
    if (quota_pending[port] >= 0 && lower_count[port] <= quota_pending[port]
        && upper_count(port) <= quota_pending[port]) begin
      quota_check[port] = quota_pending[port];
      quota_pending[port] = -1;
    end
  endfunction

  function automatic void count_out(input int port);
    lower_count[port]--;
    settle_quota(port);
  endfunction

  function automatic void touch_line(input int entry, input int line, input string what);
    if (line_entry[line] >= 0 && line_entry[line] != entry)
      fail($sformatf("%s: entry %0d acts on line 0x%09h while entry %0d still holds it", what, entry,
                     line_addr[line], line_entry[line]));
    line_entry[line] = entry;
  endfunction

  function automatic void open_entry(input int entry, input int line);
    entry_t fresh;
    fresh = '0;
    fresh.busy = 1'b1;
    fresh.line = 14'(line);
    entries[entry] = fresh;
  endfunction

  function automatic void release_txn(input int key);
    int port;
    port = txns[key].port;
    if (txns[key].bound && !txns[key].no_line)
      released[port].push_back(cycle);
    txns[key].live = 1'b0;
    foreach (live_keys[port][i])
      if (live_keys[port][i] == key) begin
        live_keys[port].delete(i);
        break;
      end
  endfunction

  // Memory writes that an entry owes before it may retire
  function automatic bit write_back_owed(input int entry);
    entry_t e;
    txn_t t;
    e = entries[entry];
    t = txns[e.key];
    if (e.passed_back)
      return 1'b1;
    if (e.forwarded && (t.opcode == OP_READ_SHARED || t.opcode == OP_CLEAN_UNIQUE || e.timed_out || e.late_dirty))
      return 1'b1;
    return t.opcode == OP_WRITE_BACK_FULL && t.wb_dirty;
  endfunction

  // Failed requesters whose answer the entry may still take
  function automatic logic [3:0] failed_waiting(input int entry);
    return entries[entry].left_out & ~entries[entry].late_taken;
  endfunction

  // The wait for a failed requester's answer can have ended once the lowest timeout of the
  // snoop's life has passed
  function automatic bit failed_wait_may_end(input int entry);
    entry_t e;
    e = entries[entry];
    if (snoop_timeout == 0)
      return e.txn_released;
    return e.timeout_low != 0 && cycle >= longint'(e.snoop_cycle) + longint'(e.timeout_low);
  endfunction

  // From here on the entry drops the failed requesters' answers, for every later snoop on its index
  function automatic void end_failed_wait(input int entry);
    logic [3:0] waiting;
    waiting = failed_waiting(entry);
    for (int p = 0; p < PORTS; p++)
      if (waiting[p]) begin
        lapsed[p][entry] = 1'b1;
        note($sformatf("requester %0d lapsed on entry %0d", p, entry));
      end
    entries[entry].left_out = entries[entry].left_out & entries[entry].late_taken;
  endfunction

  // An entry is free once everything that the pins show about it has happened. Its request
  // is released before that when only the wait for a failed requester's answer holds it.
  function automatic void try_free(input int entry);
    entry_t e;
    bit needs_write;
    e = entries[entry];
    if (!e.busy || !e.requester_done || e.rsp_pending != 4'd0)
      return;
    if (e.forwarded && e.fwd_sent != 4'hf)
      return;
    if (e.passed_back && e.back_sent != 4'hf)
      return;
    needs_write = write_back_owed(entry);
    if (needs_write && !(e.aw_seen && e.b_done))
      return;
    if (!e.txn_released) begin
      entries[entry].txn_released = 1'b1;
      if (line_entry[e.line] == entry)
        line_entry[e.line] = -1;
      release_txn(e.key);
      last_progress = cycle;
    end
    if (failed_waiting(entry) != 4'd0) begin
      if (snoop_timeout != 0)
        return;
      end_failed_wait(entry);
    end
    entries[entry].busy = 1'b0;
    if (line_entry[e.line] == entry)
      line_entry[e.line] = -1;
    last_progress = cycle;
  endfunction

  // A new transaction on an entry that was held for a failed requester's answer
  function automatic void reuse_entry(input int entry, input string what);
    entry_t e;
    longint waited;
    e = entries[entry];
    if (!e.busy || !e.txn_released || failed_waiting(entry) == 4'd0)
      return;
    waited = cycle - longint'(e.snoop_cycle);
    if (!failed_wait_may_end(entry))
      fail($sformatf("%s takes entry %0d %0d cycles after its snoop of line 0x%09h, while the entry still waits for an answer from failed requesters %b (snoop timeout %0d)",
                     what, entry, waited, line_addr[e.line], failed_waiting(entry), e.timeout_low));
    end_failed_wait(entry);
    try_free(entry);
  endfunction

  // The wait ends at the latest when the timeout has passed and the expiry scan has come round
  function automatic void check_failed_waits();
    for (int i = 0; i < TRACKER_DEPTH; i++)
      if (entries[i].busy && entries[i].snooped && failed_waiting(i) != 4'd0 && snoop_timeout != 0
          && cycle > longint'(entries[i].snoop_cycle) + longint'(snoop_timeout) + TRACKER_DEPTH / 2 + 6) begin
        end_failed_wait(i);
        try_free(i);
      end
  endfunction

  // A failed requester's answer to a snoop that left it out, sampled at edge ready
  function automatic bit failed_answer_taken(input int port, input int entry, input longint snoop_cycle,
                                             input longint ready);
    entry_t e;
    e = entries[entry];
    if (!e.busy || !e.snooped || longint'(e.snoop_cycle) != snoop_cycle || !e.left_out[port] || e.late_taken[port])
      return 1'b0;
    if (e.timeout_low != 0 && ready >= longint'(e.snoop_cycle) + longint'(e.timeout_low))
      return 1'b0;
    return 1'b1;
  endfunction

  // A dirty line that the home node dropped is gone, and memory's copy is the line again
  function automatic void lose_line(input int line);
    if (line_entry[line] < 0) begin
      golden[line] = u_memory.peek_data(line_addr[line]);
      golden_bad[line] = u_memory.peek_parity(line_addr[line]) ^ line_parity(golden[line]);
    end else begin
      line_unknown[line] = 1'b1;
    end
  endfunction

  function automatic void finish_txn(input int key);
    txn_t t;
    t = txns[key];
    txns[key].done = 1'b1;
    txns[key].done_cycle = 32'(cycle);
    outstanding[t.port]--;
    last_progress = cycle;
    if (t.counted) begin
      txns[key].counted = 1'b0;
      count_out(t.port);
    end
    if (!t.no_line && line_txn[t.port][t.line] == key)
      line_txn[t.port][t.line] = -1;
    if (t.bound) begin
      entries[t.entry].requester_done = 1'b1;
      try_free(t.entry);
    end else begin
      release_txn(key);
    end
  endfunction

  // A request meets its entry at its first response
  function automatic bit bind_txn(input int key, input int entry, input string what);
    txn_t t;
    entry_t e;
    t = txns[key];
    if (t.bound) begin
      if (t.entry != 6'(entry)) begin
        fail($sformatf("%s for %s carries dbid %0d, earlier responses carried %0d", what, describe(key), entry,
                       t.entry));
        return 1'b0;
      end
      return 1'b1;
    end
    if (entry >= TRACKER_DEPTH) begin
      fail($sformatf("%s for %s carries dbid %0d, beyond the tracker", what, describe(key), entry));
      return 1'b0;
    end
    reuse_entry(entry, $sformatf("%s for %s", what, describe(key)));
    e = entries[entry];
    if (e.busy && e.bound) begin
      fail($sformatf("%s for %s uses entry %0d, which still holds %s", what, describe(key), entry,
                     describe(e.key)));
      return 1'b0;
    end
    if (e.busy && e.line != t.line) begin
      fail($sformatf("%s for %s uses entry %0d, which is working on line 0x%09h", what, describe(key), entry,
                     line_addr[e.line]));
      return 1'b0;
    end
    if (!e.busy)
      open_entry(entry, t.line);
    e = entries[entry];

    if (is_coherent(t.opcode)) begin
      if (!e.snooped && !failed[t.port])
        fail($sformatf("%s for %s came without a snoop", what, describe(key)));
      else if (!e.snooped && (e.ar_seen || e.aw_seen))
        fail($sformatf("%s for %s from a failed requester: memory was accessed for it", what, describe(key)));
      else if (e.snooped && e.snoop_op != snoop_for(t.opcode))
        fail($sformatf("%s for %s follows a snoop of type %0d", what, describe(key), e.snoop_op));
      if (t.snooped && t.snoop_entry != 6'(entry))
        fail($sformatf("%s for %s carries dbid %0d but its snoop used entry %0d", what, describe(key), entry,
                       t.snoop_entry));
    end else if (e.snooped) begin
      fail($sformatf("%s for %s: a snoop was sent for it", what, describe(key)));
    end
    touch_line(entry, t.line, what);

    // Requests of one port to one line are served in the order sent
    if (last_bound_send[t.port][t.line] > t.send_cycle)
      fail($sformatf("%s for %s: a later request of the same port to the line was served first", what,
                     describe(key)));
    else
      last_bound_send[t.port][t.line] = t.send_cycle;

    // Memory accesses that came before the first response
    if (e.ar_seen) begin
      if (!is_read(t.opcode))
        fail($sformatf("%s for %s: memory was read for it", what, describe(key)));
      if (e.ax_cache != t.memattr || e.ax_prot != t.prot)
        fail($sformatf("%s: arcache %0d arprot %0d, the request had memattr %0d prot %0d", describe(key),
                       e.ax_cache, e.ax_prot, t.memattr, t.prot));
    end
    if (e.aw_seen) begin
      if (!(t.opcode == OP_READ_SHARED || t.opcode == OP_CLEAN_UNIQUE || e.timed_out || e.unasked || e.passed_back))
        fail($sformatf("%s for %s: memory was written for it", what, describe(key)));
      if (e.ax_cache != t.memattr || e.ax_prot != t.prot)
        fail($sformatf("%s: awcache %0d awprot %0d, the request had memattr %0d prot %0d", describe(key),
                       e.ax_cache, e.ax_prot, t.memattr, t.prot));
    end

    entries[entry].bound = 1'b1;
    entries[entry].key = 14'(key);
    txns[key].bound = 1'b1;
    txns[key].entry = 6'(entry);
    txns[key].snooped = is_coherent(t.opcode);
    txns[key].snoop_entry = 6'(entry);
    if (!t.granted && !t.counted) begin
      txns[key].counted = 1'b1;
      count_in(t.port);
    end
    return 1'b1;
  endfunction

  // Timeout: the home node may give up once the snoop has waited for the lowest timeout of its life
  function automatic bit timeout_possible(input int entry);
    entry_t e;
    longint waited;
    e = entries[entry];
    if (!e.snooped || e.timeout_low == 0)
      return 1'b0;
    waited = cycle - longint'(e.snoop_cycle);
    if (waited < longint'(e.timeout_low))
      return 1'b0;
    if (e.all_in_cycle != 0 && longint'(e.all_in_cycle) < longint'(e.snoop_cycle) + longint'(e.timeout_low) - 3)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void mark_timed_out(input int entry);
    entry_t e;
    e = entries[entry];
    if (e.timed_out)
      return;
    entries[entry].timed_out = 1'b1;
    expect_flag(FLAG_TIMEOUT, cycles_ps(4));
    for (int p = 0; p < PORTS; p++)
      if (e.rsp_pending[p] && !failed[p]) begin
        failed[p] = 1'b1;
        txsnp_exempt[p] = 1'b1;
        txsnp_hold[p] = 1'b1;
        note($sformatf("requester %0d marked failed by entry %0d", p, entry));
      end
  endfunction

  function automatic void respond_to_snoop(input int port, input int entry, input int line, input logic [1:0] op,
                                           input int mode);
    logic [1:0] state;
    int key;
    snp_item_t item;
    int delay;
    bit taken;
    state = cache_state[port][line];
    key = line_txn[port][line];
    item = '0;
    item.flit.txnid = 6'(entry);
    item.line = 14'(line);
    item.flit.resp = ST_I;
    item.flit.pass_dirty = 1'b0;
    item.change = 1'b0;

    if (key >= 0 && txns[key].opcode == OP_CLEAN_UNIQUE && op == SNP_UNIQUE)
      txns[key].unique_seen[entry] = 1'b1;

    // mode 0 own snoop, 1 maybe own, 2 another requester's
    if (mode == 0) begin
      item.flit.resp = state == ST_SC ? ST_SC : ST_I;
    end else if (mode == 1) begin
      if (state != ST_I) begin
        item.change = 1'b1;
        item.final_state = ST_I;
      end
    end else begin
      case (state)
        ST_SC: begin
          if (op == SNP_SHARED) begin
            item.flit.resp = ST_SC;
          end else begin
            item.change = 1'b1;
            item.final_state = ST_I;
          end
        end
        ST_UC, ST_UD: begin
          item.change = 1'b1;
          item.final_state = op == SNP_SHARED ? ST_SC : ST_I;
          item.flit.resp = item.final_state;
          item.flit.pass_dirty = state == ST_UD;
          if (illegal_answer_next[port] && state == ST_UD && op == SNP_UNIQUE) begin
            item.flit.resp = ST_SC;
            item.illegal = 1'b1;
            illegal_answer_next[port] = 1'b0;
          end
        end
        default: ;
      endcase
    end

    delay = random_range(rsp_delay_min[port], rsp_delay_max[port]);
    if (special_rsp_line[port] == line) begin
      delay = special_rsp_delay[port];
      special_rsp_line[port] = -1;
    end
    item.ready = 32'(cycle + longint'(delay));
    item.snoop_cycle = entries[entry].snoop_cycle;
    item.failed_answer = failed[port];
    taken = !failed[port] || failed_answer_taken(port, entry, longint'(entries[entry].snoop_cycle), longint'(item.ready));
    item.dropped = !taken;
    snp_queue[port].push_back(item);
    snoop_busy[line][port] = 1'b1;

    if (item.flit.pass_dirty) begin
      int forward_delay;
      logic [511:0] data;
      data = golden[line];
      forward_delay = random_range(fwd_delay_min[port], fwd_delay_max[port]);
      if (special_fwd_delay[port] >= 0) begin
        forward_delay = special_fwd_delay[port];
        special_fwd_delay[port] = -1;
      end
      if (taken) begin
        entries[entry].forwarded = 1'b1;
        entries[entry].unasked = failed[port];
        entries[entry].forwarder = 2'(port);
        entries[entry].fwd_data = data;
        entries[entry].fwd_bad = fwd_bad_next[port];
        if (fwd_bad_next[port] != 0)
          allow_flag(FLAG_PARITY);
      end
      for (int b = 0; b < 4; b++) begin
        fwd_item_t beat;
        beat = '0;
        beat.dropped = !taken;
        beat.snoop_cycle = entries[entry].snoop_cycle;
        beat.flit.srcid = 2'(port);
        beat.flit.txnid = 6'(entry);
        beat.flit.dataid = 2'(b);
        beat.flit.data = data[128*b +: 128];
        beat.flit.parity = byte_parity(beat.flit.data) ^ fwd_bad_next[port][16*b +: 16];
        beat.ready = 32'(cycle + longint'(forward_delay + (b >= 2 ? special_fwd_split[port] : 0)));
        fwd_queue[port].push_back(beat);
      end
      special_fwd_split[port] = 0;
      fwd_bad_next[port] = '0;
    end
  endfunction

  function automatic void observe_snoop(input snp_flit_t flit);
    int entry;
    int line;
    int candidates [PORTS];
    int count;
    int only;
    entry_t fresh;
    entry = flit.txnid;
    if (flit.opcode != SNP_SHARED && flit.opcode != SNP_UNIQUE) begin
      fail($sformatf("snoop with opcode %0d", flit.opcode));
      return;
    end
    if (entry >= TRACKER_DEPTH) begin
      fail($sformatf("snoop txnid %0d is not a tracker entry", entry));
      return;
    end
    line = find_line(flit.addr, "snoop");
    if (line < 0)
      return;
    reuse_entry(entry, $sformatf("snoop for line 0x%09h", flit.addr));
    if (entries[entry].busy) begin
      fail($sformatf("snoop for line 0x%09h uses entry %0d, which is still in use for line 0x%09h",
                     flit.addr, entry, line_addr[entries[entry].line]));
      return;
    end

    fresh = '0;
    fresh.busy = 1'b1;
    fresh.line = 14'(line);
    fresh.snooped = 1'b1;
    fresh.snoop_op = flit.opcode;
    fresh.snoop_cycle = 32'(cycle);
    fresh.timeout_low = 32'(timeout_low_now);
    for (int p = 0; p < PORTS; p++) begin
      fresh.rsp_pending[p] = !failed[p];
      fresh.left_out[p] = failed[p] && !lapsed[p][entry];
      if (failed[p])
        fresh.failed_present = 1'b1;
    end
    entries[entry] = fresh;
    touch_line(entry, line, "snoop");

    count = 0;
    only = -1;
    for (int p = 0; p < PORTS; p++) begin
      int key;
      candidates[p] = 0;
      key = line_txn[p][line];
      if (key >= 0) begin
        txn_t t;
        t = txns[key];
        if (t.live && !t.done && t.sent && !t.retried && !t.snooped && !t.bound && is_coherent(t.opcode)
            && snoop_for(t.opcode) == flit.opcode) begin
          candidates[p] = 1;
          count++;
          only = key;
        end
      end
    end
    if (count == 0) begin
      fail($sformatf("snoop type %0d for line 0x%09h entry %0d, but no such request is waiting", flit.opcode,
                     flit.addr, entry));
    end else if (count == 1) begin
      txns[only].snooped = 1'b1;
      txns[only].snoop_entry = 6'(entry);
      // A snooped request holds an entry, so it counts against the quota from here
      if (!txns[only].granted && !txns[only].counted) begin
        txns[only].counted = 1'b1;
        count_in(txns[only].port);
      end
      if (measure_latency) begin
        int latency;
        latency = int'(cycle - longint'(txns[only].send_cycle));
        if (latency > snoop_latency)
          snoop_latency = latency;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if ((failed[p] && !carry_on[p]) || silent[p])
        continue;
      if (candidates[p] == 1)
        respond_to_snoop(p, entry, line, flit.opcode, count == 1 ? 0 : 1);
      else
        respond_to_snoop(p, entry, line, flit.opcode, 2);
    end
  endfunction

  // Four beats of a line on snp_rxdat, from ready on
  function automatic void queue_beats(input int port, input int entry, input logic [511:0] data, input longint ready,
                                      input longint snoop_cycle, input bit passed_back, input bit dropped);
    for (int b = 0; b < 4; b++) begin
      fwd_item_t beat;
      beat = '0;
      beat.flit.srcid = 2'(port);
      beat.flit.txnid = 6'(entry);
      beat.flit.dataid = 2'(b);
      beat.flit.data = data[128*b +: 128];
      beat.flit.parity = byte_parity(beat.flit.data);
      beat.ready = 32'(ready + longint'(b));
      beat.snoop_cycle = 32'(snoop_cycle);
      beat.passed_back = passed_back;
      beat.dropped = dropped;
      fwd_queue[port].push_back(beat);
    end
  endfunction

  // The requester's own snoop answer, held back until now, becomes pass_dirty with its line.
  // The answer follows the first beat by answer_lag cycles.
  function automatic void pass_back_line(input int port, input int entry, input int line, input longint ready,
                                         input int answer_lag = 0);
    bit found;
    found = 1'b0;
    foreach (snp_queue[port][i])
      if (snp_queue[port][i].flit.txnid == 6'(entry) && !found) begin
        snp_queue[port][i].flit.resp = ST_I;
        snp_queue[port][i].flit.pass_dirty = 1'b1;
        snp_queue[port][i].change = 1'b1;
        snp_queue[port][i].final_state = ST_I;
        snp_queue[port][i].ready = 32'(ready + longint'(answer_lag));
        found = 1'b1;
      end
    if (!found) begin
      fail($sformatf("bench: requester %0d has no answer to its own snoop on entry %0d", port, entry));
      return;
    end
    entries[entry].passed_back = 1'b1;
    entries[entry].back_data = golden[line];
    queue_beats(port, entry, golden[line], ready, longint'(entries[entry].snoop_cycle), 1'b1, 1'b0);
  endfunction

  // The forwarding snooper sends its four beats once more, the same or inverted
  function automatic void repeat_forward(input int port, input int entry, input longint ready, input bit inverted);
    logic [511:0] data;
    data = inverted ? ~entries[entry].fwd_data : entries[entry].fwd_data;
    queue_beats(port, entry, data, ready, longint'(entries[entry].snoop_cycle), 1'b0, 1'b0);
  endfunction

  // The requester passes a line back on its own snoop after the entry has taken every answer
  // and beat: four beats from ready and a second answer, which the home node both drops
  function automatic void queue_late_pass_back(input int port, input int entry, input int line,
                                               input logic [511:0] data, input longint ready,
                                               input longint answer_ready);
    snp_item_t item;
    longint first;
    first = answer_ready < ready ? answer_ready : ready;
    if (entries[entry].rsp_pending != 4'd0 || entries[entry].all_in_cycle == 0
        || longint'(entries[entry].all_in_cycle) >= first) begin
      fail($sformatf("bench: entry %0d has not taken every answer and beat before edge %0d", entry, first));
      return;
    end
    item = '0;
    item.flit.txnid = 6'(entry);
    item.flit.resp = ST_I;
    item.flit.pass_dirty = 1'b1;
    item.line = 14'(line);
    item.change = 1'b1;
    item.final_state = ST_I;
    item.second = 1'b1;
    item.snoop_cycle = entries[entry].snoop_cycle;
    item.ready = 32'(answer_ready);
    snp_queue[port].push_back(item);
    snoop_busy[line][port] = 1'b1;
    queue_beats(port, entry, data, ready, longint'(entries[entry].snoop_cycle), 1'b1, 1'b1);
  endfunction

  // The forwarding snooper's beats again, back to back from ready, with beat again sent a second
  // time, inverted, in the next cycle
  function automatic void forward_with_repeat(input int port, input int entry, input longint ready, input int again);
    logic [511:0] data;
    int slot;
    for (int i = fwd_queue[port].size() - 1; i >= 0; i--)
      if (fwd_queue[port][i].flit.txnid == 6'(entry))
        fwd_queue[port].delete(i);
    data = entries[entry].fwd_data;
    slot = 0;
    for (int b = 0; b < 4; b++)
      for (int copy = 0; copy < (b == again ? 2 : 1); copy++) begin
        fwd_item_t beat;
        beat = '0;
        beat.flit.srcid = 2'(port);
        beat.flit.txnid = 6'(entry);
        beat.flit.dataid = 2'(b);
        beat.flit.data = copy == 0 ? data[128*b +: 128] : ~data[128*b +: 128];
        beat.flit.parity = byte_parity(beat.flit.data);
        beat.ready = 32'(ready + longint'(slot));
        beat.snoop_cycle = entries[entry].snoop_cycle;
        fwd_queue[port].push_back(beat);
        slot++;
      end
  endfunction

  // A failed requester answers its old snoop on entry with pass_dirty and the line
  function automatic void queue_failed_answer(input int port, input int entry, input int line, input longint snoop_cycle,
                                              input longint ready);
    snp_item_t item;
    bit taken;
    taken = failed_answer_taken(port, entry, snoop_cycle, ready);
    item = '0;
    item.flit.txnid = 6'(entry);
    item.flit.resp = ST_I;
    item.flit.pass_dirty = 1'b1;
    item.line = 14'(line);
    item.change = 1'b1;
    item.final_state = ST_I;
    item.failed_answer = 1'b1;
    item.dropped = !taken;
    item.snoop_cycle = 32'(snoop_cycle);
    item.ready = 32'(ready);
    snp_queue[port].push_back(item);
    snoop_busy[line][port] = 1'b1;

    // After the awaited responses the completion is decided, so memory gets the line
    if (taken) begin
      entries[entry].forwarded = 1'b1;
      entries[entry].unasked = 1'b1;
      entries[entry].forwarder = 2'(port);
      entries[entry].fwd_data = golden[line];
      entries[entry].fwd_bad = '0;
      entries[entry].late_dirty = entries[entry].rsp_pending == 4'd0;
      if (line_entry[line] < 0)
        line_entry[line] = entry;
    end
    queue_beats(port, entry, golden[line], ready, snoop_cycle, 1'b0, !taken);
  endfunction

  // Bytes of the beats marked poisoned
  function automatic logic [63:0] poison_mask(input logic [3:0] poison);
    logic [63:0] mask;
    for (int b = 0; b < 4; b++)
      mask[16*b +: 16] = poison[b] ? 16'hffff : 16'h0000;
    return mask;
  endfunction

  // Write data, sent after DBIDResp or CompDBIDResp
  function automatic void queue_write_data(input int key, input bit copy_back);
    txn_t t;
    int gap;
    int ready;
    t = txns[key];
    ready = int'(cycle);
    // The home node checks parity as the line leaves its buffer, before the W beat is seen
    if ((t.bad_parity & t.wbe) != 0 || (poison_mask(t.poison) & t.wbe) != 0)
      allow_flag(FLAG_PARITY);
    for (int b = 0; b < 4; b++) begin
      dat_item_t item;
      item = '0;
      item.key = 14'(key);
      item.flit.txnid = {6'd0, t.entry};
      item.flit.dataid = 2'(b);
      item.flit.be = t.wbe[16*b +: 16];
      item.flit.data = t.wdata[128*b +: 128];
      item.flit.parity = byte_parity(item.flit.data) ^ t.bad_parity[16*b +: 16];
      item.flit.resp_err = t.poison[b] ? ERR_DERR : ERR_OK;
      if (copy_back) begin
        item.flit.opcode = DAT_COPY_BACK;
        item.flit.resp = t.wb_dirty ? ST_UD : ST_I;
      end else begin
        item.flit.opcode = DAT_NON_COPY_BACK;
        item.flit.resp = ST_I;
      end
      gap = chance(data_gap_percent[t.port]) ? random_range(1, 3) : 0;
      ready += gap;
      item.ready = 32'(ready);
      dat_queue[t.port].push_back(item);
    end
  endfunction

  function automatic void queue_comp_ack(input int key);
    rsp_item_t item;
    txn_t t;
    t = txns[key];
    item = '0;
    item.key = 14'(key);
    item.ack = 1'b1;
    item.flit.opcode = RSP_COMP_ACK;
    item.flit.txnid = {6'd0, t.entry};
    item.ready = 32'(cycle + longint'(random_range(ack_delay_min[t.port], ack_delay_max[t.port])));
    rsp_queue[t.port].push_back(item);
  endfunction

  // A raised quota holds for the grant bound from the sixth cycle after its Comp, as a
  // completed entry does. Until its Comp the packet may not have been picked at all.
  function automatic bit raised_quota_settled(input int port);
    return cycle > quota_raised_cycle[port] + 6;
  endfunction

  function automatic void apply_config(input int key);
    txn_t t;
    int register;
    int value;
    t = txns[key];
    register = int'(t.raw_addr[3:0]);
    value = int'(t.raw_addr[31:16]);
    if (register < PORTS) begin
      if (value > quota[register])
        quota_raised_cycle[register] = cycle;
      quota[register] = value;
      if (value >= quota_check[register]) begin
        quota_check[register] = value;
        quota_pending[register] = -1;
      end else begin
        quota_pending[register] = value;
        settle_quota(register);
      end
    end else begin
      snoop_timeout = value;
    end
  endfunction

  function automatic bit config_legal(input txn_t t);
    int register;
    int value;
    register = int'(t.raw_addr[3:0]);
    value = int'(t.raw_addr[31:16]);
    if (t.port != 3)
      return 1'b0;
    if (register < PORTS)
      return value >= 1 && value <= TRACKER_DEPTH;
    return register == 4;
  endfunction

  function automatic void observe_response(input int port, input rsp_flit_t flit);
    int key;
    txn_t t;
    entry_t e;
    key = key_of(port, flit.txnid);

    if (flit.opcode == RSP_PCRD_GRANT) begin
      int granted;
      if (flit.txnid != 0 || flit.dbid != 0 || flit.resp != 0 || flit.resp_err != 0)
        fail($sformatf("PCrdGrant to requester %0d carries txnid %0d dbid %0d resp %0d resp_err %0d", port,
                       flit.txnid, flit.dbid, flit.resp, flit.resp_err));
      if (retry_owed[port] == 0) begin
        fail($sformatf("PCrdGrant to requester %0d, which has no retried request", port));
        return;
      end
      for (int q = 0; q < PORTS; q++)
        // Grants can wait in another port's response queue, so count only those seen well after the retry
        if (q != port && retry_owed[q] > 0 && cycle > retry_seen_cycle[q] + 16
            && upper_count(q) < quota_check[q] && quota_pending[q] < 0 && raised_quota_settled(q)) begin
          grants_passed[q]++;
          if (grants_passed[q] > 3)
            fail($sformatf("requester %0d (at most %0d of %0d entries, retried %0d cycles ago) waits while a fourth grant goes to another",
                           q, upper_count(q), quota_check[q], cycle - retry_seen_cycle[q]));
        end
      retry_owed[port]--;
      grants_passed[port] = 0;
      granted = retry_queue[port].pop_front();
      if (retry_queue[port].size() > 0)
        retry_seen_cycle[port] = cycle;
      txns[granted].granted = 1'b1;
      txns[granted].counted = 1'b1;
      txns[granted].allow_retry = 1'b0;
      count_in(port);
      send_queue[port].push_front('{key: 14'(granted), ready: 32'(cycle)});
      last_progress = cycle;
      return;
    end

    t = txns[key];
    if (!t.live || t.done || !t.sent || t.retried) begin
      fail($sformatf("%s to requester %0d txnid 0x%03h, which has no request waiting", response_name(flit.opcode),
                     port, flit.txnid));
      return;
    end

    case (flit.opcode)
      RSP_RETRY_ACK: begin
        if (t.bound || t.no_line)
          fail($sformatf("RetryAck for %s, which was already accepted or takes no entry", describe(key)));
        if (!t.allow_retry && !t.illegal_no_retry)
          fail($sformatf("RetryAck for %s, sent with a protocol credit", describe(key)));
        if (t.snooped)
          fail($sformatf("RetryAck for %s after it was snooped", describe(key)));
        if (flit.dbid != 0 || flit.resp != 0 || flit.resp_err != 0)
          fail($sformatf("RetryAck for %s carries dbid %0d resp %0d resp_err %0d", describe(key), flit.dbid,
                         flit.resp, flit.resp_err));
        txns[key].retried = 1'b1;
        txns[key].sent = 1'b0;
        settle_quota(port);
        if (t.window)
          window_retries++;
        if (retry_owed[port] == 0) begin
          retry_seen_cycle[port] = cycle;
          grants_passed[port] = 0;
        end
        retry_owed[port]++;
        retry_queue[port].push_back(key);
      end

      RSP_COMP: begin
        if (t.no_line) begin
          bit legal;
          legal = t.opcode == OP_CFG_WRITE && config_legal(t);
          if (flit.resp_err != (legal ? ERR_OK : ERR_NDERR))
            fail($sformatf("Comp for %s (register %0d value %0d) has resp_err %0d", describe(key),
                           t.raw_addr[3:0], t.raw_addr[31:16], flit.resp_err));
          if (legal)
            apply_config(key);
          finish_txn(key);
          return;
        end
        if (!bind_txn(key, flit.dbid, "Comp"))
          return;
        e = entries[flit.dbid];
        case (t.opcode)
          OP_CLEAN_UNIQUE: begin
            if (flit.resp_err == ERR_NDERR && timeout_possible(flit.dbid)) begin
              mark_timed_out(flit.dbid);
              txns[key].nderr = 1'b1;
              cache_state[port][t.line] = ST_I;
            end else if (flit.resp_err == ERR_NDERR && !e.snooped && failed[port]) begin
              // A failed requester gets no upgrade
              txns[key].nderr = 1'b1;
              cache_state[port][t.line] = ST_I;
            end else begin
              if (flit.resp_err != ERR_OK)
                fail($sformatf("Comp for %s has resp_err %0d", describe(key), flit.resp_err));
              if (e.rsp_pending != 0)
                fail($sformatf("Comp for %s before every snoop response arrived (waiting for %b)", describe(key),
                               e.rsp_pending));
              if (flit.resp != ST_UC)
                fail($sformatf("Comp for %s grants state %0d, expected UC", describe(key), flit.resp));
              if (t.had_sc && (t.unique_seen & ~(64'd1 << flit.dbid)) == 64'd0) begin
                cache_state[port][t.line] = ST_UC;
                check_coherence(t.line);
              end else begin
                cache_state[port][t.line] = ST_I;
              end
            end
            queue_comp_ack(key);
          end

          OP_EVICT: begin
            if (flit.resp_err != ERR_OK || flit.resp != ST_I)
              fail($sformatf("Comp for %s has resp %0d resp_err %0d", describe(key), flit.resp, flit.resp_err));
            finish_txn(key);
          end

          OP_WRITE_NO_SNP_FULL, OP_WRITE_NO_SNP_PTL, OP_WRITE_UNIQUE_FULL, OP_WRITE_UNIQUE_PTL: begin
            if (flit.resp != ST_I)
              fail($sformatf("Comp for %s grants state %0d", describe(key), flit.resp));
            // The entry takes a BRESP without a write as its own, and the write goes on
            if (stray_comp_owed.exists(key)) begin
              if (!t.dbid_seen || e.aw_seen || flit.resp_err != ERR_OK)
                fail($sformatf("Comp for %s after a BRESP without a write has resp_err %0d (DBIDResp %0b, AW %0b)",
                               describe(key), flit.resp_err, t.dbid_seen, e.aw_seen));
              stray_comp_owed.delete(key);
              return;
            end
            if (!t.dbid_seen) begin
              // A snoop timeout completes a WriteUnique in place of its DBIDResp, and so does a snoop
              // that left out a failed requester and found no dirty line
              if (!(is_coherent(t.opcode) && flit.resp_err == ERR_NDERR
                    && (timeout_possible(flit.dbid) || (e.failed_present && !e.forwarded && e.rsp_pending == 0))))
                fail($sformatf("Comp for %s before DBIDResp", describe(key)));
              else if (timeout_possible(flit.dbid))
                mark_timed_out(flit.dbid);
              txns[key].nderr = 1'b1;
            end else if (!e.b_done) begin
              fail($sformatf("Comp for %s before BRESP of its write", describe(key)));
            end else if (e.b_error) begin
              if (flit.resp_err != ERR_NDERR)
                fail($sformatf("Comp for %s has resp_err %0d after an AXI write error", describe(key),
                               flit.resp_err));
            end else begin
              logic [63:0] written_bad;
              logic [511:0] memory_data;
              if (flit.resp_err != ERR_OK)
                fail($sformatf("Comp for %s has resp_err %0d", describe(key), flit.resp_err));
              golden[t.line] = merge_line(golden[t.line], t.wdata, t.wbe);
              written_bad = t.bad_parity;
              for (int b = 0; b < 4; b++)
                if (t.poison[b])
                  written_bad[16*b +: 16] = ~written_bad[16*b +: 16];
              if (e.forwarded)
                golden_bad[t.line] = merge_mask(e.fwd_bad, written_bad, t.wbe);
              else
                golden_bad[t.line] = merge_mask(golden_bad[t.line], written_bad, t.wbe);
              memory_data = u_memory.peek_data(line_addr[t.line]);
              if (!line_unknown[t.line] && memory_data != golden[t.line])
                fail($sformatf("after %s memory holds %h, expected %h", describe(key), memory_data,
                               golden[t.line]));
            end
            finish_txn(key);
          end

          default: fail($sformatf("Comp for %s", describe(key)));
        endcase
      end

      RSP_DBID_RESP: begin
        if (!is_write(t.opcode) || t.dbid_seen) begin
          fail($sformatf("DBIDResp for %s", describe(key)));
          return;
        end
        if (!bind_txn(key, flit.dbid, "DBIDResp"))
          return;
        e = entries[flit.dbid];
        if (flit.resp_err != ERR_OK || flit.resp != ST_I)
          fail($sformatf("DBIDResp for %s has resp %0d resp_err %0d", describe(key), flit.resp, flit.resp_err));
        if (is_coherent(t.opcode)) begin
          if (e.rsp_pending != 0)
            fail($sformatf("DBIDResp for %s before every snoop response arrived (waiting for %b)",
                           describe(key), e.rsp_pending));
          if (e.forwarded && e.fwd_sent != 4'hf)
            fail($sformatf("DBIDResp for %s before the forwarded line was in (beats %b)", describe(key),
                           e.fwd_sent));
        end
        txns[key].dbid_seen = 1'b1;
        queue_write_data(key, 1'b0);
      end

      RSP_COMP_DBID_RESP: begin
        if (t.opcode != OP_WRITE_BACK_FULL || t.dbid_seen) begin
          fail($sformatf("CompDBIDResp for %s", describe(key)));
          return;
        end
        if (!bind_txn(key, flit.dbid, "CompDBIDResp"))
          return;
        if (flit.resp_err != ERR_OK || flit.resp != ST_I)
          fail($sformatf("CompDBIDResp for %s has resp %0d resp_err %0d", describe(key), flit.resp,
                         flit.resp_err));
        txns[key].dbid_seen = 1'b1;
        txns[key].wb_dirty = cache_state[port][t.line] == ST_UD;
        if (cache_state[port][t.line] == ST_UD)
          txns[key].wdata = golden[t.line];
        else
          txns[key].wdata = '0;
        txns[key].wbe = '1;
        cache_state[port][t.line] = ST_I;
        queue_write_data(key, 1'b1);
      end

      default: fail($sformatf("%s on txrsp of requester %0d", response_name(flit.opcode), port));
    endcase
  endfunction

  function automatic void observe_data(input int port, input rdat_flit_t flit);
    int key;
    txn_t t;
    entry_t e;
    int beat;
    logic [127:0] expected;
    key = key_of(port, flit.txnid);
    t = txns[key];
    beat = flit.dataid;
    if (t.done && is_read(t.opcode) && t.beats == 3'd4) begin
      fail($sformatf("CompData beat %0d for %s after its four beats and its CompAck", beat, describe(key)));
      return;
    end
    if (!t.live || t.done || !t.sent || t.retried || !is_read(t.opcode)) begin
      fail($sformatf("CompData to requester %0d txnid 0x%03h, which has no read waiting", port, flit.txnid));
      return;
    end
    if (t.beats == 3'd4) begin
      fail($sformatf("CompData beat %0d for %s after its four beats", beat, describe(key)));
      return;
    end
    if (beat != t.beats) begin
      fail($sformatf("CompData beat %0d for %s, expected beat %0d", beat, describe(key), t.beats));
      return;
    end
    if (!bind_txn(key, flit.dbid, "CompData"))
      return;
    e = entries[flit.dbid];
    if (window_start >= 0 && cycle >= window_start && cycle < window_end)
      window_beats_out++;

    // Forwarded beats measure the latency through the buffer
    if (measure_latency && e.forwarded && e.fwd_sent[beat]) begin
      int latency;
      latency = int'(cycle - fwd_sample_cycle[flit.dbid][beat]);
      if (latency > forward_latency)
        forward_latency = latency;
      if (latency > 6)
        fail($sformatf("forwarded beat %0d for %s, sampled on snp_rxdat at edge %0d, reached txdat at edge %0d (%0d cycles, at most 6)",
                       beat, describe(key), fwd_sample_cycle[flit.dbid][beat], cycle, latency));
    end

    expected = golden[t.line][128*beat +: 128];
    case (flit.resp_err)
      ERR_OK, ERR_DERR: begin
        bit source_bad;
        // Only the owner of a UD line forwards, so its beats may go out before the other responses
        if (is_coherent(t.opcode) && e.rsp_pending != 0 && !e.forwarded)
          fail($sformatf("CompData for %s before every snoop response arrived (waiting for %b)", describe(key),
                         e.rsp_pending));
        if (is_coherent(t.opcode) && !e.snooped)
          fail($sformatf("CompData beat %0d for %s carries data without a snoop", beat, describe(key)));
        if (e.forwarded) begin
          if (!e.fwd_sent[beat])
            fail($sformatf("CompData beat %0d for %s before that forwarded beat arrived", beat, describe(key)));
          source_bad = e.fwd_bad[16*beat +: 16] != 16'd0;
        end else begin
          if (!e.r_beats[beat])
            fail($sformatf("CompData beat %0d for %s before memory returned it", beat, describe(key)));
          source_bad = e.r_bad[beat] || e.r_fail[beat];
          if (e.failed_present && t.opcode != OP_READ_NO_SNP)
            fail($sformatf("CompData for %s read memory while a failed requester may hold the line",
                           describe(key)));
        end
        if (t.nderr)
          fail($sformatf("CompData beat %0d for %s carries data after an NDERR beat", beat, describe(key)));
        if (flit.resp_err == ERR_OK) begin
          if (source_bad)
            fail($sformatf("CompData beat %0d for %s is OK, but its source had a parity or AXI error", beat,
                           describe(key)));
          if (!line_unknown[t.line] && flit.data != expected)
            fail($sformatf("CompData beat %0d for %s has data %h, expected %h", beat, describe(key), flit.data,
                           expected));
          if (flit.parity != byte_parity(flit.data))
            fail($sformatf("CompData beat %0d for %s has parity %h for its data", beat, describe(key),
                           flit.parity));
        end else begin
          // A read with one failing R beat may mark its other beats DERR too
          if (!source_bad && !(e.r_error && !e.forwarded))
            fail($sformatf("CompData beat %0d for %s has DERR without a cause", beat, describe(key)));
          if (e.forwarded || e.r_bad[beat])
            expect_flag(FLAG_PARITY, cycles_ps(4));
        end
        // A read cut by rst_mem_n sends the beats it has with resp I once the core side knows
        if (t.mem_reset_seen && !e.forwarded && t.opcode != OP_READ_NO_SNP && flit.resp == ST_I) begin
          txns[key].state_lost = 1'b1;
        end else if (t.state_lost) begin
          fail($sformatf("CompData beat %0d for %s grants state %0d after a beat with resp I", beat, describe(key),
                         flit.resp));
        end else begin
          case (t.opcode)
            OP_READ_NO_SNP: if (flit.resp != ST_I)
              fail($sformatf("CompData for %s grants state %0d", describe(key), flit.resp));
            OP_READ_SHARED: if (flit.resp != ST_SC)
              fail($sformatf("CompData for %s grants state %0d, expected SC", describe(key), flit.resp));
            default: if (flit.resp != (e.forwarded ? ST_UD : ST_UC))
              fail($sformatf("CompData for %s grants state %0d, expected %s", describe(key), flit.resp,
                             e.forwarded ? "UD" : "UC"));
          endcase
        end
      end

      ERR_NDERR: begin
        if (e.unasked && t.beats != 0 && !t.nderr && !e.timed_out) begin
          fail($sformatf("CompData beat %0d for %s is NDERR after beats with data, for a line that requester %0d forwarded dirty",
                         beat, describe(key), e.forwarder));
        end else if ((t.beats == 0 || e.forwarded) && is_coherent(t.opcode) && timeout_possible(flit.dbid)) begin
          mark_timed_out(flit.dbid);
        end else if (e.timed_out) begin
        end else if (is_coherent(t.opcode) && !e.snooped && failed[port]) begin
        end else if (e.unasked && e.failed_present && e.rsp_pending == 0 && t.beats == 0) begin
          // The failed requester's dirty line came after the completion was decided, so memory gets it
          entries[flit.dbid].late_dirty = 1'b1;
        end else if (e.late_dirty || (e.unasked && t.nderr)) begin
        end else if (e.failed_present && !e.forwarded && e.rsp_pending == 0) begin
        end else if (e.passed_back && !e.forwarded) begin
          // A line passed back when none was forwarded goes to memory, and the read ends with NDERR
          if (e.rsp_pending != 0 || e.back_sent != 4'hf)
            fail($sformatf("CompData beat %0d for %s is NDERR before the snoop was complete (responses missing %b, passed-back beats %b)",
                           beat, describe(key), e.rsp_pending, e.back_sent));
        end else if (!(t.mem_reset_seen || e.ar_cut)) begin
          fail($sformatf("CompData beat %0d for %s has NDERR without a cause", beat, describe(key)));
        end
        if (flit.data != '0)
          fail($sformatf("CompData beat %0d for %s has NDERR but data %h, expected zero", beat, describe(key),
                         flit.data));
        if (flit.resp != ST_I)
          fail($sformatf("CompData beat %0d for %s has NDERR with state %0d, expected I", beat, describe(key),
                         flit.resp));
        txns[key].nderr = 1'b1;
      end

      default: fail($sformatf("CompData beat %0d for %s has resp_err %0d", beat, describe(key), flit.resp_err));
    endcase

    txns[key].beats = t.beats + 1;
    if (beat == 3) begin
      if (t.opcode == OP_READ_NO_SNP) begin
        finish_txn(key);
      end else begin
        if (txns[key].nderr || txns[key].state_lost) begin
          if (txns[key].state_lost && !txns[key].nderr)
            fail($sformatf("CompData for %s has resp I on four beats with data, but no beat was cut off",
                           describe(key)));
          cache_state[port][t.line] = ST_I;
        end else begin
          cache_state[port][t.line] = t.opcode == OP_READ_SHARED ? ST_SC : (e.forwarded ? ST_UD : ST_UC);
          check_coherence(t.line);
        end
        queue_comp_ack(key);
      end
    end
  endfunction

  // Memory side
  function automatic real grace_ps();
    return 4.0 * mem_period * 1000.0;
  endfunction

  function automatic void resync_lines();
    for (int line = 0; line < line_count; line++)
      if (line_resync[line]) begin
        golden[line] = u_memory.peek_data(line_addr[line]);
        golden_bad[line] = u_memory.peek_parity(line_addr[line]) ^ line_parity(golden[line]);
        line_resync[line] = 1'b0;
      end
  endfunction

  function automatic void close_old(input int id, input bit write);
    if (write)
      old_write[id] = 1'b0;
    else
      old_read[id] = 1'b0;
    old_count--;
    if (old_count == 0)
      resync_lines();
  endfunction

  function automatic void check_write_burst(input int id, input axi_event_t event_item);
    entry_t e;
    txn_t t;
    logic [511:0] data;
    logic [63:0] strb;
    logic [63:0] user;
    logic [63:0] source_bad;
    e = entries[id];
    if (!e.busy || !e.aw_seen) begin
      fail($sformatf("AXI write data for id %0d without its request", id));
      return;
    end
    t = txns[e.key];
    if (e.passed_back) begin
      data = e.back_data;
      strb = '1;
      user = line_parity(e.back_data);
      source_bad = '0;
    end else if (e.forwarded && !(e.bound && is_write(t.opcode))) begin
      data = e.fwd_data;
      strb = '1;
      user = line_parity(e.fwd_data) ^ e.fwd_bad;
      source_bad = e.fwd_bad;
    end else if (e.bound && t.opcode == OP_WRITE_BACK_FULL) begin
      data = t.wdata;
      strb = '1;
      user = line_parity(t.wdata);
      source_bad = '0;
    end else if (e.bound && is_write(t.opcode)) begin
      logic [63:0] written_user;
      written_user = line_parity(t.wdata) ^ t.bad_parity;
      for (int b = 0; b < 4; b++)
        if (t.poison[b])
          written_user[16*b +: 16] = ~written_user[16*b +: 16];
      if (e.forwarded) begin
        data = merge_line(e.fwd_data, t.wdata, t.wbe);
        strb = '1;
        user = merge_mask(line_parity(e.fwd_data) ^ e.fwd_bad, written_user, t.wbe);
        source_bad = merge_mask(e.fwd_bad, t.bad_parity | poison_mask(t.poison), t.wbe);
      end else begin
        data = t.wdata;
        strb = t.wbe;
        user = written_user;
        source_bad = (t.bad_parity | poison_mask(t.poison)) & t.wbe;
      end
    end else begin
      fail($sformatf("AXI write data for entry %0d, which has nothing to write", id));
      return;
    end

    if (event_item.strb != strb)
      fail($sformatf("AXI write to line 0x%09h has strobes %h, expected %h", event_item.line, event_item.strb,
                     strb));
    for (int i = 0; i < 64; i++)
      if (strb[i] && event_item.strb[i]) begin
        if (event_item.data[8*i +: 8] != data[8*i +: 8]) begin
          fail($sformatf("AXI write to line 0x%09h has %h, expected %h", event_item.line, event_item.data, data));
          break;
        end
        if (event_item.user[i] != user[i]) begin
          fail($sformatf("AXI write to line 0x%09h has wuser %h, expected %h", event_item.line, event_item.user,
                         user));
          break;
        end
      end
    if (source_bad != 0)
      expect_flag(FLAG_PARITY, real'(event_item.time_ps) + core_period * 1000.0);
  endfunction

  function automatic void process_axi_event(input axi_event_t event_item);
    int id;
    int line;
    entry_t e;
    txn_t t;
    id = event_item.id;
    case (event_item.kind)
      EV_AW: begin
        if (real'(event_item.valid_ps) < core_reset_ps + grace_ps()) begin
          old_write[id] = 1'b1;
          old_count++;
          return;
        end
        if (old_count > 0)
          fail($sformatf("AXI write for entry %0d issued before the transactions cut by rst_core_n were answered",
                         id));
        axi_write_open[id] = 1'b1;
        axi_write_line[id] = event_item.line;
        line = find_line(event_item.line, "AXI write");
        if (line < 0)
          return;
        line_writes[line]++;
        e = entries[id];
        if (!e.busy || e.line != line) begin
          fail($sformatf("AXI write for entry %0d line 0x%09h, which the entry is not working on", id,
                         event_item.line));
          return;
        end
        touch_line(id, line, "AXI write");
        if (e.bound) begin
          t = txns[e.key];
          if (!(is_write(t.opcode) || (t.opcode == OP_WRITE_BACK_FULL && t.wb_dirty)
                || ((t.opcode == OP_READ_SHARED || t.opcode == OP_CLEAN_UNIQUE) && e.forwarded)
                || ((e.timed_out || e.late_dirty) && e.forwarded) || e.passed_back))
            fail($sformatf("AXI write for %s", describe(e.key)));
          if (event_item.cache != t.memattr || event_item.prot != t.prot)
            fail($sformatf("AXI write for %s has awcache %0d awprot %0d, the request had memattr %0d prot %0d",
                           describe(e.key), event_item.cache, event_item.prot, t.memattr, t.prot));
        end else if (!e.forwarded && !e.passed_back) begin
          fail($sformatf("AXI write for entry %0d, whose snoop found no dirty line", id));
        end
        entries[id].ax_cache = event_item.cache;
        entries[id].ax_prot = event_item.prot;
        entries[id].aw_seen = 1'b1;
        entries[id].b_done = 1'b0;
        entries[id].b_error = 1'b0;
      end

      EV_W_BURST: begin
        if (old_write[id]) begin
          for (int b = 0; b < 4; b++)
            if (real'(event_item.beat_ps[64*b +: 64]) > core_reset_ps + grace_ps() && event_item.strb[16*b +: 16] != 0)
              fail($sformatf("AXI write beat %0d of entry %0d carries strobes after rst_core_n", b, id));
          return;
        end
        check_write_burst(id, event_item);
      end

      EV_B: begin
        if (old_write[id]) begin
          close_old(id, 1'b1);
          return;
        end
        axi_write_open[id] = 1'b0;
        e = entries[id];
        if (!e.busy || !e.aw_seen) begin
          fail($sformatf("AXI B for id %0d without a write", id));
          return;
        end
        entries[id].b_done = 1'b1;
        entries[id].b_error = event_item.resp != AXI_OKAY;
        if (event_item.resp != AXI_OKAY) begin
          expect_flag(FLAG_AXI, real'(event_item.time_ps) + 8.0 * core_period * 1000.0);
          if (axi_failure_ps < 0.0)
            axi_failure_ps = real'(event_item.time_ps);
        end else begin
          t = txns[e.key];
          if (e.passed_back) begin
            if (u_memory.peek_data(line_addr[e.line]) != e.back_data)
              fail($sformatf("memory line 0x%09h does not hold the line passed back by its requester after BRESP",
                             line_addr[e.line]));
            golden_bad[e.line] = '0;
          end else if (e.forwarded && !(e.bound && is_write(t.opcode))) begin
            if (u_memory.peek_data(line_addr[e.line]) != e.fwd_data)
              fail($sformatf("memory line 0x%09h does not hold the written-back line after BRESP",
                             line_addr[e.line]));
            golden_bad[e.line] = e.fwd_bad;
          end else if (e.bound && t.opcode == OP_WRITE_BACK_FULL) begin
            if (u_memory.peek_data(line_addr[e.line]) != t.wdata)
              fail($sformatf("memory line 0x%09h does not hold the WriteBackFull data after BRESP",
                             line_addr[e.line]));
            golden_bad[e.line] = '0;
          end
        end
        try_free(id);
      end

      EV_AR: begin
        if (real'(event_item.valid_ps) < core_reset_ps + grace_ps()) begin
          old_read[id] = 1'b1;
          old_count++;
          return;
        end
        if (old_count > 0)
          fail($sformatf("AXI read for entry %0d issued before the transactions cut by rst_core_n were answered",
                         id));
        axi_read_open[id] = 1'b1;
        line = find_line(event_item.line, "AXI read");
        if (line < 0)
          return;
        reuse_entry(id, $sformatf("AXI read of line 0x%09h", event_item.line));
        e = entries[id];
        if (e.busy) begin
          if (e.line != line) begin
            fail($sformatf("AXI read for entry %0d line 0x%09h, which the entry is not working on", id,
                           event_item.line));
            return;
          end
          if (e.snooped) begin
            if (e.rsp_pending != 0)
              fail($sformatf("AXI read of line 0x%09h before every snoop response arrived (waiting for %b)",
                             event_item.line, e.rsp_pending));
            if (e.forwarded)
              fail($sformatf("AXI read of line 0x%09h although a dirty line was forwarded", event_item.line));
            if (e.passed_back)
              fail($sformatf("AXI read of line 0x%09h although its requester passed a line back", event_item.line));
            if (e.failed_present)
              fail($sformatf("AXI read of line 0x%09h while a failed requester may hold it dirty",
                             event_item.line));
          end
          if (e.ar_seen)
            fail($sformatf("second AXI read for entry %0d%s", id, e.ar_cut ? " after rst_mem_n" : ""));
          if (e.bound) begin
            t = txns[e.key];
            if (!is_read(t.opcode))
              fail($sformatf("AXI read for %s", describe(e.key)));
            if (event_item.cache != t.memattr || event_item.prot != t.prot)
              fail($sformatf("AXI read for %s has arcache %0d arprot %0d, the request had memattr %0d prot %0d",
                             describe(e.key), event_item.cache, event_item.prot, t.memattr, t.prot));
          end
        end else begin
          open_entry(id, line);
        end
        touch_line(id, line, "AXI read");
        entries[id].ar_seen = 1'b1;
        entries[id].ax_cache = event_item.cache;
        entries[id].ax_prot = event_item.prot;
        entries[id].r_beats = '0;
        entries[id].r_bad = '0;
        entries[id].r_fail = '0;
        entries[id].r_error = 1'b0;
      end

      EV_R_BEAT: begin
        if (old_read[id]) begin
          if (event_item.beat == 3)
            close_old(id, 1'b0);
          return;
        end
        e = entries[id];
        if (!e.busy || !e.ar_seen) begin
          fail($sformatf("AXI R beat for id %0d without a read", id));
          return;
        end
        entries[id].r_beats[event_item.beat] = 1'b1;
        entries[id].r_bad[event_item.beat] = event_item.beat_user != byte_parity(event_item.beat_data);
        if (event_item.beat_user != byte_parity(event_item.beat_data))
          allow_flag(FLAG_PARITY);
        if (event_item.resp != AXI_OKAY) begin
          entries[id].r_error = 1'b1;
          entries[id].r_fail[event_item.beat] = 1'b1;
          // The flag set at the eighth clk_core edge after the acceptance is sampled at the ninth
          expect_flag(FLAG_AXI, real'(event_item.time_ps) + 8.0 * core_period * 1000.0);
          if (axi_failure_ps < 0.0)
            axi_failure_ps = real'(event_item.time_ps);
        end
        if (event_item.beat == 3)
          axi_read_open[id] = 1'b0;
      end

      default: ;
    endcase
  endfunction

  function automatic void drain_memory_events();
    while (u_memory.events.size() > 0)
      process_axi_event(u_memory.events.pop_front());
  endfunction

  always @(negedge clk_mem)
    drain_memory_events();

  // Pin values for the next cycle, driven at the falling edge
  logic          rxreq_flitv_next [PORTS];
  req_flit_t     rxreq_flit_next [PORTS];
  logic          rxrsp_flitv_next [PORTS];
  rsp_flit_t     rxrsp_flit_next [PORTS];
  logic          rxdat_flitv_next [PORTS];
  wdat_flit_t    rxdat_flit_next [PORTS];
  logic          snp_rxrsp_flitv_next [PORTS];
  snp_rsp_flit_t snp_rxrsp_flit_next [PORTS];
  logic          snp_rxdat_flitv_next = 1'b0;
  fwd_flit_t     snp_rxdat_flit_next = '0;
  req_flit_t     forced_req [PORTS][$];
  bit            garbage_in_reset = 1'b0;

  always @(negedge clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      rxreq_flitv[p] <= rxreq_flitv_next[p];
      rxreq_flit[p] <= rxreq_flit_next[p];
      rxrsp_flitv[p] <= rxrsp_flitv_next[p];
      rxrsp_flit[p] <= rxrsp_flit_next[p];
      rxdat_flitv[p] <= rxdat_flitv_next[p];
      rxdat_flit[p] <= rxdat_flit_next[p];
      snp_rxrsp_flitv[p] <= snp_rxrsp_flitv_next[p];
      snp_rxrsp_flit[p] <= snp_rxrsp_flit_next[p];
    end
    snp_rxdat_flitv <= snp_rxdat_flitv_next;
    snp_rxdat_flit <= snp_rxdat_flit_next;
  end

  function automatic req_flit_t request_flit(input int key);
    req_flit_t flit;
    txn_t t;
    t = txns[key];
    flit.opcode = t.opcode;
    flit.txnid = t.txnid;
    flit.addr = t.no_line ? t.raw_addr : {line_addr[t.line], 6'd0};
    flit.allow_retry = t.allow_retry;
    flit.memattr = t.memattr;
    flit.prot = t.prot;
    return flit;
  endfunction

  function automatic void snoop_part_in(input int entry);
    entry_t e;
    e = entries[entry];
    if (e.rsp_pending == 0 && (!e.forwarded || e.fwd_sent == 4'hf) && (!e.passed_back || e.back_sent == 4'hf))
      entries[entry].all_in_cycle = 32'(cycle + 1);
    try_free(entry);
  endfunction

  // Idle flits carry random bits, so that nothing may be read from a flit without its valid
  function automatic void drive_idle(input bit garbage);
    for (int p = 0; p < PORTS; p++) begin
      rxreq_flitv_next[p] = garbage ? 1'(next_random()) : 1'b0;
      rxreq_flit_next[p] = req_flit_t'({next_random(), next_random(), next_random()});
      rxrsp_flitv_next[p] = garbage ? 1'(next_random()) : 1'b0;
      rxrsp_flit_next[p] = rsp_flit_t'(next_random());
      rxdat_flitv_next[p] = garbage ? 1'(next_random()) : 1'b0;
      rxdat_flit_next[p] = wdat_flit_t'({random_128(), next_random(), next_random()});
      snp_rxrsp_flitv_next[p] = garbage ? 1'(next_random()) : 1'b0;
      snp_rxrsp_flit_next[p] = snp_rsp_flit_t'(next_random());
    end
    snp_rxdat_flitv_next = garbage ? 1'(next_random()) : 1'b0;
    snp_rxdat_flit_next = fwd_flit_t'({random_128(), next_random()});
  endfunction

  // A flit that the home node must drop, sampled at the next edge
  function automatic void expect_drop();
    if (protocol_cause_cycle < 0)
      protocol_cause_cycle = cycle + 1;
    expect_flag(FLAG_PROTOCOL, cycles_ps(40));
  endfunction

  function automatic void drive();
    drive_idle(1'b0);
    for (int p = 0; p < PORTS; p++) begin
      // Requests
      if (forced_req[p].size() > 0) begin
        rxreq_flitv_next[p] = 1'b1;
        rxreq_flit_next[p] = forced_req[p].pop_front();
      end else if (send_queue[p].size() > 0 && send_queue[p][0].ready <= 32'(cycle + 1)
                   && held_req[p] > 0) begin
        send_item_t item;
        int key;
        item = send_queue[p].pop_front();
        key = item.key;
        held_req[p]--;
        rxreq_flitv_next[p] = 1'b1;
        rxreq_flit_next[p] = request_flit(key);
        txns[key].sent = 1'b1;
        txns[key].retried = 1'b0;
        txns[key].send_cycle = 32'(cycle + 1);
        if (txns[key].allow_retry && !txns[key].granted && window_start >= 0 && cycle + 1 >= window_start
            && cycle + 1 < window_end && !txns[key].no_line) begin
          txns[key].window = 1'b1;
          window_tries++;
        end
      end

      // CompAck and other responses
      if (rsp_queue[p].size() > 0 && rsp_queue[p][0].ready <= 32'(cycle + 1) && held_rsp[p] > 0) begin
        rsp_item_t item;
        item = rsp_queue[p].pop_front();
        held_rsp[p]--;
        rxrsp_flitv_next[p] = 1'b1;
        rxrsp_flit_next[p] = item.flit;
        if (item.ack && !item.forced)
          finish_txn(item.key);
      end

      // Write data
      if (dat_queue[p].size() > 0 && dat_queue[p][0].ready <= 32'(cycle + 1) && held_dat[p] > 0 && !dat_hold[p]) begin
        dat_item_t item;
        item = dat_queue[p].pop_front();
        held_dat[p]--;
        dat_sent[p].push_back(cycle + 1);
        rxdat_flitv_next[p] = 1'b1;
        rxdat_flit_next[p] = item.flit;
        if (window_start >= 0 && cycle + 1 >= window_start && cycle + 1 < window_end)
          window_beats_in++;
        if (!item.forced && item.flit.dataid == 2'd3 && item.flit.opcode == DAT_COPY_BACK)
          finish_txn(item.key);
      end

      // Snoop responses
      if (snp_queue[p].size() > 0 && snp_queue[p][0].ready <= 32'(cycle + 1) && held_snp[p] > 0) begin
        snp_item_t item;
        int entry;
        item = snp_queue[p].pop_front();
        held_snp[p]--;
        snp_rxrsp_flitv_next[p] = 1'b1;
        snp_rxrsp_flit_next[p] = item.flit;
        entry = item.flit.txnid;
        snoop_answer_cycle[entry][p] = cycle + 1;
        if (item.change)
          cache_state[p][item.line] = item.final_state;
        snoop_busy[item.line][p] = 1'b0;
        if (item.illegal) begin
          // The home node drops this answer, so the entry waits for it until the end
          entries[entry].stuck = 1'b1;
          line_unknown[item.line] = 1'b1;
          expect_drop();
        end else if (item.second) begin
          expect_drop();
        end else if (item.failed_answer) begin
          if (item.dropped || !failed_answer_taken(p, entry, longint'(item.snoop_cycle), cycle + 1)) begin
            note($sformatf("requester %0d's answer on entry %0d to the snoop of edge %0d is dropped", p, entry,
                           item.snoop_cycle));
            expect_drop();
            if (item.flit.pass_dirty)
              lose_line(item.line);
          end else begin
            entries[entry].late_taken[p] = 1'b1;
            snoop_part_in(entry);
          end
        end else begin
          entries[entry].rsp_pending[p] = 1'b0;
          snoop_part_in(entry);
        end
      end
    end

    // Forwarded beats share one pool of credits, granted in turn
    if (held_fwd == 0 && window_start >= 0 && cycle + 1 >= window_start && cycle + 1 < window_end)
      for (int q = 0; q < PORTS; q++)
        if (fwd_queue[q].size() > 0 && fwd_queue[q][0].ready <= 32'(cycle + 1)) begin
          window_credit_stalls++;
          break;
        end
    if (held_fwd > 0 && !fwd_hold) begin
      for (int i = 0; i < PORTS; i++) begin
        int q;
        q = (fwd_pointer + i) % PORTS;
        if (fwd_queue[q].size() > 0 && fwd_queue[q][0].ready <= 32'(cycle + 1)) begin
          fwd_item_t item;
          int entry;
          int beat;
          item = fwd_queue[q].pop_front();
          held_fwd--;
          fwd_pointer = (q + 1) % PORTS;
          snp_rxdat_flitv_next = 1'b1;
          snp_rxdat_flit_next = item.flit;
          entry = item.flit.txnid;
          beat = item.flit.dataid;

          // Beats of a dropped answer, of an old snoop, or repeated, are dropped
          if (item.dropped || !entries[entry].busy || entries[entry].snoop_cycle != item.snoop_cycle)
            expect_drop();
          else if (item.passed_back ? entries[entry].back_sent[beat] : entries[entry].fwd_sent[beat])
            expect_drop();
          else if (item.passed_back)
            entries[entry].back_sent[beat] = 1'b1;
          else begin
            entries[entry].fwd_sent[beat] = 1'b1;
            fwd_sample_cycle[entry][beat] = cycle + 1;
          end

          // The snooper has given the line up once it forwards, even if its response comes later
          foreach (snp_queue[q][j])
            if (snp_queue[q][j].flit.txnid == 6'(entry) && snp_queue[q][j].change) begin
              cache_state[q][snp_queue[q][j].line] = snp_queue[q][j].final_state;
              snp_queue[q][j].change = 1'b0;
            end
          if (window_start >= 0 && cycle + 1 >= window_start && cycle + 1 < window_end)
            window_beats_in++;
          snoop_part_in(entry);
          break;
        end
      end
    end
  endfunction

  // The home node returns a write beat's credit when it takes the beat. Once a port's oldest
  // beat has waited four cycles, at most DAT_PASS_LIMIT beats of other ports may be taken ahead
  // of it. Round robin alone would allow three. The rest is slack for a bank without room and
  // for the queues, which with all four ports busy let about six through.
  localparam int DAT_PASS_LIMIT = 3 * LINK_CREDITS;

  function automatic void take_write_beat(input int port);
    void'(dat_sent[port].pop_front());
    dat_passed[port] = 0;
    for (int q = 0; q < PORTS; q++)
      if (q != port && dat_sent[q].size() > 0 && cycle >= dat_sent[q][0] + 4) begin
        dat_passed[q]++;
        if (dat_passed[q] == DAT_PASS_LIMIT + 1)
          fail($sformatf("requester %0d: %0d write beats of other requesters taken while its beat sent at cycle %0d waits",
                         q, dat_passed[q], dat_sent[q][0]));
      end
  endfunction

  function automatic void observe_credits();
    for (int p = 0; p < PORTS; p++) begin
      if (rxreq_lcrdv[p]) begin
        held_req[p]++;
        got_req[p]++;
      end
      if (rxrsp_lcrdv[p]) begin
        held_rsp[p]++;
        got_rsp[p]++;
      end
      if (rxdat_lcrdv[p]) begin
        held_dat[p]++;
        got_dat[p]++;
        if (dat_sent[p].size() > 0)
          take_write_beat(p);
      end
      if (snp_rxrsp_lcrdv[p]) begin
        held_snp[p]++;
        got_snp[p]++;
      end
      if (held_req[p] > LINK_CREDITS || held_rsp[p] > LINK_CREDITS || held_dat[p] > LINK_CREDITS
          || held_snp[p] > LINK_CREDITS)
        fail($sformatf("requester %0d holds more credits than the receive queues (req %0d rsp %0d dat %0d snp %0d)",
                       p, held_req[p], held_rsp[p], held_dat[p], held_snp[p]));
      if (rxreq_lcrdv[p] || rxrsp_lcrdv[p] || rxdat_lcrdv[p] || snp_rxrsp_lcrdv[p])
        link_up[p] = 1'b1;
    end
    if (snp_rxdat_lcrdv) begin
      held_fwd++;
      got_fwd++;
      if (held_fwd > LINK_CREDITS)
        fail($sformatf("the snp_rxdat pool holds %0d credits", held_fwd));
    end
  endfunction

  function automatic void check_quiet_outputs();
    for (int p = 0; p < PORTS; p++)
      if (rxreq_lcrdv[p] || rxrsp_lcrdv[p] || rxdat_lcrdv[p] || snp_rxrsp_lcrdv[p] || txrsp_flitv[p]
          || txdat_flitv[p])
        fail($sformatf("requester port %0d is active during rst_core_n", p));
    if (snp_txsnp_flitv || snp_rxdat_lcrdv)
      fail("snoop bus is active during rst_core_n");
    if (err_snoop_timeout || err_parity || err_axi || err_protocol)
      fail("error flag set during rst_core_n");
  endfunction

  function automatic void dump_state();
    for (int p = 0; p < PORTS; p++)
      foreach (live_keys[p][i]) begin
        txn_t t;
        t = txns[live_keys[p][i]];
        if (t.live && !t.done)
          $display("  waiting: %s sent %0d retried %0d granted %0d bound %0d entry %0d beats %0d dbid %0d",
                   describe(live_keys[p][i]), t.sent, t.retried, t.granted, t.bound, t.entry, t.beats,
                   t.dbid_seen);
      end
    for (int e = 0; e < TRACKER_DEPTH; e++)
      if (entries[e].busy)
        $display("  entry %0d: line 0x%09h bound %0d snooped %0d pending %b forwarded %0d beats %b done %0d aw %0d b %0d",
                 e, line_addr[entries[e].line], entries[e].bound, entries[e].snooped, entries[e].rsp_pending,
                 entries[e].forwarded, entries[e].fwd_sent, entries[e].requester_done, entries[e].aw_seen,
                 entries[e].b_done);
    for (int p = 0; p < PORTS; p++)
      $display("  requester %0d: queued %0d acks %0d data %0d snoop responses %0d forwards %0d credits %0d %0d %0d %0d retries owed %0d",
               p, send_queue[p].size(), rsp_queue[p].size(), dat_queue[p].size(), snp_queue[p].size(),
               fwd_queue[p].size(), held_req[p], held_rsp[p], held_dat[p], held_snp[p], retry_owed[p]);
    $display("  snp_rxdat credits %0d, memory outstanding %0d", held_fwd, u_memory.outstanding_count);
  endfunction

  function automatic int total_outstanding();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += outstanding[p];
    return total;
  endfunction

  function automatic void check_entries();
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      entry_t e;
      e = entries[i];
      if (!e.busy || !e.snooped || e.timed_out)
        continue;
      if (e.rsp_pending == 0 && (!e.forwarded || e.fwd_sent == 4'hf))
        continue;
      if (e.timeout_low != 0 && cycle >= longint'(e.snoop_cycle) + longint'(e.timeout_low) - 1)
        allow_flag(FLAG_TIMEOUT);

      // A requester that already has its whole forwarded line sees no NDERR, so the expiry shows
      // only in the flag and in the failed marks, by the latest cycle it may come
      if (e.requester_done || (e.bound && txns[e.key].beats == 3'd4)) begin
        if (snoop_timeout != 0
            && cycle > longint'(e.snoop_cycle) + longint'(snoop_timeout) + TRACKER_DEPTH / 2 + 2 + 4)
          mark_timed_out(i);
        continue;
      end
      if (snoop_timeout != 0
          && cycle > longint'(e.snoop_cycle) + longint'(snoop_timeout) + TRACKER_DEPTH / 2 + 2 + 8) begin
        fail($sformatf("entry %0d (line 0x%09h) waited %0d cycles for snoop responses without timing out", i,
                       line_addr[e.line], cycle - longint'(e.snoop_cycle)));
        entries[i].timed_out = 1'b1;
      end
    end
  endfunction

  int stall_limit = 3000;
  int grant_wait [PORTS];
  int entries_in_use = 0;

  // A retried requester below its quota gets its grant soon while entries are certainly free
  function automatic void check_grants();
    int used;
    // Entries the home node may be using: busy ones, plus requests and grants not yet seen in one
    used = 0;
    for (int e = 0; e < TRACKER_DEPTH; e++)
      if (entries[e].busy)
        used++;
    for (int p = 0; p < PORTS; p++) begin
      while (released[p].size() > 0 && cycle - released[p][0] > 6)
        void'(released[p].pop_front());
      used += released[p].size();
      foreach (live_keys[p][i]) begin
        txn_t t;
        t = txns[live_keys[p][i]];
        if (t.live && !t.no_line && !t.bound && !t.snooped && (t.granted || (t.sent && !t.retried)))
          used++;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (retry_owed[p] > 0 && used < TRACKER_DEPTH - 2 && upper_count(p) < quota_check[p]
          && quota_pending[p] < 0 && raised_quota_settled(p) && !txrsp_hold[p] && txrsp_limit[p] >= 4)
        grant_wait[p]++;
      else
        grant_wait[p] = 0;
      entries_in_use = used;
      if (grant_wait[p] == 24)
        fail($sformatf("requester %0d, below its quota with at most %0d entries in use, waited 24 cycles for a grant",
                       p, used));
    end
  endfunction

  function automatic void check_progress();
    if (total_outstanding() > 0 && cycle - last_progress > longint'(stall_limit)) begin
      fail($sformatf("no request finished for %0d cycles", stall_limit));
      dump_state();
      last_progress = cycle;
    end
  endfunction

  // Issuing requests
  logic [63:0] next_byte_enable = '0;
  bit use_next_byte_enable = 1'b0;

  function automatic int free_txnid(input int port);
    for (int attempt = 0; attempt < 16; attempt++) begin
      int txnid;
      txnid = random_range(0, 4095);
      if (!txns[key_of(port, txnid)].live)
        return txnid;
    end
    for (int txnid = 0; txnid < 4096; txnid++)
      if (!txns[key_of(port, txnid)].live)
        return txnid;
    fail($sformatf("requester %0d ran out of txnids", port));
    return 0;
  endfunction

  function automatic logic [63:0] partial_enable();
    logic [63:0] enable;
    int first;
    int last;
    case (random_range(0, 3))
      0: begin
        enable = {next_random(), next_random()};
      end
      1: begin
        first = random_range(0, 63);
        last = random_range(first, 63);
        enable = '0;
        for (int i = first; i <= last; i++)
          enable[i] = 1'b1;
      end
      2: begin
        enable = '0;
        enable[4*random_range(0, 15) +: 4] = 4'hf;
      end
      default: begin
        enable = {next_random(), next_random()} & {next_random(), next_random()};
      end
    endcase
    return enable;
  endfunction

  function automatic int issue(input int port, input logic [5:0] opcode, input int line, input int delay = 0);
    int key;
    txn_t t;
    key = key_of(port, free_txnid(port));
    t = '0;
    t.live = 1'b1;
    t.port = 2'(port);
    t.txnid = 12'(key % 4096);
    t.opcode = opcode;
    t.line = 14'(line);
    t.memattr = 4'(next_random());
    t.prot = 3'(next_random());
    t.allow_retry = 1'b1;
    t.issue_cycle = 32'(cycle);
    if (opcode == OP_CLEAN_UNIQUE)
      t.had_sc = cache_state[port][line] == ST_SC;
    if (is_write(opcode)) begin
      t.wdata = random_line();
      if (opcode == OP_WRITE_NO_SNP_FULL || opcode == OP_WRITE_UNIQUE_FULL)
        t.wbe = '1;
      else if (use_next_byte_enable)
        t.wbe = next_byte_enable;
      else
        t.wbe = partial_enable();
      use_next_byte_enable = 1'b0;
    end
    if (opcode == OP_EVICT)
      cache_state[port][line] = ST_I;
    if (is_coherent(opcode) || opcode == OP_EVICT || opcode == OP_WRITE_BACK_FULL) begin
      if (line_txn[port][line] >= 0)
        fail($sformatf("bench: requester %0d already has a request for line 0x%09h", port, line_addr[line]));
      line_txn[port][line] = key;
    end
    txns[key] = t;
    send_queue[port].push_back('{key: 14'(key), ready: 32'(cycle + longint'(delay))});
    outstanding[port]++;
    live_keys[port].push_back(key);
    return key;
  endfunction

  // Requests that take no entry: configuration and unknown opcodes
  function automatic int issue_raw(input int port, input logic [5:0] opcode, input logic [39:0] address);
    int key;
    txn_t t;
    key = key_of(port, free_txnid(port));
    t = '0;
    t.live = 1'b1;
    t.port = 2'(port);
    t.txnid = 12'(key % 4096);
    t.opcode = opcode;
    t.no_line = 1'b1;
    t.raw_addr = address;
    t.memattr = 4'(next_random());
    t.prot = 3'(next_random());
    t.allow_retry = 1'b1;
    t.issue_cycle = 32'(cycle);
    txns[key] = t;
    send_queue[port].push_back('{key: 14'(key), ready: 32'(cycle)});
    outstanding[port]++;
    live_keys[port].push_back(key);
    return key;
  endfunction

  function automatic int issue_config(input int port, input int register, input int value);
    int key;
    key = issue_raw(port, OP_CFG_WRITE, {8'd0, 16'(value), 12'd0, 4'(register)});
    if (config_legal(txns[key])) begin
      if (register < PORTS && value > quota_check[register]) begin
        quota_check[register] = value;
        quota_pending[register] = -1;
      end
      if (register < PORTS && value > quota[register])
        quota_raised_cycle[register] = longint'(32'h7fffffff);
      if (register == 4 && value != 0 && (timeout_low_now == 0 || value < timeout_low_now)) begin
        timeout_low_now = value;
        for (int e = 0; e < TRACKER_DEPTH; e++)
          if (entries[e].busy && entries[e].snooped && (entries[e].timeout_low == 0 || value < entries[e].timeout_low))
            entries[e].timeout_low = 32'(value);
      end
    end else begin
      expect_flag(FLAG_PROTOCOL, cycles_ps(40));
    end
    return key;
  endfunction

  function automatic bit can_store(input int port, input int line);
    return (cache_state[port][line] == ST_UC || cache_state[port][line] == ST_UD) && !snoop_busy[line][port]
           && (line_txn[port][line] < 0 || txns[line_txn[port][line]].opcode != OP_WRITE_BACK_FULL);
  endfunction

  function automatic void store(input int port, input int line);
    logic [511:0] data;
    if (!can_store(port, line)) begin
      fail($sformatf("bench: requester %0d cannot store to line 0x%09h", port, line_addr[line]));
      return;
    end
    data = golden[line];
    data[128*random_range(0, 3) +: 128] = random_128();
    data[8*random_range(0, 63) +: 8] = 8'(next_random());
    golden[line] = data;
    cache_state[port][line] = ST_UD;
  endfunction

  // Random traffic
  bit gen_on [PORTS];
  int gen_rate [PORTS];
  int gen_max [PORTS];
  int gen_first = 0;
  int gen_count = 0;
  int gen_nc_first = 0;
  int gen_nc_count = 0;
  int gen_nc_percent = 20;

  function automatic void generate_one(input int port);
    for (int attempt = 0; attempt < 3; attempt++) begin
      int line;
      int pick;
      pick = random_range(0, 99);
      if (gen_nc_count > 0 && (gen_count == 0 || chance(gen_nc_percent))) begin
        line = gen_nc_first + random_range(0, gen_nc_count - 1);
        if (pick < 50)
          void'(issue(port, OP_READ_NO_SNP, line));
        else if (pick < 75)
          void'(issue(port, OP_WRITE_NO_SNP_FULL, line));
        else
          void'(issue(port, OP_WRITE_NO_SNP_PTL, line));
        return;
      end
      if (gen_count == 0)
        return;
      line = gen_first + random_range(0, gen_count - 1);
      if (line_txn[port][line] >= 0 || snoop_busy[line][port])
        continue;
      case (cache_state[port][line])
        ST_I: begin
          if (pick < 35)
            void'(issue(port, OP_READ_SHARED, line));
          else if (pick < 65)
            void'(issue(port, OP_READ_UNIQUE, line));
          else if (pick < 82)
            void'(issue(port, OP_WRITE_UNIQUE_FULL, line));
          else
            void'(issue(port, OP_WRITE_UNIQUE_PTL, line));
        end
        ST_SC: begin
          if (pick < 55)
            void'(issue(port, OP_CLEAN_UNIQUE, line));
          else if (pick < 85)
            void'(issue(port, OP_EVICT, line));
          else
            cache_state[port][line] = ST_I;
        end
        ST_UC: begin
          if (pick < 50)
            store(port, line);
          else
            void'(issue(port, OP_EVICT, line));
        end
        default: begin
          if (pick < 55)
            store(port, line);
          else
            void'(issue(port, OP_WRITE_BACK_FULL, line));
        end
      endcase
      return;
    end
  endfunction

  function automatic void step_generator();
    for (int p = 0; p < PORTS; p++)
      if (gen_on[p] && !silent[p] && outstanding[p] < gen_max[p] && chance(gen_rate[p]))
        generate_one(p);
  endfunction

  // Bench state that rst_core_n clears
  function automatic void clear_requesters();
    for (int key = 0; key < PORTS * 4096; key++)
      txns[key] = '0;
    for (int e = 0; e < 64; e++) begin
      entries[e] = '0;
      for (int b = 0; b < 4; b++)
        fwd_sample_cycle[e][b] = 0;
      for (int p = 0; p < PORTS; p++) begin
        snoop_answer_cycle[e][p] = 0;
        lapsed[p][e] = 1'b0;
      end
    end
    for (int line = 0; line < line_count; line++) begin
      for (int p = 0; p < PORTS; p++) begin
        cache_state[p][line] = ST_I;
        line_txn[p][line] = -1;
        last_bound_send[p][line] = 0;
      end
      snoop_busy[line] = 4'd0;
      line_entry[line] = -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      send_queue[p].delete();
      rsp_queue[p].delete();
      dat_queue[p].delete();
      snp_queue[p].delete();
      fwd_queue[p].delete();
      retry_queue[p].delete();
      live_keys[p].delete();
      released[p].delete();
      forced_req[p].delete();
      held_req[p] = 0;
      held_rsp[p] = 0;
      held_dat[p] = 0;
      held_snp[p] = 0;
      dat_sent[p].delete();
      dat_passed[p] = 0;
      got_req[p] = 0;
      got_rsp[p] = 0;
      got_dat[p] = 0;
      got_snp[p] = 0;
      outstanding[p] = 0;
      lower_count[p] = 0;
      retry_owed[p] = 0;
      grants_passed[p] = 0;
      retry_seen_cycle[p] = 0;
      grant_wait[p] = 0;
      quota[p] = DEFAULT_QUOTA;
      quota_check[p] = DEFAULT_QUOTA;
      quota_pending[p] = -1;
      quota_raised_cycle[p] = 0;
      failed[p] = 1'b0;
      silent[p] = 1'b0;
      carry_on[p] = 1'b0;
      link_up[p] = 1'b0;
      txsnp_exempt[p] = 1'b0;
      txsnp_hold[p] = 1'b0;
      special_rsp_line[p] = -1;
      special_fwd_delay[p] = -1;
      special_fwd_split[p] = 0;
      fwd_bad_next[p] = '0;
      illegal_answer_next[p] = 1'b0;
    end
    held_fwd = 0;
    got_fwd = 0;
    fwd_pointer = 0;
    snoop_timeout = DEFAULT_TIMEOUT;
    timeout_low_now = DEFAULT_TIMEOUT;
    for (int f = 0; f < 4; f++) begin
      flag_allowed[f] = 1'b0;
      flag_deadline_ps[f] = 0.0;
      flag_was_high[f] = 1'b0;
      flag_rise_cycle[f] = -1;
    end
    protocol_cause_cycle = -1;
    axi_failure_ps = -1.0;
    axi_flag_edges = -1;
  endfunction

  // The requesters' caches reset with the interconnect, so every line is again what memory holds
  function automatic void core_reset_begin();
    drain_memory_events();
    core_reset_ps = $realtime * 1000.0;
    for (int id = 0; id < 64; id++) begin
      if (axi_write_open[id]) begin
        old_write[id] = 1'b1;
        old_count++;
        if (line_lookup.exists(axi_write_line[id]))
          line_resync[line_lookup[axi_write_line[id]]] = 1'b1;
      end
      if (axi_read_open[id]) begin
        old_read[id] = 1'b1;
        old_count++;
      end
      axi_write_open[id] = 1'b0;
      axi_read_open[id] = 1'b0;
    end
    clear_requesters();
    for (int line = 0; line < line_count; line++) begin
      golden[line] = u_memory.peek_data(line_addr[line]);
      golden_bad[line] = u_memory.peek_parity(line_addr[line]) ^ line_parity(golden[line]);
    end
    if (old_count == 0)
      resync_lines();
  endfunction

  // rst_mem_n: reads in flight end with NDERR, writes are sent again
  function automatic void mem_reset_begin();
    drain_memory_events();
    for (int id = 0; id < 64; id++) begin
      if (axi_read_open[id] && entries[id].busy)
        entries[id].ar_cut = 1'b1;
      if (axi_write_open[id] && entries[id].busy) begin
        entries[id].aw_seen = 1'b0;
        entries[id].b_done = 1'b0;
      end
      axi_write_open[id] = 1'b0;
      axi_read_open[id] = 1'b0;
      old_write[id] = 1'b0;
      old_read[id] = 1'b0;
    end
    if (old_count > 0) begin
      old_count = 0;
      resync_lines();
    end
    for (int p = 0; p < PORTS; p++)
      foreach (live_keys[p][i])
        txns[live_keys[p][i]].mem_reset_seen = 1'b1;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    error_cycle = longint'(cycle);
    drain_memory_events();
    if (!rst_core_n) begin
      reset_edges++;
      core_in_reset = 1'b1;
      if (reset_edges > 1)
        check_quiet_outputs();
      for (int p = 0; p < PORTS; p++) begin
        held_req[p] = 0;
        held_rsp[p] = 0;
        held_dat[p] = 0;
        held_snp[p] = 0;
        dat_sent[p].delete();
        dat_passed[p] = 0;
        link_up[p] = 1'b0;
      end
      held_fwd = 0;
      drive_idle(garbage_in_reset);
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_reset_cycle = cycle;
        reset_edges = 0;
      end
      observe_credits();
      for (int p = 0; p < PORTS; p++) begin
        if (txrsp_flitv[p])
          observe_response(p, txrsp_flit[p]);
        if (txdat_flitv[p])
          observe_data(p, txdat_flit[p]);
      end
      if (snp_txsnp_flitv)
        observe_snoop(snp_txsnp_flit);
      // clk_core edges from the first failing AXI response to the one that raised err_axi
      if (err_axi && !flag_was_high[FLAG_AXI] && axi_failure_ps >= 0.0)
        axi_flag_edges = int'($ceil(($realtime * 1000.0 - core_period * 1000.0 - axi_failure_ps)
                                    / (core_period * 1000.0)));
      check_flags();
      check_entries();
      check_failed_waits();
      check_progress();
      check_grants();
      if (cycle == core_reset_cycle + 12)
        for (int p = 0; p < PORTS; p++)
          if (got_req[p] < LINK_CREDITS || got_rsp[p] < LINK_CREDITS || got_dat[p] < LINK_CREDITS
              || got_snp[p] < LINK_CREDITS || got_fwd < LINK_CREDITS)
            fail($sformatf("port %0d did not get its credits within 12 cycles of reset (req %0d rsp %0d dat %0d snp %0d fwd %0d)",
                           p, got_req[p], got_rsp[p], got_dat[p], got_snp[p], got_fwd));
      step_generator();
      drive();
    end
    quiet_now = quiet();
  end

  // Tests reach the model through one class method. Verilator copies a function into
  // every place that calls it, and the tests call these from hundreds of places.
  typedef enum {
    CALL_SEND,
    CALL_RAW,
    CALL_CONFIG,
    CALL_LINE,
    CALL_NAMED_LINE,
    CALL_HOLD,
    CALL_MODIFY,
    CALL_CORE_RESET,
    CALL_MEM_RESET,
    CALL_CHECK_MEMORY,
    CALL_CHECK_OPEN,
    CALL_DUMP,
    CALL_FAIL
  } call_kind_t;

  localparam int NEW_LINE = -1;
  int call_port;
  logic [5:0] call_opcode;
  int call_line;
  int call_delay;
  int call_value;
  logic [39:0] call_address;
  string call_text;
  int last_key = 0;
  int last_line = 0;
  int scratch_line = 0;
  bit quiet_now = 1'b0;

  class model_call;
    static function void run(input call_kind_t kind);
      int line;
      line = call_line;
      if (line == NEW_LINE && kind inside {CALL_SEND, CALL_LINE, CALL_HOLD})
        line = new_line();
      last_line = line;
      case (kind)
        CALL_SEND: last_key = issue(call_port, call_opcode, line, call_delay);
        CALL_RAW: last_key = issue_raw(call_port, call_opcode, call_address);
        CALL_CONFIG: last_key = issue_config(call_port, call_line, call_value);
        CALL_NAMED_LINE: last_line = add_line(line_t'(call_address));
        CALL_HOLD: warm(call_port, line, 2'(call_value));
        CALL_MODIFY: store(call_port, line);
        CALL_CORE_RESET: core_reset_begin();
        CALL_MEM_RESET: mem_reset_begin();
        CALL_CHECK_MEMORY: check_memory();
        CALL_CHECK_OPEN: check_open(call_text);
        CALL_DUMP: dump_state();
        CALL_FAIL: fail($sformatf("%s %s", describe(call_line), call_text));
        default: ;
      endcase
    endfunction
  endclass

  task automatic call_model(input call_kind_t kind);
    model_call::run(kind);
  endtask

  task automatic send(input int port, input logic [5:0] opcode, input int line, input int delay = 0);
    call_port = port;
    call_opcode = opcode;
    call_line = line;
    call_delay = delay;
    call_model(CALL_SEND);
  endtask

  task automatic send_raw(input int port, input logic [5:0] opcode, input logic [39:0] address);
    call_port = port;
    call_opcode = opcode;
    call_address = address;
    call_model(CALL_RAW);
  endtask

  task automatic send_config(input int port, input int register, input int value);
    call_port = port;
    call_line = register;
    call_value = value;
    call_model(CALL_CONFIG);
  endtask

  task automatic make_line(output int line);
    call_line = NEW_LINE;
    call_model(CALL_LINE);
    line = last_line;
  endtask

  task automatic name_line(input line_t address, output int line);
    call_address = {6'd0, address};
    call_model(CALL_NAMED_LINE);
    line = last_line;
  endtask

  task automatic hold(input int port, input int line, input logic [1:0] state);
    call_port = port;
    call_line = line;
    call_value = state;
    call_model(CALL_HOLD);
  endtask

  task automatic modify(input int port, input int line);
    call_port = port;
    call_line = line;
    call_model(CALL_MODIFY);
  endtask

  task automatic fail_about(input int key, input string text);
    call_line = key;
    call_text = text;
    call_model(CALL_FAIL);
  endtask

  // Test support
  function automatic void phase(input string name);
    $display("-- %s (cycle %0d)", name, cycle);
  endfunction

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit finished(input int key);
    return txns[key].done || !txns[key].live;
  endfunction

  task automatic wait_done(input int key, input int limit = 2000);
    int waited;
    waited = 0;
    while (!finished(key) && waited < limit) begin
      tick();
      waited++;
    end
    if (!finished(key)) begin
      fail_about(key, $sformatf("did not finish within %0d cycles", limit));
      call_model(CALL_DUMP);
    end
  endtask

  function automatic bit stuck_entry(input int entry);
    if (entries[entry].stuck)
      return 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (entries[entry].rsp_pending[p] && silent[p])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit quiet();
    if (total_outstanding() != 0 || held_fwd < 0)
      return 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (send_queue[p].size() != 0 || rsp_queue[p].size() != 0 || dat_queue[p].size() != 0
          || (!silent[p] && snp_queue[p].size() != 0) || fwd_queue[p].size() != 0 || forced_req[p].size() != 0)
        return 1'b0;
    for (int e = 0; e < TRACKER_DEPTH; e++)
      if (entries[e].busy && !stuck_entry(e))
        return 1'b0;
    return u_memory.idle() && old_count == 0;
  endfunction

  task automatic wait_quiet(input int limit = 5000);
    int waited;
    waited = 0;
    while (!quiet_now && waited < limit) begin
      tick();
      waited++;
    end
    if (!quiet_now) begin
      fail($sformatf("traffic did not drain within %0d cycles", limit));
      call_model(CALL_DUMP);
      call_text = "after the drain window";
      call_model(CALL_CHECK_OPEN);
    end
  endtask

  // Every credit home, and memory as the scoreboard expects it
  task automatic check_idle_state();
    int waited;
    waited = 0;
    while (waited < 20) begin
      bit full;
      full = held_fwd == LINK_CREDITS;
      for (int p = 0; p < PORTS; p++)
        if (held_req[p] != LINK_CREDITS || held_rsp[p] != LINK_CREDITS || held_dat[p] != LINK_CREDITS
            || (held_snp[p] != LINK_CREDITS && !silent[p]))
          full = 1'b0;
      if (full)
        break;
      tick();
      waited++;
    end
    for (int p = 0; p < PORTS; p++)
      if (held_req[p] != LINK_CREDITS || held_rsp[p] != LINK_CREDITS || held_dat[p] != LINK_CREDITS
          || (held_snp[p] != LINK_CREDITS && !silent[p]))
        fail($sformatf("requester %0d holds credits req %0d rsp %0d dat %0d snp %0d when idle, expected %0d each",
                       p, held_req[p], held_rsp[p], held_dat[p], held_snp[p], LINK_CREDITS));
    if (held_fwd != LINK_CREDITS)
      fail($sformatf("snp_rxdat pool holds %0d credits when idle", held_fwd));
    for (int p = 0; p < PORTS; p++)
      if (retry_owed[p] != 0)
        fail($sformatf("requester %0d still waits for %0d grants", p, retry_owed[p]));
    call_model(CALL_CHECK_MEMORY);
  endtask

  // Work still open after a drain window, named item by item
  function automatic void check_open(input string when);
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      entry_t entry;
      string owner;
      string what;
      entry = entries[e];
      if (!entry.busy || stuck_entry(e))
        continue;
      owner = entry.bound ? describe(entry.key) : "no request";
      what = "";
      if (entry.rsp_pending != 0)
        what = {what, $sformatf(", snoop responses missing from %b", entry.rsp_pending)};
      if (entry.forwarded && entry.fwd_sent != 4'hf)
        what = {what, $sformatf(", forwarded beats %b", entry.fwd_sent)};
      if (entry.passed_back && entry.back_sent != 4'hf)
        what = {what, $sformatf(", passed-back beats %b", entry.back_sent)};
      if (entry.txn_released && failed_waiting(e) != 4'd0)
        what = {what, $sformatf(", held for failed requesters %b", failed_waiting(e))};
      if (entry.bound && !entry.requester_done)
        what = {what, ", requester not complete"};
      if (entry.bound && write_back_owed(e) && !entry.aw_seen)
        what = {what, ", write-back never issued on AXI"};
      else if (entry.aw_seen && !entry.b_done)
        what = {what, ", AXI write without BRESP"};
      fail($sformatf("%s: entry %0d (line 0x%09h, %s) never retired%s", when, e, line_addr[entry.line], owner,
                     what));
    end

    for (int p = 0; p < PORTS; p++)
      foreach (live_keys[p][i]) begin
        txn_t t;
        t = txns[live_keys[p][i]];
        if (!t.live || (t.bound && entries[t.entry].busy))
          continue;
        fail($sformatf("%s: %s still open (sent %0d retried %0d granted %0d done %0d)", when,
                       describe(live_keys[p][i]), t.sent, t.retried, t.granted, t.done));
      end

    for (int id = 0; id < 64; id++) begin
      if (axi_write_open[id])
        fail($sformatf("%s: AXI write of id %0d to line 0x%09h has no BRESP", when, id, axi_write_line[id]));
      if (axi_read_open[id])
        fail($sformatf("%s: AXI read of id %0d is still open", when, id));
    end
  endfunction

  function automatic void check_memory();
    int mismatches;
    mismatches = 0;
    for (int line = 0; line < line_count; line++) begin
      bit dirty;
      logic [511:0] data;
      logic [63:0] bad;
      dirty = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (cache_state[p][line] == ST_UD)
          dirty = 1'b1;
      if (dirty || line_unknown[line] || line_resync[line] || line_entry[line] >= 0)
        continue;
      data = u_memory.peek_data(line_addr[line]);
      bad = u_memory.peek_parity(line_addr[line]) ^ line_parity(data);
      if ((data != golden[line] || bad != golden_bad[line]) && mismatches < 4) begin
        fail($sformatf("memory line 0x%09h holds %h (bad parity %h), expected %h (bad parity %h)", line_addr[line],
                       data, bad, golden[line], golden_bad[line]));
        mismatches++;
      end
    end
  endfunction

  function automatic real reset_length();
    return 4.0 * (core_period > mem_period ? core_period : mem_period);
  endfunction

  task automatic wait_links(input int limit = 40);
    int waited;
    bit up;
    waited = 0;
    do begin
      tick();
      waited++;
      up = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (!link_up[p] || held_req[p] == 0)
          up = 1'b0;
    end while (!up && waited < limit);
    if (!up)
      fail($sformatf("link credits missing %0d cycles after reset", limit));
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    call_model(CALL_CORE_RESET);
    #(reset_length() * 2.0 + 3.3);
    rst_mem_n = 1'b1;
    #(mem_period * 1.7);
    rst_core_n = 1'b1;
    wait_links();
  endtask

  // Reset pulses start a quarter period after a rising edge of clk_core
  task automatic core_reset(input real length);
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    call_model(CALL_CORE_RESET);
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic mem_reset(input real length);
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_mem_n = 1'b0;
    call_model(CALL_MEM_RESET);
    #(length);
    rst_mem_n = 1'b1;
  endtask

  task automatic both_reset(input real length);
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    call_model(CALL_MEM_RESET);
    call_model(CALL_CORE_RESET);
    #(length);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
  endtask

  function automatic void default_behaviour();
    for (int p = 0; p < PORTS; p++) begin
      rsp_delay_min[p] = 0;
      rsp_delay_max[p] = 0;
      fwd_delay_min[p] = 0;
      fwd_delay_max[p] = 0;
      ack_delay_min[p] = 0;
      ack_delay_max[p] = 0;
      data_gap_percent[p] = 0;
      txrsp_limit[p] = 4'd15;
      txdat_limit[p] = 4'd15;
      txsnp_limit[p] = 4'd15;
      txrsp_hold[p] = 1'b0;
      txdat_hold[p] = 1'b0;
      gen_on[p] = 1'b0;
      gen_rate[p] = 0;
      gen_max[p] = 0;
    end
    credit_hold_percent = 0;
    gen_first = 0;
    gen_count = 0;
    gen_nc_first = 0;
    gen_nc_count = 0;
    gen_nc_percent = 20;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 2;
    u_memory.write_latency_min = 2;
    u_memory.write_latency_max = 2;
    u_memory.ready_percent = 100;
    u_memory.gap_percent = 0;
    u_memory.reorder = 1'b0;
  endfunction

  // Random requester behaviour: delays, credits, gaps and memory timing
  function automatic void random_behaviour();
    for (int p = 0; p < PORTS; p++) begin
      rsp_delay_min[p] = 0;
      rsp_delay_max[p] = random_range(0, 12);
      fwd_delay_min[p] = 0;
      fwd_delay_max[p] = random_range(0, 12);
      ack_delay_min[p] = 0;
      ack_delay_max[p] = random_range(0, 6);
      data_gap_percent[p] = random_range(0, 30);
      txrsp_limit[p] = 4'(random_range(2, 15));
      txdat_limit[p] = 4'(random_range(2, 15));
      txsnp_limit[p] = 4'(random_range(2, 15));
      txrsp_hold[p] = 1'b0;
      txdat_hold[p] = 1'b0;
    end
    // A hold left from the previous setting would stay forever at 0 percent
    credit_hold_percent = random_range(0, 20);
    u_memory.read_latency_min = random_range(1, 4);
    u_memory.read_latency_max = random_range(4, 30);
    u_memory.write_latency_min = random_range(1, 4);
    u_memory.write_latency_max = random_range(4, 40);
    u_memory.ready_percent = random_range(50, 100);
    u_memory.gap_percent = random_range(0, 30);
    u_memory.reorder = 1'b1;
  endfunction

  // Requesters withhold credits at random when asked to
  always @(posedge clk_core) begin
    if (credit_hold_percent > 0)
      for (int p = 0; p < PORTS; p++) begin
        txrsp_hold[p] <= chance(credit_hold_percent);
        txdat_hold[p] <= chance(credit_hold_percent);
      end
  end

  function automatic void init_settings();
    for (int id = 0; id < 64; id++) begin
      axi_write_open[id] = 1'b0;
      axi_read_open[id] = 1'b0;
      old_write[id] = 1'b0;
      old_read[id] = 1'b0;
      axi_write_line[id] = '0;
    end
    old_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      rxreq_flitv_next[p] = 1'b0;
      rxrsp_flitv_next[p] = 1'b0;
      rxdat_flitv_next[p] = 1'b0;
      snp_rxrsp_flitv_next[p] = 1'b0;
      rxreq_flitv[p] = 1'b0;
      rxrsp_flitv[p] = 1'b0;
      rxdat_flitv[p] = 1'b0;
      snp_rxrsp_flitv[p] = 1'b0;
      rxreq_flit[p] = '0;
      rxrsp_flit[p] = '0;
      rxdat_flit[p] = '0;
      snp_rxrsp_flit[p] = '0;
      txsnp_hold[p] = 1'b0;
      txsnp_exempt[p] = 1'b0;
    end
    snp_rxdat_flitv = 1'b0;
    snp_rxdat_flit = '0;
    default_behaviour();
  endfunction

  // Tests
  function automatic void warm(input int port, input int line, input logic [1:0] state);
    // The home node keeps no record of sharers, so caches that hold a coherent set of
    // states over memory's contents are a state that it can meet after any history.
    cache_state[port][line] = state;
    if (state == ST_UD)
      golden[line] = random_line();
    check_coherence(line);
  endfunction

  task automatic wait_snooped(input int key, input int limit);
    int waited;
    waited = 0;
    while (!txns[key].snooped && !finished(key) && waited < limit) begin
      tick();
      waited++;
    end
    if (!txns[key].snooped && !finished(key))
      fail_about(key, $sformatf("was not snooped within %0d cycles", limit));
  endtask

  task automatic wait_all(ref int keys [$], input int limit = 3000);
    foreach (keys[i])
      wait_done(keys[i], limit);
    keys.delete();
  endtask

  function automatic int holder_of(input int line);
    for (int p = 0; p < PORTS; p++)
      if (cache_state[p][line] == ST_UD)
        return p;
    return -1;
  endfunction

  function automatic bit line_free(input int line);
    for (int p = 0; p < PORTS; p++)
      if (line_txn[p][line] >= 0 || snoop_busy[line][p])
        return 1'b0;
    return line_entry[line] < 0;
  endfunction

  // Figures: latency of lone requests, then the two sustained rates
  task automatic latency_probes();
    int key;
    int line;
    measure_latency = 1'b1;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 3; i++) begin
        make_line(line);
        hold(p, line, ST_SC);
        send(p, OP_CLEAN_UNIQUE, line);
        key = last_key;
        wait_done(key);
        tick(6);
        make_line(line);
        send(p, OP_READ_SHARED, line);
        key = last_key;
        wait_done(key);
        tick(6);
        make_line(line);
        hold((p + 1) % PORTS, line, ST_UD);
        send(p, OP_READ_UNIQUE, line);
        key = last_key;
        wait_done(key);
        tick(6);
      end
    early_forward_probes();
    measure_latency = 1'b0;
  endtask

  // Forwarded beats before, between and after the snoop responses. Shape 0: beats at
  // snoop + 1 to 4, every response at snoop + 9. Shape 1: responses at snoop + 20, so the
  // CompAck comes before the snoop is complete. Shape 2: beats 0 and 1 first, the responses,
  // then beats 2 and 3. Shape 3: beats after the responses.
  task automatic early_forward_probes();
    int response_delay [4] = '{9, 20, 4, 1};
    int beat_delay [4] = '{0, 0, 0, 5};
    int split [4] = '{0, 0, 6, 0};
    for (int shape = 0; shape < 4; shape++)
      for (int p = 0; p < PORTS; p++)
        for (int unique_read = 0; unique_read < 2; unique_read++) begin
          int line;
          int holder;
          int key;
          holder = (p + 1) % PORTS;
          make_line(line);
          hold(holder, line, ST_UD);
          for (int q = 0; q < PORTS; q++) begin
            rsp_delay_min[q] = response_delay[shape];
            rsp_delay_max[q] = response_delay[shape];
          end
          fwd_delay_min[holder] = beat_delay[shape];
          fwd_delay_max[holder] = beat_delay[shape];
          special_fwd_split[holder] = split[shape];
          send(p, unique_read == 1 ? OP_READ_UNIQUE : OP_READ_SHARED, line);
          key = last_key;
          wait_done(key, 200);
          if (txns[key].nderr || !entries[txns[key].entry].forwarded)
            fail_about(key, "did not get the forwarded line");
          wait_quiet();
          tick(6);
        end
    default_behaviour();
  endtask

  // Requester 2's ReadUnique gets requester 3's dirty line from beats that come ahead of its own
  // snoop answer. It stores into the line and then answers its own snoop as any other snooper:
  // pass_dirty, resp I and the stored line. Shapes 0 and 1: CompAck before and after the answer.
  // Shapes 2 and 3: the same with requester 0's response still outstanding. Requester 2 must get
  // exactly its four beats, with no flag, and memory the stored line.
  task automatic own_snoop_pass_back(input int shape);
    int line;
    int key;
    logic [511:0] stored;
    logic [511:0] memory_data;
    string held;
    core_reset(reset_length());
    wait_links();
    make_line(line);
    hold(3, line, ST_UD);
    special_rsp_line[2] = line;
    special_rsp_delay[2] = 200;
    if (shape >= 2) begin
      special_rsp_line[0] = line;
      special_rsp_delay[0] = 40;
    end
    ack_delay_min[2] = shape % 2 == 0 ? 0 : 8;
    ack_delay_max[2] = ack_delay_min[2];
    send(2, OP_READ_UNIQUE, line);
    key = last_key;
    for (int i = 0; i < 100 && txns[key].beats < 3'd4; i++)
      tick();
    if (txns[key].beats != 3'd4 || txns[key].nderr)
      fail_about(key, "bench: did not get the forwarded line ahead of its own snoop answer");

    // Store, then answer the own snoop with the line
    stored = golden[line];
    stored[128 * random_range(0, 3) +: 128] = random_128();
    golden[line] = stored;
    pass_back_line(2, txns[key].snoop_entry, line, cycle + 2);
    wait_done(key, 200);
    wait_quiet(600);
    default_behaviour();
    memory_data = u_memory.peek_data(line_addr[line]);
    held = memory_data == stored ? "holds the passed line" : "does not hold the passed line";
    $display("  shape %0d: CompAck at edge %0d, own answer at edge %0d, %0d CompData beats, memory %s", shape,
             txns[key].done_cycle + 1, snoop_answer_cycle[txns[key].snoop_entry][2], txns[key].beats, held);
    if (err_protocol)
      fail_about(key, "raised err_protocol for requester 2's answer to its own snoop with the line it stored to");
    if (memory_data != stored)
      fail_about(key, $sformatf("requester 2 passed its stored line back on its own snoop, and memory holds %h, the line was %h",
                                memory_data, stored));

    // The line comes back from memory
    if (quiet_now) begin
      send(1, OP_READ_SHARED, line);
      wait_done(last_key);
      wait_quiet();
    end
  endtask

  // On every entry, each requester in turn reads with ReadUnique a line that another requester
  // holds dirty, stores into the forwarded line and passes it back on its own snoop. The CompAck
  // comes before the answer on every other case and after it on the rest. Reads of held memory
  // fill the entries below.
  task automatic pass_back_entry_sweep();
    int filler_lines [TRACKER_DEPTH];
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      make_line(filler_lines[i]);
      u_memory.read_latency_line[line_addr[filler_lines[i]]] = 1000000;
    end

    for (int k = 0; k < TRACKER_DEPTH; k++) begin
      int fillers [$];
      int passed;
      core_reset(reset_length());
      wait_links();
      for (int p = 0; p < PORTS; p++)
        set_quota(p, TRACKER_DEPTH);

      // Entries below k
      for (int i = 0; i < k; i++) begin
        send(i % PORTS, OP_READ_NO_SNP, filler_lines[i]);
        fillers.push_back(last_key);
      end
      for (int i = 0; i < 200 && u_memory.outstanding_count < k; i++)
        tick();
      if (u_memory.outstanding_count != k)
        fail($sformatf("bench: memory holds %0d reads below entry %0d", u_memory.outstanding_count, k));

      passed = 0;
      for (int reader = 0; reader < PORTS; reader++) begin
        int holder;
        int line;
        int key;
        int entry;
        bit flag_before;
        logic [511:0] stored;
        logic [511:0] memory_data;
        holder = (reader + 1 + k % 3) % PORTS;
        make_line(line);
        hold(holder, line, ST_UD);
        special_rsp_line[reader] = line;
        special_rsp_delay[reader] = 200;
        ack_delay_min[reader] = (k + reader) % 2 == 0 ? 0 : 8;
        ack_delay_max[reader] = ack_delay_min[reader];
        flag_before = err_protocol;
        send(reader, OP_READ_UNIQUE, line);
        key = last_key;
        for (int i = 0; i < 100 && txns[key].beats < 3'd4; i++)
          tick();
        entry = txns[key].snoop_entry;
        if (txns[key].entry != k || entry != k)
          fail_about(key, $sformatf("bench: took entry %0d and was snooped on entry %0d, not %0d", txns[key].entry,
                                    entry, k));
        if (txns[key].beats != 3'd4 || txns[key].nderr)
          fail_about(key, $sformatf("bench: did not get requester %0d's forwarded line on entry %0d ahead of its own snoop answer",
                                    holder, k));

        // Store, then answer the own snoop with the line
        stored = golden[line];
        stored[128 * random_range(0, 3) +: 128] = random_128();
        golden[line] = stored;
        pass_back_line(reader, entry, line, cycle + 2);
        wait_done(key, 300);
        for (int i = 0; i < 300 && (!line_free(line) || entries[entry].busy); i++)
          tick();
        tick(4);

        memory_data = u_memory.peek_data(line_addr[line]);
        if (txns[key].beats != 3'd4)
          fail_about(key, $sformatf("got %0d CompData beats on entry %0d, not four", txns[key].beats, k));
        if (err_protocol && !flag_before)
          fail_about(key, $sformatf("raised err_protocol for requester %0d's answer to its own snoop on entry %0d with the line it stored to",
                                    reader, k));
        if (memory_data != stored)
          fail_about(key, $sformatf("requester %0d passed its stored line back on its own snoop on entry %0d, and memory holds %h, the line was %h",
                                    reader, k, memory_data, stored));
        else if (txns[key].beats == 3'd4 && !err_protocol)
          passed++;
        default_behaviour();
      end
      $display("  entry %0d: %0d of %0d requesters passed their stored line back and memory holds it", k, passed, PORTS);

      foreach (fillers[i])
        u_memory.release_reads(line_addr[filler_lines[i]]);
      wait_all(fillers, 300);
      wait_quiet(600);
      call_model(CALL_CHECK_MEMORY);
    end
    core_reset(reset_length());
    wait_links();
  endtask

  // Requester 1 holds the line dirty, sends its four forwarded beats, sends them once more (inverted
  // when asked) and only then answers with pass_dirty. Requester 0 must get four CompData beats of
  // the first copy, and the repeated beats must raise err_protocol.
  task automatic repeated_forward_beats(input logic [5:0] opcode, input bit inverted);
    int line;
    int key;
    int entry;
    string repeated;
    core_reset(reset_length());
    wait_links();
    make_line(line);
    hold(1, line, ST_UD);
    special_rsp_line[1] = line;
    special_rsp_delay[1] = 18;
    send(0, opcode, line);
    key = last_key;
    wait_snooped(key, 40);
    entry = txns[key].snoop_entry;
    repeat_forward(1, entry, longint'(entries[entry].snoop_cycle) + 6, inverted);
    wait_done(key, 200);
    wait_quiet(600);
    tick(10);
    repeated = inverted ? "inverted" : "unchanged";
    $display("  %s, repeat %s: %0d CompData beats, err_protocol %0d", opcode_name(opcode), repeated, txns[key].beats,
             err_protocol);
    if (!err_protocol)
      fail_about(key, "err_protocol stayed low, though requester 1 sent its four forwarded beats twice");
  endtask

  // Cycles from the first flit that had to be dropped to the rise of err_protocol
  function automatic string protocol_delay();
    if (!err_protocol)
      return "err_protocol low";
    return $sformatf("err_protocol %0d cycles after the first dropped flit",
                     flag_rise_cycle[FLAG_PROTOCOL] - protocol_cause_cycle);
  endfunction

  // Requester 2 reads a line that requester 3 holds dirty and answers its own snoop at once
  // without data. Once the entry has taken every answer and beat, requester 2 stores into the
  // line and passes it back all the same, with four beats and a second answer with pass_dirty
  // 44 cycles apart, so that the first of them must raise err_protocol alone. Shapes 0 and 1:
  // the beats first. Shapes 2 and 3: the answer first. Shapes 0 and 2 hold the CompAck back, so
  // the entry is still in use, and shapes 1 and 3 come after the entry is freed. Requester 2
  // must get exactly four CompData beats, and memory must keep the forwarded line after
  // ReadShared and its old line after ReadUnique.
  task automatic pass_back_after_completion(input logic [5:0] opcode, input int shape);
    int line;
    int key;
    int entry;
    longint ready;
    longint answer;
    logic [511:0] original;
    logic [511:0] forwarded;
    logic [511:0] stored;
    logic [511:0] expected;
    logic [511:0] memory_data;
    string kept;
    string which;
    core_reset(reset_length());
    wait_links();
    make_line(line);
    original = u_memory.peek_data(line_addr[line]);
    hold(3, line, ST_UD);
    forwarded = golden[line];
    ack_delay_min[2] = shape % 2 == 1 ? 0 : 150;
    ack_delay_max[2] = ack_delay_min[2];
    pin_beats[2] = 0;
    send(2, opcode, line);
    key = last_key;
    for (int i = 0; i < 100 && txns[key].beats < 3'd4; i++)
      tick();
    entry = txns[key].snoop_entry;
    if (txns[key].beats != 3'd4 || txns[key].nderr || !entries[entry].forwarded)
      fail_about(key, "bench: did not get requester 3's forwarded line");
    for (int i = 0; i < 300 && (shape % 2 == 1 ? entries[entry].busy : entries[entry].all_in_cycle == 0); i++)
      tick();
    tick(8);
    if (shape % 2 == 0 && (!entries[entry].busy || txns[key].done))
      fail_about(key, "bench: the entry was freed before the late pass-back");

    // Store, then pass the line back
    stored = forwarded;
    stored[128 * random_range(0, 3) +: 128] = random_128();
    ready = cycle + (shape < 2 ? 2 : 46);
    answer = shape < 2 ? ready + 44 : ready - 44;
    queue_late_pass_back(2, entry, line, stored, ready, answer);
    wait_done(key, 400);
    for (int i = 0; i < 200 && cycle <= (shape < 2 ? answer : ready + 3); i++)
      tick();
    tick();
    wait_quiet(600);
    tick(44);

    expected = opcode == OP_READ_SHARED ? forwarded : original;
    memory_data = u_memory.peek_data(line_addr[line]);
    kept = memory_data == expected ? "keeps" : "does not keep";
    which = "old";
    if (opcode == OP_READ_SHARED)
      which = "forwarded";
    $display("  %s, shape %0d: %0d CompData beats, %s, memory %s the %s line", opcode_name(opcode), shape,
             pin_beats[2], protocol_delay(), kept, which);
    if (pin_beats[2] != 4)
      fail_about(key, $sformatf("got %0d CompData beats, not four, when it passed its line back after its entry had taken every answer",
                                pin_beats[2]));
    if (!err_protocol)
      fail_about(key, "err_protocol stayed low, though requester 2 passed its line back after its entry had taken every answer");
    else if (shape < 2 && flag_rise_cycle[FLAG_PROTOCOL] > answer)
      fail_about(key, $sformatf("err_protocol rose at edge %0d, after the second answer at edge %0d, so the dropped beats from edge %0d did not raise it",
                                flag_rise_cycle[FLAG_PROTOCOL], answer, ready));
    else if (shape >= 2 && flag_rise_cycle[FLAG_PROTOCOL] > ready)
      fail_about(key, $sformatf("err_protocol rose at edge %0d, after the dropped beats from edge %0d, so the second answer at edge %0d did not raise it",
                                flag_rise_cycle[FLAG_PROTOCOL], ready, answer));
    if (memory_data != expected)
      fail_about(key, $sformatf("requester 2 passed %h back after its entry had taken every answer, and memory holds %h, expected %h",
                                stored, memory_data, expected));

    // The passed line is lost
    golden[line] = memory_data;
    golden_bad[line] = u_memory.peek_parity(line_addr[line]) ^ line_parity(memory_data);
    default_behaviour();
  endtask

  // Requester 2 reads a line that no requester holds dirty (requester 0 holds it SC) and answers
  // its own snoop with pass_dirty and a line of its own. Shape 0: the beats with the answer.
  // Shape 1: the beats 12 cycles ahead of the answer. Shape 2: requester 0's response still
  // outstanding. Memory must get the passed line with every byte, and requester 2 four CompData
  // beats with zero data, NDERR and resp I, without a memory read and without a flag.
  task automatic pass_back_without_forward(input logic [5:0] opcode, input int shape);
    int line;
    int key;
    int entry;
    int good_beats;
    logic [511:0] passed;
    logic [511:0] memory_data;
    logic [3:0] flags;
    string held;
    core_reset(reset_length());
    wait_links();
    make_line(line);
    hold(0, line, ST_SC);
    special_rsp_line[2] = line;
    special_rsp_delay[2] = 200;
    if (shape == 2) begin
      special_rsp_line[0] = line;
      special_rsp_delay[0] = 40;
    end
    pin_beats[2] = 0;
    send(2, opcode, line);
    key = last_key;
    wait_snooped(key, 40);
    entry = txns[key].snoop_entry;
    tick(shape == 2 ? 4 : 12);
    passed = random_line();
    golden[line] = passed;
    pass_back_line(2, entry, line, cycle + 2, shape == 1 ? 12 : 0);
    wait_done(key, 300);
    wait_quiet(600);
    tick(4);

    good_beats = 0;
    for (int b = 0; b < 4 && b < pin_beats[2]; b++)
      if (pin_flits[2][b].resp_err == ERR_NDERR && pin_flits[2][b].resp == ST_I && pin_flits[2][b].data == '0
          && pin_flits[2][b].dataid == 2'(b))
        good_beats++;
    memory_data = u_memory.peek_data(line_addr[line]);
    flags = {err_protocol, err_axi, err_parity, err_snoop_timeout};
    held = memory_data == passed ? "holds" : "does not hold";
    $display("  %s, shape %0d: %0d CompData beats, %0d with zero data, NDERR and resp I, memory read %0d, memory %s the passed line, flags %b",
             opcode_name(opcode), shape, pin_beats[2], good_beats, entries[entry].ar_seen, held, flags);
    if (pin_beats[2] != 4 || good_beats != 4)
      fail_about(key, $sformatf("got %0d CompData beats, %0d of them with zero data, NDERR and resp I, after passing a line back that was never forwarded",
                                pin_beats[2], good_beats));
    if (entries[entry].ar_seen)
      fail_about(key, "read memory, though its requester passed a line back");
    if (flags != 4'd0)
      fail_about(key, $sformatf("raised flags %b (protocol, axi, parity, timeout) for a line passed back when none was forwarded",
                                flags));
    if (cache_state[2][line] != ST_I)
      fail_about(key, $sformatf("left requester 2 in state %0d", cache_state[2][line]));
    if (memory_data != passed)
      fail_about(key, $sformatf("requester 2 passed %h back when no line was forwarded, and memory holds %h", passed,
                                memory_data));
    default_behaviour();
  endtask

  // Requester 1 holds the line dirty and forwards it back to back from one edge, with beat again
  // sent a second time, inverted, in the very next cycle. Its response comes before the beats, or
  // 20 cycles after the snoop and so behind them. Requester 0 must get four CompData beats of the
  // first copies, each within 6 cycles of its first copy, and the repeat must raise err_protocol.
  task automatic next_cycle_repeat(input logic [5:0] opcode, input int again, input bit answer_after);
    int line;
    int key;
    int entry;
    int good_beats;
    longint start;
    logic [511:0] forwarded;
    string order;
    core_reset(reset_length());
    wait_links();
    for (int i = 0; i < 20 && held_fwd < LINK_CREDITS; i++)
      tick();
    make_line(line);
    hold(1, line, ST_UD);
    forwarded = golden[line];
    special_rsp_line[1] = line;
    special_rsp_delay[1] = answer_after ? 20 : 1;
    special_fwd_delay[1] = 400;
    pin_beats[0] = 0;
    forward_latency = -1;
    measure_latency = 1'b1;
    send(0, opcode, line);
    key = last_key;
    wait_snooped(key, 40);
    entry = txns[key].snoop_entry;
    start = longint'(entries[entry].snoop_cycle) + (answer_after ? 2 : 4);
    forward_with_repeat(1, entry, start, again);
    wait_done(key, 200);
    wait_quiet(600);
    tick(10);
    measure_latency = 1'b0;

    for (int b = 0; b < 4; b++)
      if (fwd_sample_cycle[entry][b] != start + b + (b > again ? 1 : 0))
        fail_about(key, $sformatf("bench: forwarded beat %0d was sampled at edge %0d, not back to back from edge %0d",
                                  b, fwd_sample_cycle[entry][b], start));
    good_beats = 0;
    for (int b = 0; b < 4 && b < pin_beats[0]; b++)
      if (pin_flits[0][b].data == forwarded[128*b +: 128] && pin_flits[0][b].dataid == 2'(b)
          && pin_flits[0][b].resp_err == ERR_OK)
        good_beats++;
    order = "before";
    if (answer_after)
      order = "after";
    $display("  %s, beat %0d twice, response %s the beats: %0d CompData beats, %0d of the first copies, forward latency %0d, %s",
             opcode_name(opcode), again, order, pin_beats[0], good_beats, forward_latency, protocol_delay());
    if (pin_beats[0] != 4 || good_beats != 4)
      fail_about(key, $sformatf("got %0d CompData beats, %0d of them the first copies in order, when beat %0d was repeated in the next cycle",
                                pin_beats[0], good_beats, again));
    if (!err_protocol)
      fail_about(key, $sformatf("err_protocol stayed low, though requester 1 sent forwarded beat %0d twice in a row", again));
    default_behaviour();
  endtask

  task automatic measure_requests(output int figure);
    int lines_per_port;
    int first [PORTS];
    int next [PORTS];
    int evict_next [PORTS];
    lines_per_port = 720;
    for (int p = 0; p < PORTS; p++) begin
      first[p] = line_count;
      next[p] = 0;
      evict_next[p] = 0;
      for (int i = 0; i < lines_per_port; i++)
        hold(p, NEW_LINE, ST_SC);
    end
    window_tries = 0;
    window_retries = 0;
    window_start = cycle + 300;
    window_end = window_start + 4000;
    while (cycle < window_end + 8) begin
      for (int p = 0; p < PORTS; p++) begin
        while (send_queue[p].size() < 3 && next[p] < lines_per_port) begin
          int evict_line;
          evict_line = first[p] + evict_next[p];
          if (evict_next[p] < next[p] && cache_state[p][evict_line] == ST_UC && line_txn[p][evict_line] < 0) begin
            send(p, OP_EVICT, evict_line);
            evict_next[p]++;
          end else begin
            send(p, OP_CLEAN_UNIQUE, first[p] + next[p]);
            next[p]++;
          end
        end
      end
      tick();
    end
    wait_quiet();
    figure = (window_tries - window_retries) * 1000 / 4000;
    $display("requests: %0d first tries in the window, %0d retried", window_tries, window_retries);
    window_start = -1;
    window_end = -1;
  endtask

  task automatic measure_beats(output int figure);
    int pool;
    int first;
    int next;
    pool = 256;
    first = line_count;
    for (int i = 0; i < pool; i++)
      hold(i % PORTS, NEW_LINE, ST_UD);
    next = 0;
    window_beats_in = 0;
    window_beats_out = 0;
    window_credit_stalls = 0;
    window_start = cycle + 300;
    window_end = window_start + 4000;
    while (cycle < window_end + 8) begin
      for (int n = 0; n < 4; n++) begin
        int line;
        int holder;
        int requester;
        line = first + next;
        holder = holder_of(line);
        if (holder < 0 || !line_free(line))
          break;
        requester = (holder + 1) % PORTS;
        if (outstanding[requester] >= DEFAULT_QUOTA || send_queue[requester].size() >= 3)
          break;
        send(requester, OP_READ_UNIQUE, line);
        next = (next + 1) % pool;
      end
      // New owners store now and then, so that forwarded lines keep changing
      if (chance(30)) begin
        int line;
        int holder;
        line = first + random_range(0, pool - 1);
        holder = holder_of(line);
        if (holder >= 0 && can_store(holder, line) && line_free(line))
          modify(holder, line);
      end
      tick();
    end
    wait_quiet();
    $display("beats: %0d in, %0d out in the window, %0d cycles with a beat waiting for a snp_rxdat credit",
             window_beats_in, window_beats_out, window_credit_stalls);
    figure = (window_beats_in < window_beats_out ? window_beats_in : window_beats_out) * 1000 / 4000;
    window_start = -1;
    window_end = -1;
  endtask

  task automatic mixed_traffic(input int cycles, input int coherent_lines, input int other_lines,
                               input bit with_config);
    gen_first = line_count;
    for (int i = 0; i < coherent_lines; i++)
      make_line(scratch_line);
    gen_count = coherent_lines;
    gen_nc_first = line_count;
    for (int i = 0; i < other_lines; i++)
      make_line(scratch_line);
    gen_nc_count = other_lines;
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p] = 1'b1;
      gen_rate[p] = 60;
      gen_max[p] = DEFAULT_QUOTA;
    end
    for (int i = 0; i < cycles; i++) begin
      if (with_config && i % 700 == 350) begin
        int register;
        register = random_range(0, 4);
        send_config(3, register, register == 4 ? DEFAULT_TIMEOUT : quota[register]);
      end
      tick();
    end
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = 1'b0;
    wait_quiet();
    gen_count = 0;
    gen_nc_count = 0;
  endtask

  task automatic test_workload();
    int requests;
    int beats;
    latency_probes();
    measure_requests(requests);
    measure_beats(beats);
    mixed_traffic(3000, 96, 32, 1'b1);
    $display("FIGURE req_per_kcycle %0d", requests);
    $display("FIGURE beats_per_kcycle %0d", beats);
    $display("FIGURE snoop_latency %0d", snoop_latency < 0 ? 9999 : snoop_latency);
    $display("FIGURE forward_latency %0d", forward_latency < 0 ? 9999 : forward_latency);
  endtask

  // Ordering: one line at a time, in the order of the pick
  task automatic test_ordering();
    int keys [$];
    int lines [12];
    int key;
    int ready_before;

    phase("Same-line contention from every requester");
    random_behaviour();
    gen_first = line_count;
    for (int i = 0; i < 4; i++)
      make_line(scratch_line);
    gen_count = 4;
    gen_nc_first = line_count;
    for (int i = 0; i < 2; i++)
      make_line(scratch_line);
    gen_nc_count = 2;
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p] = 1'b1;
      gen_rate[p] = 40;
      gen_max[p] = 4;
    end
    tick(1500);
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = 1'b0;
    wait_quiet();
    gen_count = 0;
    gen_nc_count = 0;
    default_behaviour();

    phase("One port's non-coherent requests to one line, back to back, against reordering memory");
    u_memory.reorder = 1'b1;
    u_memory.read_latency_min = 1;
    u_memory.read_latency_max = 3;
    u_memory.write_latency_min = 10;
    u_memory.write_latency_max = 40;
    for (int round = 0; round < 4; round++) begin
      int line;
      make_line(line);
      send(2, OP_WRITE_NO_SNP_FULL, line);
      keys.push_back(last_key);
      send(2, OP_READ_NO_SNP, line);
      keys.push_back(last_key);
      send(2, OP_WRITE_NO_SNP_PTL, line);
      keys.push_back(last_key);
      send(0, OP_READ_NO_SNP, line);
      keys.push_back(last_key);
      send(2, OP_READ_NO_SNP, line);
      keys.push_back(last_key);
      send(2, OP_WRITE_NO_SNP_PTL, line);
      keys.push_back(last_key);
      send(1, OP_WRITE_NO_SNP_PTL, line);
      keys.push_back(last_key);
      send(2, OP_READ_NO_SNP, line);
      keys.push_back(last_key);
    end
    wait_all(keys);

    phase("A write-back of a snooped dirty line holds the line until BRESP, while memory serves reads first (R7)");
    u_memory.write_latency_min = 60;
    u_memory.write_latency_max = 60;
    for (int round = 0; round < 4; round++) begin
      int line;
      make_line(line);
      hold(1, line, ST_UD);
      send(0, OP_READ_SHARED, line);
      keys.push_back(last_key);
      send(2, OP_READ_SHARED, line, 1);
      keys.push_back(last_key);
      send(3, OP_READ_UNIQUE, line, 2);
      keys.push_back(last_key);
      wait_all(keys);
    end
    default_behaviour();

    phase("A CompAck and a request to its line meet in P2, swept over offsets (R8)");
    for (int offset = -4; offset <= 10; offset++) begin
      int line;
      int first;
      make_line(line);
      ack_delay_min[0] = 6;
      ack_delay_max[0] = 6;
      send(0, OP_READ_SHARED, line);
      first = last_key;
      while (txns[first].beats < 4 && !finished(first))
        tick();
      send(1, OP_READ_SHARED, line, offset + 6 > 0 ? offset + 6 : 0);
      keys.push_back(last_key);
      keys.push_back(first);
      wait_all(keys, 500);
      tick(3);
    end
    ack_delay_min[0] = 0;
    ack_delay_max[0] = 0;

    phase("CleanUnique finds the line dirty elsewhere: the forwarded line goes to memory and to a third reader");
    for (int round = 0; round < PORTS; round++)
      clean_unique_write_back(round, (round + 1) % PORTS, (round + 2) % PORTS);

    phase("CleanUnique write-backs wait behind other writes to a slow memory");
    ready_before = u_memory.ready_percent;
    u_memory.ready_percent = 25;
    for (int round = 0; round < PORTS; round++)
      clean_unique_write_back(round, (round + 1) % PORTS, (round + 2) % PORTS, 3);
    u_memory.ready_percent = ready_before;

    phase("Two sharers upgrade together, the first stores and the second's snoop takes the dirty line");
    for (int round = 0; round < 6; round++) begin
      int line;
      int a;
      int b;
      int first_key;
      int second_key;
      int winner;
      make_line(line);
      a = round % PORTS;
      b = (round + 1 + round / 4) % PORTS;
      hold(a, line, ST_SC);
      hold(b, line, ST_SC);
      rsp_delay_max[a] = round;
      send(a, OP_CLEAN_UNIQUE, line);
      first_key = last_key;
      send(b, OP_CLEAN_UNIQUE, line);
      second_key = last_key;
      winner = -1;
      for (int i = 0; i < 400 && winner < 0; i++) begin
        if (cache_state[a][line] == ST_UC)
          winner = a;
        else if (cache_state[b][line] == ST_UC)
          winner = b;
        else
          tick();
      end
      if (winner < 0) begin
        fail("neither CleanUnique of the pair was granted");
      end else begin
        modify(winner, line);
        wait_done(first_key);
        wait_done(second_key);
        if (cache_state[winner == a ? b : a][line] != ST_I)
          fail("the second CleanUnique of the pair left its requester holding the line");
        if (cache_state[winner][line] != ST_I)
          fail("the first CleanUnique's owner kept the line after the second's snoop");
        wait_quiet();
        send(winner == a ? b : a, OP_READ_UNIQUE, line);
        key = last_key;
        wait_done(key);
      end
      rsp_delay_max[a] = 0;
    end

    phase("Lines that differ in one address bit are not the same line");
    rsp_delay_min[3] = 40;
    rsp_delay_max[3] = 40;
    for (int group = 0; group < 34; group += DEFAULT_QUOTA) begin
      int slow [12];
      int fast [12];
      for (int i = 0; i < DEFAULT_QUOTA && group + i < 34; i++) begin
        line_t address;
        address = line_t'(mix64(64'(group + i) + 64'h77));
        address[group + i] = 1'b0;
        name_line(address, lines[i]);
        hold(3, lines[i], ST_UD);
        send(0, OP_READ_UNIQUE, lines[i]);
        slow[i] = last_key;
      end
      tick(6);
      for (int i = 0; i < DEFAULT_QUOTA && group + i < 34; i++) begin
        line_t address;
        address = line_t'(mix64(64'(group + i) + 64'h77));
        address[group + i] = 1'b1;
        name_line(address, scratch_line);
        send(1, OP_READ_UNIQUE, scratch_line);
        fast[i] = last_key;
      end
      for (int i = 0; i < DEFAULT_QUOTA && group + i < 34; i++) begin
        wait_snooped(fast[i], 30);
        if (!txns[fast[i]].snooped && !finished(fast[i]) && txns[fast[i]].retried)
          $display("  it was retried while its requester held at most %0d entries and %0d were in use, and no grant came",
                   upper_count(1), entries_in_use);
        else if (!txns[fast[i]].snooped && !finished(fast[i]))
          $display("  that line differs from a busy line in address bit %0d only", group + i + 6);
      end
      for (int i = 0; i < DEFAULT_QUOTA && group + i < 34; i++) begin
        keys.push_back(slow[i]);
        keys.push_back(fast[i]);
      end
      wait_all(keys);
    end
    default_behaviour();
    wait_quiet();

    phase("A ReadUnique's requester stores into the forwarded line and passes it back on its own snoop");
    for (int shape = 0; shape < 4; shape++)
      own_snoop_pass_back(shape);

    phase("On every entry, every requester passes its stored line back on its own snoop");
    pass_back_entry_sweep();

    phase("A snooper sends its four forwarded beats twice before its response");
    for (int round = 0; round < 4; round++)
      repeated_forward_beats(round % 2 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE, round >= 2);

    phase("A read's own requester passes its line back after its entry has taken every answer");
    for (int round = 0; round < 8; round++)
      pass_back_after_completion(round % 2 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE, round / 2);

    phase("A read's own requester passes a line back when none was forwarded");
    for (int round = 0; round < 6; round++)
      pass_back_without_forward(round % 2 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE, round / 2);

    phase("A snooper repeats a forwarded beat in the very next cycle");
    for (int round = 0; round < 16; round++)
      next_cycle_repeat(round % 2 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE, round / 4, round / 2 % 2 == 1);
  endtask

  function automatic int count_dbid(ref int keys [$]);
    int count;
    count = 0;
    foreach (keys[i])
      if (txns[keys[i]].dbid_seen)
        count++;
    return count;
  endfunction

  // Retries, quotas and grants
  function automatic int count_retried(ref int keys [$]);
    int count;
    count = 0;
    foreach (keys[i])
      if (txns[keys[i]].retried || txns[keys[i]].granted)
        count++;
    return count;
  endfunction

  function automatic int count_snooped(ref int keys [$]);
    int count;
    count = 0;
    foreach (keys[i])
      if (txns[keys[i]].snooped && !txns[keys[i]].granted)
        count++;
    return count;
  endfunction

  task automatic set_quota(input int port, input int value);
    int key;
    send_config(3, port, value);
    key = last_key;
    wait_done(key);
  endtask

  task automatic clean_unique_write_back(input int upgrader, input int owner, input int reader,
                                         input int writes_ahead = 0);
    int line;
    int key;
    int entry;
    int waited;
    int writer;
    int write_keys [$];
    logic [511:0] expected;
    make_line(line);
    hold(upgrader, line, ST_SC);
    hold(owner, line, ST_SC);
    send(owner, OP_CLEAN_UNIQUE, line);
    wait_done(last_key);
    modify(owner, line);
    expected = golden[line];

    // Writes of the fourth requester queue ahead, so that the write-back waits for the W stream
    writer = 6 - upgrader - owner - reader;
    for (int i = 0; i < writes_ahead; i++) begin
      int other;
      make_line(other);
      send(writer, OP_WRITE_NO_SNP_FULL, other);
      write_keys.push_back(last_key);
    end
    if (writes_ahead > 0)
      tick(8);

    send(upgrader, OP_CLEAN_UNIQUE, line);
    key = last_key;
    wait_done(key);
    wait_all(write_keys);
    entry = txns[key].entry;
    waited = 0;
    while (entries[entry].busy && waited < 500) begin
      tick();
      waited++;
    end
    if (!txns[key].bound || txns[key].nderr) begin
      fail_about(key, "did not complete normally");
      return;
    end
    if (!entries[entry].forwarded || entries[entry].forwarder != 2'(owner) || entries[entry].fwd_data != expected)
      fail_about(key, $sformatf("was not answered with requester %0d's dirty line", owner));
    if (!entries[entry].aw_seen) begin
      fail_about(key, $sformatf("entry %0d did not write the forwarded line back within 500 cycles of Comp", entry));
      return;
    end
    if (!entries[entry].b_done || entries[entry].b_error)
      fail_about(key, $sformatf("entry %0d got no OKAY BRESP for its write-back within 500 cycles", entry));
    if (entries[entry].busy)
      fail_about(key, $sformatf("entry %0d did not retire within 500 cycles of Comp", entry));
    if (u_memory.peek_data(line_addr[line]) != expected)
      fail_about(key, "left memory without the forwarded line");

    // The reader's CompData is checked against the model's copy, which must still be the forwarded line
    send(reader, OP_READ_SHARED, line);
    key = last_key;
    wait_done(key);
    if (golden[line] != expected || txns[key].nderr || txns[key].beats != 3'd4)
      fail_about(key, "did not return the written-back line");
  endtask

  task automatic clean_uniques(input int port, input int count, ref int keys [$]);
    for (int i = 0; i < count; i++) begin
      int line;
      make_line(line);
      hold(port, line, ST_SC);
      send(port, OP_CLEAN_UNIQUE, line);
      keys.push_back(last_key);
    end
  endtask

  // Dataless traffic from SC lines that the requesters hold
  task automatic upgrade_traffic(input int cycles, input int ports_mask, input int per_port);
    for (int i = 0; i < cycles; i++) begin
      for (int p = 0; p < PORTS; p++)
        if (ports_mask[p] && send_queue[p].size() < 2 && outstanding[p] < per_port) begin
          int line;
          make_line(line);
          hold(p, line, ST_SC);
          send(p, chance(80) ? OP_CLEAN_UNIQUE : OP_READ_SHARED, line);
        end
      tick();
    end
  endtask

  function automatic int txrsp_credits_held(input int port);
    case (port)
      0: return requester[0].u_txrsp.held;
      1: return requester[1].u_txrsp.held;
      2: return requester[2].u_txrsp.held;
      default: return requester[3].u_txrsp.held;
    endcase
  endfunction

  // On every entry, a Comp with NDERR that waits for its requester's txrsp credit while another
  // port gets a Comp without error from one entry above, and then a read whose beats wait for
  // txdat credits while another port's read is ready above. The other port changes with the entry, and is the pair
  // partner on every third entry from 0. Slow reads hold the entries below, on the assumption
  // that the lowest free entry is taken. The last entry has none above it.
  task automatic response_credit_sweep();
    core_reset(reset_length());
    for (int p = 0; p < PORTS; p++) begin
      txrsp_limit[p] = 4'd1;
      txdat_limit[p] = 4'd1;
    end
    wait_links();
    for (int p = 0; p < PORTS; p++)
      set_quota(p, TRACKER_DEPTH);
    for (int k = 0; k < TRACKER_DEPTH - 1; k++) begin
      int fillers [$];
      int line;
      for (int i = 0; i < k; i++) begin
        make_line(line);
        u_memory.read_latency_line[line_addr[line]] = 800;
        send(i % PORTS, OP_READ_NO_SNP, line);
        fillers.push_back(last_key);
      end
      tick(k + 18);

      // A read above must not wait behind the fillers' ARs, which leave one every few cycles
      for (int i = 0; i < 200 && u_memory.outstanding_count < k; i++)
        tick();
      if (u_memory.outstanding_count != k)
        fail($sformatf("bench: memory holds %0d reads below entry %0d", u_memory.outstanding_count, k));

      for (int r = 0; r < PORTS; r++) begin
        int waiting;
        int partner;
        int other;
        other = r ^ (1 + k % 3);

        // The Comp that waits carries NDERR from an AXI write error. The one credit held goes
        // with its DBIDResp.
        for (int i = 0; i < 50 && txrsp_credits_held(r) == 0; i++)
          tick();
        txrsp_hold[r] = 1'b1;
        if (txrsp_credits_held(r) != 1)
          fail($sformatf("bench: requester %0d gave %0d txrsp credits, not 1", r, txrsp_credits_held(r)));
        make_line(line);
        u_memory.write_error[line_addr[line]] = AXI_SLVERR;
        send(r, OP_WRITE_NO_SNP_FULL, line);
        waiting = last_key;
        for (int i = 0; i < 200 && !(txns[waiting].dbid_seen && entries[txns[waiting].entry].b_done); i++)
          tick();
        if (!txns[waiting].dbid_seen || !entries[txns[waiting].entry].b_done)
          fail_about(waiting, "got no DBIDResp or no BRESP within 200 cycles");
        else if (txns[waiting].entry != k)
          fail_about(waiting, $sformatf("bench: took entry %0d, not %0d", txns[waiting].entry, k));
        tick(8);
        make_line(line);
        hold(other, line, ST_SC);
        send(other, OP_EVICT, line);
        partner = last_key;
        for (int i = 0; i < 100 && !finished(partner); i++)
          tick();
        if (!finished(partner))
          fail_about(partner, $sformatf("waited 100 cycles behind a Comp to requester %0d, which holds no txrsp credit",
                                        r));
        txrsp_hold[r] = 1'b0;
        wait_done(partner, 100);
        wait_done(waiting, 100);

        // The same with read data behind txdat credits. The one credit held goes with the first beat.
        tick(4);
        txdat_hold[r] = 1'b1;
        send(r, OP_READ_NO_SNP, NEW_LINE);
        waiting = last_key;
        tick(12);
        send(other, OP_READ_NO_SNP, NEW_LINE);
        partner = last_key;
        for (int i = 0; i < 100 && !finished(partner); i++)
          tick();
        if (!finished(partner)) begin
          fail_about(partner, $sformatf("waited 100 cycles behind read data to requester %0d, which holds no txdat credit",
                                        r));
          call_model(CALL_DUMP);
        end
        if (finished(waiting))
          fail_about(waiting, $sformatf("ended while requester %0d gave no txdat credit", r));
        txdat_hold[r] = 1'b0;
        wait_done(partner, 100);
        wait_done(waiting, 100);
      end

      foreach (fillers[i])
        if (finished(fillers[i])) begin
          fail($sformatf("bench: the reads below entry %0d ended before the responses were probed", k));
          break;
        end
      wait_all(fillers);
    end
    default_behaviour();
    core_reset(reset_length());
    wait_links();
  endtask

  // With a quota of one, one read holds the entry while memory holds its data, and count more
  // reads are retried. Once the held read returns, each RetryAck must get exactly one PCrdGrant
  // as an entry frees, and every retried read must complete.
  task automatic retry_backlog(input int port, input int count);
    int keys [$];
    int held_key;
    int line;
    int grants;
    int unfinished;
    core_reset(reset_length());
    wait_links();
    set_quota(port, 1);
    make_line(line);
    u_memory.read_latency_line[line_addr[line]] = 1000000;
    send(port, OP_READ_NO_SNP, line);
    held_key = last_key;
    for (int i = 0; i < 100 && u_memory.outstanding_count == 0; i++)
      tick();
    if (u_memory.outstanding_count != 1)
      fail_about(held_key, "bench: did not reach memory within 100 cycles");

    for (int i = 0; i < count; i++) begin
      send(port, OP_READ_NO_SNP, NEW_LINE);
      keys.push_back(last_key);
    end
    for (int i = 0; i < 8 * count && count_retried(keys) < count; i++)
      tick();
    tick(30);
    if (count_retried(keys) != count || retry_owed[port] != count)
      fail($sformatf("requester %0d at its quota of 1 sent %0d reads, %0d got RetryAck (%0d owed a grant)", port,
                     count, count_retried(keys), retry_owed[port]));
    if (finished(held_key))
      fail_about(held_key, "bench: finished while memory held its data");

    // The first grants come one at a time as the only entry frees, then a raised quota drains the rest
    u_memory.release_reads(line_addr[line]);
    wait_done(held_key, 200);
    unfinished = count;
    grants = 0;
    while (unfinished > 0 && cycle - last_progress < 400) begin
      if (grants == 8 && quota_check[port] == 1)
        send_config(3, port, TRACKER_DEPTH);
      tick();
      unfinished = 0;
      grants = 0;
      foreach (keys[i]) begin
        if (!finished(keys[i]))
          unfinished++;
        if (txns[keys[i]].granted)
          grants++;
      end
    end
    if (unfinished > 0)
      fail($sformatf("requester %0d: %0d RetryAcks, %0d PCrdGrants, %0d retried reads never completed", port, count,
                     grants, unfinished));
    core_reset(reset_length());
    wait_links();
  endtask

  // With a quota of one and a single txrsp credit, the one credit goes with a RetryAck and the
  // requester then gives none. The held read returns, so the grant falls due while the home
  // node has no credit to send it. Once the credit comes the grant must follow and the retried
  // read must complete.
  task automatic grant_behind_credit(input int port);
    int held_key;
    int retried_key;
    int line;
    core_reset(reset_length());
    txrsp_limit[port] = 4'd1;
    wait_links();
    set_quota(port, 1);
    make_line(line);
    u_memory.read_latency_line[line_addr[line]] = 1000000;
    send(port, OP_READ_NO_SNP, line);
    held_key = last_key;
    for (int i = 0; i < 100 && u_memory.outstanding_count == 0; i++)
      tick();
    for (int i = 0; i < 50 && txrsp_credits_held(port) == 0; i++)
      tick();
    txrsp_hold[port] = 1'b1;
    if (txrsp_credits_held(port) != 1)
      fail($sformatf("bench: requester %0d gave %0d txrsp credits, not 1", port, txrsp_credits_held(port)));

    send(port, OP_READ_NO_SNP, NEW_LINE);
    retried_key = last_key;
    for (int i = 0; i < 100 && !txns[retried_key].retried; i++)
      tick();
    if (!txns[retried_key].retried || txrsp_credits_held(port) != 0)
      fail_about(retried_key, $sformatf("bench: no RetryAck at quota, or requester %0d still holds a txrsp credit", port));
    u_memory.release_reads(line_addr[line]);
    wait_done(held_key, 200);
    tick(20);
    txrsp_hold[port] = 1'b0;
    wait_done(retried_key, 200);
    if (!txns[retried_key].granted)
      fail_about(retried_key, $sformatf("got no PCrdGrant after requester %0d gave its txrsp credit back", port));
    wait_quiet();
    default_behaviour();
  endtask

  task automatic test_retry();
    int keys [$];
    int more [$];
    int key;

    phase("Fill the tracker back to back while the snoops wait (R1)");
    rsp_delay_min[3] = 50;
    rsp_delay_max[3] = 50;
    for (int p = 0; p < PORTS; p++)
      clean_uniques(p, 10, keys);
    tick(45);
    if (count_snooped(keys) != TRACKER_DEPTH)
      fail($sformatf("%0d requests took entries while the tracker filled, expected %0d", count_snooped(keys),
                     TRACKER_DEPTH));
    wait_all(keys);

    phase("One below quota and one entry left, two requests in a row (R1)");
    for (int p = 0; p < PORTS; p++)
      clean_uniques(p, p == 3 ? DEFAULT_QUOTA - 1 : DEFAULT_QUOTA, keys);
    tick(40);
    clean_uniques(3, 2, more);
    tick(30);
    if (count_retried(more) != 1)
      fail($sformatf("%0d of two requests were retried with one entry left, expected 1", count_retried(more)));
    wait_all(keys);
    wait_all(more);
    clean_uniques(0, 3, keys);
    tick(20);
    clean_uniques(0, DEFAULT_QUOTA - 3 + 2, more);
    tick(40);
    if (count_retried(more) != 2)
      fail($sformatf("requester 0 at %0d of %0d sent %0d more, %0d retried, expected 2", 3, DEFAULT_QUOTA,
                     DEFAULT_QUOTA - 1, count_retried(more)));
    wait_all(keys);
    wait_all(more);
    default_behaviour();

    phase("Quota of one: a request retried as the only entry frees still gets its grant (R2)");
    set_quota(2, 1);
    for (int i = 0; i < 12; i++) begin
      send(2, OP_READ_NO_SNP, NEW_LINE);
      keys.push_back(last_key);
      if (i % 3 == 2)
        send(2, OP_WRITE_NO_SNP_FULL, NEW_LINE);
        keys.push_back(last_key);
    end
    wait_all(keys);
    set_quota(2, DEFAULT_QUOTA);

    phase("Quota of one: the next request meets the free of the only entry, swept over offsets (R2)");
    set_quota(2, 1);
    for (int offset = 0; offset <= 12; offset++) begin
      int first;
      ack_delay_min[2] = 4;
      ack_delay_max[2] = 4;
      send(2, OP_READ_SHARED, NEW_LINE);
      first = last_key;
      while (txns[first].beats < 4 && !finished(first))
        tick();
      send(2, OP_READ_SHARED, NEW_LINE, offset);
      keys.push_back(last_key);
      keys.push_back(first);
      wait_all(keys, 500);
    end
    ack_delay_min[2] = 0;
    ack_delay_max[2] = 0;
    set_quota(2, DEFAULT_QUOTA);

    phase("Quota of one: 256 and 300 RetryAcks outstanding on one port, each answered by one PCrdGrant");
    retry_backlog(2, 256);
    retry_backlog(2, 300);

    phase("A grant that falls due while its requester gives no txrsp credit goes out once a credit comes");
    for (int p = 0; p < PORTS; p++)
      grant_behind_credit(p);
    core_reset(reset_length());
    wait_links();

    phase("A requester at quota gets no grant while others free entries (R2)");
    set_quota(0, 2);
    rsp_delay_min[1] = 30;
    rsp_delay_max[1] = 30;
    clean_uniques(0, 10, keys);
    for (int i = 0; i < 300; i++) begin
      for (int p = 2; p < PORTS; p++)
        if (outstanding[p] < 6)
          send(p, OP_READ_NO_SNP, NEW_LINE);
      tick();
    end
    wait_all(keys);
    wait_quiet();
    set_quota(0, DEFAULT_QUOTA);
    default_behaviour();

    phase("One busy port with a single txrsp credit, at quota (R5)");
    core_reset(reset_length());
    txrsp_limit[2] = 4'd1;
    wait_links();
    set_quota(2, 2);
    rsp_delay_max[0] = 8;
    clean_uniques(2, 24, keys);
    for (int i = 0; i < 200; i++) begin
      if (outstanding[1] < 4)
        send(1, OP_READ_NO_SNP, NEW_LINE);
      if (outstanding[0] < 4)
        send(0, OP_WRITE_NO_SNP_FULL, NEW_LINE);
      tick();
    end
    wait_all(keys, 5000);
    wait_quiet();
    default_behaviour();
    core_reset(reset_length());
    wait_links();

    phase("Quotas that sum to twice the tracker, a full tracker, grants meeting new requests (case 3)");
    for (int p = 0; p < PORTS; p++)
      set_quota(p, 16);
    for (int p = 0; p < PORTS; p++) begin
      rsp_delay_min[p] = 0;
      rsp_delay_max[p] = 20;
    end
    upgrade_traffic(2500, 4'hf, 16);
    wait_quiet();
    default_behaviour();
    for (int p = 0; p < PORTS; p++)
      set_quota(p, DEFAULT_QUOTA);

    phase("The quota holds whichever entries the requester gets");
    for (int base = 0; base + DEFAULT_QUOTA <= TRACKER_DEPTH; base += DEFAULT_QUOTA) begin
      int background [$];
      rsp_delay_min[3] = 60;
      rsp_delay_max[3] = 60;
      for (int i = 0; i < base; i++) begin
        make_line(scratch_line);
        hold(1 + i % 3, scratch_line, ST_SC);
        send(1 + i % 3, OP_CLEAN_UNIQUE, scratch_line);
        background.push_back(last_key);
      end
      tick(base + 12);
      clean_uniques(0, DEFAULT_QUOTA + 2, keys);
      tick(30);
      if (count_snooped(keys) != DEFAULT_QUOTA)
        fail($sformatf("requester 0 took %0d entries beside %0d others, its quota is %0d", count_snooped(keys),
                       base, DEFAULT_QUOTA));
      wait_all(keys);
      wait_all(background);
      default_behaviour();
    end

    phase("A Comp or a beat held by its requester's credits holds back no other port, on every entry");
    response_credit_sweep();

    phase("Memory-bound requests keep moving inside full-rate upgrades (case 4)");
    key = -1;
    for (int i = 0; i < 2500; i++) begin
      for (int p = 0; p < PORTS; p++)
        if (p != 2 && send_queue[p].size() < 2 && outstanding[p] < DEFAULT_QUOTA) begin
          int line;
          make_line(line);
          hold(p, line, ST_SC);
          send(p, OP_CLEAN_UNIQUE, line);
        end
      if (outstanding[2] == 0) begin
        if (key >= 0 && !finished(key))
          fail("bench: memory request lost");
        send(2, chance(50) ? OP_READ_NO_SNP : OP_WRITE_NO_SNP_PTL, NEW_LINE);
        key = last_key;
        more.push_back(key);
      end else if (key >= 0 && cycle - longint'(txns[key].issue_cycle) > 400) begin
        fail_about(key, "waited over 400 cycles among full-rate upgrades");
        break;
      end
      tick();
    end
    if (more.size() < 25)
      fail($sformatf("only %0d memory requests finished among full-rate upgrades", more.size()));
    more.delete();
    wait_quiet();
  endtask

  // Configuration packets
  task automatic quota_probe(input int port, input int sent, input int expected);
    int keys [$];
    for (int p = 0; p < PORTS; p++)
      if (p != port) begin
        rsp_delay_min[p] = 60;
        rsp_delay_max[p] = 60;
      end
    clean_uniques(port, sent, keys);
    tick(55);
    if (count_snooped(keys) != expected)
      fail($sformatf("requester %0d holds %0d entries, its quota is %0d", port, count_snooped(keys), expected));
    wait_all(keys);
    default_behaviour();
  endtask

  task automatic test_config();
    int key;
    int keys [$];
    int line;

    phase("Reset quota, then quotas written from port 3");
    quota_probe(1, 12, DEFAULT_QUOTA);
    set_quota(1, 3);
    quota_probe(1, 12, 3);
    set_quota(1, TRACKER_DEPTH);
    quota_probe(1, TRACKER_DEPTH + 4, TRACKER_DEPTH);
    set_quota(1, 1);
    quota_probe(1, 4, 1);
    set_quota(1, DEFAULT_QUOTA);
    quota_probe(1, 12, DEFAULT_QUOTA);

    phase("A packet acts on the requests picked after it");
    send_config(3, 3, 1);
    key = last_key;
    clean_uniques(3, 4, keys);
    tick(30);
    if (count_retried(keys) < 3)
      fail($sformatf("only %0d of 4 requests after a quota of 1 were retried", count_retried(keys)));
    wait_all(keys);
    wait_done(key);
    set_quota(3, DEFAULT_QUOTA);

    phase("Illegal packets change nothing");
    send_config(0, 0, 2);
    key = last_key;
    wait_done(key);
    send_config(2, 4, 5);
    key = last_key;
    wait_done(key);
    send_config(3, 5, 3);
    key = last_key;
    wait_done(key);
    send_config(3, 7, 3);
    key = last_key;
    wait_done(key);
    send_config(3, 2, 0);
    key = last_key;
    wait_done(key);
    send_config(3, 2, TRACKER_DEPTH + 1);
    key = last_key;
    wait_done(key);
    send_config(3, 0, 16'hffff);
    key = last_key;
    wait_done(key);
    quota_probe(0, 12, DEFAULT_QUOTA);
    quota_probe(2, 12, DEFAULT_QUOTA);

    phase("Timeout above a slow response, and switched off");
    set_quota(0, DEFAULT_QUOTA);
    send_config(3, 4, 200);
    key = last_key;
    wait_done(key);
    make_line(line);
    hold(1, line, ST_UD);
    special_rsp_line[1] = line;
    special_rsp_delay[1] = 150;
    send(0, OP_READ_UNIQUE, line);
    key = last_key;
    wait_done(key, 600);
    send_config(3, 4, 0);
    key = last_key;
    wait_done(key);
    make_line(line);
    hold(2, line, ST_UD);
    special_rsp_line[2] = line;
    special_rsp_delay[2] = DEFAULT_TIMEOUT + 200;
    send(3, OP_READ_SHARED, line);
    key = last_key;
    wait_done(key, DEFAULT_TIMEOUT + 600);
    wait_quiet();
    send_config(3, 4, DEFAULT_TIMEOUT);
    key = last_key;
    wait_done(key);
    wait_quiet();
  endtask

  // Snoop timeout and failed requesters
  function automatic int count_timed_out(ref int keys [$]);
    int count;
    count = 0;
    foreach (keys[i])
      if (txns[keys[i]].nderr)
        count++;
    return count;
  endfunction

  // Each kind of transaction, and snoop timeouts, on every tracker entry. Reads of slow
  // memory hold the entries below, on the assumption that the lowest free entry is taken.
  task automatic entry_sweep();
    for (int k = 0; k < TRACKER_DEPTH; k++) begin
      int load [PORTS];
      int fillers [$];
      int extra [$];
      int keys [$];
      int last_reader;
      int target;
      int line;
      int slow;
      core_reset(reset_length());
      wait_links();
      for (int p = 0; p < PORTS; p++)
        load[p] = 0;
      for (int i = 0; i < k; i++) begin
        make_line(line);
        u_memory.read_latency_line[line_addr[line]] = 500;
        send(i % PORTS, OP_READ_NO_SNP, line);
        fillers.push_back(last_key);
        load[i % PORTS]++;
      end
      tick(k + 18);

      // With the pipeline idle, a request that has had no RetryAck by now holds its entry
      foreach (fillers[i])
        if (txns[fillers[i]].sent && cycle > longint'(txns[fillers[i]].send_cycle) + 12 && !txns[fillers[i]].retried
            && !txns[fillers[i]].granted && !txns[fillers[i]].counted) begin
          txns[fillers[i]].counted = 1'b1;
          count_in(txns[fillers[i]].port);
        end
      target = 0;
      for (int p = 1; p < PORTS; p++)
        if (load[p] < load[target])
          target = p;

      // Uncontended, so the latency bounds of the interface hold on this entry too. The probe
      // comes before anything slow, so that the fillers still hold the entries below and none
      // of them returns data meanwhile.
      if (!u_memory.reads_quiet_for(100))
        fail($sformatf("bench: filler reads below entry %0d return data during the latency probe", k));
      snoop_latency = -1;
      forward_latency = -1;
      measure_latency = 1'b1;
      make_line(line);
      hold((target + 2) % PORTS, line, ST_UD);
      send(target, OP_READ_UNIQUE, line);
      wait_done(last_key);
      measure_latency = 1'b0;
      if (snoop_latency > 5 || forward_latency > 6)
        fail($sformatf("entry %0d: snoop latency %0d, forward latency %0d", k, snoop_latency, forward_latency));
      if (txns[last_key].entry != k)
        fail_about(last_key, $sformatf("bench: took entry %0d, not %0d", txns[last_key].entry, k));
      if (!u_memory.reads_quiet_for(0))
        fail($sformatf("bench: filler reads below entry %0d returned data during the latency probe", k));

      // Late CompAck on this entry from each requester with room
      last_reader = -1;
      for (int i = 0; i < PORTS; i++) begin
        int reader;
        int other;
        int first;
        reader = (k + 3 + i) % PORTS;
        if (load[reader] >= DEFAULT_QUOTA)
          continue;
        other = -1;
        for (int j = 1; j < PORTS && other < 0; j++)
          if (load[(reader + j) % PORTS] < DEFAULT_QUOTA)
            other = (reader + j) % PORTS;
        make_line(line);
        ack_delay_min[reader] = 30;
        ack_delay_max[reader] = 30;
        send(reader, OP_READ_SHARED, line);
        first = last_key;
        for (int t = 0; t < 200 && txns[first].beats < 4 && !finished(first); t++)
          tick();
        if (other >= 0) begin
          send(other, OP_READ_UNIQUE, line);
          keys.push_back(last_key);
        end
        keys.push_back(first);
        wait_all(keys, 300);
        ack_delay_min[reader] = 0;
        ack_delay_max[reader] = 0;
        last_reader = reader;
      end

      // The entry that the last reader left expects no CompAck
      if (last_reader >= 0) begin
        rsp_item_t bogus;
        tick(4);
        bogus = '0;
        bogus.forced = 1'b1;
        bogus.flit.opcode = RSP_COMP_ACK;
        bogus.flit.txnid = 12'(k);
        bogus.ready = 32'(cycle);
        rsp_queue[last_reader].push_back(bogus);
        expect_flag(FLAG_PROTOCOL, cycles_ps(40));
        tick(2);
      end

      send(target, OP_READ_SHARED, NEW_LINE);
      wait_done(last_key);
      make_line(line);
      hold((target + 1) % PORTS, line, ST_UD);
      send(target, OP_READ_SHARED, line);
      wait_done(last_key);
      make_line(line);
      hold(target, line, ST_SC);
      send(target, OP_CLEAN_UNIQUE, line);
      wait_done(last_key);


      send(target, OP_WRITE_UNIQUE_PTL, NEW_LINE);
      wait_done(last_key);
      make_line(line);
      hold(target, line, ST_UD);
      send(target, OP_WRITE_BACK_FULL, line);
      wait_done(last_key);
      send(target, OP_WRITE_NO_SNP_PTL, NEW_LINE);
      wait_done(last_key);

      // A read, an upgrade and a write each time out behind a different slow requester
      send_config(3, 4, 24);
      wait_done(last_key);
      for (int kind = 0; kind < 3; kind++) begin
        make_line(line);
        slow = (target + 1 + kind) % PORTS;
        special_rsp_line[slow] = line;
        special_rsp_delay[slow] = 60;
        if (kind == 1)
          hold(target, line, ST_SC);
        send(target, kind == 0 ? OP_READ_UNIQUE : (kind == 1 ? OP_CLEAN_UNIQUE : OP_WRITE_UNIQUE_PTL), line);
        wait_done(last_key, 200);
        if (!txns[last_key].nderr)
          fail_about(last_key, "did not time out behind a snoop answered after 60 cycles");
        for (int i = 0; i < 200 && !line_free(line); i++)
          tick();
      end

      // With requesters failed, a read that finds no dirty line ends with NDERR
      send(target, OP_READ_SHARED, NEW_LINE);
      wait_done(last_key);
      if (!txns[last_key].nderr)
        fail_about(last_key, "snooped while requesters were failed, finding no dirty line, did not end with NDERR");

      // Timeouts release quota only for their own requester: every port fills its quota and one more
      for (int p = 0; p < PORTS; p++)
        for (int i = load[p]; i <= DEFAULT_QUOTA; i++) begin
          send(p, OP_READ_NO_SNP, NEW_LINE);
          extra.push_back(last_key);
        end
      wait_all(extra, 1500);
      wait_quiet();

      // Once idle, every requester gets its whole quota back
      for (int p = 0; p < PORTS; p++) begin
        rsp_delay_min[p] = 40;
        rsp_delay_max[p] = 40;
      end
      for (int p = 0; p < PORTS; p++)
        clean_uniques(p, DEFAULT_QUOTA, extra);
      tick(36);
      for (int p = 0; p < PORTS; p++) begin
        int held;
        held = 0;
        foreach (extra[i])
          if (txns[extra[i]].port == 2'(p) && txns[extra[i]].snooped && !txns[extra[i]].granted)
            held++;
        if (held != DEFAULT_QUOTA)
          fail($sformatf("after the sweep on entry %0d requester %0d got %0d of its %0d entries", k, p, held,
                         DEFAULT_QUOTA));
      end
      wait_all(extra, 1500);
      default_behaviour();
    end
    core_reset(reset_length());
    wait_links();
  endtask

  // A timed-out read gives its quota back at its CompAck while the line stays blocked. Its
  // CompAck and the CompAck of a second read of the same requester are swept against each
  // other, so that in one round the release and the other entry's retirement reach the quota
  // count in one cycle. The requester must then get exactly its quota, no more and no less.
  // The second read goes first, because a requester answers snoops in order and the slow
  // answer would otherwise hold up its snoop too.
  task automatic release_pair_sweep();
    for (int offset = -3; offset <= 3; offset++) begin
      int line;
      int timed;
      int plain;
      int probe [$];
      core_reset(reset_length());
      wait_links();
      set_quota(0, 2);
      send_config(3, 4, 24);
      wait_done(last_key);

      // Both CompAcks wait in the requester until they are timed below
      ack_delay_min[0] = 5000;
      ack_delay_max[0] = 5000;
      make_line(line);
      special_rsp_line[1] = line;
      special_rsp_delay[1] = 180;
      send(0, OP_READ_SHARED, NEW_LINE);
      plain = last_key;
      send(0, OP_READ_SHARED, line);
      timed = last_key;
      for (int i = 0; i < 200 && rsp_queue[0].size() < 2; i++)
        tick();
      if (rsp_queue[0].size() != 2) begin
        fail($sformatf("bench: %0d CompAcks queued at requester 0, expected 2", rsp_queue[0].size()));
        call_model(CALL_DUMP);
        return;
      end
      if (!txns[timed].nderr)
        fail_about(timed, "did not time out behind a snoop answered after 180 cycles");
      if (txns[plain].nderr)
        fail_about(plain, "ended with NDERR");

      // The plain read's CompAck goes at edge T, the timed-out read's at T + offset
      begin
        rsp_item_t timed_ack;
        rsp_item_t plain_ack;
        int start;
        timed_ack = rsp_queue[0][0].key == 14'(timed) ? rsp_queue[0][0] : rsp_queue[0][1];
        plain_ack = rsp_queue[0][0].key == 14'(timed) ? rsp_queue[0][1] : rsp_queue[0][0];
        start = int'(cycle) + 4;
        plain_ack.ready = 32'(start);
        timed_ack.ready = 32'(start + offset);
        rsp_queue[0].delete();
        if (offset < 0) begin
          rsp_queue[0].push_back(timed_ack);
          rsp_queue[0].push_back(plain_ack);
        end else begin
          rsp_queue[0].push_back(plain_ack);
          rsp_queue[0].push_back(timed_ack);
        end
      end
      ack_delay_min[0] = 0;
      ack_delay_max[0] = 0;
      wait_done(timed, 20);
      wait_done(plain, 20);

      // Requester 0 holds nothing now, while the timed-out entry still waits for requester 1
      tick(8);
      for (int round = 0; round < 2; round++) begin
        rsp_delay_min[2] = 40;
        rsp_delay_max[2] = 40;
        clean_uniques(0, 4, probe);
        tick(30);
        if (count_snooped(probe) != 2 && round == 0)
          fail($sformatf("CompAck offset %0d: requester 0 took %0d entries beside its timed-out entry, its quota is 2",
                         offset, count_snooped(probe)));
        else if (count_snooped(probe) != 2)
          fail($sformatf("CompAck offset %0d: requester 0 took %0d entries after the timed-out one retired, its quota is 2",
                         offset, count_snooped(probe)));
        if (round == 0 && !entries[txns[timed].entry].busy)
          fail_about(timed, "retired before the late snoop response");
        wait_all(probe, 600);
        rsp_delay_min[2] = 0;
        rsp_delay_max[2] = 0;
        for (int i = 0; i < 300 && entries[txns[timed].entry].busy; i++)
          tick();
        tick(8);
      end
      default_behaviour();
    end
    core_reset(reset_length());
    wait_links();
  endtask

  // The victim leaves a snoop of another line unanswered past the timeout of 64, is marked
  // failed, and answers it late
  task automatic mark_failed(input int victim, input int asker);
    int line;
    int key;
    make_line(line);
    special_rsp_line[victim] = line;
    special_rsp_delay[victim] = 100;
    send(asker, OP_READ_SHARED, line);
    key = last_key;
    wait_done(key, 300);
    if (!txns[key].nderr || !failed[victim])
      fail_about(key, $sformatf("did not time out behind requester %0d", victim));
    wait_quiet();
  endtask

  // Requester 2 holds the line dirty, is marked failed, carries on and answers requester 1's
  // snoop of the line with its dirty data. Shape 0: beats 0 and 1 with the response, beats 2 and
  // 3 at snoop + 36 and 37. Shape 1: all four with the response. Shape 2: all four from snoop + 36,
  // after the other responses. Requester 1 must get the whole line with OK, or memory must get it.
  task automatic unasked_dirty_line(input logic [5:0] opcode, input int shape);
    int line;
    int key;
    logic [511:0] dirty;
    string outcome;
    core_reset(reset_length());
    wait_links();
    send_config(3, 4, 64);
    wait_done(last_key);
    make_line(line);
    hold(2, line, ST_UD);
    dirty = golden[line];
    mark_failed(2, 1);
    carry_on[2] = 1'b1;
    if (shape == 0)
      special_fwd_split[2] = 36;
    else if (shape == 2)
      special_fwd_delay[2] = 36;
    send(1, opcode, line);
    key = last_key;
    wait_done(key, 300);
    wait_quiet(600);
    carry_on[2] = 1'b0;

    // A dirty line left at requester 1 is taken to memory by one more reader
    if (quiet_now) begin
      send(0, OP_READ_SHARED, line);
      wait_done(last_key);
      wait_quiet(600);
    end
    outcome = txns[key].nderr ? "NDERR" : "OK";
    $display("  %s, shape %0d: requester 1 got %s", opcode_name(opcode), shape, outcome);
    if (u_memory.peek_data(line_addr[line]) != dirty)
      fail_about(key, $sformatf("(%s): requester 2's dirty line, answered after it was marked failed, is lost; memory holds %h",
                                outcome, u_memory.peek_data(line_addr[line])));
    call_model(CALL_CHECK_MEMORY);
  endtask

  // Requesters 1 and 2 share a line and requester 2 is marked failed, so it misses the
  // invalidation of requester 1's CleanUnique. Requester 1 stores to bytes 1 to 63. Requester 2
  // then sends CleanUnique for its stale copy. Granted UC, it stores to byte 0 and writes the
  // line back, as a requester that knows nothing of its mark would. Granted NDERR, it ends in I.
  // Memory must end up with requester 1's bytes.
  task automatic stale_upgrade();
    int line;
    int key;
    logic [511:0] stale;
    logic [511:0] stored;
    logic [511:0] memory_data;
    string outcome;
    core_reset(reset_length());
    wait_links();
    send_config(3, 4, 64);
    wait_done(last_key);
    make_line(line);
    hold(1, line, ST_SC);
    hold(2, line, ST_SC);
    stale = golden[line];
    mark_failed(2, 3);

    // Requester 2's copy is its own from here, outside the model's coherent states
    cache_state[2][line] = ST_I;
    send(1, OP_CLEAN_UNIQUE, line);
    key = last_key;
    wait_done(key);
    if (txns[key].nderr || cache_state[1][line] != ST_UC) begin
      fail_about(key, "was not granted UC");
      return;
    end
    stored = random_line();
    stored[7:0] = golden[line][7:0];
    golden[line] = stored;
    cache_state[1][line] = ST_UD;

    send(2, OP_CLEAN_UNIQUE, line);
    key = last_key;
    txns[key].had_sc = 1'b1;
    wait_done(key);
    if (!txns[key].nderr) begin
      stale[7:0] = 8'(next_random());
      golden[line] = stale;
      cache_state[2][line] = ST_UD;
      send(2, OP_WRITE_BACK_FULL, line);
      wait_done(last_key);
    end
    wait_quiet();

    send(0, OP_READ_SHARED, line);
    wait_done(last_key);
    wait_quiet();
    memory_data = u_memory.peek_data(line_addr[line]);
    outcome = txns[key].nderr ? "Comp NDERR" : "Comp UC";
    if (memory_data[511:8] != stored[511:8])
      fail_about(key, $sformatf("(%s): requester 1's store to bytes 1 to 63 is lost; memory holds %h, the store was %h",
                                outcome, memory_data, stored));
  endtask

  // Requester 2 holds the line dirty, is marked failed, and answers requester 1's snoop of it
  // with pass_dirty lag cycles after the last awaited response, its beats two cycles after that.
  // Requester 1's CompAck waits 60 cycles, so the answer comes while the entry is still open.
  // Requester 1 must get the NDERR completion decided without the line, and memory the line.
  task automatic decided_unasked_dirty_line(input logic [5:0] opcode, input int lag);
    int line;
    int key;
    int entry;
    longint last_awaited;
    longint answered;
    logic [511:0] dirty;
    logic [511:0] memory_data;
    core_reset(reset_length());
    wait_links();
    send_config(3, 4, 64);
    wait_done(last_key);
    make_line(line);
    hold(2, line, ST_UD);
    dirty = golden[line];
    mark_failed(2, 1);
    carry_on[2] = 1'b1;
    special_rsp_line[2] = line;
    special_rsp_delay[2] = lag + 1;
    special_fwd_delay[2] = lag + 3;
    ack_delay_min[1] = 60;
    ack_delay_max[1] = 60;
    send(1, opcode, line);
    key = last_key;
    wait_done(key, 300);
    wait_quiet(600);
    carry_on[2] = 1'b0;
    ack_delay_min[1] = 0;
    ack_delay_max[1] = 0;

    // Edges at which the answers were sampled
    entry = txns[key].snoop_entry;
    last_awaited = 0;
    for (int p = 0; p < PORTS; p++)
      if (p != 2 && snoop_answer_cycle[entry][p] > last_awaited)
        last_awaited = snoop_answer_cycle[entry][p];
    answered = snoop_answer_cycle[entry][2];
    $display("  %s, pass_dirty %0d cycles after the last awaited response, CompAck %0d cycles after it: requester 1 got %s",
             opcode_name(opcode), answered - last_awaited, longint'(txns[key].done_cycle) + 1 - answered,
             txns[key].nderr ? "NDERR" : "OK");
    if (!txns[key].snooped || answered - last_awaited != lag || answered > longint'(txns[key].done_cycle) + 1)
      fail_about(key, $sformatf("bench: requester 2 answered at edge %0d, the last awaited response was at edge %0d and CompAck at edge %0d",
                                answered, last_awaited, txns[key].done_cycle + 1));

    if (!txns[key].nderr)
      fail_about(key, $sformatf("got the line with OK, though requester 2's pass_dirty came %0d cycles after the last awaited response; the completion decided then is NDERR",
                                lag));
    if (err_protocol)
      fail_about(key, "raised err_protocol for requester 2's answer, which came before the entry completed");
    memory_data = u_memory.peek_data(line_addr[line]);
    if (memory_data != dirty)
      fail_about(key, $sformatf("requester 2's dirty line, answered after the completion was decided, is lost; memory holds %h, the line was %h",
                                memory_data, dirty));

    // The scoreboard expects requester 2's line from memory
    send(0, OP_READ_NO_SNP, line);
    wait_done(last_key);
    wait_quiet();
  endtask

  // Requester 2 holds line Y dirty and is marked failed. Requester 1's ReadShared of Y is snooped
  // without it on entry 1, above a read that memory holds, and completes. A ReadNoSnp that memory
  // holds then takes entry 0, and requester 3 sends ReadUnique of line Z, whose snoop responses
  // wait 30 cycles. Requester 2 answers the old snoop of Y with pass_dirty and the line, lag
  // cycles after that snoop. Within the timeout of 64 memory must get Y. Past it the answer is
  // dropped with err_protocol. Either way Z's read must not get Y's bytes and Z's memory line
  // keeps its value.
  task automatic stale_failed_answer(input int lag);
    int y;
    int z;
    int held_line;
    int later_line;
    int filler;
    int reader;
    int later;
    int unique_read;
    int entry;
    longint snooped;
    logic [511:0] dirty;
    logic [511:0] z_before;
    logic [511:0] memory_data;
    string outcome;
    string held;
    core_reset(reset_length());
    wait_links();
    send_config(3, 4, 64);
    wait_done(last_key);
    make_line(y);
    hold(2, y, ST_UD);
    dirty = golden[y];
    make_line(z);
    z_before = u_memory.peek_data(line_addr[z]);
    mark_failed(2, 1);
    tick(10);

    // Entry 0 held by a read that memory keeps, so that the snoop of Y takes entry 1
    make_line(held_line);
    u_memory.read_latency_line[line_addr[held_line]] = 1000000;
    send(0, OP_READ_NO_SNP, held_line);
    filler = last_key;
    for (int i = 0; i < 100 && u_memory.outstanding_count < 1; i++)
      tick();
    send(1, OP_READ_SHARED, y);
    reader = last_key;
    wait_snooped(reader, 40);
    entry = txns[reader].snoop_entry;
    snooped = longint'(entries[entry].snoop_cycle);
    u_memory.release_reads(line_addr[held_line]);
    wait_done(reader, 100);
    if (!txns[reader].nderr)
      fail_about(reader, "snooped without failed requester 2, finding no dirty line, did not end with NDERR");
    wait_done(filler, 100);
    tick(6);

    // A later read, which memory holds, takes entry 0
    make_line(later_line);
    u_memory.read_latency_line[line_addr[later_line]] = 1000000;
    send(0, OP_READ_NO_SNP, later_line);
    later = last_key;
    for (int i = 0; i < 100 && u_memory.outstanding_count < 1; i++)
      tick();

    while (cycle < snooped + longint'(lag) - 14)
      tick();
    for (int p = 0; p < PORTS; p++)
      if (p != 2) begin
        special_rsp_line[p] = z;
        special_rsp_delay[p] = 30;
      end
    send(3, OP_READ_UNIQUE, z);
    unique_read = last_key;
    wait_snooped(unique_read, 20);
    if (cycle >= snooped + longint'(lag) - 1)
      fail_about(unique_read, $sformatf("bench: snooped at edge %0d, after the answer due at edge %0d", cycle,
                                        snooped + longint'(lag)));
    queue_failed_answer(2, entry, y, snooped, snooped + longint'(lag));
    wait_done(unique_read, 300);
    u_memory.release_reads(line_addr[later_line]);
    wait_done(later, 300);
    wait_quiet(600);

    memory_data = u_memory.peek_data(line_addr[y]);
    outcome = txns[unique_read].nderr ? "NDERR" : "OK";
    held = memory_data == dirty ? "the dirty line" : "the old line";
    $display("  answer %0d cycles after the snoop of Y on entry %0d: ReadUnique of Z on entry %0d got %s, Y in memory is %s, err_protocol %0d",
             lag, entry, txns[unique_read].snoop_entry, outcome, held, err_protocol);
    if (u_memory.peek_data(line_addr[z]) != z_before)
      fail_about(unique_read, $sformatf("memory line Z holds %h, it held %h", u_memory.peek_data(line_addr[z]),
                                        z_before));
    if (lag < 64 && memory_data != dirty)
      fail_about(reader, $sformatf("requester 2's dirty line, answered %0d cycles after this snoop on entry %0d and so within the timeout of 64, is lost; memory holds %h",
                                   lag, entry, memory_data));
    if (lag >= 64 && !err_protocol)
      fail_about(reader, $sformatf("requester 2's answer %0d cycles after this snoop on entry %0d, past the timeout of 64, did not raise err_protocol",
                                   lag, entry));
    call_model(CALL_CHECK_MEMORY);
  endtask

  // Requester 2 holds the line dirty with its own data, is marked failed and stays silent.
  // Requester 1's WriteUnique of the line must get Comp NDERR in place of DBIDResp and write
  // nothing, and requester 2's WriteBackFull then puts its line in memory. A store that did get
  // DBIDResp and Comp OK must still be in memory after that write-back.
  task automatic write_unique_past_failed(input logic [5:0] opcode);
    int line;
    int key;
    int writes;
    bit stored;
    logic [511:0] owned;
    logic [511:0] memory_before;
    logic [511:0] memory_data;
    string outcome;
    core_reset(reset_length());
    wait_links();
    send_config(3, 4, 64);
    wait_done(last_key);
    make_line(line);
    hold(2, line, ST_UD);
    owned = golden[line];
    mark_failed(2, 1);
    memory_before = u_memory.peek_data(line_addr[line]);
    writes = line_writes[line];

    next_byte_enable = 64'h0000_ffff_ffff_0000;
    use_next_byte_enable = opcode == OP_WRITE_UNIQUE_PTL;
    send(1, opcode, line);
    key = last_key;
    wait_done(key, 300);
    wait_quiet(600);
    stored = txns[key].dbid_seen && !txns[key].nderr;
    outcome = stored ? "DBIDResp and Comp OK" : (txns[key].dbid_seen ? "DBIDResp and Comp NDERR" : "Comp NDERR");
    $display("  %s past failed requester 2: requester 1 got %s", opcode_name(opcode), outcome);
    if (txns[key].dbid_seen || !txns[key].nderr)
      fail_about(key, $sformatf("got %s; snooped without requester 2, which may hold the line dirty, it must get Comp NDERR in place of DBIDResp",
                                outcome));
    memory_data = u_memory.peek_data(line_addr[line]);
    if (line_writes[line] != writes || memory_data != memory_before)
      fail_about(key, $sformatf("(%s): %0d AXI writes to the line, which must not be written; memory holds %h, held %h",
                                outcome, line_writes[line] - writes, memory_data, memory_before));

    // Requester 2 writes back its own line, whatever the model made of the store
    golden[line] = owned;
    cache_state[2][line] = ST_UD;
    send(2, OP_WRITE_BACK_FULL, line);
    wait_done(last_key);
    wait_quiet();
    memory_data = u_memory.peek_data(line_addr[line]);
    if (stored && merge_line(memory_data, txns[key].wdata, txns[key].wbe) != memory_data)
      fail_about(key, $sformatf("(%s): the store is lost, overwritten by requester 2's stale write-back; memory holds %h",
                                outcome, memory_data));
    else if (!stored && memory_data != owned)
      fail_about(key, $sformatf("(%s): requester 2's write-back is lost; memory holds %h, the line was %h", outcome,
                                memory_data, owned));
  endtask

  // On every entry, a read times out behind requester k % 4 alone, so that requester and no
  // other is marked failed. Each requester's CleanUnique of a line it holds SC shows its mark:
  // Comp NDERR for the failed one, UC for the rest. The failed requester then answers a read of
  // the line that it held dirty before the mark, with pass_dirty ahead of the awaited responses
  // and its beats after them, so the reader must get the whole line with OK. Reads of held
  // memory fill the entries below.
  task automatic failed_entry_sweep();
    for (int k = 0; k < TRACKER_DEPTH; k++) begin
      int fillers [$];
      int filler_lines [$];
      int shared [PORTS];
      int victim;
      int reader;
      int line;
      int dirty_line;
      int key;
      int entry;
      longint last_awaited;
      longint answered;
      logic [5:0] opcode;
      logic [511:0] dirty;
      victim = k % PORTS;
      reader = (victim + 1) % PORTS;
      opcode = k % 2 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED;
      core_reset(reset_length());
      wait_links();
      for (int p = 0; p < PORTS; p++)
        set_quota(p, TRACKER_DEPTH);
      send_config(3, 4, 24);
      wait_done(last_key);
      for (int p = 0; p < PORTS; p++) begin
        make_line(shared[p]);
        hold(p, shared[p], ST_SC);
      end
      make_line(dirty_line);
      hold(victim, dirty_line, ST_UD);
      dirty = golden[dirty_line];

      for (int i = 0; i < k; i++) begin
        make_line(line);
        u_memory.read_latency_line[line_addr[line]] = 1000000;
        send(i % PORTS, OP_READ_NO_SNP, line);
        fillers.push_back(last_key);
        filler_lines.push_back(line);
      end
      for (int i = 0; i < 200 && u_memory.outstanding_count < k; i++)
        tick();
      if (u_memory.outstanding_count != k)
        fail($sformatf("bench: memory holds %0d reads below entry %0d", u_memory.outstanding_count, k));

      // Timeout behind the victim alone
      make_line(line);
      special_rsp_line[victim] = line;
      special_rsp_delay[victim] = 60;
      send(reader, OP_READ_UNIQUE, line);
      key = last_key;
      wait_done(key, 300);
      if (txns[key].entry != k)
        fail_about(key, $sformatf("bench: took entry %0d, not %0d", txns[key].entry, k));
      if (!txns[key].nderr || !failed[victim])
        fail_about(key, $sformatf("did not time out behind requester %0d on entry %0d", victim, k));
      for (int i = 0; i < 200 && !line_free(line); i++)
        tick();

      // Marks as the CleanUniques show them. The victim answers every snoop that leaves it out,
      // because an entry that it leaves unanswered takes nothing from it later.
      for (int p = 0; p < PORTS; p++) begin
        tick(10);
        carry_on[victim] = 1'b1;
        send(p, OP_CLEAN_UNIQUE, shared[p]);
        key = last_key;
        wait_done(key, 300);
        if (p == victim && !txns[key].nderr)
          fail_about(key, $sformatf("got UC, though requester %0d was marked failed by the timeout on entry %0d", p, k));
        else if (p != victim && txns[key].nderr)
          fail_about(key, $sformatf("got NDERR, though requester %0d answered the snoop that timed out on entry %0d and only requester %0d may be marked failed",
                                    p, k, victim));
      end

      // The victim answers with its dirty line, pass_dirty first and the beats last. The timeout
      // goes back up so that the beats come well before it. The wait lets the last CleanUnique's
      // entry retire, so that the read takes entry k.
      send_config(3, 4, 1024);
      wait_done(last_key);
      tick(10);
      carry_on[victim] = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (p != victim) begin
          rsp_delay_min[p] = 8;
          rsp_delay_max[p] = 8;
        end
      special_rsp_line[victim] = dirty_line;
      special_rsp_delay[victim] = 0;
      special_fwd_delay[victim] = 20;
      send(reader, opcode, dirty_line);
      key = last_key;
      wait_done(key, 300);
      entry = txns[key].snoop_entry;
      last_awaited = 0;
      for (int p = 0; p < PORTS; p++)
        if (p != victim && snoop_answer_cycle[entry][p] > last_awaited)
          last_awaited = snoop_answer_cycle[entry][p];
      answered = snoop_answer_cycle[entry][victim];
      if (entry != k || !txns[key].snooped || answered == 0 || answered > last_awaited)
        fail_about(key, $sformatf("bench: entry %0d, requester %0d answered at edge %0d and the last awaited response was at edge %0d",
                                  entry, victim, answered, last_awaited));
      if (txns[key].nderr || txns[key].beats != 3'd4)
        fail_about(key, $sformatf("got NDERR on entry %0d, though failed requester %0d's pass_dirty was sampled %0d cycles before the last awaited response",
                                  k, victim, last_awaited - answered));

      foreach (filler_lines[i])
        u_memory.release_reads(line_addr[filler_lines[i]]);
      wait_all(fillers, 300);
      wait_quiet(600);
      carry_on[victim] = 1'b0;
      default_behaviour();
      if (opcode == OP_READ_SHARED && u_memory.peek_data(line_addr[dirty_line]) != dirty)
        fail_about(key, $sformatf("requester %0d's dirty line, forwarded to a ReadShared, is not in memory; memory holds %h",
                                  victim, u_memory.peek_data(line_addr[dirty_line])));
    end
    core_reset(reset_length());
    wait_links();
  endtask

  // On every entry, each requester in turn is marked failed by a timeout on that entry, holds two
  // lines dirty and answers two reads of them that are snooped without it. The first answer comes
  // after the entry has otherwise completed and within the timeout, so memory must get that line
  // and no err_protocol rises. The second comes past the timeout, while the entry's next snoop,
  // of a line that another requester holds dirty, waits for its answers. It must be dropped with
  // err_protocol, and that read must get its own line. Reads of held memory fill the entries below.
  task automatic failed_answer_sweep();
    localparam int TIMEOUT = 40;
    int filler_lines [TRACKER_DEPTH];
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      make_line(filler_lines[i]);
      u_memory.read_latency_line[line_addr[filler_lines[i]]] = 1000000;
    end

    for (int k = 0; k < TRACKER_DEPTH; k++)
      for (int victim = 0; victim < PORTS; victim++) begin
        int fillers [$];
        int reader;
        int holder;
        int next_reader;
        int mark_line;
        int taken_line;
        int dropped_line;
        int next_line;
        int key;
        int next_key;
        int entry;
        longint snooped;
        longint answer;
        logic [5:0] opcode;
        logic [5:0] next_opcode;
        logic [511:0] taken_dirty;
        logic [511:0] dropped_before;
        logic [511:0] next_dirty;
        logic [511:0] next_before;
        logic [511:0] memory_data;
        reader = (victim + 1) % PORTS;
        holder = (victim + 2) % PORTS;
        next_reader = (victim + 3) % PORTS;
        opcode = (k + victim) % 2 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE;
        next_opcode = (k + victim) % 2 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED;
        core_reset(reset_length());
        wait_links();
        for (int p = 0; p < PORTS; p++)
          send_config(3, p, TRACKER_DEPTH);
        send_config(3, 4, TIMEOUT);
        wait_done(last_key);

        // Lines
        make_line(mark_line);
        make_line(taken_line);
        hold(victim, taken_line, ST_UD);
        taken_dirty = golden[taken_line];
        make_line(dropped_line);
        hold(victim, dropped_line, ST_UD);
        dropped_before = u_memory.peek_data(line_addr[dropped_line]);
        make_line(next_line);
        hold(holder, next_line, ST_UD);
        next_dirty = golden[next_line];
        next_before = u_memory.peek_data(line_addr[next_line]);

        // Entries below k
        for (int i = 0; i < k; i++) begin
          send(i % PORTS, OP_READ_NO_SNP, filler_lines[i]);
          fillers.push_back(last_key);
        end
        for (int i = 0; i < 200 && u_memory.outstanding_count < k; i++)
          tick();
        if (u_memory.outstanding_count != k)
          fail($sformatf("bench: memory holds %0d reads below entry %0d", u_memory.outstanding_count, k));

        // Timeout on entry k behind the victim alone
        special_rsp_line[victim] = mark_line;
        special_rsp_delay[victim] = TIMEOUT + 24;
        send(reader, OP_READ_UNIQUE, mark_line);
        key = last_key;
        wait_done(key, 300);
        if (txns[key].entry != k)
          fail_about(key, $sformatf("bench: took entry %0d, not %0d", txns[key].entry, k));
        if (!txns[key].nderr || !failed[victim])
          fail_about(key, $sformatf("did not time out behind requester %0d on entry %0d", victim, k));
        for (int i = 0; i < 200 && (!line_free(mark_line) || entries[k].busy); i++)
          tick();
        tick(4);

        // Answer within the timeout, after the entry has otherwise completed
        send(reader, opcode, taken_line);
        key = last_key;
        wait_snooped(key, 40);
        entry = txns[key].snoop_entry;
        snooped = longint'(entries[entry].snoop_cycle);
        wait_done(key, 100);
        if (entry != k)
          fail_about(key, $sformatf("bench: snooped on entry %0d, not %0d", entry, k));
        if (!txns[key].nderr)
          fail_about(key, $sformatf("snooped without failed requester %0d, finding no dirty line, did not end with NDERR",
                                    victim));
        tick(4);
        answer = cycle + 1;
        if (answer + 4 >= snooped + TIMEOUT)
          fail_about(key, $sformatf("bench: requester %0d's answer at edge %0d comes too late for the timeout of the snoop at edge %0d",
                                    victim, answer, snooped));
        queue_failed_answer(victim, entry, taken_line, snooped, answer);
        for (int i = 0; i < 300 && (!line_free(taken_line) || entries[k].busy); i++)
          tick();
        memory_data = u_memory.peek_data(line_addr[taken_line]);
        if (err_protocol)
          fail_about(key, $sformatf("raised err_protocol for failed requester %0d's pass_dirty on entry %0d, %0d cycles after the snoop and so within the timeout of %0d",
                                    victim, k, answer - snooped, TIMEOUT));
        if (memory_data != taken_dirty)
          fail_about(key, $sformatf("failed requester %0d's dirty line, answered on entry %0d %0d cycles after the snoop and so within the timeout of %0d, is lost; memory holds %h",
                                    victim, k, answer - snooped, TIMEOUT, memory_data));
        tick(4);

        // Answer past the timeout, while the entry's next snoop waits for its answers
        send(reader, opcode, dropped_line);
        key = last_key;
        wait_snooped(key, 40);
        entry = txns[key].snoop_entry;
        snooped = longint'(entries[entry].snoop_cycle);
        wait_done(key, 100);
        if (entry != k)
          fail_about(key, $sformatf("bench: snooped on entry %0d, not %0d", entry, k));
        while (cycle < snooped + longint'(TIMEOUT + TRACKER_DEPTH / 2 + 6))
          tick();
        for (int p = 0; p < PORTS; p++)
          if (p != victim) begin
            special_rsp_line[p] = next_line;
            special_rsp_delay[p] = 30;
          end
        special_fwd_delay[holder] = 30;
        send(next_reader, next_opcode, next_line);
        next_key = last_key;
        wait_snooped(next_key, 20);
        if (txns[next_key].snoop_entry != k)
          fail_about(next_key, $sformatf("bench: snooped on entry %0d, not %0d", txns[next_key].snoop_entry, k));
        answer = cycle + 3;
        queue_failed_answer(victim, k, dropped_line, snooped, answer);
        wait_done(next_key, 300);
        for (int i = 0; i < 300 && (!line_free(next_line) || entries[k].busy); i++)
          tick();
        if (!err_protocol)
          fail_about(key, $sformatf("failed requester %0d's answer on entry %0d, %0d cycles after the snoop and so past the timeout of %0d, did not raise err_protocol",
                                    victim, k, answer - snooped, TIMEOUT));
        if (txns[next_key].nderr || txns[next_key].beats != 3'd4)
          fail_about(next_key, $sformatf("did not get requester %0d's dirty line with OK on entry %0d, after failed requester %0d's stale answer there",
                                         holder, k, victim));
        memory_data = u_memory.peek_data(line_addr[next_line]);
        if (memory_data != (next_opcode == OP_READ_SHARED ? next_dirty : next_before))
          fail_about(next_key, $sformatf("memory line holds %h after failed requester %0d's stale answer on entry %0d; it must hold %h",
                                         memory_data, victim, k, next_opcode == OP_READ_SHARED ? next_dirty : next_before));
        memory_data = u_memory.peek_data(line_addr[dropped_line]);
        if (memory_data != dropped_before)
          fail_about(key, $sformatf("memory took failed requester %0d's line, answered on entry %0d past the timeout; memory holds %h, it held %h",
                                    victim, k, memory_data, dropped_before));

        foreach (fillers[i])
          u_memory.release_reads(line_addr[filler_lines[i]]);
        wait_all(fillers, 300);
        wait_quiet(600);
        call_model(CALL_CHECK_MEMORY);
      end
    core_reset(reset_length());
    wait_links();
  endtask

  task automatic test_timeout();
    int keys [$];
    int lags [2] = '{7, 20};
    int key;
    int line;
    int blocked;
    int late;

    phase("A late dirty snooper keeps its line blocked after the timeout, with a request queued behind (R3)");
    make_line(line);
    hold(3, line, ST_UD);
    special_rsp_line[3] = line;
    special_rsp_delay[3] = 320;
    special_fwd_delay[3] = 330;
    send(0, OP_READ_UNIQUE, line);
    late = last_key;
    wait_snooped(late, 40);
    send(1, OP_READ_SHARED, line);
    blocked = last_key;
    tick(10);
    send_config(3, 4, 100);
    key = last_key;
    wait_done(key);
    wait_done(late, 300);
    if (!txns[late].nderr)
      fail("the ReadUnique behind a silent snooper did not complete with NDERR");
    if (!failed[3])
      fail("requester 3 was not marked failed");
    tick(100);
    if (finished(blocked))
      fail("a request to the line finished while the late snooper still held it");
    wait_done(blocked, 600);
    if (!txns[blocked].nderr)
      fail("a ReadShared snooped without the failed requester, finding no dirty line, completed without NDERR");
    send(2, OP_READ_NO_SNP, line);
    key = last_key;
    wait_done(key);
    wait_quiet();

    phase("Forwarded beats that come after the timeout");
    core_reset(reset_length());
    wait_links();
    send_config(3, 4, 60);
    key = last_key;
    wait_done(key);
    make_line(line);
    hold(2, line, ST_UD);
    special_fwd_delay[2] = 150;
    send(0, OP_READ_UNIQUE, line);
    late = last_key;
    wait_done(late, 300);
    if (!txns[late].nderr)
      fail("a ReadUnique whose forwarded beats came late did not complete with NDERR");
    wait_quiet();
    send(1, OP_READ_NO_SNP, line);
    key = last_key;
    wait_done(key);
    send(2, OP_READ_SHARED, NEW_LINE);
    key = last_key;
    wait_done(key);
    wait_quiet();

    phase("Every entry times out once, behind one slow requester");
    core_reset(reset_length());
    wait_links();
    for (int p = 0; p < PORTS; p++)
      if (p != 1)
        set_quota(p, TRACKER_DEPTH / 3);
    send_config(3, 4, 64);
    wait_done(last_key);
    rsp_delay_min[1] = 160;
    rsp_delay_max[1] = 160;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      int port;
      int line;
      port = i % 3 == 1 ? 2 : (i % 3 == 2 ? 3 : 0);
      make_line(line);
      case (i % 4)
        0: begin
          hold(port, line, ST_SC);
          send(port, OP_CLEAN_UNIQUE, line);
        end
        1: send(port, OP_READ_SHARED, line);
        2: send(port, OP_READ_UNIQUE, line);
        default: send(port, OP_WRITE_UNIQUE_PTL, line);
      endcase
      keys.push_back(last_key);
    end
    tick(120);
    if (count_timed_out(keys) != TRACKER_DEPTH)
      fail($sformatf("%0d of %0d requests snooped behind the slow requester timed out", count_timed_out(keys),
                     TRACKER_DEPTH));
    wait_all(keys, 600);
    wait_quiet();
    default_behaviour();

    phase("A requester stops answering: the others go on, and reads that find no dirty line get NDERR");
    core_reset(reset_length());
    wait_links();
    send_config(3, 4, 64);
    key = last_key;
    wait_done(key);
    silent[2] = 1'b1;
    txsnp_hold[2] = 1'b1;
    txsnp_exempt[2] = 1'b1;
    snp_queue[2].delete();
    make_line(line);
    hold(0, line, ST_SC);
    send(0, OP_CLEAN_UNIQUE, line);
    key = last_key;
    wait_done(key, 300);
    if (!txns[key].nderr)
      fail("a CleanUnique snooped while requester 2 was silent did not complete with NDERR");
    if (!failed[2])
      fail("requester 2 was not marked failed");
    gen_first = line_count;
    for (int i = 0; i < 24; i++)
      make_line(scratch_line);
    gen_count = 24;
    gen_nc_first = line_count;
    for (int i = 0; i < 8; i++)
      make_line(scratch_line);
    gen_nc_count = 8;
    for (int p = 0; p < PORTS; p++)
      if (p != 2) begin
        gen_on[p] = 1'b1;
        gen_rate[p] = 40;
        gen_max[p] = 6;
        rsp_delay_max[p] = 6;
      end
    tick(2000);
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = 1'b0;
    wait_quiet();
    gen_count = 0;
    gen_nc_count = 0;
    default_behaviour();

    phase("A failed requester upgrades its stale shared copy after another requester stored to the line");
    stale_upgrade();

    phase("A failed requester that carries on answers a snoop with its dirty line");
    for (int shape = 0; shape < 3; shape++) begin
      unasked_dirty_line(OP_READ_SHARED, shape);
      unasked_dirty_line(OP_READ_UNIQUE, shape);
    end

    phase("A failed requester answers with its dirty line after the completion was decided");
    foreach (lags[i]) begin
      decided_unasked_dirty_line(OP_READ_SHARED, lags[i]);
      decided_unasked_dirty_line(OP_READ_UNIQUE, lags[i]);
    end

    phase("A failed requester answers an old snoop after its entry completed, within and past the timeout");
    stale_failed_answer(54);
    stale_failed_answer(100);

    phase("A WriteUnique snooped without a failed requester that holds the line dirty");
    write_unique_past_failed(OP_WRITE_UNIQUE_FULL);
    write_unique_past_failed(OP_WRITE_UNIQUE_PTL);
    core_reset(reset_length());
    wait_links();

    phase("On every entry, only the requester that missed the timeout is marked, and its early pass_dirty forwards the line");
    failed_entry_sweep();

    phase("On every entry and for every requester as the failed one, an answer within the timeout is taken and one past it is dropped");
    failed_answer_sweep();

    phase("A timed-out read's quota release and another read's retirement in one cycle");
    release_pair_sweep();

    phase("Every kind of transaction and a snoop timeout on every entry");
    entry_sweep();
  endtask

  // Writes
  // Memory reads whose four R beats have been seen at the pins
  function automatic int arrived_reads();
    int count;
    count = 0;
    for (int e = 0; e < TRACKER_DEPTH; e++)
      if (entries[e].busy && entries[e].ar_seen && entries[e].r_beats == 4'hf)
        count++;
    return count;
  endfunction

  // A partial write whose beats wait in a bank queue while the read-out takes the line. Reads
  // fill every other entry, and no requester gives a txdat credit until all their data are in
  // the buffer. Once the credits come, each entry sends beat 0 in turn, so bank 0 is read in
  // every cycle for as many cycles as there are readers and its queue cannot drain. The
  // WriteUniquePtl over a forwarded dirty line then sends its beats, swept against the
  // credits, so that its W read-out meets its own beat 0 or 2 in the queue and takes the queued
  // bytes over the forwarded line in the macro. Memory must get the requester's bytes over the
  // forwarded line, the younger write over the older one.
  task automatic queued_merge_sweep();
    for (int offset = 0; offset <= 8; offset++) begin
      int readers [$];
      int line;
      int key;
      for (int p = 0; p < PORTS; p++)
        txdat_hold[p] = 1'b1;
      core_reset(reset_length());
      wait_links();

      make_line(line);
      hold(3, line, ST_UD);
      dat_hold[2] = 1'b1;
      next_byte_enable = 64'h0ff0_3c3c_00ff_a5a5;
      use_next_byte_enable = 1'b1;
      send(2, OP_WRITE_UNIQUE_PTL, line);
      key = last_key;
      for (int i = 0; i < 200 && dat_queue[2].size() < 4; i++)
        tick();
      if (dat_queue[2].size() != 4)
        fail_about(key, "bench: no DBIDResp within 200 cycles");

      for (int i = 0; i < TRACKER_DEPTH - 2; i++) begin
        send(i % PORTS, OP_READ_NO_SNP, NEW_LINE);
        readers.push_back(last_key);
      end
      for (int i = 0; i < 600 && arrived_reads() < TRACKER_DEPTH - 2; i++)
        tick();
      if (arrived_reads() != TRACKER_DEPTH - 2)
        fail($sformatf("bench: %0d of %0d reads returned their data within 600 cycles", arrived_reads(),
                       TRACKER_DEPTH - 2));
      tick(20);
      foreach (readers[i])
        if (txns[readers[i]].beats != 0)
          fail_about(readers[i], "bench: sent data while its requester held no txdat credit");

      fork
        begin
          for (int p = 0; p < PORTS; p++)
            txdat_hold[p] = 1'b0;
        end
        begin
          tick(offset);
          dat_hold[2] = 1'b0;
        end
      join
      wait_done(key, 400);
      wait_all(readers, 400);
      if (txns[key].nderr || !entries[txns[key].entry].forwarded)
        fail_about(key, "did not merge over the forwarded line");
    end
    default_behaviour();
    for (int p = 0; p < PORTS; p++)
      txdat_hold[p] = 1'b0;
    core_reset(reset_length());
    wait_links();
  endtask

  task automatic test_writes();
    int keys [$];
    int key;
    int lines [$];

    // This phase must stay first in the run, because it checks the buffer's first choice
    // between two sources whose beats arrive together
    phase("A forwarded beat and a write beat reach the pins in one cycle, as the first beats of the run");
    begin
      int line;
      int write_key;
      make_line(line);
      hold(1, line, ST_UD);
      dat_hold[0] = 1'b1;
      fwd_hold = 1'b1;
      send(0, OP_WRITE_NO_SNP_FULL, NEW_LINE);
      write_key = last_key;
      send(2, OP_READ_UNIQUE, line);
      key = last_key;
      for (int i = 0; i < 200 && !(dat_queue[0].size() == 4 && fwd_queue[1].size() == 4); i++)
        tick();
      if (dat_queue[0].size() != 4 || fwd_queue[1].size() != 4)
        fail("bench: the write data and the forwarded line were not both queued within 200 cycles");
      dat_hold[0] = 1'b0;
      fwd_hold = 1'b0;
      wait_done(write_key);
      wait_done(key);
    end

    phase("Write data from all four requesters at once");
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < PORTS; p++) begin
        send(p, OP_WRITE_NO_SNP_FULL, NEW_LINE);
        keys.push_back(last_key);
      end
    wait_all(keys);

    phase("Partial writes into entries that were never written (R9)");
    for (int i = 0; i < 8; i++)
      send(i % PORTS, OP_WRITE_NO_SNP_PTL, NEW_LINE);
      keys.push_back(last_key);
    for (int i = 0; i < 8; i++)
      send(i % PORTS, OP_WRITE_UNIQUE_PTL, NEW_LINE);
      keys.push_back(last_key);
    wait_all(keys);

    phase("Four bytes into a line that another requester holds dirty: memory gets the merged line");
    for (int round = 0; round < 4; round++) begin
      int line;
      make_line(line);
      hold((round + 1) % PORTS, line, ST_UD);
      next_byte_enable = 64'hf << (4 * random_range(0, 15));
      use_next_byte_enable = 1'b1;
      send(round % PORTS, OP_WRITE_UNIQUE_PTL, line);
      key = last_key;
      wait_done(key);
    end

    phase("Four bytes into rows whose last user wrote a full line: memory gets only those bytes");
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < TRACKER_DEPTH / PORTS; i++)
        send(p, OP_WRITE_NO_SNP_FULL, NEW_LINE);
        keys.push_back(last_key);
    wait_all(keys);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < TRACKER_DEPTH / PORTS; i++) begin
        int line;
        make_line(line);
        if (i % 2 == 1)
          hold((p + 1) % PORTS, line, ST_SC);
        next_byte_enable = 64'hf << (4 * random_range(0, 15));
        use_next_byte_enable = 1'b1;
        send(p, OP_WRITE_UNIQUE_PTL, line);
        keys.push_back(last_key);
      end
    wait_all(keys);

    phase("DBIDResp waits for a forwarded line held up behind another snooper's line (R6)");
    for (int round = 0; round < 4; round++) begin
      int slow_line;
      int other_line;
      make_line(slow_line);
      make_line(other_line);
      hold(1, slow_line, ST_UD);
      hold(3, other_line, ST_UD);
      special_fwd_delay[1] = 12 + 4 * round;
      fwd_delay_max[3] = 0;
      send(0, OP_READ_UNIQUE, other_line);
      keys.push_back(last_key);
      send(2, round % 2 == 0 ? OP_WRITE_UNIQUE_PTL : OP_WRITE_UNIQUE_FULL, slow_line, 1);
      keys.push_back(last_key);
      wait_all(keys);
    end

    phase("Partial write beats held in a bank queue while the read-out takes their line");
    queued_merge_sweep();

    phase("WriteBackFull, and one whose line was snooped away first");
    for (int round = 0; round < 4; round++) begin
      int line;
      int reader;
      make_line(line);
      hold(round % PORTS, line, ST_UD);
      modify(round % PORTS, line);
      send(round % PORTS, OP_WRITE_BACK_FULL, line);
      keys.push_back(last_key);
      wait_all(keys);
      make_line(line);
      hold(round % PORTS, line, ST_UD);
      reader = (round + 1) % PORTS;
      rsp_delay_min[round % PORTS] = 6;
      rsp_delay_max[round % PORTS] = 6;
      send(reader, round < 2 ? OP_READ_UNIQUE : OP_READ_SHARED, line);
      key = last_key;
      wait_snooped(key, 40);
      send(round % PORTS, OP_WRITE_BACK_FULL, line);
      keys.push_back(last_key);
      keys.push_back(key);
      wait_all(keys);
      default_behaviour();
    end

    phase("Whole-line writes over sharers, over nothing, and partial non-coherent writes");
    for (int round = 0; round < 8; round++) begin
      int line;
      make_line(line);
      if (round % 2 == 0) begin
        hold((round + 1) % PORTS, line, ST_SC);
        hold((round + 2) % PORTS, line, ST_SC);
      end
      send(round % PORTS, OP_WRITE_UNIQUE_FULL, line);
      keys.push_back(last_key);
      make_line(line);
      send(round % PORTS, OP_WRITE_NO_SNP_PTL, line);
      keys.push_back(last_key);
      send((round + 1) % PORTS, OP_READ_NO_SNP, line, 2);
      keys.push_back(last_key);
    end
    wait_all(keys);

    phase("Forwarded lines, memory reads and writes through the buffer together");
    begin
      int pool;
      int first;
      pool = 64;
      first = line_count;
      for (int i = 0; i < pool; i++) begin
        make_line(scratch_line);
        hold(i % 3 == 2 ? 3 : i % 3, scratch_line, ST_UD);
      end
      for (int i = 0; i < 1500; i++) begin
        int line;
        int holder;
        line = first + random_range(0, pool - 1);
        holder = holder_of(line);
        if (holder >= 0 && line_free(line)) begin
          int reader;
          reader = holder == 0 ? 1 : (holder == 1 ? 3 : 0);
          if (outstanding[reader] < DEFAULT_QUOTA && line_txn[reader][line] < 0)
            send(reader, OP_READ_UNIQUE, line);
        end
        if (outstanding[2] < DEFAULT_QUOTA) begin
          line = first + random_range(0, pool - 1);
          holder = holder_of(line);
          // Partial writes over forwarded lines queue behind the read stream in the buffer banks
          if (chance(40) && holder >= 0 && holder != 2 && line_free(line))
            send(2, OP_WRITE_UNIQUE_PTL, line);
          else
            send(2, chance(50) ? OP_READ_NO_SNP : OP_WRITE_NO_SNP_PTL, NEW_LINE);
        end
        tick();
      end
      wait_quiet();
    end

    phase("Writes with random timing everywhere");
    random_behaviour();
    gen_first = line_count;
    for (int i = 0; i < 32; i++)
      make_line(scratch_line);
    gen_count = 32;
    gen_nc_first = line_count;
    for (int i = 0; i < 16; i++)
      make_line(scratch_line);
    gen_nc_count = 16;
    gen_nc_percent = 40;
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p] = 1'b1;
      gen_rate[p] = 50;
      gen_max[p] = 8;
    end
    tick(2500);
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = 1'b0;
    wait_quiet();
    gen_count = 0;
    gen_nc_count = 0;
    default_behaviour();
  endtask

  // Error responses and flags; a core reset between cases clears the sticky flags
  task automatic fresh_start();
    wait_quiet();
    core_reset(reset_length());
    wait_links();
    default_behaviour();
  endtask

  // clk_mem changes while both resets are held, so that each FIFO starts empty at the new period
  task automatic set_mem_period(input real period);
    wait_quiet();
    @(posedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b0;
    rst_mem_n = 1'b0;
    call_model(CALL_MEM_RESET);
    call_model(CALL_CORE_RESET);
    #(reset_length());
    mem_period = period;
    #(reset_length() * 2.0);
    rst_core_n = 1'b1;
    rst_mem_n = 1'b1;
    wait_links();
  endtask

  // Write data from every port and forwarded lines keep the buffer's write port busy. At cycle
  // offset of the load one read (or write) goes ahead of its port's queue and meets an AXI error,
  // for a read on one beat only, which then waits behind the beats before it.
  task automatic axi_error_under_load(input bit write, input int offset, input logic [1:0] response,
                                      input int beat = 0);
    int key;
    int port;
    int line;
    fresh_start();
    key = -1;
    port = offset % PORTS;
    for (int i = 0; i < 600 && (key < 0 || !finished(key)); i++) begin
      for (int p = 0; p < PORTS; p++)
        if (send_queue[p].size() == 0 && outstanding[p] < DEFAULT_QUOTA + 2) begin
          if (chance(50)) begin
            send(p, OP_WRITE_NO_SNP_FULL, NEW_LINE);
          end else begin
            make_line(line);
            hold((p + 1) % PORTS, line, ST_UD);
            send(p, OP_READ_UNIQUE, line);
          end
        end
      if (i == offset) begin
        make_line(line);
        if (write)
          u_memory.write_error[line_addr[line]] = response;
        else begin
          u_memory.read_error[line_addr[line]] = response;
          u_memory.read_error_beat[line_addr[line]] = beat;
        end
        send(port, write ? OP_WRITE_NO_SNP_FULL : OP_READ_NO_SNP, line);
        key = last_key;
        send_queue[port].push_front(send_queue[port].pop_back());
      end
      tick();
    end
    wait_done(key, 200);
    wait_quiet();
    $display("  clk_mem %0.1f ns, %s %0d cycles into the load: err_axi set at edge %0d after the acceptance",
             mem_period, write ? "failing B" : $sformatf("failing R beat %0d", beat), offset, axi_flag_edges);
  endtask

  task automatic test_errors();
    int keys [$];
    int key;
    int line;
    rsp_item_t bogus;
    dat_item_t bogus_data;

    phase("Unknown opcodes");
    for (int p = 0; p < PORTS; p++) begin
      logic [5:0] opcode;
      opcode = p == 0 ? 6'h00 : (p == 1 ? 6'h0B : (p == 2 ? 6'h20 : 6'h3E));
      make_line(scratch_line);
      send_raw(p, opcode, {line_addr[scratch_line], 6'd0});
      keys.push_back(last_key);
      expect_flag(FLAG_PROTOCOL, cycles_ps(60));
    end
    wait_all(keys);
    send(0, OP_READ_SHARED, NEW_LINE);
    keys.push_back(last_key);
    wait_all(keys);

    phase("A request without a credit is dropped");
    fresh_start();
    txrsp_limit[1] = 4'd1;
    core_reset(reset_length());
    wait_links();
    txrsp_hold[1] = 1'b1;
    clean_uniques(1, 40, keys);
    for (int i = 0; i < 200 && held_req[1] != 0; i++)
      tick();
    tick(20);
    if (held_req[1] != 0) begin
      fail("bench: requester 1 still holds request credits");
    end else begin
      req_flit_t flit;
      flit = '0;
      flit.opcode = OP_READ_NO_SNP;
      flit.txnid = 12'hfff;
      make_line(scratch_line);
      flit.addr = {line_addr[scratch_line], 6'd0};
      flit.allow_retry = 1'b1;
      forced_req[1].push_back(flit);
      expect_flag(FLAG_PROTOCOL, cycles_ps(40));
    end
    tick(60);
    txrsp_hold[1] = 1'b0;
    wait_all(keys);
    txrsp_limit[1] = 4'd15;

    phase("CompAck and data for entries that wait for none, and txnids out of range");
    for (int round = 0; round < 4; round++) begin
      fresh_start();
      if (round < 3) begin
        bogus = '0;
        bogus.forced = 1'b1;
        bogus.flit.opcode = RSP_COMP_ACK;
        bogus.flit.txnid = round == 0 ? 12'd5 : (round == 1 ? 12'(TRACKER_DEPTH + 3) : 12'h0c5);
        bogus.ready = 32'(cycle);
        rsp_queue[round].push_back(bogus);
      end else begin
        for (int b = 0; b < 4; b++) begin
          bogus_data = '0;
          bogus_data.forced = 1'b1;
          bogus_data.flit.opcode = DAT_NON_COPY_BACK;
          bogus_data.flit.txnid = 12'd7;
          bogus_data.flit.dataid = 2'(b);
          bogus_data.flit.be = '1;
          bogus_data.flit.data = random_128();
          bogus_data.flit.parity = byte_parity(bogus_data.flit.data);
          bogus_data.ready = 32'(cycle);
          dat_queue[3].push_back(bogus_data);
        end
      end
      expect_flag(FLAG_PROTOCOL, cycles_ps(40));
      tick(50);
      send(round, OP_READ_UNIQUE, NEW_LINE);
      keys.push_back(last_key);
      send((round + 1) % PORTS, OP_WRITE_NO_SNP_FULL, NEW_LINE);
      keys.push_back(last_key);
      wait_all(keys);
    end

    phase("allow_retry 0 without a grant is taken as a first try");
    fresh_start();
    make_line(line);
    hold(2, line, ST_SC);
    send(2, OP_CLEAN_UNIQUE, line);
    key = last_key;
    txns[key].allow_retry = 1'b0;
    txns[key].illegal_no_retry = 1'b1;
    expect_flag(FLAG_PROTOCOL, cycles_ps(40));
    wait_done(key);

    phase("AXI read and write errors");
    fresh_start();
    make_line(line);
    u_memory.read_error[line_addr[line]] = AXI_SLVERR;
    send(1, OP_READ_NO_SNP, line);
    key = last_key;
    wait_done(key);
    make_line(line);
    u_memory.read_error[line_addr[line]] = AXI_DECERR;
    send(2, OP_READ_SHARED, line);
    key = last_key;
    wait_done(key);
    fresh_start();
    make_line(line);
    u_memory.write_error[line_addr[line]] = AXI_SLVERR;
    send(3, OP_WRITE_NO_SNP_FULL, line);
    key = last_key;
    wait_done(key);

    phase("err_axi within 8 cycles of a failing R beat or B, with the buffer's write port busy, at both clk_mem periods");
    begin
      real periods [2] = '{10.0, 13.7};
      real original;
      original = mem_period;
      foreach (periods[k]) begin
        if (mem_period != periods[k])
          set_mem_period(periods[k]);
        for (int i = 0; i < 6; i++)
          axi_error_under_load(1'b0, 10 + 6 * i, i % 2 == 0 ? AXI_DECERR : AXI_SLVERR, i % 2 == 0 ? 3 : i / 2);
        for (int i = 0; i < 2; i++)
          axi_error_under_load(1'b1, 12 + 20 * i, i % 2 == 0 ? AXI_SLVERR : AXI_DECERR);
      end
      if (mem_period != original)
        set_mem_period(original);
    end

    phase("A BRESP without a write to every entry while its WriteNoSnpFull waits for data: Comp at once, then the write and its own Comp");
    fresh_start();
    for (int p = 0; p < PORTS; p++)
      dat_hold[p] = 1'b1;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      send(i % PORTS, OP_WRITE_NO_SNP_FULL, NEW_LINE);
      keys.push_back(last_key);
    end
    for (int i = 0; i < 300 && count_dbid(keys) < TRACKER_DEPTH; i++)
      tick();
    if (count_dbid(keys) < TRACKER_DEPTH)
      fail($sformatf("bench: %0d of %0d writes had their DBIDResp within 300 cycles", count_dbid(keys), TRACKER_DEPTH));
    foreach (keys[i])
      if (txns[keys[i]].dbid_seen) begin
        stray_comp_owed[keys[i]] = 1'b1;
        u_memory.stray_b_ids.push_back(int'(txns[keys[i]].entry));
      end
    for (int i = 0; i < 400 && stray_comp_owed.size() > 0; i++)
      tick();
    foreach (stray_comp_owed[key])
      fail($sformatf("no Comp for %s within 400 cycles of a BRESP without a write", describe(key)));
    stray_comp_owed.delete();
    tick(8);
    for (int p = 0; p < PORTS; p++)
      dat_hold[p] = 1'b0;
    wait_all(keys);

    phase("Bad parity from a requester goes to memory unchanged and comes back as DERR");
    fresh_start();
    make_line(line);
    send(0, OP_WRITE_NO_SNP_FULL, line);
    key = last_key;
    txns[key].bad_parity = 64'h20;
    wait_done(key);
    send(1, OP_READ_NO_SNP, line);
    key = last_key;
    wait_done(key);

    phase("Bad parity on a forwarded beat");
    fresh_start();
    make_line(line);
    hold(3, line, ST_UD);
    fwd_bad_next[3] = 64'h0004_0000_0000_0000;
    send(0, OP_READ_UNIQUE, line);
    key = last_key;
    wait_done(key);

    phase("Bad parity from memory");
    fresh_start();
    make_line(line);
    u_memory.ruser_flip[line_addr[line]] = 64'h0100_0000_0000_0000;
    send(2, OP_READ_NO_SNP, line);
    key = last_key;
    wait_done(key);

    phase("A poisoned beat reaches memory with every parity bit inverted, raises err_parity and comes back as DERR");
    fresh_start();
    make_line(line);
    send(1, OP_WRITE_NO_SNP_FULL, line);
    key = last_key;
    txns[key].poison = 4'b1000;
    wait_done(key);
    send(3, OP_READ_NO_SNP, line);
    key = last_key;
    wait_done(key);

    phase("A SnpUnique answer with pass_dirty and resp SC is dropped, and the entry ends by the timeout");
    fresh_start();
    send_config(3, 4, 60);
    wait_done(last_key);
    make_line(line);
    hold(3, line, ST_UD);
    illegal_answer_next[3] = 1'b1;
    send(0, OP_READ_UNIQUE, line);
    key = last_key;
    wait_done(key, 300);
    // Beats that reached the requester before the expiry stay with it, the rest are NDERR
    for (int i = 0; i < 120 && !failed[3]; i++)
      tick();
    if (!txns[key].nderr && !(txns[key].beats == 3'd4 && entries[txns[key].entry].forwarded))
      fail("a ReadUnique whose snooper answered illegally did not complete with NDERR or the forwarded beats");
    if (!failed[3])
      fail("the requester that answered illegally was not marked failed");
    send(1, OP_READ_SHARED, NEW_LINE);
    wait_done(last_key);
    wait_quiet();
  endtask

  // Resets
  task automatic start_traffic(input int coherent_lines, input int other_lines, input int rate);
    gen_first = line_count;
    for (int i = 0; i < coherent_lines; i++)
      make_line(scratch_line);
    gen_count = coherent_lines;
    gen_nc_first = line_count;
    for (int i = 0; i < other_lines; i++)
      make_line(scratch_line);
    gen_nc_count = other_lines;
    gen_nc_percent = 40;
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p] = 1'b1;
      gen_rate[p] = rate;
      gen_max[p] = 6;
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++)
      gen_on[p] = 1'b0;
    wait_quiet();
    gen_count = 0;
    gen_nc_count = 0;
  endtask

  // A request in the first cycle that a credit allows after the reset
  task automatic first_access(input int port, input logic [5:0] opcode);
    int key;
    send(port, opcode, NEW_LINE);
    key = last_key;
    wait_done(key);
  endtask

  // After each reset the same line is written and read back
  task automatic check_line_after_reset();
    int line;
    int keys [$];
    make_line(line);
    send(1, OP_WRITE_NO_SNP_PTL, line);
    keys.push_back(last_key);
    send(1, OP_READ_NO_SNP, line);
    keys.push_back(last_key);
    send(3, OP_READ_SHARED, line, 4);
    keys.push_back(last_key);
    wait_all(keys);
  endtask

  // kind 0: rst_core_n, 1: rst_mem_n, 2: both
  task automatic reset_sweep(input int kind, input int offsets);
    for (int offset = 0; offset < offsets; offset++)
      for (int write = 0; write < 2; write++) begin
        int key;
        int line;
        make_line(line);
        send(2, write == 1 ? OP_WRITE_NO_SNP_FULL : OP_READ_NO_SNP, line);
        key = last_key;
        while (!txns[key].sent && !finished(key))
          tick();
        tick(offset);
        case (kind)
          0: core_reset(reset_length());
          1: mem_reset(reset_length());
          default: both_reset(reset_length());
        endcase
        if (kind == 1) begin
          wait_done(key, 400);
        end else begin
          wait_links();
          first_access(0, OP_READ_NO_SNP);
        end
        wait_quiet(800);
        check_line_after_reset();
        call_model(CALL_CHECK_MEMORY);
      end
  endtask

  task automatic test_reset_core();
    phase("Mid-traffic, with garbage on every input while the reset is low");
    for (int round = 0; round < 3; round++) begin
      start_traffic(32, 16, 50);
      tick(random_range(200, 500));
      garbage_in_reset = 1'b1;
      core_reset(reset_length() + real'(round) * 13.0);
      garbage_in_reset = 1'b0;
      gen_count = 0;
      gen_nc_count = 0;
      for (int p = 0; p < PORTS; p++)
        gen_on[p] = 1'b0;
      first_access(round % PORTS, OP_READ_SHARED);
      wait_quiet();
      check_idle_state();
      check_line_after_reset();
    end

    phase("Reset swept over a transfer between the clocks");
    reset_sweep(0, 40);
    start_traffic(32, 16, 40);
    tick(800);
    stop_traffic();
  endtask

  task automatic test_reset_mem();
    int keys [$];
    int key;
    int line;

    phase("rst_mem_n in mid-traffic");
    for (int round = 0; round < 3; round++) begin
      start_traffic(32, 24, 50);
      u_memory.write_latency_min = 5;
      u_memory.write_latency_max = 60;
      tick(random_range(200, 500));
      mem_reset(reset_length() + real'(round) * 17.0);
      tick(200);
      stop_traffic();
      check_idle_state();
      default_behaviour();
    end

    phase("A write-back of a snooped dirty line and a WriteBackFull cut by the reset (R4)");
    u_memory.write_latency_min = 80;
    u_memory.write_latency_max = 80;
    for (int round = 0; round < 4; round++) begin
      make_line(line);
      hold(1, line, ST_UD);
      if (round % 2 == 0) begin
        send(0, OP_READ_SHARED, line);
        key = last_key;
      end else begin
        modify(1, line);
        send(1, OP_WRITE_BACK_FULL, line);
        key = last_key;
      end
      wait_done(key);
      for (int i = 0; i < 100 && u_memory.outstanding_count == 0; i++)
        tick();
      tick(round * 5);
      mem_reset(reset_length());
      wait_quiet();
      send(2, OP_READ_SHARED, line);
      keys.push_back(last_key);
      wait_all(keys);
    end

    phase("Writes outstanding when the reset comes, then every line read back (case 6)");
    for (int round = 0; round < 2; round++) begin
      int written [$];
      for (int i = 0; i < 12; i++) begin
        make_line(line);
        written.push_back(line);
        send(i % PORTS, i % 3 == 0 ? OP_WRITE_NO_SNP_PTL : OP_WRITE_NO_SNP_FULL, line);
        keys.push_back(last_key);
      end
      send(0, OP_READ_NO_SNP, NEW_LINE);
      keys.push_back(last_key);
      tick(40 + 10 * round);
      mem_reset(reset_length());
      wait_all(keys);
      foreach (written[i])
        send(i % PORTS, OP_READ_NO_SNP, written[i]);
        keys.push_back(last_key);
      wait_all(keys);
    end
    default_behaviour();

    phase("The first cycle after the reset: a write waits in the core side and goes out at once");
    for (int round = 0; round < 4; round++) begin
      @(posedge clk_core);
      #(core_period / 4.0);
      rst_mem_n = 1'b0;
      call_model(CALL_MEM_RESET);
      make_line(line);
      send(round, OP_WRITE_NO_SNP_FULL, line);
      keys.push_back(last_key);
      #(reset_length() + 7.0 * real'(round));
      rst_mem_n = 1'b1;
      send((round + 1) % PORTS, OP_READ_NO_SNP, NEW_LINE);
      keys.push_back(last_key);
      wait_all(keys);
      send(round, OP_READ_NO_SNP, line);
      keys.push_back(last_key);
      wait_all(keys);
    end

    phase("Reads whose beats wait in the buffer for txdat credits when the reset comes");
    for (int round = 0; round < 6; round++) begin
      txdat_hold[2] = 1'b1;
      core_reset(reset_length());
      wait_links();
      u_memory.gap_percent = round < 2 ? 0 : 85;
      make_line(line);
      send(2, round % 2 == 0 ? OP_READ_UNIQUE : OP_READ_SHARED, line);
      key = last_key;
      tick(round < 2 ? 60 : 24 + 4 * round);
      if (round < 2 && u_memory.outstanding_count != 0)
        fail("bench: the read had not ended 60 cycles after its request");
      mem_reset(reset_length());
      tick();
      txdat_hold[2] = 1'b0;
      wait_done(key);
      if (round < 2 && txns[key].nderr)
        fail_about(key, "ended with NDERR, although memory had returned all four beats 40 cycles before rst_mem_n");
      wait_quiet();
      default_behaviour();
    end
    core_reset(reset_length());
    wait_links();

    phase("Reset swept over a transfer between the clocks");
    reset_sweep(1, 40);
  endtask

  task automatic test_reset_both();
    phase("Both at the minimum length, from random traffic at a random time");
    for (int round = 0; round < 4; round++) begin
      random_behaviour();
      start_traffic(32, 16, 50);
      tick(random_range(100, 600));
      #(real'(random_range(0, 99)) * core_period / 100.0);
      rst_core_n = 1'b0;
      rst_mem_n = 1'b0;
      call_model(CALL_MEM_RESET);
      call_model(CALL_CORE_RESET);
      gen_count = 0;
      gen_nc_count = 0;
      for (int p = 0; p < PORTS; p++)
        gen_on[p] = 1'b0;
      #(reset_length());
      rst_core_n = 1'b1;
      rst_mem_n = 1'b1;
      default_behaviour();
      wait_links();
      first_access(round, OP_WRITE_NO_SNP_FULL);
      wait_quiet();
      check_idle_state();
    end

    phase("Each alone at the minimum length");
    core_reset(reset_length());
    wait_links();
    first_access(1, OP_READ_UNIQUE);
    mem_reset(reset_length());
    first_access(2, OP_READ_NO_SNP);

    phase("Reset swept over a transfer between the clocks");
    reset_sweep(2, 40);
    start_traffic(32, 16, 40);
    tick(600);
    stop_traffic();
  endtask

  task automatic test_random();
    random_behaviour();
    start_traffic(48, 16, 45);
    for (int p = 0; p < PORTS; p++)
      gen_max[p] = random_range(3, 12);
    for (int i = 0; i < 6000; i++) begin
      if (i % 1500 == 700) begin
        int register;
        register = random_range(0, 3);
        send_config(3, register, random_range(2, 12));
      end
      if (i % 1500 == 1400)
        random_behaviour();
      tick();
    end
    stop_traffic();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "retry": test_retry();
      "config": test_config();
      "timeout": test_timeout();
      "writes": test_writes();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_mem": test_reset_mem();
      "reset_both": test_reset_both();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  longint cycle_limit = 400000;

  always @(posedge clk_core)
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      dump_state();
      $display("BENCH FAIL");
      $finish;
    end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    verbose = $test$plusargs("verbose");
    seed_stimulus(seed);
    init_settings();
    $display("merced_hn_tb: test %s seed %0d clk_core %0.3f ns clk_mem %0.3f ns", test_name, seed, core_period,
             mem_period);
    power_up();
    run_test();
    wait_quiet();
    check_idle_state();
    call_text = "end of run";
    call_model(CALL_CHECK_OPEN);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
