// ==============================================================================
// gram_store.sv : Gram macros in two banks and the column load bus
// ==============================================================================

module gram_store (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         fill_valid,
  input  logic         fill_bank,
  input  logic         fill_group,
  input  logic [7:0]   fill_address,
  input  logic [191:0] fill_data,
  input  logic         load_valid,
  input  logic         load_bank,
  input  logic [5:0]   load_bundle,
  input  logic [2:0]   load_column,
  output logic [191:0] load_data,
  output logic [7:0]   load_column_enable
);

  // ----------------------------------------------------------------------------
  // Load read command
  // ----------------------------------------------------------------------------

  logic       read_valid;
  logic       read_bank;
  logic       read_group;
  logic [2:0] read_column;
  logic [7:0] read_address;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= load_valid;
    end
  end

  always_ff @(posedge clock) begin
    read_bank    <= load_bank;
    read_group   <= load_column[0];
    read_column  <= load_column;
    read_address <= {load_bundle, load_column[2:1]};
  end

  // ----------------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------------

  logic [1:0][1:0][191:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar g = 0; g < 2; g++) begin : g_group
      logic       fill_hit;
      logic       read_hit;
      logic       enable;
      logic [7:0] address;

      assign fill_hit = fill_valid && fill_bank == 1'(b) && fill_group == 1'(g);
      assign read_hit = read_valid && read_bank == 1'(b) && read_group == 1'(g);
      assign enable   = fill_hit || read_hit;
      assign address  = fill_hit ? fill_address : read_address;

      for (genvar p = 0; p < 3; p++) begin : g_part
        sram_256x64 u_sram (
          .clock        (clock),
          .scan_enable  (scan_enable),
          .enable       (enable),
          .write_enable (fill_hit),
          .address      (address),
          .write_data   (fill_data[64*p+:64]),
          .read_data    (read_data[b][g][64*p+:64])
        );
      end

      // The bank states keep fills out of a bank that is being loaded
      fill_meets_load : assert property (
        @(posedge clock) disable iff (reset !== 1'b0)
        fill_hit |-> !read_hit
      );
    end
  end

  // ----------------------------------------------------------------------------
  // Column load bus
  // ----------------------------------------------------------------------------

  logic       capture_valid;
  logic       capture_bank;
  logic       capture_group;
  logic [2:0] capture_column;

  always_ff @(posedge clock) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clock) begin
    capture_bank   <= read_bank;
    capture_group  <= read_group;
    capture_column <= read_column;
  end

  logic bus_clock;

  clock_gate u_bus_gate (
    .clock       (clock),
    .enable      (capture_valid),
    .scan_enable (scan_enable),
    .gated_clock (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    load_data <= read_data[capture_bank][capture_group];
  end

  // One-hot enable of the row load gates, in the cycle the bus holds the column
  always_ff @(posedge clock) begin
    if (reset) begin
      load_column_enable <= '0;
    end else begin
      load_column_enable <= capture_valid ? 8'(1) << capture_column : '0;
    end
  end

endmodule
