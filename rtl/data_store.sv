// -----------------------------------------------------------------------------
// data_store.sv  Data buffer macros, row read port and space return
// -----------------------------------------------------------------------------

module data_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         host_rd_req,
  input  logic [6:0]   host_rd_row,
  input  logic         host_free_valid,
  input  logic [11:0]  host_free_dw,
  input  logic         row_write_enable,
  input  logic [6:0]   row_write_address,
  input  logic [511:0] row_write_data,
  input  logic [511:0] row_write_mask,
  input  logic [11:0]  committed_pointer,
  output logic         host_rd_ready,
  output logic         host_rd_valid,
  output logic [511:0] host_rd_data,
  output logic         host_free_ready,
  output logic [11:0]  host_data_wr_ptr,
  output logic [11:0]  data_freed,
  output logic         host_error,
  output logic [11:0]  data_occupancy
);

  // ===========================================================================
  // Ready registers
  // ===========================================================================
  // Both ports take a request in every cycle out of reset. The top forces
  // these registers low while the core reset is asserted.
  always_ff @(posedge clk) begin
    host_rd_ready   <= 1'b1;
    host_free_ready <= 1'b1;
  end

  // ===========================================================================
  // Row read
  // ===========================================================================
  logic       read_request;
  logic [6:0] read_row;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_request <= 1'b0;
    else
      read_request <= host_rd_req && host_rd_ready;
  end

  always_ff @(posedge clk) begin
    read_row <= host_rd_row;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [511:0] macro_data;

  for (genvar c = 0; c < 8; c++) begin : g_column
    regfile_128x64 u_ram (
      .clk           (clk),
      .write_enable  (row_write_enable),
      .write_address (row_write_address),
      .write_data    (row_write_data[64*c +: 64]),
      .write_mask    (row_write_mask[64*c +: 64]),
      .read_enable   (read_request),
      .read_address  (read_row),
      .read_data     (macro_data[64*c +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Collision with the row write
  // ---------------------------------------------------------------------------
  // The macro returns no defined data for a row read at the edge that writes
  // it, so that row is captured from the packer's staging image instead.
  logic         collision;
  logic         collision_clk;
  logic         collision_hit;
  logic [511:0] collision_data;
  logic         read_data_pending;

  assign collision = read_request && row_write_enable && (read_row == row_write_address);

  clock_gate u_collision_gate (
    .clk         (clk),
    .enable      (collision),
    .test_enable (scan_en),
    .gated_clk   (collision_clk)
  );

  always_ff @(posedge collision_clk) begin
    collision_data <= row_write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_pending <= 1'b0;
      collision_hit     <= 1'b0;
    end else begin
      read_data_pending <= read_request;
      collision_hit     <= collision;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_data_pending),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    host_rd_data <= collision_hit ? collision_data : macro_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      host_rd_valid <= 1'b0;
    else
      host_rd_valid <= read_data_pending;
  end

  // ===========================================================================
  // Committed pointer
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n)
      host_data_wr_ptr <= 12'd0;
    else
      host_data_wr_ptr <= committed_pointer;
  end

  // ===========================================================================
  // Space return
  // ===========================================================================
  // The occupancy register holds the pointer seen on the pins in the previous
  // cycle less every accepted return, which is the occupancy that the host saw
  // when it offered the return now in the input register.
  logic        free_request;
  logic [11:0] free_count;
  logic [11:0] returned_pointer;
  logic        free_fits;
  logic        free_accept;
  logic [11:0] occupancy_kept;
  logic [11:0] occupancy_freed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_request <= 1'b0;
    else
      free_request <= host_free_valid && host_free_ready;
  end

  always_ff @(posedge clk) begin
    free_count <= host_free_dw;
  end

  assign free_fits   = (free_count <= data_occupancy);
  assign free_accept = free_request && free_fits;

  assign occupancy_kept  = host_data_wr_ptr - returned_pointer;
  assign occupancy_freed = host_data_wr_ptr - returned_pointer - free_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_pointer <= 12'd0;
      data_occupancy   <= 12'd0;
      data_freed       <= 12'd0;
      host_error       <= 1'b0;
    end else begin
      returned_pointer <= free_accept ? (returned_pointer + free_count) : returned_pointer;
      data_occupancy   <= free_accept ? occupancy_freed : occupancy_kept;
      data_freed       <= free_accept ? free_count : 12'd0;
      host_error       <= free_request && !free_fits;
    end
  end

endmodule
