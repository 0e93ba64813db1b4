module alu_lane
  import amo_pkg::*;
(
  input  logic [2:0]  op,
  input  logic [63:0] old_word,
  input  logic [63:0] operand,
  output logic [63:0] result
);

  logic        subtract;
  logic [64:0] sum;
  logic        less;

  // One 65-bit adder serves add and the signed compare of min and max: the
  // words are sign-extended, so bit 64 of old - operand is the sign of the
  // true difference.
  assign subtract = (op == OP_MIN) || (op == OP_MAX);
  assign sum = {old_word[63], old_word} + ({operand[63], operand} ^ {65{subtract}}) + {64'd0, subtract};
  assign less = sum[64];

  always_comb begin
    case (op)
      OP_ADD:  result = sum[63:0];
      OP_MIN:  result = less ? old_word : operand;
      OP_MAX:  result = less ? operand : old_word;
      OP_AND:  result = old_word & operand;
      OP_OR:   result = old_word | operand;
      OP_XOR:  result = old_word ^ operand;
      default: result = operand;
    endcase
  end

endmodule
