// ==============================================================================
// axil_regs.sv : AXI4-Lite slave, status, counters and weight window
// ==============================================================================

module axil_regs #(
  parameter int ESTIMATE_WIDTH = 8
) (
  input  logic            axil_clock,
  input  logic            axil_reset,
  input  logic            axil_port_reset,
  input  logic            core_clock,
  input  logic            core_reset,
  input  logic            axil_phase,
  input  logic [11:0]     s_axil_awaddr,
  input  logic            s_axil_awvalid,
  output logic            s_axil_awready,
  input  logic [31:0]     s_axil_wdata,
  input  logic [3:0]      s_axil_wstrb,
  input  logic            s_axil_wvalid,
  output logic            s_axil_wready,
  output logic [1:0]      s_axil_bresp,
  output logic            s_axil_bvalid,
  input  logic            s_axil_bready,
  input  logic [11:0]     s_axil_araddr,
  input  logic            s_axil_arvalid,
  output logic            s_axil_arready,
  output logic [31:0]     s_axil_rdata,
  output logic [1:0]      s_axil_rresp,
  output logic            s_axil_rvalid,
  input  logic            s_axil_rready,
  input  logic            vector_accepted,
  input  logic            result_sent,
  input  logic [1:0]      drop_increment,
  input  logic            bad_vector,
  input  logic            missing_gram,
  input  logic            bad_fill,
  input  logic [1:0][1:0] bank_state,
  output logic            access_request,
  output logic            access_write,
  output logic [8:0]      access_index,
  output logic [63:0]     access_data,
  input  logic            access_done,
  input  logic [63:0]     access_word
);

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE      = 32'h4D44_4554;
  localparam logic [31:0] VERSION_VALUE = {20'd0, 4'(ESTIMATE_WIDTH), 8'd1};

  // Word addresses
  localparam logic [9:0] ADDRESS_ID           = 10'h000;
  localparam logic [9:0] ADDRESS_VERSION      = 10'h001;
  localparam logic [9:0] ADDRESS_SCRATCH      = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS       = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS_CLEAR = 10'h005;
  localparam logic [9:0] ADDRESS_VECTORS      = 10'h006;
  localparam logic [9:0] ADDRESS_RESULTS      = 10'h007;
  localparam logic [9:0] ADDRESS_DROPPED      = 10'h008;
  localparam logic [9:0] ADDRESS_WEIGHT_INDEX = 10'h00C;
  localparam logic [9:0] ADDRESS_WEIGHT_LO    = 10'h00D;
  localparam logic [9:0] ADDRESS_WEIGHT_HI    = 10'h00E;

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b+:8] = strobe[b] ? data[8*b+:8] : old_value[8*b+:8];
    end
  endfunction

  function automatic logic core_side(logic [9:0] address);
    core_side = address inside {ADDRESS_STATUS, ADDRESS_STATUS_CLEAR, ADDRESS_VECTORS, ADDRESS_RESULTS,
                                ADDRESS_DROPPED, ADDRESS_WEIGHT_LO, ADDRESS_WEIGHT_HI};
  endfunction

  // ============================================================================
  // Core side
  // ============================================================================

  logic [31:0] vectors;
  logic [31:0] results;
  logic [31:0] dropped;
  logic [2:0]  sticky;
  logic        clear_request;
  logic [2:0]  clear_bits;
  logic [2:0]  cleared;

  // Events come straight from the stream ports, so they are registered
  // before the counters add them
  logic       vector_event;
  logic       result_event;
  logic [1:0] drop_event;
  logic [2:0] sticky_event;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      vector_event <= 1'b0;
      result_event <= 1'b0;
      drop_event   <= '0;
      sticky_event <= '0;
    end else begin
      vector_event <= vector_accepted;
      result_event <= result_sent;
      drop_event   <= drop_increment;
      sticky_event <= {bad_fill, missing_gram, bad_vector};
    end
  end

  // The clear pulse spans one axil_clk cycle, so it is taken once, in the
  // core cycle that ends on the next axil_clk edge
  assign cleared = clear_request && axil_phase ? clear_bits : 3'b000;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      vectors <= '0;
      results <= '0;
      dropped <= '0;
      sticky  <= '0;
    end else begin
      vectors <= vectors + 32'(vector_event);
      results <= results + 32'(result_event);
      dropped <= dropped + 32'(drop_event);
      sticky  <= sticky & ~cleared | sticky_event;
    end
  end

  logic [31:0] status;

  assign status = {21'd0, sticky, 4'd0, bank_state[1], bank_state[0]};

  // ============================================================================
  // AXI4-Lite side
  // ============================================================================

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    WRITE_WAIT,
    READ_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic        write_held;
  logic        read_held;
  logic        weight_layer_valid;
  logic [31:0] scratch;
  logic [63:0] staging;
  logic [31:0] readback_high;

  assign write_address      = s_axil_awaddr[11:2];
  assign read_address       = s_axil_araddr[11:2];
  assign write_held         = core_reset && core_side(write_address);
  assign read_held          = core_reset && core_side(read_address);
  assign weight_layer_valid = access_index[8:6] < 3'd6;
  assign access_data        = staging;

  // ----------------------------------------------------------------------------
  // Transaction sequence
  // ----------------------------------------------------------------------------

  // A write is served ahead of a read; an access held by a core reset does
  // not block one that can be served
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (s_axil_awvalid && s_axil_wvalid && !write_held) begin
          next_state = WRITE;
        end else if (s_axil_arvalid && !read_held) begin
          next_state = READ;
        end
      end
      WRITE: begin
        if (write_address == ADDRESS_WEIGHT_HI && weight_layer_valid) begin
          next_state = WRITE_WAIT;
        end else begin
          next_state = WRITE_RESPONSE;
        end
      end
      READ: begin
        if (read_address == ADDRESS_WEIGHT_LO && weight_layer_valid) begin
          next_state = READ_WAIT;
        end else begin
          next_state = READ_RESPONSE;
        end
      end
      WRITE_WAIT: begin
        if (access_done) begin
          next_state = WRITE_RESPONSE;
        end
      end
      READ_WAIT: begin
        if (access_done) begin
          next_state = READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axil_bready) begin
          next_state = IDLE;
        end
      end
      default: begin
        if (s_axil_rready) begin
          next_state = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge axil_clock) begin
    if (axil_reset) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // The synchronized resets drop READY and VALID on the edge at which they
  // arrive
  logic write_ready;
  logic read_ready;
  logic write_response;
  logic read_response;

  always_ff @(posedge axil_clock) begin
    if (axil_reset) begin
      write_ready    <= 1'b0;
      read_ready     <= 1'b0;
      write_response <= 1'b0;
      read_response  <= 1'b0;
    end else begin
      write_ready    <= next_state == WRITE;
      read_ready     <= next_state == READ;
      write_response <= next_state == WRITE_RESPONSE;
      read_response  <= next_state == READ_RESPONSE;
    end
  end

  assign s_axil_awready = write_ready && !axil_port_reset;
  assign s_axil_wready  = write_ready && !axil_port_reset;
  assign s_axil_arready = read_ready && !axil_port_reset;
  assign s_axil_bvalid  = write_response && !axil_port_reset;
  assign s_axil_rvalid  = read_response && !axil_port_reset;

  // ----------------------------------------------------------------------------
  // Writes
  // ----------------------------------------------------------------------------

  logic write_error;

  always_comb begin
    case (write_address)
      ADDRESS_SCRATCH,
      ADDRESS_STATUS_CLEAR,
      ADDRESS_WEIGHT_INDEX,
      ADDRESS_WEIGHT_LO: write_error = 1'b0;
      ADDRESS_WEIGHT_HI: write_error = !weight_layer_valid;
      default:           write_error = 1'b1;
    endcase
  end

  always_ff @(posedge axil_clock) begin
    if (axil_reset) begin
      scratch      <= '0;
      access_index <= '0;
      staging      <= '0;
      s_axil_bresp <= OKAY;
    end else if (state == WRITE) begin
      s_axil_bresp <= write_error ? SLVERR : OKAY;
      case (write_address)
        ADDRESS_SCRATCH: begin
          scratch <= merge(scratch, s_axil_wdata, s_axil_wstrb);
        end
        ADDRESS_WEIGHT_INDEX: begin
          access_index <= 9'(merge(32'(access_index), s_axil_wdata, s_axil_wstrb));
        end
        ADDRESS_WEIGHT_LO: begin
          staging[31:0] <= merge(staging[31:0], s_axil_wdata, s_axil_wstrb);
        end
        ADDRESS_WEIGHT_HI: begin
          if (weight_layer_valid) begin
            staging[63:32] <= merge(staging[63:32], s_axil_wdata, s_axil_wstrb);
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge axil_clock) begin
    if (axil_reset) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= state == WRITE && write_address == ADDRESS_STATUS_CLEAR;
    end
  end

  always_ff @(posedge axil_clock) begin
    clear_bits <= s_axil_wstrb[1] ? s_axil_wdata[10:8] : 3'b000;
  end

  // ----------------------------------------------------------------------------
  // Weight access
  // ----------------------------------------------------------------------------

  always_ff @(posedge axil_clock) begin
    if (axil_reset) begin
      access_request <= 1'b0;
      access_write   <= 1'b0;
    end else if (next_state == WRITE_WAIT || next_state == READ_WAIT) begin
      access_request <= 1'b1;
      access_write   <= next_state == WRITE_WAIT;
    end else begin
      access_request <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Reads
  // ----------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_error = 1'b0;
    case (read_address)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_VERSION:      read_value = VERSION_VALUE;
      ADDRESS_SCRATCH:      read_value = scratch;
      ADDRESS_STATUS:       read_value = status;
      ADDRESS_VECTORS:      read_value = vectors;
      ADDRESS_RESULTS:      read_value = results;
      ADDRESS_DROPPED:      read_value = dropped;
      ADDRESS_WEIGHT_INDEX: read_value = 32'(access_index);
      ADDRESS_WEIGHT_HI:    read_value = readback_high;
      default: begin
        read_value = '0;
        read_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge axil_clock) begin
    if (axil_reset) begin
      s_axil_rdata  <= '0;
      s_axil_rresp  <= OKAY;
      readback_high <= '0;
    end else if (state == READ) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_error ? SLVERR : OKAY;
    end else if (state == READ_WAIT && access_done) begin
      s_axil_rdata  <= access_word[31:0];
      s_axil_rresp  <= OKAY;
      readback_high <= access_word[63:32];
    end
  end

endmodule
