// Shell of the register file for the scan shift check. In shift the RAMs
// take random enables and addresses from the chains, which the functional
// model rightly flags as collisions, and their read data reaches no scan
// input while scan_en is high.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  assign rdata_out = '0;

endmodule
