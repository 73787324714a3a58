// Dual-clock FIFO with Gray-coded pointers and clock-gated storage rows. Each end is reset by
// its own domain only and is cleared synchronously while the far domain is down, so a far
// pointer that jumps back to zero is never acted on. The write pointer takes one flop more into
// the read domain than the clear's synchronizer, so the read end sees the clear no later.
module hn_async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_WIDTH = 2
) (
  input  logic                  scan_en,
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_clear,
  input  logic                  wr_push,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [ADDR_WIDTH:0]   wr_count,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_clear,
  input  logic                  rd_pop,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0] storage [DEPTH];

  // pointers
  logic [ADDR_WIDTH:0] write_binary;
  logic [ADDR_WIDTH:0] write_next;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] read_gray_synced;
  logic [ADDR_WIDTH:0] read_binary_synced;
  logic                write_full;
  logic                write_accept;
  logic [ADDR_WIDTH:0] read_binary;
  logic [ADDR_WIDTH:0] read_next;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] write_gray_synced;
  logic [ADDR_WIDTH:0] write_gray_delayed;
  logic                read_accept;

  // write end
  assign write_full = (write_gray == {~read_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_synced[ADDR_WIDTH-2:0]});
  assign write_accept = wr_push & ~write_full & ~wr_clear;
  assign write_next = write_binary + {{ADDR_WIDTH{1'b0}}, write_accept};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (wr_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  hn_sync #(.WIDTH(ADDR_WIDTH + 1)) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_comb begin
    read_binary_synced[ADDR_WIDTH] = read_gray_synced[ADDR_WIDTH];
    for (int bit_index = ADDR_WIDTH - 1; bit_index >= 0; bit_index--) begin
      read_binary_synced[bit_index] = read_binary_synced[bit_index + 1] ^ read_gray_synced[bit_index];
    end
  end

  assign wr_count = write_binary - read_binary_synced;

  // storage rows
  // The rows have no reset on purpose. The far end may still read a row for a few cycles after
  // this end's reset, and a row cleared under it would hand out a command or beat of zeros.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_write;
    logic             row_clock;
    logic [WIDTH-1:0] row_data;

    assign row_write = write_accept & (write_binary[ADDR_WIDTH-1:0] == row);

    hn_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (row_write),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= wr_data;
    end

    assign storage[row] = row_data;
  end

  // read end
  hn_sync #(.WIDTH(ADDR_WIDTH + 1)) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_gray_delayed <= '0;
    end else begin
      write_gray_delayed <= write_gray_synced;
    end
  end

  assign rd_empty = rd_clear | (read_gray == write_gray_delayed);
  assign read_accept = rd_pop & ~rd_empty;
  assign read_next = read_binary + {{ADDR_WIDTH{1'b0}}, read_accept};

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (rd_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign rd_data = storage[read_binary[ADDR_WIDTH-1:0]];

endmodule
