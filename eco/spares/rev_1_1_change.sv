module rev_1_1_change (
  input  logic [15:0] stripe_errors_n,
  input  logic [1:0] stripe_error_event,
  input  logic [15:0] error_sum,
  input  logic id_row,
  input  logic read_term_8,
  output logic [15:0] error_sum_saturated,
  output logic read_term_8_id
);

  logic low_ones;
  logic overflow;

  // carry out of the 16-bit sum with an increment of 0, 1 or 2
  assign low_ones = ~|stripe_errors_n[15:1];
  assign overflow = low_ones & ((~stripe_errors_n[0] & |stripe_error_event) | &stripe_error_event);
  assign error_sum_saturated = error_sum | {16{overflow}};

  // ID version 1
  assign read_term_8_id = read_term_8 | id_row;

endmodule
