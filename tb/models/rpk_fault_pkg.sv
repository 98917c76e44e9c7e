// Stuck-at fault planted into one macro model by the testbench
package rpk_fault_pkg;

  // planted fault
  string macro_name = "";
  int unsigned word_address = 0;
  int unsigned bit_index = 0;
  bit stuck_value = 1'b0;

  // Models compare their own name only when this count moves, so an idle
  // fault costs one integer compare per access.
  int unsigned generation = 0;

  // models that matched the current name
  int unsigned hits = 0;

  // Lower case, and every run of characters other than a-z and 0-9 becomes
  // one '_'. A flattened netlist's escaped names then compare equal to the
  // RTL hierarchy (g_bank[3].u_bank and \g_bank[3].u_bank  both give g_bank_3_u_bank).
  function automatic string normalise(string name);
    string result = "";
    bit gap = 1'b0;
    for (int i = 0; i < name.len(); i++) begin
      byte c = name[i];
      if (c >= "A" && c <= "Z")
        c = c + 8'd32;
      if ((c >= "a" && c <= "z") || (c >= "0" && c <= "9")) begin
        if (gap && result.len() > 0)
          result = {result, "_"};
        result = {result, string'(c)};
        gap = 1'b0;
      end else begin
        gap = 1'b1;
      end
    end
    return result;
  endfunction

  // true when the planted name is a whole-word suffix of the model's own name
  function automatic bit names_macro(string own_normalised);
    int offset;
    if (macro_name.len() == 0 || own_normalised.len() < macro_name.len())
      return 1'b0;
    offset = own_normalised.len() - macro_name.len();
    if (own_normalised.substr(offset, own_normalised.len() - 1) != macro_name)
      return 1'b0;
    return offset == 0 || own_normalised[offset - 1] == "_";
  endfunction

  function automatic void plant(string name, int unsigned address, int unsigned bit_number, bit value);
    macro_name = normalise(name);
    word_address = address;
    bit_index = bit_number;
    stuck_value = value;
    hits = 0;
    generation = generation + 1;
  endfunction

  function automatic void clear();
    macro_name = "";
    hits = 0;
    generation = generation + 1;
  endfunction

endpackage
