// A block whose request-ready register has no reset
module l1d #(
  parameter int TLB_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lsu_req_valid,
  output logic         lsu_req_ready,
  input  logic [1:0]   lsu_req_op,
  input  logic         lsu_req_ptr,
  input  logic [3:0]   lsu_req_id,
  input  logic [63:0]  lsu_req_addr,
  input  logic [127:0] lsu_req_wdata,
  input  logic [15:0]  lsu_req_be,
  output logic         lsu_rsp_valid,
  output logic [3:0]   lsu_rsp_id,
  output logic [1:0]   lsu_rsp_status,
  output logic [127:0] lsu_rsp_data,
  output logic         lsu_rsp_tag,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [1:0]   l2_req_cmd,
  output logic [1:0]   l2_req_id,
  output logic [49:0]  l2_req_addr,
  output logic [127:0] l2_req_data,
  output logic [15:0]  l2_req_be,
  output logic         l2_req_tag,
  input  logic         l2_ret_valid,
  input  logic [1:0]   l2_ret_id,
  input  logic [2:0]   l2_ret_qw,
  input  logic [127:0] l2_ret_data,
  input  logic         l2_ret_tag,
  output logic         l2_ret_credit,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  always_ff @(posedge clk) begin
    lsu_req_ready <= ~lsu_req_ready;
  end

  assign lsu_rsp_valid = 1'b0;
  assign lsu_rsp_id = '0;
  assign lsu_rsp_status = '0;
  assign lsu_rsp_data = '0;
  assign lsu_rsp_tag = 1'b0;
  assign l2_req_valid = 1'b0;
  assign l2_req_cmd = '0;
  assign l2_req_id = '0;
  assign l2_req_addr = '0;
  assign l2_req_data = '0;
  assign l2_req_be = '0;
  assign l2_req_tag = 1'b0;
  assign l2_ret_credit = 1'b0;
  assign scan_out = '0;

endmodule
