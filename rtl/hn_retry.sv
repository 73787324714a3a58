// Quota counts, retry decision inputs and protocol credit grants
//
// Entry and quota counts are counters, and the flags computed from them are registered with
// the allocation and grant of the same edge already counted, so that P2 only corrects them
// with the retirement of the next edge and with this cycle's grant.
// Reservations are counts: a grant holds one free entry back for its requester, and the
// credited request then takes the lowest free entry. The grant wins over a same-cycle
// allocation of the last free entry.
module hn_retry #(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         retire_valid,
  input  logic [3:0]                   retire_of,
  input  logic [3:0]                   release_of,
  input  logic [3:0][6:0]              quota,
  input  logic                         quota_written,
  input  logic                         retry_valid,
  input  logic                         allocate_normal,
  input  logic                         allocate_credited,
  input  logic [1:0]                   decision_port,
  output logic [3:0]                   accept_ok,
  output logic [3:0]                   has_reservation,
  output logic                         grant,
  output logic [1:0]                   grant_port
);

  localparam int COUNT_WIDTH = 7;

  // RetryAcks not yet granted, up to one for every txnid of a requester
  localparam int RETRIED_WIDTH = 13;

  // Counters kept exactly
  logic [3:0][COUNT_WIDTH-1:0] reserved;
  logic [3:0][RETRIED_WIDTH-1:0] retried;
  logic [3:0]                    retried_any;
  logic [3:0][RETRIED_WIDTH-1:0] retried_next;
  logic [COUNT_WIDTH-1:0]      reserved_total;

  always_comb begin
    reserved_total = '0;
    for (int r = 0; r < 4; r++) begin
      reserved_total = reserved_total + reserved[r];
    end
  end

  // A RetryAck reaches its port's response queue a cycle after P2, and the retried count
  // follows it, so that no grant can go out ahead of the RetryAck it answers
  logic       retry_last;
  logic [1:0] retry_last_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_last <= 1'b0;
      retry_last_port <= '0;
    end else begin
      retry_last <= retry_valid;
      retry_last_port <= decision_port;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_counters
    logic granted_here;
    logic credited_here;
    logic retried_here;

    assign granted_here = grant && (grant_port == 2'(r));
    assign credited_here = allocate_credited && (decision_port == 2'(r));
    assign retried_here = retry_last && (retry_last_port == 2'(r));
    assign has_reservation[r] = (reserved[r] != '0);
    assign retried_next[r] = retried[r] + RETRIED_WIDTH'(retried_here) - RETRIED_WIDTH'(granted_here);

    // The grant decision reads a flag of the count, kept beside it
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reserved[r] <= '0;
        retried[r] <= '0;
        retried_any[r] <= 1'b0;
      end else begin
        reserved[r] <= reserved[r] + COUNT_WIDTH'(granted_here) - COUNT_WIDTH'(credited_here);
        retried[r] <= retried_next[r];
        retried_any[r] <= (retried_next[r] != '0);
      end
    end
  end

  // Entries in use, and entries that count against each requester's quota
  logic [COUNT_WIDTH-1:0]      used;
  logic [3:0][COUNT_WIDTH-1:0] held;
  logic                        allocate;

  assign allocate = allocate_normal || allocate_credited;

  // Retirements and releases of this edge are counted at once, so a freed entry can be
  // granted in the next cycle. The allocation of this edge is corrected for in P2 instead.
  // Each counter's possible next values are formed from the count alone and picked by the
  // events, which come late.
  logic [3:0][1:0] leaving;

  for (genvar r = 0; r < 4; r++) begin : g_leaving
    assign leaving[r] = 2'(retire_of[r]) + 2'(release_of[r]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      held <= '0;
    end else begin
      case ({allocate, retire_valid})
        2'b10: used <= used + COUNT_WIDTH'(1);
        2'b01: used <= used - COUNT_WIDTH'(1);
        default: used <= used;
      endcase
      for (int r = 0; r < 4; r++) begin
        case ({allocate && (decision_port == 2'(r)), leaving[r]})
          3'b100: held[r] <= held[r] + COUNT_WIDTH'(1);
          3'b001, 3'b110: held[r] <= held[r] - COUNT_WIDTH'(1);
          3'b010: held[r] <= held[r] - COUNT_WIDTH'(2);
          default: held[r] <= held[r];
        endcase
      end
    end
  end

  // Flags one cycle old
  // They are compared for every number of entries that can retire or release at this edge and
  // for every number of decisions taken at it, and then picked, so that neither the
  // retirement choice nor the decisions reach the comparators. Flag j of a requester is
  // "below its quota with j - 1 more entries held", and free flag j is "j more entries free".
  logic [COUNT_WIDTH-1:0]  free_unreserved;
  logic [4:0]              free_compare;
  logic [2:0]              free_flags;
  logic [3:0][6:0]         quota_compare;
  logic [3:0][2:0]         below_quota;
  logic [1:0]              free_base;
  logic [3:0][1:0]         quota_base;

  assign free_unreserved = COUNT_WIDTH'(TRACKER_DEPTH) - used - reserved_total;

  assign free_compare[0] = 1'b1;

  for (genvar k = 1; k <= 4; k++) begin : g_free_compare
    assign free_compare[k] = (free_unreserved >= COUNT_WIDTH'(k));
  end

  for (genvar r = 0; r < 4; r++) begin : g_quota_compare
    logic [7:0] taken;

    assign taken = 8'(held[r]) + 8'(reserved[r]);

    // Offset j stands for j - 3 more entries held
    for (genvar j = 0; j < 7; j++) begin : g_offset
      assign quota_compare[r][j] = (taken + 8'(j)) < (8'(quota[r]) + 8'd3);
    end
  end

  // Decisions of this edge that the counts do not show yet: a normal allocation and a grant
  // take a free entry, and both count against their requester
  assign free_base = 2'(allocate_normal) + 2'(grant);

  for (genvar r = 0; r < 4; r++) begin : g_base
    assign quota_base[r] = 2'(allocate_normal && (decision_port == 2'(r))) + 2'(grant && (grant_port == 2'(r)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_flags <= '0;
      below_quota <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        free_flags[j] <= (int'(free_base) + j == 0) ? 1'b1
                       : (retire_valid ? free_compare[int'(free_base) + j - 1] : free_compare[int'(free_base) + j]);
      end
      for (int r = 0; r < 4; r++) begin
        for (int j = 0; j < 3; j++) begin
          below_quota[r][j] <= quota_compare[r][int'(quota_base[r]) + j + 2 - int'(leaving[r])];
        end
      end
    end
  end

  logic quota_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quota_changed <= 1'b0;
    end else begin
      quota_changed <= quota_written;
    end
  end

  // The entry that retires at the next edge is counted as gone already. Its retirement was
  // chosen a cycle after it was done, and this gives the decisions that cycle back.
  logic       free_one_more;
  logic       free_two_more;
  logic [3:0] room_now;
  logic [3:0] room_next;

  assign free_one_more = retire_valid ? free_flags[0] : free_flags[1];
  assign free_two_more = retire_valid ? free_flags[1] : free_flags[2];

  for (genvar r = 0; r < 4; r++) begin : g_room
    assign room_now[r] = retire_of[r] ? below_quota[r][0] : below_quota[r][1];
    assign room_next[r] = retire_of[r] ? below_quota[r][1] : below_quota[r][2];
  end

  // Round-robin grant
  logic [3:0] wanting;
  logic [1:0] grant_last;
  logic       grant_found;
  logic [1:0] grant_winner;
  logic       grant_room;

  assign grant_room = free_one_more && !quota_changed;

  for (genvar r = 0; r < 4; r++) begin : g_wanting
    assign wanting[r] = retried_any[r] && room_now[r];
  end

  always_comb begin
    grant_found = 1'b0;
    grant_winner = grant_last;
    for (int k = 1; k <= 4; k++) begin
      if (!grant_found && wanting[2'(grant_last + 2'(k))]) begin
        grant_found = 1'b1;
        grant_winner = 2'(grant_last + 2'(k));
      end
    end
  end

  assign grant = grant_room && grant_found;
  assign grant_port = grant_winner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_last <= 2'd3;
    end else if (grant) begin
      grant_last <= grant_winner;
    end
  end

  // Room for a request that comes without a credit. It is worked out without this cycle's
  // grant, with a grant to another requester and with a grant to this one, and the grant
  // picks, so that the grant decision does not come first.
  for (genvar r = 0; r < 4; r++) begin : g_accept
    logic without_grant;
    logic other_grant;
    logic own_grant;

    assign without_grant = free_one_more && room_now[r];
    assign other_grant = free_two_more && room_now[r];
    assign own_grant = free_two_more && room_next[r];
    assign accept_ok[r] = !grant ? without_grant : ((grant_port == 2'(r)) ? own_grant : other_grant);
  end

endmodule
