// ============================================================================
// stch_sram_fault_pkg.sv : SRAM read fault shared with the bench
// ============================================================================

`timescale 1ns/1ps

package stch_sram_fault_pkg;

  localparam int SRAMS = 16;

  // Set by the bench. The SRAM is given by its BIST_FAIL number, -1 for none.
  int fault_sram  = -1;
  int fault_bit   = 0;
  bit fault_value = 1'b0;

  // Filled by the SRAM models at time 0
  int    instances [SRAMS] = '{default: 0};
  string places    [SRAMS];
  int    unnamed           = 0;

  function automatic int find(string text, string part, int from);
    for (int k = from; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return k;
    return -1;
  endfunction

  // BIST_FAIL number of the SRAM model at a hierarchical place. RTL and
  // netlists keep the instance names of the memory banks and their slots,
  // but a netlist may escape the brackets of the slot index.
  function automatic int sram_number(string place);
    string banks [3] = '{"u_local_memory.", "u_left_memory.", "u_right_memory."};
    int    firsts [3] = '{0, 8, 12};
    int    counts [3] = '{8, 4, 4};
    int    at;
    int    slot;

    for (int bank = 0; bank < 3; bank++) begin
      at = find(place, banks[bank], 0);
      if (at < 0)
        continue;
      at = find(place, "g_slot", at);
      if (at < 0)
        return -1;
      at += 6;
      while (at < place.len() && (place[at] < "0" || place[at] > "9"))
        at++;
      if (at >= place.len())
        return -1;
      slot = 0;
      while (at < place.len() && place[at] >= "0" && place[at] <= "9") begin
        slot = 10 * slot + int'(place[at] - "0");
        at++;
      end
      return slot < counts[bank] ? firsts[bank] + slot : -1;
    end
    return -1;
  endfunction

  function automatic int register_model(string place);
    int number;
    number = sram_number(place);
    if (number < 0) begin
      unnamed++;
    end else begin
      instances[number]++;
      places[number] = place;
    end
    return number;
  endfunction

endpackage
