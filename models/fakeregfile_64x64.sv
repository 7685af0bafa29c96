// Behavioural model of the 64x64 one-read one-write count macro with fault injection.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // A read at the edge of a write to the same address returns the old word. rdata_out
  // holds in cycles without a read.
  logic [63:0] memory [64];
  int          macro_index;

  initial begin
    macro_index = ram_fault_pkg::count_macro_index($sformatf("%m"));
  end

  function automatic bit selected(input int unsigned kind, input logic [5:0] address);
    return (macro_index >= 0) && (ram_fault_pkg::fault_ram == macro_index + 17) &&
           (ram_fault_pkg::fault_kind == kind) && (ram_fault_pkg::fault_addr == 32'(address)) &&
           (ram_fault_pkg::fault_bit < 64);
  endfunction

  function automatic logic [63:0] faulty(input logic [63:0] word, input logic [5:0] address);
    logic [63:0] result;
    result = word;
    if (selected(ram_fault_pkg::FAULT_STUCK, address)) begin
      result[ram_fault_pkg::fault_bit] = ram_fault_pkg::fault_value;
    end
    return result;
  endfunction

  function automatic logic [63:0] effective_mask(input logic [63:0] mask, input logic [5:0] address);
    logic [63:0] result;
    result = mask;
    if (selected(ram_fault_pkg::FAULT_MASK_WRITES, address)) begin
      result[ram_fault_pkg::fault_bit] = 1'b1;
    end
    return result;
  endfunction

  // WRITE PORT
  always @(posedge wclk) begin
    logic [63:0] mask;
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int i = 0; i < 64; i++) begin
        memory[i] <= 'x;
      end
    end else if (wen_in) begin
      mask = effective_mask(wmask_in, waddr_in);
      memory[waddr_in] <= (memory[waddr_in] & ~mask) | (wdata_in & mask);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= faulty(memory[raddr_in], raddr_in);
    end
  end

endmodule
