// Reset synchronizer

module cdc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_reset,
  output logic sync_reset,
  output logic clocked_reset
);

  // assert at once, release on the clock
  /* verilator lint_off PROCASSINIT */ // powers up in reset
  (* async_reg = "true" *) logic [STAGES-1:0] stage = '1;
  (* async_reg = "true" *) logic [1:0]        settle = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge async_reset)
    if (async_reset)
      stage <= '1;
    else
      stage <= {stage[STAGES-2:0], 1'b0};

  assign sync_reset = stage[STAGES-1];

  // assert on the clock as well
  // Logic that uses the reset as data or as an enable takes this copy, so that every register
  // sees the assertion in the same cycle.
  always_ff @(posedge clk)
    settle <= {settle[0], stage[STAGES-1]};

  assign clocked_reset = settle[1];

endmodule
