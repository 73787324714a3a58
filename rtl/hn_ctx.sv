// Context macros: A holds line address and attributes for memory issue, B the byte mask of a
// partial inbound line
//
// Both macros are single-port and their writes go first. A is written in P3 for requests
// that move data, and read when such an entry issues to memory. B is written with each
// beat of a partial write and read once before its memory write. The buffer write port
// holds back requester beats while a B read waits, so that read is granted within two cycles.
module hn_ctx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        context_write_valid,
  input  logic [5:0]  context_write_index,
  input  logic [40:0] context_write_data,
  input  logic        context_read_request,
  input  logic [5:0]  context_read_index,
  output logic        context_read_grant,
  output logic        context_valid,
  output logic [40:0] context_data,

  input  logic        mask_write_valid,
  input  logic [5:0]  mask_write_index,
  input  logic [1:0]  mask_write_dataid,
  input  logic [15:0] mask_write_enable,
  input  logic        mask_read_request,
  input  logic [5:0]  mask_read_index,
  output logic        mask_read_grant,
  output logic        mask_valid,
  output logic [63:0] mask_data
);

  // Macro A
  logic [63:0] context_out;
  logic        context_read_stage;

  assign context_read_grant = context_read_request && !context_write_valid;

  hn_sram_64x64 u_ctx_a (
    .clk    (clk),
    .enable (context_write_valid || context_read_request),
    .write  (context_write_valid),
    .addr   (context_write_valid ? context_write_index : context_read_index),
    .wdata  ({23'd0, context_write_data}),
    .wmask  ({23'd0, {41{1'b1}}}),
    .rdata  (context_out)
  );

  // Macro B, sixteen mask bits a beat. A mask write goes to the macro one cycle after the
  // buffer's entry check, from registers, so that check stays off the macro inputs. The mask
  // of an entry is read only after its entry has seen the last beat and queued its write,
  // which is two cycles later at the earliest.
  logic        mask_store_valid;
  logic [5:0]  mask_store_index;
  logic [1:0]  mask_store_dataid;
  logic [15:0] mask_store_enable;
  logic [63:0] mask_wdata;
  logic [63:0] mask_wmask;
  logic [63:0] mask_out;
  logic        mask_read_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_store_valid <= 1'b0;
      mask_store_index <= '0;
      mask_store_dataid <= '0;
      mask_store_enable <= '0;
    end else begin
      mask_store_valid <= mask_write_valid;
      mask_store_index <= mask_write_index;
      mask_store_dataid <= mask_write_dataid;
      mask_store_enable <= mask_write_enable;
    end
  end

  assign mask_read_grant = mask_read_request && !mask_store_valid;
  assign mask_wdata = {4{mask_store_enable}};
  assign mask_wmask = 64'hFFFF << {mask_store_dataid, 4'b0000};

  hn_sram_64x64 u_ctx_b (
    .clk    (clk),
    .enable (mask_store_valid || mask_read_request),
    .write  (mask_store_valid),
    .addr   (mask_store_valid ? mask_store_index : mask_read_index),
    .wdata  (mask_wdata),
    .wmask  (mask_wmask),
    .rdata  (mask_out)
  );

  // Capture beside the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_read_stage <= 1'b0;
      mask_read_stage <= 1'b0;
      context_valid <= 1'b0;
      mask_valid <= 1'b0;
    end else begin
      context_read_stage <= context_read_grant;
      mask_read_stage <= mask_read_grant;
      context_valid <= context_read_stage;
      mask_valid <= mask_read_stage;
    end
  end

  logic context_clock;
  logic mask_clock;

  hn_clock_gate u_context_gate (
    .clk     (clk),
    .enable  (context_read_stage),
    .scan_en (scan_en),
    .gclk    (context_clock)
  );

  hn_clock_gate u_mask_gate (
    .clk     (clk),
    .enable  (mask_read_stage),
    .scan_en (scan_en),
    .gclk    (mask_clock)
  );

  always_ff @(posedge context_clock or negedge rst_n) begin
    if (!rst_n) begin
      context_data <= '0;
    end else begin
      context_data <= context_out[40:0];
    end
  end

  always_ff @(posedge mask_clock or negedge rst_n) begin
    if (!rst_n) begin
      mask_data <= '0;
    end else begin
      mask_data <= mask_out;
    end
  end

endmodule
