// One way of tags, a 64x64 two-port regfile
module l1d_tag_array (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_set,
  output logic [63:0] read_row,
  input  logic        write_enable,
  input  logic [5:0]  write_set,
  input  logic [63:0] write_row,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_ram (
    .rdata_out (read_row),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_set),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_set),
    .wdata_in  (write_row),
    .wmask_in  (write_mask)
  );

endmodule
