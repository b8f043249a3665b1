// Solver-step cells for the formal proofs, read with the formal Verilog front end

module proof_first_step (
  output wire value
);

  assign value = $initstate;

endmodule

module proof_last_step (
  input  wire value,
  output reg  last
);

  always @($global_clock) last <= value;

endmodule

module proof_any_word (
  output wire [7:0] value
);

  assign value = $anyconst;

endmodule
