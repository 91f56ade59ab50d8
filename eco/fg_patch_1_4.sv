// ============================================================================
// fg_patch_1_4.sv   release 1.4 Hop-by-Hop stop on walker steps
// ============================================================================

// Ports keep the bit numbers of walk_q (stop 62:60, position 59:55, kind
// 54:47), and the step before comes from QN pins.
module fg_patch_1_4_step (
  input  logic [62:47] previous_n,
  input  logic [62:47] data,
  output logic [60:47] data_low_patched,
  output logic         stop_high_patched
);

  logic       hop_walking;
  logic [4:0] previous_position;
  logic       malformed;

  // Still walking, and the header to consume is Hop-by-Hop (type 0)
  assign hop_walking       = &previous_n[62:60] && &previous_n[54:47];
  assign previous_position = ~previous_n[59:55];

  // Under hop_walking the old rules leave WALKING, LEAVING (010) or
  // TRUNCATED (011), so stop bit 1 alone tells a walk that would go on.
  // MALFORMED is 101, so bits 0 and 2 are set and bit 1 stays.
  assign malformed = hop_walking && !data[61];

  assign stop_high_patched       = data[62] || malformed;
  assign data_low_patched[60]    = data[60] || malformed;
  assign data_low_patched[59:55] = hop_walking ? previous_position : data[59:55];
  assign data_low_patched[54:47] = hop_walking ? 8'd0 : data[54:47];

endmodule

module fg_patch_1_4 (
  input  logic [62:47] walk_1_n,
  input  logic [62:47] walk_2_n,
  input  logic [62:47] walk_3_n,
  input  logic [62:47] walk_4_n,
  input  logic [62:47] walk_5_n,
  input  logic [62:47] walk_6_n,
  input  logic [62:47] walk_7_n,

  input  logic [62:47] data_2,
  input  logic [62:47] data_3,
  input  logic [62:47] data_4,
  input  logic [62:47] data_5,
  input  logic [62:47] data_6,
  input  logic [62:47] data_7,
  input  logic [62:47] data_8,

  output logic [60:47] data_low_2,
  output logic [60:47] data_low_3,
  output logic [60:47] data_low_4,
  output logic [60:47] data_low_5,
  output logic [60:47] data_low_6,
  output logic [60:47] data_low_7,
  output logic [60:47] data_low_8,

  output logic         stop_high_2,
  output logic         stop_high_3,
  output logic         stop_high_4,
  output logic         stop_high_5,
  output logic         stop_high_6,
  output logic         stop_high_7,
  output logic         stop_high_8
);

  // Steps 2 to 8
  fg_patch_1_4_step u_step_2 (.previous_n(walk_1_n), .data(data_2), .data_low_patched(data_low_2), .stop_high_patched(stop_high_2));
  fg_patch_1_4_step u_step_3 (.previous_n(walk_2_n), .data(data_3), .data_low_patched(data_low_3), .stop_high_patched(stop_high_3));
  fg_patch_1_4_step u_step_4 (.previous_n(walk_3_n), .data(data_4), .data_low_patched(data_low_4), .stop_high_patched(stop_high_4));
  fg_patch_1_4_step u_step_5 (.previous_n(walk_4_n), .data(data_5), .data_low_patched(data_low_5), .stop_high_patched(stop_high_5));
  fg_patch_1_4_step u_step_6 (.previous_n(walk_5_n), .data(data_6), .data_low_patched(data_low_6), .stop_high_patched(stop_high_6));
  fg_patch_1_4_step u_step_7 (.previous_n(walk_6_n), .data(data_7), .data_low_patched(data_low_7), .stop_high_patched(stop_high_7));
  fg_patch_1_4_step u_step_8 (.previous_n(walk_7_n), .data(data_8), .data_low_patched(data_low_8), .stop_high_patched(stop_high_8));

endmodule
