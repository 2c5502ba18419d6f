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

  // Match an instance path against the selected tail on a name boundary.
  function automatic bit selects(string path);
    int path_length;
    int tail_length;
    path_length = path.len();
    tail_length = fault_path.len();
    if (tail_length == 0 || tail_length > path_length)
      return 1'b0;
    if (path.substr(path_length - tail_length, path_length - 1) != fault_path)
      return 1'b0;
    if (tail_length == path_length)
      return 1'b1;
    return path.getc(path_length - tail_length - 1) == "." ? 1'b1 : 1'b0;
  endfunction

endpackage
