// Behavioural model of the 256x128 single-port entry macro with stuck-bit injection.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // rd_out is registered and changes only at an edge with ce_in high and we_in low; a write
  // cycle or an idle cycle leaves it as it was. An unknown enable or address corrupts the
  // whole array, as the kit's model does.
  logic [127:0] memory [256];
  int           macro_index;

  initial begin
    macro_index = ram_fault_pkg::entry_macro_index($sformatf("%m"));
  end

  function automatic logic [127:0] faulty(input logic [127:0] word, input logic [7:0] address);
    logic [127:0] result;
    result = word;
    if ((macro_index >= 0) && (ram_fault_pkg::fault_ram == macro_index + 1) &&
        (ram_fault_pkg::fault_kind == ram_fault_pkg::FAULT_STUCK) &&
        (ram_fault_pkg::fault_addr == 32'(address)) && (ram_fault_pkg::fault_bit < 128)) begin
      result[ram_fault_pkg::fault_bit] = ram_fault_pkg::fault_value;
    end
    return result;
  endfunction

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= faulty(memory[addr_in], addr_in);
    end
  end

endmodule
