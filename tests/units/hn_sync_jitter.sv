// Test model of hn_sync: a bit that changed shortly before the clock edge is taken at random
// either with its new value or with its old one, as a metastable first stage may resolve
module hn_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam real WINDOW_NS = 3.0;

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] d_before;
  logic [WIDTH-1:0] d_seen;
  real              changed_at [WIDTH];

  initial begin
    d_seen = d;
    d_before = d;
    for (int index = 0; index < WIDTH; index++) begin
      changed_at[index] = -100.0;
    end
  end

  always @(d) begin
    for (int index = 0; index < WIDTH; index++) begin
      if (d[index] !== d_seen[index]) begin
        d_before[index] = d_seen[index];
        changed_at[index] = $realtime;
      end
    end
    d_seen = d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      for (int index = 0; index < WIDTH; index++) begin
        if ($realtime - changed_at[index] < WINDOW_NS && ($urandom % 2) == 1) begin
          sync_stage1[index] <= d_before[index];
        end else begin
          sync_stage1[index] <= d[index];
        end
      end
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
