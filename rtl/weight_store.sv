// ==============================================================================
// weight_store.sv : weight macros, update reads and register access
// ==============================================================================

module weight_store (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        update_read,
  input  logic        update_macro,
  input  logic [7:0]  update_address,
  output logic [63:0] update_word,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [8:0]  access_index,
  input  logic [63:0] access_data,
  output logic        access_done,
  output logic [63:0] access_word
);

  // ----------------------------------------------------------------------------
  // Access arbitration
  // ----------------------------------------------------------------------------

  // A register access takes a cycle in which the update unit leaves its
  // macro alone; the update reads of one layer never exceed 16 cycles
  logic       access_macro;
  logic [7:0] access_address;
  logic       access_busy;
  logic       access_go;
  logic       readback_pending;

  assign access_macro   = access_index[6];
  assign access_address = {access_index[5:4], access_index[3:0], access_index[8:7]};
  assign access_busy    = update_read && update_macro == access_macro;
  assign access_go      = access_request && !access_done && !readback_pending && !access_busy && !reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      readback_pending <= 1'b0;
    end else begin
      readback_pending <= access_go && !access_write;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      access_done <= 1'b0;
    end else if (!access_request) begin
      access_done <= 1'b0;
    end else if (readback_pending || access_go && access_write) begin
      access_done <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------------

  logic [1:0][63:0] read_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       update_hit;
    logic       access_hit;
    logic       enable;
    logic [7:0] address;

    assign update_hit = update_read && update_macro == 1'(m);
    assign access_hit = access_go && access_macro == 1'(m);
    assign enable     = update_hit || access_hit;
    assign address    = update_hit ? update_address : access_address;

    sram_256x64 u_sram (
      .clock        (clock),
      .scan_enable  (scan_enable),
      .enable       (enable),
      .write_enable (access_hit && access_write),
      .address      (address),
      .write_data   (access_data),
      .read_data    (read_data[m])
    );
  end

  // ----------------------------------------------------------------------------
  // Read words
  // ----------------------------------------------------------------------------

  logic update_macro_read;

  always_ff @(posedge clock) begin
    update_macro_read <= update_macro;
  end

  assign update_word = read_data[update_macro_read];

  logic readback_clock;

  clock_gate u_readback_gate (
    .clock       (clock),
    .enable      (readback_pending),
    .scan_enable (scan_enable),
    .gated_clock (readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    access_word <= read_data[access_macro];
  end

endmodule
