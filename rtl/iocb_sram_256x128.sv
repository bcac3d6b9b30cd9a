// SRAM wrapper, 256x128
module iocb_sram_256x128 (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [127:0]      wdata,
  output logic [127:0]      rdata,

  // march BIST
  input  logic             bist_enable,
  input  logic [7:0]       bist_addr,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic             bist_pattern,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [127:0]      ram_wdata;

  // select the BIST or functional port
  assign ram_ce = bist_enable ? (bist_write | bist_read) : ce;
  assign ram_we = bist_enable ? bist_write : we;
  assign ram_addr = bist_enable ? bist_addr[7:0] : addr;
  assign ram_wdata = bist_enable ? {128{bist_pattern}} : wdata;

  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (ram_ce),
    .we_in  (ram_we),
    .addr_in(ram_addr),
    .wd_in  (ram_wdata),
    .rd_out (rdata)
  );

  iocb_bist_compare #(.WIDTH(128)) u_compare (
    .clk    (clk),
    .enable (bist_enable),
    .read   (bist_read),
    .pattern(bist_pattern),
    .clear  (bist_clear),
    .rdata  (rdata),
    .fail   (bist_fail)
  );

endmodule
