// SRAM model fault settings

package sre_sram_fault_pkg;

  // Select a macro by the tail of its instance path (for example
  // "u_lane2.u_bitmap.g_macro.u_macro"); an empty path disables the fault.
  string fault_path = "";

  // stuck bit
  int fault_row = -1;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // reads from the selected macro
  int fault_hits = 0;

  // Reduce an instance path to its plain components: escapes and their
  // closing spaces go, and so do the leading "u_" of every component,
  // because a flat netlist names a macro with one escaped identifier that
  // holds the whole RTL path, and flattening may prefix names with "u_".
  function automatic string plain(string name);
    string result;
    int start;
    result = "";
    start = 1;
    for (int i = 0; i < name.len(); i++) begin
      if (name.getc(i) == "\\" || name.getc(i) == " ") begin
        continue;
      end
      if (start && i + 1 < name.len() && name.getc(i) == "u" && name.getc(i + 1) == "_") begin
        i++;
        continue;
      end
      start = name.getc(i) == "." ? 1 : 0;
      result = {result, name.substr(i, i)};
    end
    return result;
  endfunction

  // Match an instance path against the selected tail on a name boundary.
  function automatic bit selects(string raw_path);
    string path;
    string tail;
    int path_length;
    int tail_length;
    path = plain(raw_path);
    tail = plain(fault_path);
    path_length = path.len();
    tail_length = tail.len();
    if (tail_length == 0 || tail_length > path_length)
      return 1'b0;
    if (path.substr(path_length - tail_length, path_length - 1) != tail)
      return 1'b0;
    if (tail_length == path_length)
      return 1'b1;
    return path.getc(path_length - tail_length - 1) == "." ? 1'b1 : 1'b0;
  endfunction

endpackage
