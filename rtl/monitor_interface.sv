// -----------------------------------------------------------------------------
// monitor_interface.sv  Trim, enable and code crossings to the monitor
// -----------------------------------------------------------------------------

module monitor_interface (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mon_clk,
  input  logic        mon_rst_n,

  input  logic [7:0]  monitor_trim,
  input  logic        monitor_enable,
  input  logic        monitor_update,
  output logic [11:0] monitor_code,
  output logic        monitor_code_valid,
  output logic        monitor_applied,
  output logic        monitor_pending,
  output logic        monitor_domain_ready,
  output logic [7:0]  monitor_code_count,

  output logic        mon_enable,
  output logic [7:0]  mon_trim,
  input  logic [11:0] mon_code,
  input  logic        mon_code_valid
);

  // ===========================================================================
  // Core domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Synchronizers into the core
  // ---------------------------------------------------------------------------
  logic trim_request;
  logic trim_acknowledge;
  logic trim_acknowledge_core;
  logic code_request;
  logic code_acknowledge;
  logic code_acknowledge_core;
  logic monitor_ready_core;

  // Acknowledge levels reset to 1, so a side leaving reset waits for a real 0
  sync_2ff #(.RESET_VALUE(1'b1)) u_trim_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (trim_acknowledge),
    .q     (trim_acknowledge_core)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_code_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (code_acknowledge),
    .q     (code_acknowledge_core)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_monitor_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mon_rst_n),
    .q     (monitor_ready_core)
  );

  // ---------------------------------------------------------------------------
  // Trim and enable transfer
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    TRIM_HOLDOFF,
    TRIM_IDLE,
    TRIM_REQUEST,
    TRIM_RELEASE
  } trim_state_t;

  trim_state_t trim_state;
  logic [5:0]  holdoff_count;
  logic        send_pending;
  logic        settings_applied;
  logic [7:0]  trim_held;
  logic        enable_held;
  logic        trim_start;

  assign trim_start = (trim_state == TRIM_IDLE) && send_pending && !trim_acknowledge_core && monitor_ready_core;

  // After a core reset both requests stay low for 64 cycles, longer than four
  // monitor clock periods, so an acknowledge from before the reset has ended
  // before the wait for a low acknowledge starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_state    <= TRIM_HOLDOFF;
      holdoff_count <= '0;
      trim_request  <= 1'b0;
    end else begin
      case (trim_state)
        TRIM_HOLDOFF: begin
          holdoff_count <= holdoff_count + 6'd1;
          if (holdoff_count == 6'd63) begin
            trim_state <= TRIM_IDLE;
          end
        end
        TRIM_IDLE: begin
          if (trim_start) begin
            trim_request <= 1'b1;
            trim_state   <= TRIM_REQUEST;
          end
        end
        TRIM_REQUEST: begin
          if (trim_acknowledge_core) begin
            trim_request <= 1'b0;
            trim_state   <= TRIM_RELEASE;
          end
        end
        TRIM_RELEASE: begin
          if (!trim_acknowledge_core) begin
            trim_state <= TRIM_IDLE;
          end
        end
        default: trim_state <= TRIM_IDLE;
      endcase
    end
  end

  // Held words keep no reset
  always_ff @(posedge clk) begin
    if (trim_start) begin
      trim_held   <= monitor_trim;
      enable_held <= monitor_enable;
    end
  end

  // Resend after a write, a core reset or a monitor reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pending     <= 1'b1;
      settings_applied <= 1'b0;
    end else begin
      if (monitor_update || !monitor_ready_core) begin
        send_pending <= 1'b1;
      end else if (trim_start) begin
        send_pending <= 1'b0;
      end

      if (monitor_update || !monitor_ready_core) begin
        settings_applied <= 1'b0;
      end else if ((trim_state == TRIM_REQUEST) && trim_acknowledge_core && !send_pending) begin
        settings_applied <= 1'b1;
      end
    end
  end

  assign monitor_applied      = settings_applied;
  assign monitor_pending      = send_pending || (trim_state == TRIM_REQUEST);
  assign monitor_domain_ready = monitor_ready_core;

  // ---------------------------------------------------------------------------
  // Code transfer
  // ---------------------------------------------------------------------------
  // The core asks for each code, and the monitor side answers with the first
  // code that the cell produces after the request was seen. Together with the
  // hold-off this makes every code taken in newer than the last core reset.
  typedef enum logic {
    CODE_RELEASE,
    CODE_REQUEST
  } code_state_t;

  code_state_t code_state;
  logic [11:0] code_held;
  logic [11:0] code_value;
  logic        code_valid;
  logic [7:0]  code_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_state   <= CODE_RELEASE;
      code_request <= 1'b0;
      code_value   <= '0;
      code_valid   <= 1'b0;
      code_count   <= '0;
    end else begin
      case (code_state)
        CODE_RELEASE: begin
          if ((trim_state != TRIM_HOLDOFF) && !code_acknowledge_core) begin
            code_request <= 1'b1;
            code_state   <= CODE_REQUEST;
          end
        end
        CODE_REQUEST: begin
          if (code_acknowledge_core) begin
            code_request <= 1'b0;
            code_state   <= CODE_RELEASE;
          end
        end
        default: code_state <= CODE_RELEASE;
      endcase

      // Codes seen while the monitor domain is in reset may predate it
      if (!monitor_ready_core) begin
        code_valid <= 1'b0;
      end else if ((code_state == CODE_REQUEST) && code_acknowledge_core) begin
        code_value <= code_held;
        code_valid <= 1'b1;
        code_count <= code_count + 8'd1;
      end
    end
  end

  assign monitor_code       = code_value;
  assign monitor_code_valid = code_valid;
  assign monitor_code_count = code_count;

  // ===========================================================================
  // Monitor domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Synchronizers into the monitor domain
  // ---------------------------------------------------------------------------
  logic trim_request_monitor;
  logic code_request_monitor;

  sync_2ff #(.RESET_VALUE(1'b0)) u_trim_request_sync (
    .clk   (mon_clk),
    .rst_n (mon_rst_n),
    .d     (trim_request),
    .q     (trim_request_monitor)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_code_request_sync (
    .clk   (mon_clk),
    .rst_n (mon_rst_n),
    .d     (code_request),
    .q     (code_request_monitor)
  );

  // ---------------------------------------------------------------------------
  // Applied trim and enable
  // ---------------------------------------------------------------------------
  logic enable_applied;

  always_ff @(posedge mon_clk) begin
    if (!mon_rst_n) begin
      trim_acknowledge <= 1'b0;
      mon_trim         <= '0;
      enable_applied   <= 1'b0;
    end else if (trim_request_monitor && !trim_acknowledge) begin
      trim_acknowledge <= 1'b1;
      mon_trim         <= trim_held;
      enable_applied   <= enable_held;
    end else if (!trim_request_monitor && trim_acknowledge) begin
      trim_acknowledge <= 1'b0;
    end
  end

  // The cell has no reset and counts from its first enabled edge. Its enable
  // is forced low by the synchronizer output at once, because the flop keeps
  // its power-up value until the first mon_clk edge in reset.
  assign mon_enable = enable_applied & mon_rst_n;

  // ---------------------------------------------------------------------------
  // Code capture
  // ---------------------------------------------------------------------------
  logic        cell_valid;
  logic [11:0] cell_code;

  always_ff @(posedge mon_clk) begin
    if (!mon_rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= mon_code_valid;
    end
  end

  always_ff @(posedge mon_clk) begin
    if (mon_code_valid) begin
      cell_code <= mon_code;
    end
  end

  logic code_armed;
  logic code_answer;

  // A code is taken only one cycle after the request was first seen
  assign code_answer = code_armed && code_request_monitor && !code_acknowledge && cell_valid;

  always_ff @(posedge mon_clk) begin
    if (!mon_rst_n) begin
      code_armed       <= 1'b0;
      code_acknowledge <= 1'b0;
    end else begin
      code_armed <= code_request_monitor && !code_acknowledge;
      if (code_answer) begin
        code_acknowledge <= 1'b1;
      end else if (!code_request_monitor && code_acknowledge) begin
        code_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge mon_clk) begin
    if (code_answer) begin
      code_held <= cell_code;
    end
  end

endmodule
