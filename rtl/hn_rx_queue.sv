// Receive queue of one credited link channel
module hn_rx_queue #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flitv,
  input  logic [WIDTH-1:0] flit,
  output logic             lcrdv,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop,
  output logic             error
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   fill;
  logic [COUNT_WIDTH-1:0]   granted;
  logic [COUNT_WIDTH-1:0]   to_return;
  logic [WIDTH-1:0]         slot [DEPTH];
  logic                     accept;
  logic                     give;

  assign accept = flitv && (granted != '0);

  // A slot freed this cycle returns its credit at once
  assign give = (to_return != '0) || (pop && head_valid);
  assign head_valid = (fill != '0);
  assign head = slot[read_pointer];

  // Slots, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clock;
    logic slot_load;

    assign slot_load = accept && (write_pointer == POINTER_WIDTH'(i));

    hn_clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_load),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= flit;
      end
    end

    assign slot[i] = stored;
  end

  // Pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (accept) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (pop && head_valid) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      fill <= fill + COUNT_WIDTH'(accept) - COUNT_WIDTH'(pop && head_valid);
    end
  end

  // Credits: all of them one a cycle after reset, then one for each slot freed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      to_return <= COUNT_WIDTH'(DEPTH);
      granted <= '0;
      lcrdv <= 1'b0;
      error <= 1'b0;
    end else begin
      to_return <= to_return - COUNT_WIDTH'(give) + COUNT_WIDTH'(pop && head_valid);
      granted <= granted + COUNT_WIDTH'(give) - COUNT_WIDTH'(accept);
      lcrdv <= give;
      error <= flitv && !accept;
    end
  end

endmodule
