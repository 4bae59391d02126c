// ==============================================================================
// saturate.sv : signed saturation to a narrower width
// ==============================================================================

module saturate #(
  parameter int IN_WIDTH  = 15,
  parameter int OUT_WIDTH = 12
) (
  input  logic [IN_WIDTH-1:0]  value,
  output logic [OUT_WIDTH-1:0] saturated
);

  localparam int HEAD_WIDTH = IN_WIDTH - OUT_WIDTH + 1;

  logic [HEAD_WIDTH-1:0] head;
  logic                  fits;
  logic                  negative;

  assign head      = value[IN_WIDTH-1:OUT_WIDTH-1];
  assign fits      = head == '0 || head == '1;
  assign negative  = value[IN_WIDTH-1];
  assign saturated = fits ? value[OUT_WIDTH-1:0] : {negative, {(OUT_WIDTH - 1){!negative}}};

endmodule
