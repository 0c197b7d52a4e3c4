// -----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic stable;

  // Asynchronous assertion, release two edges later
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  assign rst_n_sync = stable | test_mode;

endmodule
