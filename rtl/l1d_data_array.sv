// One way and bank of data, a 256x128 single-port RAM
module l1d_data_array (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (row),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
