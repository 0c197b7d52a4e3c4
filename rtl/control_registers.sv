// -----------------------------------------------------------------------------
// control_registers.sv  Configuration packet engine and register file
// -----------------------------------------------------------------------------

module control_registers
  import acanthus_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_cmd_valid,
  output logic             cfg_cmd_ready,
  input  logic [31:0]      cfg_cmd_data,
  output logic             cfg_rsp_valid,
  input  logic             cfg_rsp_ready,
  output logic [31:0]      cfg_rsp_data,

  output logic             rx_enable,
  output logic             dmwr_enable,
  output logic             be_check_enable,
  output logic [2:0]       max_payload,
  output logic [19:0]      pasid_base,
  output logic [63:0]      pasid_enable,
  output logic [7:0]       stream_base,
  output logic [31:0]      stream_enable,
  output logic [7:0]       monitor_trim,
  output logic             monitor_enable,
  output logic             monitor_update,

  input  logic [LANES-1:0] tag_malformed,
  input  logic [LANES-1:0] tag_unsupported,
  input  logic             link_error,
  input  logic             host_error,
  input  logic [8:0]       header_occupancy,
  input  logic [11:0]      data_occupancy,
  input  logic [11:0]      monitor_code,
  input  logic             monitor_code_valid,
  input  logic             monitor_applied,
  input  logic             monitor_pending,
  input  logic             monitor_domain_ready,
  input  logic [7:0]       monitor_code_count
);

  // ---------------------------------------------------------------------------
  // Command input register and queue
  // ---------------------------------------------------------------------------
  localparam int DEPTH = 3;

  logic        input_valid;
  logic [31:0] input_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cfg_cmd_valid & cfg_cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= cfg_cmd_data;
  end

  logic [31:0] queue_word [DEPTH];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [1:0]  queue_count;
  logic        queue_pop;
  logic        head_valid;
  logic [31:0] head_word;
  logic [1:0]  queue_count_next;

  assign head_valid = queue_count != 2'd0;

  // The queue has three entries and a two-bit pointer: the read is matched
  // against constants, so that pointer value 3 reads zero, not past the array.
  always_comb begin
    head_word = 32'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (queue_read == 2'(i))
        head_word = queue_word[i];
    end
  end

  always_comb begin
    queue_count_next = queue_count + 2'(input_valid) - 2'(queue_pop);
  end

  // Ready is registered, so it assumes a word in every cycle in which it was
  // high and leaves room for the word still in the input register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read    <= '0;
      queue_write   <= '0;
      queue_count   <= '0;
      cfg_cmd_ready <= 1'b1;
    end else begin
      if (input_valid) begin
        queue_write <= (queue_write == 2'(DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count   <= queue_count_next;
      cfg_cmd_ready <= 3'(queue_count_next) + 3'(cfg_cmd_ready) + 3'd1 <= 3'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      queue_word[queue_write] <= input_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet engine
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    ENGINE_COMMAND,
    ENGINE_WRITE_DATA,
    ENGINE_STATUS,
    ENGINE_READ_DATA
  } engine_state_t;

  engine_state_t engine_state;
  logic [3:0]    command_count;
  logic [7:0]    command_address;
  logic [3:0]    reply_status;
  logic          read_follows;
  logic [8:0]    pointer;
  logic [3:0]    remaining;
  logic          burst_address_error;
  logic          burst_read_only;

  logic          reply_free;
  logic          reply_load;
  logic [31:0]   reply_word;
  logic          register_write;
  logic [31:0]   read_value;

  logic [3:0]    head_opcode;
  logic [3:0]    head_count;
  logic [7:0]    head_address;
  logic [8:0]    head_last_address;
  logic          pointer_out_of_range;
  logic          pointer_read_only;

  assign reply_free = ~cfg_rsp_valid | cfg_rsp_ready;

  assign head_opcode       = head_word[31:28];
  assign head_count        = head_word[27:24];
  assign head_address      = head_word[7:0];
  assign head_last_address = 9'(head_address) + 9'(head_count);

  always_comb begin
    pointer_out_of_range = pointer > 9'(REG_LAST);
    case (pointer[7:0])
      REG_ID,
      REG_HEADER_OCCUPANCY,
      REG_DATA_OCCUPANCY,
      REG_MONITOR_CODE,
      REG_MONITOR_STATUS: pointer_read_only = ~pointer[8];
      default:            pointer_read_only = 1'b0;
    endcase
  end

  always_comb begin
    queue_pop      = 1'b0;
    reply_load     = 1'b0;
    reply_word     = read_value;
    register_write = 1'b0;
    case (engine_state)
      ENGINE_COMMAND:    queue_pop = head_valid;
      ENGINE_WRITE_DATA: begin
        queue_pop      = head_valid;
        register_write = head_valid & ~pointer_out_of_range & ~pointer_read_only;
      end
      ENGINE_STATUS:     begin
        reply_load = reply_free;
        reply_word = {reply_status, command_count, 16'h0000, command_address};
      end
      ENGINE_READ_DATA:  reply_load = reply_free;
      default:           ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state        <= ENGINE_COMMAND;
      command_count       <= '0;
      command_address     <= '0;
      reply_status        <= REPLY_DONE;
      read_follows        <= 1'b0;
      pointer             <= '0;
      remaining           <= '0;
      burst_address_error <= 1'b0;
      burst_read_only     <= 1'b0;
    end else begin
      case (engine_state)

        ENGINE_COMMAND: begin
          if (head_valid) begin
            command_count       <= head_count;
            command_address     <= head_address;
            pointer             <= 9'(head_address);
            remaining           <= head_count;
            burst_address_error <= 1'b0;
            burst_read_only     <= 1'b0;
            read_follows        <= 1'b0;
            if (head_opcode == OPCODE_READ) begin
              reply_status <= (head_last_address > 9'(REG_LAST)) ? REPLY_ADDRESS_ERROR : REPLY_DONE;
              read_follows <= 1'b1;
              engine_state <= ENGINE_STATUS;
            end else if (head_opcode == OPCODE_WRITE) begin
              engine_state <= ENGINE_WRITE_DATA;
            end else begin
              reply_status <= REPLY_INVALID_OPCODE;
              engine_state <= ENGINE_STATUS;
            end
          end
        end

        ENGINE_WRITE_DATA: begin
          if (head_valid) begin
            pointer   <= pointer + 9'd1;
            remaining <= remaining - 4'd1;
            if (pointer_out_of_range) begin
              burst_address_error <= 1'b1;
            end
            if (pointer_read_only) begin
              burst_read_only <= 1'b1;
            end
            if (remaining == 4'd0) begin
              engine_state <= ENGINE_STATUS;
              if (burst_address_error || pointer_out_of_range) begin
                reply_status <= REPLY_ADDRESS_ERROR;
              end else if (burst_read_only || pointer_read_only) begin
                reply_status <= REPLY_READ_ONLY;
              end else begin
                reply_status <= REPLY_DONE;
              end
            end
          end
        end

        ENGINE_STATUS: begin
          if (reply_free) begin
            pointer      <= 9'(command_address);
            remaining    <= command_count;
            engine_state <= read_follows ? ENGINE_READ_DATA : ENGINE_COMMAND;
          end
        end

        ENGINE_READ_DATA: begin
          if (reply_free) begin
            pointer   <= pointer + 9'd1;
            remaining <= remaining - 4'd1;
            if (remaining == 4'd0) begin
              engine_state <= ENGINE_COMMAND;
            end
          end
        end

        default: engine_state <= ENGINE_COMMAND;

      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Reply register
  // ---------------------------------------------------------------------------
  // cfg_rsp_ready is taken from the pin without a register and decides here
  // between holding the word and loading the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
    end else if (reply_free) begin
      cfg_rsp_valid <= reply_load;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_load) begin
      cfg_rsp_data <= reply_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------
  logic [31:0] write_value;
  logic [13:0] pasid_base_field;
  logic [2:0]  stream_base_field;

  assign write_value = head_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_enable         <= CONTROL_RESET[0];
      dmwr_enable       <= CONTROL_RESET[1];
      be_check_enable   <= CONTROL_RESET[2];
      max_payload       <= '0;
      pasid_base_field  <= '0;
      pasid_enable      <= '0;
      stream_base_field <= '0;
      stream_enable     <= '0;
      monitor_trim      <= '0;
      monitor_enable    <= 1'b0;
      monitor_update    <= 1'b0;
    end else begin
      monitor_update <= register_write && (pointer[7:0] == REG_MONITOR_CONTROL);
      if (register_write) begin
        case (pointer[7:0])
          REG_CONTROL: begin
            rx_enable       <= write_value[0];
            dmwr_enable     <= write_value[1];
            be_check_enable <= write_value[2];
          end
          REG_MAX_PAYLOAD:       max_payload        <= write_value[2:0];
          REG_PASID_BASE:        pasid_base_field   <= write_value[19:6];
          REG_PASID_ENABLE_LOW:  pasid_enable[31:0]  <= write_value;
          REG_PASID_ENABLE_HIGH: pasid_enable[63:32] <= write_value;
          REG_STREAM_BASE:       stream_base_field  <= write_value[7:5];
          REG_STREAM_ENABLE:     stream_enable      <= write_value;
          REG_MONITOR_CONTROL: begin
            monitor_trim   <= write_value[7:0];
            monitor_enable <= write_value[8];
          end
          default:               ;
        endcase
      end
    end
  end

  assign pasid_base  = {pasid_base_field, 6'h00};
  assign stream_base = {stream_base_field, 5'h00};

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  // Events are registered once before the counters to shorten the path from
  // the lanes. A clear by a write keeps the events of its cycle.
  logic [2:0]  malformed_events;
  logic [2:0]  unsupported_events;
  logic        link_error_event;
  logic        host_error_event;
  logic [15:0] malformed_count;
  logic [15:0] unsupported_count;
  logic [15:0] link_error_count;
  logic [15:0] host_error_count;
  logic [2:0]  malformed_sum;
  logic [2:0]  unsupported_sum;

  always_comb begin
    malformed_sum   = '0;
    unsupported_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      malformed_sum   = malformed_sum + 3'(tag_malformed[l]);
      unsupported_sum = unsupported_sum + 3'(tag_unsupported[l]);
    end
  end

  function automatic logic [15:0] count_step(logic [15:0] count, logic clear, logic [2:0] events);
    logic [16:0] sum;
    sum = (clear ? 17'd0 : 17'(count)) + 17'(events);
    return sum[16] ? COUNTER_MAX : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_events   <= '0;
      unsupported_events <= '0;
      link_error_event   <= 1'b0;
      host_error_event   <= 1'b0;
      malformed_count    <= '0;
      unsupported_count  <= '0;
      link_error_count   <= '0;
      host_error_count   <= '0;
    end else begin
      malformed_events   <= malformed_sum;
      unsupported_events <= unsupported_sum;
      link_error_event   <= link_error;
      host_error_event   <= host_error;
      malformed_count    <= count_step(malformed_count,
                                       register_write && (pointer[7:0] == REG_MALFORMED_COUNT),
                                       malformed_events);
      unsupported_count  <= count_step(unsupported_count,
                                       register_write && (pointer[7:0] == REG_UNSUPPORTED_COUNT),
                                       unsupported_events);
      link_error_count   <= count_step(link_error_count,
                                       register_write && (pointer[7:0] == REG_LINK_ERROR_COUNT),
                                       3'(link_error_event));
      host_error_count   <= count_step(host_error_count,
                                       register_write && (pointer[7:0] == REG_HOST_ERROR_COUNT),
                                       3'(host_error_event));
    end
  end

  // ---------------------------------------------------------------------------
  // Read selection
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    if (!pointer[8]) begin
      case (pointer[7:0])
        REG_ID:                read_value = ID_VALUE;
        REG_CONTROL:           read_value = {29'h0, be_check_enable, dmwr_enable, rx_enable};
        REG_MAX_PAYLOAD:       read_value = {29'h0, max_payload};
        REG_PASID_BASE:        read_value = {12'h000, pasid_base_field, 6'h00};
        REG_PASID_ENABLE_LOW:  read_value = pasid_enable[31:0];
        REG_PASID_ENABLE_HIGH: read_value = pasid_enable[63:32];
        REG_STREAM_BASE:       read_value = {24'h0, stream_base_field, 5'h00};
        REG_STREAM_ENABLE:     read_value = stream_enable;
        REG_MALFORMED_COUNT:   read_value = {16'h0, malformed_count};
        REG_UNSUPPORTED_COUNT: read_value = {16'h0, unsupported_count};
        REG_LINK_ERROR_COUNT:  read_value = {16'h0, link_error_count};
        REG_HOST_ERROR_COUNT:  read_value = {16'h0, host_error_count};
        REG_HEADER_OCCUPANCY:  read_value = {23'h0, header_occupancy};
        REG_DATA_OCCUPANCY:    read_value = {20'h0, data_occupancy};
        REG_MONITOR_CONTROL:   read_value = {23'h0, monitor_enable, monitor_trim};
        REG_MONITOR_CODE:      read_value = {monitor_code_valid, 19'h0, monitor_code};
        REG_MONITOR_STATUS:    read_value = {16'h0, monitor_code_count, 5'h00,
                                             monitor_domain_ready, monitor_pending, monitor_applied};
        default:               read_value = '0;
      endcase
    end
  end

endmodule
