// Stuck-at faults planted into macro models by the testbench
package rpk_fault_pkg;

  // planted faults, at most one in each macro
  localparam int MOST = 4;
  int count = 0;
  string macro_scope [MOST];
  string macro_name [MOST];
  int unsigned word_address [MOST];
  int unsigned bit_index [MOST];
  bit stuck_value [MOST];

  // Models compare their own name only when this count moves, so an idle
  // fault costs one integer compare per access.
  int unsigned generation = 0;

  // models that matched a planted name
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

  // true when word stands in text between underscores or at its ends
  function automatic bit has_word(string text, string word);
    for (int i = 0; i + word.len() <= text.len(); i++)
      if (text.substr(i, i + word.len() - 1) == word && (i == 0 || text[i - 1] == "_") &&
          (i + word.len() == text.len() || text[i + word.len()] == "_"))
        return 1'b1;
    return 1'b0;
  endfunction

  // A planted name is split at its first dot. The rest must end the model's
  // own name as whole words, and the first part must stand somewhere before
  // it, so a netlist that wraps or renames the levels between them (a slice
  // netlist placed under u_slice0) still matches.
  function automatic int fault_of(string own_normalised);
    for (int i = 0; i < count; i++) begin
      int offset = own_normalised.len() - macro_name[i].len();
      if (offset < 1 || own_normalised.substr(offset, own_normalised.len() - 1) != macro_name[i] ||
          own_normalised[offset - 1] != "_")
        continue;
      if (macro_scope[i].len() == 0 || has_word(own_normalised.substr(0, offset - 2), macro_scope[i]))
        return i;
    end
    return -1;
  endfunction

  function automatic void plant(string name, int unsigned address, int unsigned bit_number, bit value);
    int dot = 0;
    if (count == MOST)
      return;
    while (dot < name.len() && name[dot] != ".")
      dot++;
    if (dot == name.len())
      dot = -1;
    macro_scope[count] = dot < 0 ? "" : normalise(name.substr(0, dot - 1));
    macro_name[count] = normalise(name.substr(dot + 1, name.len() - 1));
    word_address[count] = address;
    bit_index[count] = bit_number;
    stuck_value[count] = value;
    count++;
    hits = 0;
    generation = generation + 1;
  endfunction

  function automatic void clear();
    count = 0;
    hits = 0;
    generation = generation + 1;
  endfunction

endpackage
