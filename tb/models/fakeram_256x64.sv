// Simulation model, fakeram_256x64

// Bits set here read as 1 from every instance, so that a BIST case can see a faulty macro.
package fakeram_256x64_fault;
  logic [63:0] stuck_high = '0;
endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [0:255];

  // write, then read the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | fakeram_256x64_fault::stuck_high;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
