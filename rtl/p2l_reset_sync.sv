// Reset synchronizer turning a raw active-low pin into an active-high reset.
module p2l_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta;
  logic hold;

  // The scan library has no asynchronous flops, so assertion is also
  // sampled. A pin held low for 4 cycles gives at least 3 cycles of rst.
  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    hold <= meta;
    rst <= !hold;
  end

endmodule
