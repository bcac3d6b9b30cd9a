// Register file wrapper, 64x64
module iocb_rf_64x64 (
  input  logic             clk,
  input  logic             we,
  input  logic [5:0]       waddr,
  input  logic [63:0]      wdata,
  input  logic [63:0]      wmask,
  input  logic             re,
  input  logic [5:0]       raddr,
  output logic [63:0]      rdata,

  // march BIST
  input  logic             bist_enable,
  input  logic [7:0]       bist_addr,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic             bist_pattern,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic             ram_we;
  logic [5:0]       ram_waddr;
  logic [63:0]      ram_wdata;
  logic [63:0]      ram_wmask;
  logic             ram_re;
  logic [5:0]       ram_raddr;

  // select the BIST or functional ports
  assign ram_we = bist_enable ? bist_write : we;
  assign ram_waddr = bist_enable ? bist_addr[5:0] : waddr;
  assign ram_wdata = bist_enable ? {64{bist_pattern}} : wdata;
  assign ram_wmask = bist_enable ? {64{1'b1}} : wmask;
  assign ram_re = bist_enable ? bist_read : re;
  assign ram_raddr = bist_enable ? bist_addr[5:0] : raddr;

  fakeregfile_64x64 u_ram (
    .wclk     (clk),
    .wen_in   (ram_we),
    .waddr_in (ram_waddr),
    .wdata_in (ram_wdata),
    .wmask_in (ram_wmask),
    .rclk     (clk),
    .ren_in   (ram_re),
    .raddr_in (ram_raddr),
    .rdata_out(rdata)
  );

  iocb_bist_compare #(.WIDTH(64)) u_compare (
    .clk    (clk),
    .enable (bist_enable),
    .read   (bist_read),
    .pattern(bist_pattern),
    .clear  (bist_clear),
    .rdata  (rdata),
    .fail   (bist_fail)
  );

endmodule
