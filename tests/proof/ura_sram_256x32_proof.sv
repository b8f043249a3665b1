// Release 1.1 and release 1.2 memory wrappers side by side on the macro model
// Both wrappers get the same inputs and each drives its own copy of the
// model. The solver takes one step per clock phase, and the run starts in
// core reset with clk low and release 1.1's model in the state of release
// 1.2's. Read data must agree, and every edge after an access must reach the
// port's clock pin.

// The solver-step cells are only declared here. Their bodies use formal
// system functions, so they are read from proof_steps.v in place of these.
module proof_first_step (output logic value);
endmodule

module proof_last_step (input logic value, output logic last);
endmodule

module proof_any_word (output logic [7:0] value);
endmodule

module ura_sram_256x32_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [3:0]  write_mask,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address
);

  logic        scan_en;
  logic [31:0] golden_read_data;
  logic [31:0] candidate_read_data;

  assign scan_en = 1'b0;

  ura_sram_256x32_golden golden (
    .*,
    .read_data (golden_read_data)
  );

  ura_sram_256x32 candidate (
    .*,
    .read_data (candidate_read_data)
  );

  // solver steps
  logic first;
  logic last_clk;

  proof_first_step u_first (.value (first));
  proof_last_step u_last_clk (.value (clk), .last (last_clk));

  always_comb begin
    if (first) begin
      assume (!clk);
      assume (!rst_n);
    end else begin
      assume (clk != last_clk);
    end
  end

  // watched word, and whether the read data came from it
  // One word at an address that the solver picks stands for all 256, which
  // keeps the induction small. A mismatch after a read of any address is
  // still found, with that address as the word.
  logic [7:0] word;
  logic       word_read;

  proof_any_word u_word (.value (word));

  always_ff @(negedge clk) begin
    if (golden.u_macro.select1) word_read <= golden.u_macro.address1 == word;
  end

  // chip selects as the macro last registered them, seen after each rising edge
  logic write_selected;
  logic read_selected;

  always_ff @(posedge clk) begin
    write_selected <= candidate.u_macro.select0;
    read_selected <= candidate.u_macro.select1;
  end

  // golden power-up
  always_comb begin
    if (first) begin
      assume (word_read);
      assume (golden.u_macro.memory[word] == candidate.u_macro.memory[word]);
      assume (golden.u_macro.dout1 == candidate.u_macro.dout1);
      assume (golden.u_macro.select0 == candidate.u_macro.select0);
      assume (golden.u_macro.write0 == candidate.u_macro.write0);
      assume (golden.u_macro.mask0 == candidate.u_macro.mask0);
      assume (golden.u_macro.address0 == candidate.u_macro.address0);
      assume (golden.u_macro.data0 == candidate.u_macro.data0);
      assume (golden.u_macro.select1 == candidate.u_macro.select1);
      assume (golden.u_macro.address1 == candidate.u_macro.address1);
    end
  end

  // read data, clock rule and the state that the induction needs
  always_comb begin
    if (!first) begin
      if (word_read) read_data_match: assert (golden_read_data == candidate_read_data);

      if (clk && write_selected) write_clock_rule: assert (candidate.u_macro.clk0);
      if (clk && read_selected) read_clock_rule: assert (candidate.u_macro.clk1);

      word_match: assert (golden.u_macro.memory[word] == candidate.u_macro.memory[word]);
      write_select_match: assert (golden.u_macro.select0 == candidate.u_macro.select0);
      write_mode_match: assert (golden.u_macro.write0 == candidate.u_macro.write0);
      read_select_match: assert (golden.u_macro.select1 == candidate.u_macro.select1);
      if (candidate.u_macro.select0) begin
        write_mask_match: assert (golden.u_macro.mask0 == candidate.u_macro.mask0);
        write_address_match: assert (golden.u_macro.address0 == candidate.u_macro.address0);
        write_data_match: assert (golden.u_macro.data0 == candidate.u_macro.data0);
      end
      if (candidate.u_macro.select1) read_address_match: assert (golden.u_macro.address1 == candidate.u_macro.address1);
    end
  end

endmodule
