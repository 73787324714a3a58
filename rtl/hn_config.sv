// Quota and snoop timeout registers, written by CfgWrite packets in P2
module hn_config
  import hn_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            write_valid,
  input  logic [1:0]      write_port,
  input  logic [3:0]      write_register,
  input  logic [15:0]     write_value,
  output logic            write_legal,
  output logic [3:0][6:0] quota,
  output logic [15:0]     timeout
);

  localparam logic [6:0] QUOTA_RESET = 7'(TRACKER_DEPTH / 4);

  logic quota_register;
  logic value_legal;

  assign quota_register = (write_register < CFG_REG_TIMEOUT);
  assign value_legal = !quota_register || ((write_value != '0) && (write_value <= 16'(TRACKER_DEPTH)));
  assign write_legal = (write_port == 2'd3) && (write_register <= CFG_REG_TIMEOUT) && value_legal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quota <= {4{QUOTA_RESET}};
      timeout <= TIMEOUT_RESET;
    end else if (write_valid && write_legal) begin
      if (quota_register) begin
        quota[write_register[1:0]] <= write_value[6:0];
      end else begin
        timeout <= write_value;
      end
    end
  end

endmodule
