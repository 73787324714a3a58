// Receive queue of one credited link channel
//
// Slots are written in turn and read through a one-hot read pointer. In a data queue the head
// bits from CONTROL_LSB up are the fields that the consumer decides on, and they come from a
// register that follows the head. The payload bits below them show the slot of the head of the
// cycle before, so that a consumer can take a beat's payload in the cycle after its pop, from
// registers and without a select of its own. That slot cannot be written again before then,
// because its credit is returned at the pop at the earliest.
module hn_rx_queue #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 4,
  // Flits wider than one beat carry their 144 data and parity bits at the bottom
  parameter int CONTROL_LSB = (WIDTH > 144) ? 144 : WIDTH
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
  localparam int CONTROL_WIDTH = WIDTH - CONTROL_LSB;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [DEPTH-1:0]         read_select;
  logic [DEPTH-1:0]         next_select;
  logic [COUNT_WIDTH-1:0]   fill;
  logic [COUNT_WIDTH-1:0]   granted;
  logic [COUNT_WIDTH-1:0]   to_return;
  logic [WIDTH-1:0]         slot [DEPTH];
  logic [WIDTH-1:0]         head_slot;
  logic [WIDTH-1:0]         following;
  logic                     accept;
  logic                     take;
  logic                     returning;

  assign accept = flitv && (granted != '0);
  assign take = pop && head_valid;
  assign head_valid = (fill != '0);
  assign next_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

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

  // Head and the slot behind it
  always_comb begin
    head_slot = '0;
    following = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_slot = head_slot | ({WIDTH{read_select[i]}} & slot[i]);
      following = following | ({WIDTH{next_select[i]}} & slot[i]);
    end
  end

  // Control fields of the head. They load after a pop, or while the queue is empty, from the
  // next slot, or from the flit arriving now when at most one flit is held, because that slot
  // is written at this edge. The late pop only opens the clock gate.
  if (CONTROL_WIDTH > 0) begin : g_control
    logic [CONTROL_WIDTH-1:0] control;
    logic                     control_load;
    logic                     control_clock;
    logic [CONTROL_LSB-1:0]   payload;

    assign control_load = take || (fill == '0);

    hn_clock_gate u_control_gate (
      .clk     (clk),
      .enable  (control_load),
      .scan_en (scan_en),
      .gclk    (control_clock)
    );

    always_ff @(posedge control_clock or negedge rst_n) begin
      if (!rst_n) begin
        control <= '0;
      end else begin
        control <= (fill <= COUNT_WIDTH'(1)) ? flit[WIDTH-1:CONTROL_LSB] : following[WIDTH-1:CONTROL_LSB];
      end
    end

    // The last head's select is kept once for each group of 48 payload bits, because the
    // payload goes to the three channels of the buffer. Synthesis would merge the copies, so
    // they are marked keep.
    localparam int GROUPS = (CONTROL_LSB + 47) / 48;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int LOW = 48 * g;
      localparam int SIZE = (CONTROL_LSB - LOW < 48) ? CONTROL_LSB - LOW : 48;

      logic [DEPTH-1:0] group_select;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_select <= DEPTH'(1);
        end else begin
          group_select <= read_select;
        end
      end

      always_comb begin
        payload[LOW +: SIZE] = '0;
        for (int i = 0; i < DEPTH; i++) begin
          payload[LOW +: SIZE] = payload[LOW +: SIZE] | ({SIZE{group_select[i]}} & slot[i][LOW +: SIZE]);
        end
      end
    end

    assign head = {control, payload};
  end else begin : g_direct
    assign head = head_slot;
  end

  // Pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      fill <= '0;
    end else begin
      if (accept) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (take) begin
        read_select <= next_select;
      end

      fill <= take ? (fill + COUNT_WIDTH'(accept) - 1'b1) : (fill + COUNT_WIDTH'(accept));
    end
  end

  // Credits: all of them one a cycle after reset, then one for each slot freed. A slot freed
  // this cycle returns its credit at once.
  assign returning = (to_return != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      to_return <= COUNT_WIDTH'(DEPTH);
      granted <= '0;
      lcrdv <= 1'b0;
      error <= 1'b0;
    end else begin
      to_return <= take ? to_return : (to_return - COUNT_WIDTH'(returning));
      granted <= take ? (granted + 1'b1 - COUNT_WIDTH'(accept))
                      : (granted + COUNT_WIDTH'(returning) - COUNT_WIDTH'(accept));
      lcrdv <= take || returning;
      error <= flitv && !accept;
    end
  end

endmodule
