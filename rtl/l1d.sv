module l1d #(
  parameter int TLB_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // load-store unit request
  input  logic         lsu_req_valid,
  output logic         lsu_req_ready,
  input  logic [1:0]   lsu_req_op,
  input  logic         lsu_req_ptr,
  input  logic [3:0]   lsu_req_id,
  input  logic [63:0]  lsu_req_addr,
  input  logic [127:0] lsu_req_wdata,
  input  logic [15:0]  lsu_req_be,

  // load-store unit response
  output logic         lsu_rsp_valid,
  output logic [3:0]   lsu_rsp_id,
  output logic [1:0]   lsu_rsp_status,
  output logic [127:0] lsu_rsp_data,
  output logic         lsu_rsp_tag,

  // L2 request
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [1:0]   l2_req_cmd,
  output logic [1:0]   l2_req_id,
  output logic [49:0]  l2_req_addr,
  output logic [127:0] l2_req_data,
  output logic [15:0]  l2_req_be,
  output logic         l2_req_tag,

  // L2 return
  input  logic         l2_ret_valid,
  input  logic [1:0]   l2_ret_id,
  input  logic [2:0]   l2_ret_qw,
  input  logic [127:0] l2_ret_data,
  input  logic         l2_ret_tag,
  output logic         l2_ret_credit,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // PORT LIST FIXED; body to be written

endmodule
