// ==============================================================================
// sync_2ff.sv : two-stage synchronizer from non-scan kit flip-flops
// ==============================================================================

module sync_2ff (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  // Each stage inverts, so the pair passes the level unchanged
  logic first_stage_n;

  DFFHQNx1_ASAP7_75t_R u_first_stage (
    .QN  (first_stage_n),
    .D   (data_in),
    .CLK (clock)
  );

  DFFHQNx1_ASAP7_75t_R u_second_stage (
    .QN  (data_out),
    .D   (first_stage_n),
    .CLK (clock)
  );

endmodule
