// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  reg                clock = 1'b0;
  reg  [`CHAINS-1:0] scan_in;
  wire [`CHAINS-1:0] scan_out;
  wire [`CHAINS-1:0] first_qn;
  wire [`CHAINS-1:0] last_qn;
  integer            length [0:`CHAINS-1];

  // device, chain lengths and the reported end stages, written by the runner
  `include "scan_chains.vh"

  always #5 clock = ~clock;

  // pattern: one xorshift32 stream per chain
  reg [`CHAINS-1:0] stream [0:`SHIFT-1];
  reg [31:0]        state;
  integer           chain;
  integer           cycle;

  initial begin
    for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      for (cycle = 0; cycle < `SHIFT; cycle = cycle + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream[cycle][chain] = state[31];
      end
    end
  end

  // Each SDFH stage inverts, so bit t leaves stage n inverted n times.
  function expected_bit(input integer chain, input integer cycle, input integer stages);
    expected_bit = stream[cycle - stages + 1][chain] ^ stages[0];
  endfunction

  integer out_checked [0:`CHAINS-1];
  integer out_wrong   [0:`CHAINS-1];
  integer out_first   [0:`CHAINS-1];
  integer first_wrong [0:`CHAINS-1];
  integer last_wrong  [0:`CHAINS-1];
  integer failed;

  initial begin
    for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
      out_checked[chain] = 0;
      out_wrong[chain] = 0;
      out_first[chain] = -1;
      first_wrong[chain] = 0;
      last_wrong[chain] = 0;
    end
    #1;
    $display("scan_shift_tb: shifting %0d bits into %0d chains", `SHIFT, `CHAINS);
    $fflush;
    scan_in = stream[0];

    // shift, and compare every chain's ends after each edge
    for (cycle = 0; cycle < `SHIFT; cycle = cycle + 1) begin
      @(posedge clock);
      #1;
      for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
        if (first_qn[chain] !== ~stream[cycle][chain])
          first_wrong[chain] = first_wrong[chain] + 1;
        if (cycle >= length[chain] - 1) begin
          out_checked[chain] = out_checked[chain] + 1;
          if (last_qn[chain] !== expected_bit(chain, cycle, length[chain]))
            last_wrong[chain] = last_wrong[chain] + 1;
          if (scan_out[chain] !== expected_bit(chain, cycle, length[chain])) begin
            if (out_wrong[chain] == 0)
              out_first[chain] = cycle;
            out_wrong[chain] = out_wrong[chain] + 1;
          end
        end
      end
      if (cycle % 500 == 499) begin
        $display("scan_shift_tb: %0d of %0d bits shifted", cycle + 1, `SHIFT);
        $fflush;
      end
      if (cycle + 1 < `SHIFT)
        scan_in = stream[cycle + 1];
    end

    // report each chain
    failed = 0;
    for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
      if (out_checked[chain] > 0 && out_wrong[chain] == 0 && first_wrong[chain] == 0 && last_wrong[chain] == 0) begin
        $display("PASS chain %0d: %0d stages, %0d bits out of scan_out[%0d] as shifted in, reported first and last stage hold their bits",
          chain, length[chain], out_checked[chain], chain);
      end else begin
        failed = failed + 1;
        $display("FAIL chain %0d: %0d stages, scan_out[%0d] wrong in %0d of %0d bits, reported first stage wrong in %0d of %0d cycles, last stage in %0d of %0d",
          chain, length[chain], chain, out_wrong[chain], out_checked[chain], first_wrong[chain], `SHIFT,
          last_wrong[chain], out_checked[chain]);
        if (out_wrong[chain] > 0)
          $display("  chain %0d: first wrong bit out at cycle %0d", chain, out_first[chain]);
      end
    end
    $display("scan_shift_tb: done, %0d of %0d chains failed", failed, `CHAINS);
    $finish;
  end

endmodule
