// FP32 to BF16 rounding

module sre_bf16_round
  import sre_pkg::*;
(
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic        is_nan;
  logic        round_up;
  logic [15:0] upper;

  // round to nearest even on the dropped half word
  assign is_nan = (value[30:23] == 8'hFF) && (value[22:0] != '0);
  assign round_up = value[15] && ((value[14:0] != '0) || value[16]);
  assign upper = value[31:16] + {15'd0, round_up};

  assign rounded = is_nan ? BF16_QNAN : upper;

endmodule
