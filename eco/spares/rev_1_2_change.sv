module rev_1_2_change (
  input  logic [15:0] commands_n,
  input  logic first_carry,
  input  logic id_row_n,
  input  logic commands_term_9,
  output logic first_carry_held,
  output logic commands_term_9_id,
  output logic id_term_8
);

  // the scan flops give QN only, so the all-ones term is a NOR of the 16 QN nets
  assign first_carry_held = first_carry & (|commands_n);

  // ID version 2: bit 9 set on the ID row, bit 8 no longer
  assign commands_term_9_id = commands_term_9 & id_row_n;
  assign id_term_8 = 1'b1;

endmodule
