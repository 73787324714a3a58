// Core side of the AXI bridge: packs commands and write beats into the FIFOs toward memory and
// unpacks read beats and write responses coming back. It also runs the core half of the
// handshake that brings the memory side up. After its own reset, or when it sees mem_ready fall,
// it empties its FIFO ends and raises core_waiting, and mem_up rises once the memory side
// answers with mem_ready.
module hn_axi_core (
  input  logic         clk_core,
  input  logic         core_rst_n,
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
  input  logic         mem_ready,
  input  logic         axi_failed,
  output logic         axi_error,
  output logic         core_waiting,
  output logic         fifo_clear,

  output logic         ar_push,
  output logic [46:0]  ar_data,
  input  logic         ar_full,
  output logic         aw_push,
  output logic [46:0]  aw_data,
  input  logic         aw_full,
  output logic         w_push,
  output logic [159:0] w_data,
  input  logic         w_full,
  output logic         r_pop,
  input  logic [152:0] r_data,
  input  logic         r_empty,
  output logic         b_pop,
  input  logic [7:0]   b_data,
  input  logic         b_empty
);

  // memory side handshake
  logic       mem_ready_seen;
  logic [1:0] primed;
  logic       seen_low;
  logic       clear_before;

  hn_sync u_mem_ready_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (mem_ready),
    .q     (mem_ready_seen)
  );

  // The synchronizer reads 0 for two cycles after reset before it shows a real sample, and a
  // stale mem_ready from before this reset must not bring the memory side up. So mem_up waits
  // until a real sample has shown mem_ready low once.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      primed <= 2'b00;
      seen_low <= 1'b0;
    end else begin
      primed <= {primed[0], 1'b1};
      if (primed[1] && !mem_ready_seen) begin
        seen_low <= 1'b1;
      end
    end
  end

  assign mem_up = seen_low & mem_ready_seen;
  assign fifo_clear = ~mem_up;

  // AXI failure flag of the memory side
  hn_sync u_axi_failed_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (axi_failed),
    .q     (axi_error)
  );

  // core_waiting rises one cycle after the FIFO pointers have been cleared, so that the memory
  // side never samples the pointers in the same edge as the flag.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_before <= 1'b0;
      core_waiting <= 1'b0;
    end else begin
      clear_before <= fifo_clear;
      core_waiting <= seen_low & fifo_clear & clear_before;
    end
  end

  // commands and write beats
  assign rd_cmd_ready = mem_up & ~ar_full;
  assign ar_push = rd_cmd_valid & rd_cmd_ready;
  assign ar_data = {rd_cmd_id, rd_cmd_addr, rd_cmd_cache, rd_cmd_prot};

  assign wr_cmd_ready = mem_up & ~aw_full;
  assign aw_push = wr_cmd_valid & wr_cmd_ready;
  assign aw_data = {wr_cmd_id, wr_cmd_addr, wr_cmd_cache, wr_cmd_prot};

  assign wr_beat_ready = mem_up & ~w_full;
  assign w_push = wr_beat_valid & wr_beat_ready;
  assign w_data = {wr_beat_data, wr_beat_strb, wr_beat_parity};

  // The memory side counts beats itself and makes wlast from the count, so wr_beat_last is
  // only checked here.
  logic [1:0] write_beat;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_beat <= 2'd0;
    end else if (fifo_clear) begin
      write_beat <= 2'd0;
    end else if (w_push) begin
      write_beat <= write_beat + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (w_push) begin
      assert (wr_beat_last == (write_beat == 2'd3));
    end
  end

  // read beats and write responses
  // Both come out of a core register loaded through the FIFO's read mux alone, because the
  // rows are clk_mem flops and their paths into clk_core are bounded to one core period.
  logic         r_held;
  logic         r_clock;
  logic [152:0] r_hold;
  logic         b_held;
  logic         b_clock;
  logic [7:0]   b_hold;

  assign r_pop = mem_up & ~r_empty & (~r_held | rd_beat_ready);
  assign b_pop = mem_up & ~b_empty & (~b_held | b_ready);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      r_held <= 1'b0;
      b_held <= 1'b0;
    end else if (fifo_clear) begin
      r_held <= 1'b0;
      b_held <= 1'b0;
    end else begin
      if (r_pop) begin
        r_held <= 1'b1;
      end else if (rd_beat_ready) begin
        r_held <= 1'b0;
      end
      if (b_pop) begin
        b_held <= 1'b1;
      end else if (b_ready) begin
        b_held <= 1'b0;
      end
    end
  end

  hn_clock_gate u_r_gate (
    .clk     (clk_core),
    .enable  (r_pop),
    .scan_en (scan_en),
    .gclk    (r_clock)
  );

  hn_clock_gate u_b_gate (
    .clk     (clk_core),
    .enable  (b_pop),
    .scan_en (scan_en),
    .gclk    (b_clock)
  );

  always_ff @(posedge r_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      r_hold <= '0;
    end else begin
      r_hold <= r_data;
    end
  end

  always_ff @(posedge b_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_hold <= '0;
    end else begin
      b_hold <= b_data;
    end
  end

  // A beat held when the memory side goes down may still be taken, and the buffer drops it
  assign rd_beat_valid = r_held;
  assign rd_beat_id = r_hold[152:147];
  assign rd_beat_data = r_hold[146:19];
  assign rd_beat_parity = r_hold[18:3];
  assign rd_beat_resp = r_hold[2:1];
  assign rd_beat_last = r_hold[0];

  assign b_valid = mem_up & b_held;
  assign b_id = b_hold[7:2];
  assign b_resp = b_hold[1:0];

endmodule
