// -----------------------------------------------------------------------------
// thermal_process_monitor.v  Simulation model of the monitor cell
// -----------------------------------------------------------------------------

module thermal_process_monitor (
  clk,
  enable,
  trim,
  code,
  code_valid
);

  input         clk;
  input         enable;
  input  [7:0]  trim;
  output [11:0] code;
  output        code_valid;

  reg [1:0]  phase;
  reg [3:0]  sample_count;
  reg [11:0] code_register;
  reg        valid_register;

  // The cell has no reset pin, so the model starts from a known power-up state.
  initial begin
    phase          = 2'd0;
    sample_count   = 4'd0;
    code_register  = 12'd0;
    valid_register = 1'b0;
  end

  // One code in every fourth cycle
  always @(posedge clk) begin
    if (enable) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        code_register  <= {sample_count, trim};
        sample_count   <= sample_count + 4'd1;
        valid_register <= 1'b1;
      end else begin
        valid_register <= 1'b0;
      end
    end else begin
      valid_register <= 1'b0;
    end
  end

  assign code       = code_register;
  assign code_valid = valid_register;

endmodule
