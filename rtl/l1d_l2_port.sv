// L2 request register, return register and beat credits
// One request register feeds the port and keeps its payload until L2 takes it. Reads go ahead of the gathering
// queue once they may leave, the walker's first. Every return beat is registered and used in the next cycle, so
// its credit goes back at once.
module l1d_l2_port
  import l1d_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  output logic                    l2_req_valid,
  input  logic                    l2_req_ready,
  output logic [1:0]              l2_req_cmd,
  output logic [1:0]              l2_req_id,
  output logic [49:0]             l2_req_addr,
  output logic [127:0]            l2_req_data,
  output logic [15:0]             l2_req_be,
  output logic                    l2_req_tag,

  input  logic                    l2_ret_valid,
  input  logic [1:0]              l2_ret_id,
  input  logic [2:0]              l2_ret_qw,
  input  logic [127:0]            l2_ret_data,
  input  logic                    l2_ret_tag,
  output logic                    l2_ret_credit,

  // requesters
  input  logic                    walker_request,
  input  logic [RADDR_BITS-1:0]   walker_addr,
  output logic                    walker_sent,
  input  logic [RELOADS-1:0]      reload_request,
  input  logic [RADDR_BITS-1:0]   reload_addr [RELOADS],
  output logic [RELOADS-1:0]      reload_sent,
  input  logic                    gather_valid,
  input  logic [QW_ADDR_BITS-1:0] gather_addr,
  input  logic [127:0]            gather_data,
  input  logic [15:0]             gather_be,
  input  logic                    gather_tag,
  output logic                    gather_send,
  output logic                    gather_accepted,

  // registered return beat
  output logic                    beat_valid,
  output logic                    beat_entry,
  output logic [2:0]              beat_qw,
  output logic                    beat_tag,
  output logic [127:0]            beat_data,
  output logic                    walker_beat
);

  // request register, its payload chosen by the requests alone so that l2_req_ready only gates the load
  logic transfer;
  logic load;

  assign transfer = l2_req_valid && l2_req_ready && rst_n;
  assign load     = rst_n && (!l2_req_valid || l2_req_ready)
                    && (walker_request || |reload_request || gather_valid);

  assign walker_sent    = load && walker_request;
  assign reload_sent[0] = load && !walker_request && reload_request[0];
  assign reload_sent[1] = load && !walker_request && !reload_request[0] && reload_request[1];
  assign gather_send    = load && !walker_request && !(|reload_request);

  assign gather_accepted = transfer && l2_req_id == L2ID_STORE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      l2_req_cmd   <= CMD_READ_LINE;
      l2_req_id    <= L2ID_RELOAD0;
    end else begin
      l2_req_valid <= load || (l2_req_valid && !transfer);
      if (load) begin
        l2_req_cmd <= walker_request ? CMD_READ_QW : |reload_request ? CMD_READ_LINE : CMD_WRITE_QW;
        l2_req_id  <= walker_request ? L2ID_WALKER
                      : reload_request[0] ? L2ID_RELOAD0
                      : reload_request[1] ? L2ID_RELOAD1
                      : L2ID_STORE;
      end
    end
  end

  logic addr_clk;
  logic write_clk;

  l1d_clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  l1d_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (gather_send),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge addr_clk) begin
    l2_req_addr <= walker_request ? walker_addr
                   : |reload_request ? reload_addr[!reload_request[0]]
                   : {gather_addr, 4'b0};
  end

  always_ff @(posedge write_clk) begin
    l2_req_data <= gather_data;
    l2_req_be   <= gather_be;
    l2_req_tag  <= gather_tag;
  end

  // return register
  logic       return_valid;
  logic [1:0] return_id;
  logic       data_clk;

  l1d_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (l2_ret_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= l2_ret_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= l2_ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_id <= l2_ret_id;
    beat_qw   <= l2_ret_qw;
    beat_tag  <= l2_ret_tag;
  end

  assign beat_valid  = return_valid && !return_id[1];
  assign beat_entry  = return_id[0];
  assign walker_beat = return_valid && return_id == L2ID_WALKER;

  // credits owed to L2, four of them granted after reset
  logic [2:0] owed;
  logic [2:0] owed_total;

  assign owed_total = owed + {2'b0, l2_ret_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed          <= 3'(L2_CREDITS);
      l2_ret_credit <= 1'b0;
    end else begin
      owed          <= owed_total - {2'b0, owed_total != 3'd0};
      l2_ret_credit <= owed_total != 3'd0;
    end
  end

endmodule
