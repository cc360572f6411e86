// ============================================================================
// stch_sram_rule_check.sv : SRAM port enables around a BIST_EN change
// ============================================================================

`timescale 1ns/1ps

module stch_sram_rule_check
  import stch_sram_rule_pkg::*;
#(
  parameter string PORT = "A"
) (
  input wire clk,
  input wire bist_en,
  input wire function_enable,
  input wire bist_enable
);

  bit      started     = 1'b0;
  longint  edge_number = 0;
  realtime last_edge_ns;
  logic    last_bist_en;
  logic    last_function_enable;
  logic    last_bist_enable;

  initial
    port_checks++;

  function automatic string pins(logic function_high, logic bist_high, logic rose, string side);
    return $sformatf("%s_MEN %0d and %s_BIST_MEN %0d at the edge %s %s_BIST_EN %s",
                     PORT, function_high, PORT, bist_high, side, PORT, rose ? "rose" : "fell");
  endfunction

  // A core reset clears BIST_EN and the enables together, asynchronously, so
  // no edge ahead of that change can be kept idle. Changes seen in reset are
  // counted but not judged.
  always @(posedge clk) begin
    edge_number++;
    if (started && bist_en != last_bist_en) begin
      if (core_in_reset) begin
        changes_in_reset++;
      end else begin
        changes_judged++;
        if (last_function_enable || last_bist_enable)
          report_violation($sformatf("%m"), PORT, last_edge_ns, edge_number - 1,
                           pins(last_function_enable, last_bist_enable, bist_en, "before"));
        if (function_enable || bist_enable)
          report_violation($sformatf("%m"), PORT, $realtime, edge_number,
                           pins(function_enable, bist_enable, bist_en, "after"));
      end
    end
    started              = 1'b1;
    last_edge_ns         = $realtime;
    last_bist_en         = bist_en;
    last_function_enable = function_enable;
    last_bist_enable     = bist_enable;
  end

endmodule
