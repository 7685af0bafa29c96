// Fault injection and instance numbering for the macro models.
package ram_fault_pkg;

  // FAULT KINDS
  localparam int unsigned FAULT_STUCK       = 0;  // read data bit stuck at fault_value
  localparam int unsigned FAULT_MASK_WRITES = 1;  // count macros only: write mask bit always open

  // SELECTED FAULT
  // fault_ram 0 is no fault, 1 to 16 entry macro fault_ram-1, 17 to 20 count macro fault_ram-17
  int unsigned fault_ram   = 0;
  int unsigned fault_kind  = FAULT_STUCK;
  int unsigned fault_addr  = 0;
  int unsigned fault_bit   = 0;
  bit          fault_value = 1'b0;

  // NAME PARSING
  // Returns the decimal digit that follows the last occurrence of prefix in path, or -1.
  // One opening bracket between them is accepted, so u_sub2 and u_sub[2] both give 2.
  // Separators and escapes of flattened netlist names do not matter to the search.
  function automatic int digit_after(input string path, input string prefix);
    int found;
    int position;
    byte character;
    found = -1;
    for (int i = 0; i + prefix.len() < path.len(); i++) begin
      if (path.substr(i, i + prefix.len() - 1) == prefix) begin
        position  = i + prefix.len();
        character = path.getc(position);
        if ((character == "[") && (position + 1 < path.len())) begin
          position  = position + 1;
          character = path.getc(position);
        end
        if ((character >= "0") && (character <= "9")) begin
          found = int'(character) - int'("0");
        end
      end
    end
    return found;
  endfunction

  // Entry macro m = 4 * sub-table + 2 * bank + slot, from u_sub<s> and u_ram_b<bank>s<slot>.
  function automatic int entry_macro_index(input string path);
    int  sub_table;
    int  marker;
    byte bank;
    byte slot;
    sub_table = digit_after(path, "u_sub");
    marker    = -1;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_ram_b") begin
        marker = i;
      end
    end
    if ((sub_table < 0) || (sub_table > 3) || (marker < 0) || (marker + 10 > path.len())) begin
      return -1;
    end
    bank = path.getc(marker + 7);
    slot = path.getc(marker + 9);
    if (((bank != "0") && (bank != "1")) || (path.getc(marker + 8) != "s") ||
        ((slot != "0") && (slot != "1"))) begin
      return -1;
    end
    return 4 * sub_table + 2 * (int'(bank) - int'("0")) + (int'(slot) - int'("0"));
  endfunction

  // Count macro c from u_count<c>.
  function automatic int count_macro_index(input string path);
    int count;
    count = digit_after(path, "u_count");
    if ((count < 0) || (count > 3)) begin
      return -1;
    end
    return count;
  endfunction

endpackage
