// Slice credit counters
module wcb_credits (
  input         core_clk,
  input         rst_n,
  input         store_scalar_valid,
  input  [2:0]  store_scalar_slice,
  input         store_vector_valid,
  input  [2:0]  store_vector_slice,
  input  [15:0] credit_scalar,
  input  [15:0] credit_vector,
  output        credit_ok_scalar,
  output        credit_ok_vector
);

  // Sizes shared with the slice: its default ENTRIES, its RESERVE and CREDIT_LEVEL.
  localparam ENTRIES = 32;
  localparam RESERVE = 4;
  localparam CREDIT_LEVEL = 4;
  localparam [6:0] ENTRY_COUNT = ENTRIES;
  localparam [6:0] RESERVE_COUNT = RESERVE;
  localparam [6:0] READY_LIMIT = ENTRIES - CREDIT_LEVEL;

  // Why CREDIT_LEVEL = 4 is enough.
  // Per slice and stream s, claimed_s counts accepted stores whose credit has not come back,
  // and credits_s = ENTRIES - claimed_s - max(RESERVE, claimed_o), o being the other stream.
  // A store accepted at edge t sits in the port register during the next cycle, and the ready
  // register for edge t+2 is loaded at edge t+1 from the claims as they stand after edge t+1,
  // so that check counts every store up to edge t. Two acceptances per port escape it: the one
  // at edge t+1, allowed by the previous check, and the one at edge t+2 that it allows itself.
  // After a failing check the port takes nothing until a check passes again, and returns only
  // lower the claims. Let u be the later of the two streams' last passing checks. Both claims
  // now exceed their values at u by at most 2, and the check at u gave
  // claimed_s(u) + claimed_o(u) <= ENTRIES - CREDIT_LEVEL, so with claimed_o above RESERVE,
  // credits_s = ENTRIES - claimed_s - claimed_o >= CREDIT_LEVEL - 4. With claimed_o at or below
  // RESERVE, the last passing check of s alone gives credits_s >= CREDIT_LEVEL - 2. Credits
  // therefore never go negative with CREDIT_LEVEL = 4, the smallest level that covers two
  // unchecked stores on each port. A store that waits for the side bus claims its credit in
  // its first cycle like any other.

  // register the slice returns at the centre
  reg [15:0] return_scalar;
  reg [15:0] return_vector;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      return_scalar <= 16'd0;
      return_vector <= 16'd0;
    end else begin
      return_scalar <= credit_scalar;
      return_vector <= credit_vector;
    end
  end

  // count claims per slice and stream
  reg  [6:0] claimed_scalar [0:7];
  reg  [6:0] claimed_vector [0:7];
  reg  [6:0] next_scalar [0:7];
  reg  [6:0] next_vector [0:7];
  reg  [7:0] scalar_fits;
  reg  [7:0] vector_fits;
  reg  [6:0] reserve_scalar;
  reg  [6:0] reserve_vector;
  integer k;

  // Each process takes a loop index of its own, so that Yosys sees one driver of each.
  integer j;
  integer i;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      next_scalar[k] = claimed_scalar[k]
                     + {6'd0, store_scalar_valid & (store_scalar_slice == k[2:0])}
                     - {5'd0, return_scalar[2*k +: 2]};
      next_vector[k] = claimed_vector[k]
                     + {6'd0, store_vector_valid & (store_vector_slice == k[2:0])}
                     - {5'd0, return_vector[2*k +: 2]};
      reserve_scalar = (next_scalar[k] > RESERVE_COUNT) ? next_scalar[k] : RESERVE_COUNT;
      reserve_vector = (next_vector[k] > RESERVE_COUNT) ? next_vector[k] : RESERVE_COUNT;
      scalar_fits[k] = (next_scalar[k] + reserve_vector) <= READY_LIMIT;
      vector_fits[k] = (next_vector[k] + reserve_scalar) <= READY_LIMIT;
    end
  end

  always @(posedge core_clk) begin
    for (j = 0; j < 8; j = j + 1) begin
      if (!rst_n) begin
        claimed_scalar[j] <= 7'd0;
        claimed_vector[j] <= 7'd0;
      end else begin
        claimed_scalar[j] <= next_scalar[j];
        claimed_vector[j] <= next_vector[j];
      end
    end
  end

  assign credit_ok_scalar = &scalar_fits;
  assign credit_ok_vector = &vector_fits;

  // check the claims against the slice size
  // The checks wait for the first reset edge, since a random start state can break them until then.
  reg reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      for (i = 0; i < 8; i = i + 1) begin
        assert (claimed_scalar[i] + ((claimed_vector[i] > RESERVE_COUNT) ? claimed_vector[i] : RESERVE_COUNT)
                <= ENTRY_COUNT)
          else $error("credits: scalar credits of slice %0d below zero", i);
        assert (claimed_vector[i] + ((claimed_scalar[i] > RESERVE_COUNT) ? claimed_scalar[i] : RESERVE_COUNT)
                <= ENTRY_COUNT)
          else $error("credits: vector credits of slice %0d below zero", i);
        assert ({5'd0, return_scalar[2*i +: 2]} <= claimed_scalar[i])
          else $error("credits: slice %0d returns more scalar credits than claimed", i);
        assert ({5'd0, return_vector[2*i +: 2]} <= claimed_vector[i])
          else $error("credits: slice %0d returns more vector credits than claimed", i);
      end
    end
  end

endmodule
