// Receiving end of one link channel in a requester model
`timescale 1ns/1ps

module hn_tb_credit_sink #(
  parameter string NAME = "channel",
  parameter int INDEX = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_up,
  input  logic       flitv,
  input  logic [3:0] limit,
  input  logic       hold,
  input  logic       exempt,
  output logic       lcrdv
);
  import hn_tb_pkg::*;

  int held = 0;
  int flits = 0;
  logic give = 1'b0;

  initial lcrdv = 1'b0;

  // The home node may send in the cycle after it sampled a credit, so a flit
  // is checked against the credits held before this edge's credit is added.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held = 0;
      give = 1'b0;
    end else begin
      if (flitv) begin
        flits++;
        if (!exempt) begin
          if (held == 0)
            report_error($sformatf("%s of requester %0d: flit sent without a credit", NAME, INDEX));
          else
            held--;
        end
      end

      if (lcrdv)
        held++;

      give = link_up && !hold && held < int'(limit);
    end
  end

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n)
      lcrdv <= 1'b0;
    else
      lcrdv <= give;
  end

endmodule
