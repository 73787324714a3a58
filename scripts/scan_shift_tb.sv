// Scan shift through every chain of a merced_hn netlist
module scan_shift_tb;

  parameter int CHAINS = 8;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks run together, since no chain mixes them
  merced_hn dut (
    .clk_core   (clock),
    .clk_mem    (clock),
    .rst_core_n (1'b1),
    .rst_mem_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #20 clock = ~clock;

  int    length [CHAINS];
  bit    invert [CHAINS];
  int    checked [CHAINS];
  int    wrong [CHAINS];
  int    first_wrong [CHAINS];
  bit    history [];
  int    longest;
  int    depth;
  int    cycles;
  string chain_file;
  int    file;
  int    errors;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift_tb: FAIL no +chains=FILE");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan_shift_tb: FAIL cannot read %s", chain_file);
      $finish;
    end

    // Length and inversion of each chain, one line each
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int invert_value;
      if ($fscanf(file, "%d %d\n", length[c], invert_value) != 2) begin
        $display("scan_shift_tb: FAIL %s has no line for chain %0d", chain_file, c);
        $finish;
      end
      invert[c] = invert_value[0];
      if (length[c] > longest) longest = length[c];
      checked[c] = 0;
      wrong[c] = 0;
      first_wrong[c] = -1;
    end
    $fclose(file);

    depth = longest + 1;
    history = new[CHAINS * depth];
    cycles = 3 * longest + 8;

    // The bit sampled on scan_out in cycle n went into scan_in in cycle n minus the chain length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        bit next_bit;
        if (cycle >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (history[c * depth + (cycle - length[c]) % depth] ^ invert[c])) begin
            wrong[c]++;
            if (first_wrong[c] < 0) first_wrong[c] = cycle;
          end
        end
        next_bit = 1'($urandom);
        history[c * depth + cycle % depth] = next_bit;
        scan_in[c] = next_bit;
      end
    end

    errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0)
        $display("chain %0d: length %0d, %0d bits checked, %0d wrong", c, length[c], checked[c], wrong[c]);
      else
        $display("chain %0d: length %0d, %0d bits checked, %0d wrong, the first in cycle %0d",
                 c, length[c], checked[c], wrong[c], first_wrong[c]);
      errors += wrong[c];
    end
    $display("scan_shift_tb: %s, %0d cycles, %0d wrong bits", errors == 0 ? "PASS" : "FAIL", cycles, errors);
    $finish;
  end

endmodule
