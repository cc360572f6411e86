// ============================================================================
// stch_sram_rule_pkg.sv : SRAM enable rule state shared with the bench
// ============================================================================

`timescale 1ns/1ps

package stch_sram_rule_pkg;

  localparam int VIOLATIONS_SHOWN = 40;

  // Set by the bench, which starts in reset
  bit core_in_reset = 1'b1;

  // Read by the bench at the end of a run
  int     port_checks      = 0;
  int     violations       = 0;
  longint changes_judged   = 0;
  longint changes_in_reset = 0;

  function automatic void report_violation(string place, string port, realtime at, longint edge_number, string text);
    int cut;

    // The place names the rule check inside the SRAM model, so the SRAM is
    // everything up to its last dot
    cut = place.len() - 1;
    while (cut > 0 && place[cut] != ".")
      cut--;
    violations++;
    if (violations <= VIOLATIONS_SHOWN)
      $display("ERROR at %.1f ns, core edge %0d: SRAM %s port %s: %s",
               at, edge_number, place.substr(0, cut - 1), port, text);
  endfunction

endpackage
