// Link layer of one requester port
//
// The three receive channels land in credited queues at the pins. txrsp is driven from a
// register fed by three sources in fixed priority: the queue of RetryAck and immediate Comp
// flits from P2, PCrdGrants, and tracker responses. txdat is a register loaded
// from the buffer read-out, whose credits the read scheduler takes when it issues the read.
module hn_port
  import hn_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       rxreq_flitv,
  input  logic [REQ_FLIT_WIDTH-1:0]  rxreq_flit,
  output logic                       rxreq_lcrdv,
  output logic                       txrsp_flitv,
  output logic [RSP_FLIT_WIDTH-1:0]  txrsp_flit,
  input  logic                       txrsp_lcrdv,
  input  logic                       rxrsp_flitv,
  input  logic [RSP_FLIT_WIDTH-1:0]  rxrsp_flit,
  output logic                       rxrsp_lcrdv,
  input  logic                       rxdat_flitv,
  input  logic [WDAT_FLIT_WIDTH-1:0] rxdat_flit,
  output logic                       rxdat_lcrdv,
  output logic                       txdat_flitv,
  output logic [RDAT_FLIT_WIDTH-1:0] txdat_flit,
  input  logic                       txdat_lcrdv,

  output logic                       request_valid,
  output logic [REQ_FLIT_WIDTH-1:0]  request_flit,
  input  logic                       request_pop,
  output logic                       ack_valid,
  output logic [RSP_FLIT_WIDTH-1:0]  ack_flit,
  input  logic                       ack_pop,
  output logic                       data_valid,
  output logic [WDAT_FLIT_WIDTH-1:0] data_flit,
  input  logic                       data_pop,

  input  logic                       early_valid,
  input  logic [RSP_FLIT_WIDTH-1:0]  early_flit,
  output logic [2:0]                 early_room,
  input  logic                       grant,
  input  logic                       tracker_valid,
  input  logic [RSP_FLIT_WIDTH-1:0]  tracker_flit,
  output logic                       tracker_take,

  input  logic                       read_valid,
  input  logic [RDAT_FLIT_WIDTH-1:0] read_flit,
  input  logic                       read_credit_take,
  output logic                       read_credit,

  output logic                       error
);

  logic request_error;
  logic ack_error;
  logic data_error;

  // Receive channels
  hn_rx_queue #(.WIDTH(REQ_FLIT_WIDTH), .DEPTH(4)) u_rxreq (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flitv      (rxreq_flitv),
    .flit       (rxreq_flit),
    .lcrdv      (rxreq_lcrdv),
    .head_valid (request_valid),
    .head       (request_flit),
    .pop        (request_pop),
    .error      (request_error)
  );

  hn_rx_queue #(.WIDTH(RSP_FLIT_WIDTH), .DEPTH(4)) u_rxrsp (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flitv      (rxrsp_flitv),
    .flit       (rxrsp_flit),
    .lcrdv      (rxrsp_lcrdv),
    .head_valid (ack_valid),
    .head       (ack_flit),
    .pop        (ack_pop),
    .error      (ack_error)
  );

  hn_rx_queue #(.WIDTH(WDAT_FLIT_WIDTH), .DEPTH(4)) u_rxdat (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flitv      (rxdat_flitv),
    .flit       (rxdat_flit),
    .lcrdv      (rxdat_lcrdv),
    .head_valid (data_valid),
    .head       (data_flit),
    .pop        (data_pop),
    .error      (data_error)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= request_error || ack_error || data_error;
    end
  end

  // Credits given by the requester
  logic       txrsp_credit_in;
  logic       txdat_credit_in;
  logic [3:0] txrsp_credits;
  logic [3:0] txdat_credits;
  logic       credit;
  logic       send;
  logic       credit_next;
  logic       read_credit_next;

  // Each count keeps a flag of being nonzero, which is what the choices read. The counts and
  // flags are worked out with the take of this cycle last, because it comes late.
  logic [3:0] txrsp_spent;
  logic [3:0] txrsp_kept;
  logic [3:0] txdat_spent;
  logic [3:0] txdat_kept;

  assign txrsp_spent = txrsp_credit_in ? txrsp_credits : txrsp_credits - 4'd1;
  assign txrsp_kept = txrsp_credit_in ? txrsp_credits + 4'd1 : txrsp_credits;
  assign txdat_spent = txdat_credit_in ? txdat_credits : txdat_credits - 4'd1;
  assign txdat_kept = txdat_credit_in ? txdat_credits + 4'd1 : txdat_credits;

  assign credit_next = !send ? (txrsp_credit_in || credit)
                             : (txrsp_credit_in ? credit : (txrsp_credits[3:1] != '0));
  assign read_credit_next = !read_credit_take ? (txdat_credit_in || read_credit)
                                              : (txdat_credit_in ? read_credit : (txdat_credits[3:1] != '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txrsp_credit_in <= 1'b0;
      txdat_credit_in <= 1'b0;
      txrsp_credits <= '0;
      txdat_credits <= '0;
      credit <= 1'b0;
      read_credit <= 1'b0;
    end else begin
      txrsp_credit_in <= txrsp_lcrdv;
      txdat_credit_in <= txdat_lcrdv;
      txrsp_credits <= send ? txrsp_spent : txrsp_kept;
      txdat_credits <= read_credit_take ? txdat_spent : txdat_kept;
      credit <= credit_next;
      read_credit <= read_credit_next;
    end
  end

  // Queue of RetryAck and immediate Comp flits
  logic [RSP_FLIT_WIDTH-1:0] early_slot [4];
  logic [1:0]                early_write;
  logic [1:0]                early_read;
  logic [2:0]                early_fill;
  logic                      early_empty;
  logic                      early_pop;

  assign early_room = 3'd4 - early_fill;

  for (genvar i = 0; i < 4; i++) begin : g_early
    logic slot_clock;

    hn_clock_gate u_gate (
      .clk     (clk),
      .enable  (early_valid && (early_write == 2'(i))),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    logic [RSP_FLIT_WIDTH-1:0] stored;

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= early_flit;
      end
    end

    assign early_slot[i] = stored;
  end

  // The P2 decision that writes this queue comes late, so it only selects
  logic [2:0] early_left;

  assign early_left = early_fill - 3'(early_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_write <= '0;
      early_read <= '0;
      early_fill <= '0;
      early_empty <= 1'b1;
    end else begin
      early_write <= early_valid ? early_write + 2'd1 : early_write;
      early_read <= early_read + 2'(early_pop);
      early_fill <= early_valid ? early_left + 3'd1 : early_left;
      early_empty <= !early_valid && (early_left == 3'd0);
    end
  end

  // Grants waiting for txrsp
  logic [5:0] grants_pending;
  logic       grants_none;
  logic       grant_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grants_pending <= '0;
      grants_none <= 1'b1;
    end else begin
      grants_pending <= grants_pending + 6'(grant) - 6'(grant_send);
      grants_none <= grants_none ? (!grant || grant_send) : ((grants_pending == 6'd1) && grant_send && !grant);
    end
  end

  // txrsp source choice
  logic [RSP_FLIT_WIDTH-1:0] grant_flit;
  // A RetryAck must reach the pins before the grant that answers it. Grants then go ahead of
  // tracker responses, so that a grant is never held back behind this port's own responses
  // while grants to the other ports go out.
  assign early_pop = credit && !early_empty;
  assign grant_send = credit && early_empty && (!grants_none || grant);
  assign tracker_take = credit && tracker_valid && !early_pop && !grant_send;
  assign send = tracker_take || early_pop || grant_send;

  always_comb begin
    grant_flit = '0;
    grant_flit[RSP_OPCODE_LSB +: 4] = RSP_PCRD_GRANT;
  end

  logic txrsp_clock;

  hn_clock_gate u_txrsp_gate (
    .clk     (clk),
    .enable  (send),
    .scan_en (scan_en),
    .gclk    (txrsp_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txrsp_flitv <= 1'b0;
    end else begin
      txrsp_flitv <= send;
    end
  end

  always_ff @(posedge txrsp_clock or negedge rst_n) begin
    if (!rst_n) begin
      txrsp_flit <= '0;
    end else if (early_pop) begin
      txrsp_flit <= early_slot[early_read];
    end else if (grant_send) begin
      txrsp_flit <= grant_flit;
    end else begin
      txrsp_flit <= tracker_flit;
    end
  end

  // Read data out
  logic txdat_clock;

  hn_clock_gate u_txdat_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (txdat_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txdat_flitv <= 1'b0;
    end else begin
      txdat_flitv <= read_valid;
    end
  end

  always_ff @(posedge txdat_clock or negedge rst_n) begin
    if (!rst_n) begin
      txdat_flit <= '0;
    end else begin
      txdat_flit <= read_flit;
    end
  end

endmodule
