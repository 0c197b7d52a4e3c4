// -----------------------------------------------------------------------------
// fakeregfile_128x64.v  Simulation model of the 128x64 1R1W macro
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input         rclk;
  input         wclk;
  input         ren_in;
  input         wen_in;
  input  [6:0]  raddr_in;
  input  [6:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;
  output [63:0] rdata_out;

  reg [63:0] storage [0:127];
  reg [63:0] read_register;

  // Masked write
  always @(posedge wclk) begin
    if (wen_in)
      storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Registered read
  // A read of the row that is written at the same edge returns X for the
  // whole row, as the macro gives no defined value for that case.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (raddr_in == waddr_in))
        read_register <= {64{1'bx}};
      else
        read_register <= storage[raddr_in];
    end
  end

  assign rdata_out = read_register;

endmodule
