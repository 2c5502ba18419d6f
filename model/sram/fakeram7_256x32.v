// Simulation model of fakeram7_256x32

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  localparam int BITS = 32;
  localparam int WORDS = 256;

  output reg [BITS-1:0] rd_out;
  input      [7:0]      addr_in;
  input                 we_in;
  input      [BITS-1:0] wd_in;
  input                 clk;
  input                 ce_in;

  reg [BITS-1:0] memory [0:WORDS-1];
  string instance_path;

  // record own path for fault selection
  initial instance_path = $sformatf("%m");

  // Apply the bench's stuck bit to a stored word when this instance is selected.
  function automatic [BITS-1:0] faulty(input [BITS-1:0] word, input [7:0] row);
    faulty = word;
    if (sre_sram_fault_pkg::selects(instance_path)) begin
      if (sre_sram_fault_pkg::fault_row < 0 || sre_sram_fault_pkg::fault_row == int'(row)) begin
        faulty[sre_sram_fault_pkg::fault_bit] = sre_sram_fault_pkg::fault_value;
      end
    end
  endfunction

  // Keep the array unknown until written, and return unknown read data after
  // any cycle that was not a clean read, so a late or missing read shows as X.
  // A write with an unknown address or enable corrupts the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= faulty(wd_in, addr_in);
      rd_out <= {BITS{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= faulty(memory[addr_in], addr_in);
      if (sre_sram_fault_pkg::selects(instance_path)) begin
        sre_sram_fault_pkg::fault_hits <= sre_sram_fault_pkg::fault_hits + 1;
      end
    end else if (we_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else begin
      for (int row = 0; row < WORDS; row++) begin
        memory[row] <= {BITS{1'bx}};
      end
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
