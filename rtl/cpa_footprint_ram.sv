// Footprint queue storage of one bank lane, one read and one write port.
module cpa_footprint_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0] read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0] write_addr,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
