// Four-state reset check of l1d
//
// Payload inputs are X whenever their valid is low, so an X can only reach a
// control output through logic that reset leaves undefined.

`timescale 1ns/1ps

module four_state_reset_tb;

  localparam int WAIT_LIMIT = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lsu_req_valid = 1'b0;
  logic         lsu_req_ready;
  logic [1:0]   lsu_req_op = 'x;
  logic         lsu_req_ptr = 'x;
  logic [3:0]   lsu_req_id = 'x;
  logic [63:0]  lsu_req_addr = 'x;
  logic [127:0] lsu_req_wdata = 'x;
  logic [15:0]  lsu_req_be = 'x;
  logic         lsu_rsp_valid;
  logic [3:0]   lsu_rsp_id;
  logic [1:0]   lsu_rsp_status;
  logic [127:0] lsu_rsp_data;
  logic         lsu_rsp_tag;
  logic         l2_req_valid;
  logic         l2_req_ready = 1'b1;
  logic [1:0]   l2_req_cmd;
  logic [1:0]   l2_req_id;
  logic [49:0]  l2_req_addr;
  logic [127:0] l2_req_data;
  logic [15:0]  l2_req_be;
  logic         l2_req_tag;
  logic         l2_ret_valid = 1'b0;
  logic [1:0]   l2_ret_id = 'x;
  logic [2:0]   l2_ret_qw = 'x;
  logic [127:0] l2_ret_data = 'x;
  logic         l2_ret_tag = 'x;
  logic         l2_ret_credit;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  l1d dut (
    .clk(clk), .rst_n(rst_n),
    .lsu_req_valid(lsu_req_valid), .lsu_req_ready(lsu_req_ready), .lsu_req_op(lsu_req_op),
    .lsu_req_ptr(lsu_req_ptr), .lsu_req_id(lsu_req_id), .lsu_req_addr(lsu_req_addr),
    .lsu_req_wdata(lsu_req_wdata), .lsu_req_be(lsu_req_be),
    .lsu_rsp_valid(lsu_rsp_valid), .lsu_rsp_id(lsu_rsp_id), .lsu_rsp_status(lsu_rsp_status),
    .lsu_rsp_data(lsu_rsp_data), .lsu_rsp_tag(lsu_rsp_tag),
    .l2_req_valid(l2_req_valid), .l2_req_ready(l2_req_ready), .l2_req_cmd(l2_req_cmd),
    .l2_req_id(l2_req_id), .l2_req_addr(l2_req_addr), .l2_req_data(l2_req_data),
    .l2_req_be(l2_req_be), .l2_req_tag(l2_req_tag),
    .l2_ret_valid(l2_ret_valid), .l2_ret_id(l2_ret_id), .l2_ret_qw(l2_ret_qw),
    .l2_ret_data(l2_ret_data), .l2_ret_tag(l2_ret_tag), .l2_ret_credit(l2_ret_credit),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int responses = 0;
  int reset_edges = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (rst_n && lsu_rsp_valid === 1'b1) begin
      responses <= responses + 1;
    end
  end

  task automatic report_unknown(input string name, input logic [127:0] value);
    if (errors < 20) begin
      $display("FOUR_STATE FAIL cycle %0d: %s is %0h", cycle, name, value);
    end
    errors++;
  endtask

  // checked mid-cycle, after the outputs have settled
  always @(negedge clk) begin
    if (checking && reset_edges > 0) begin
      if (lsu_req_ready !== 1'b0 || l2_req_valid !== 1'b0 || l2_ret_credit !== 1'b0 || lsu_rsp_valid !== 1'b0) begin
        report_unknown("a handshake output in reset", {lsu_req_ready, lsu_rsp_valid, l2_req_valid, l2_ret_credit});
      end
    end
    if (checking && rst_n) begin
      if ($isunknown(lsu_req_ready)) report_unknown("lsu_req_ready", lsu_req_ready);
      if ($isunknown(lsu_rsp_valid)) report_unknown("lsu_rsp_valid", lsu_rsp_valid);
      if ($isunknown(l2_req_valid)) report_unknown("l2_req_valid", l2_req_valid);
      if ($isunknown(l2_ret_credit)) report_unknown("l2_ret_credit", l2_ret_credit);
      if ($isunknown(lsu_rsp_id)) report_unknown("lsu_rsp_id", lsu_rsp_id);
      if ($isunknown(lsu_rsp_status)) report_unknown("lsu_rsp_status", lsu_rsp_status);
      if ($isunknown(lsu_rsp_tag)) report_unknown("lsu_rsp_tag", lsu_rsp_tag);
      if ($isunknown(lsu_rsp_data)) report_unknown("lsu_rsp_data", lsu_rsp_data);
      if (l2_req_valid === 1'b1) begin
        if ($isunknown(l2_req_cmd)) report_unknown("l2_req_cmd", l2_req_cmd);
        if ($isunknown(l2_req_id)) report_unknown("l2_req_id", l2_req_id);
        if ($isunknown(l2_req_addr)) report_unknown("l2_req_addr", l2_req_addr);
        if (l2_req_cmd === 2'd2) begin
          if ($isunknown(l2_req_data)) report_unknown("l2_req_data", l2_req_data);
          if ($isunknown(l2_req_be)) report_unknown("l2_req_be", l2_req_be);
          if ($isunknown(l2_req_tag)) report_unknown("l2_req_tag", l2_req_tag);
        end
      end
    end
  end

  // L2 responder: in-order line reads, beats only against credits
  logic [1:0] beat_id [$];
  logic [2:0] beat_qw [$];
  int credits = 0;
  int reads_accepted = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_id.delete();
      beat_qw.delete();
      credits <= 0;
    end else begin
      if (l2_req_valid === 1'b1 && l2_req_ready) begin
        if (l2_req_cmd === 2'd0) begin
          for (int beat = 0; beat < 8; beat++) begin
            beat_id.push_back(l2_req_id);
            beat_qw.push_back(l2_req_addr[6:4] + 3'(beat));
          end
          reads_accepted <= reads_accepted + 1;
        end else if (l2_req_cmd === 2'd1) begin
          beat_id.push_back(l2_req_id);
          beat_qw.push_back(l2_req_addr[6:4]);
          reads_accepted <= reads_accepted + 1;
        end
      end
      credits <= credits + (l2_ret_credit === 1'b1 ? 1 : 0) - (l2_ret_valid ? 1 : 0);
    end
  end

  always @(negedge clk) begin
    if (rst_n && beat_id.size() > 0 && credits > 0) begin
      l2_ret_valid <= 1'b1;
      l2_ret_id <= beat_id.pop_front();
      l2_ret_qw <= beat_qw.pop_front();
      l2_ret_data <= {4{32'h5a5a_0000 | 32'(cycle)}};
      l2_ret_tag <= 1'b0;
    end else begin
      l2_ret_valid <= 1'b0;
      l2_ret_id <= 'x;
      l2_ret_qw <= 'x;
      l2_ret_data <= 'x;
      l2_ret_tag <= 'x;
    end
  end

  task automatic fail_and_stop(input string reason);
    $display("FOUR_STATE FAIL cycle %0d: %s", cycle, reason);
    $display("FOUR_STATE FAIL");
    $finish;
  endtask

  task automatic wait_ready(input string after);
    int waited = 0;
    while (lsu_req_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) fail_and_stop({"lsu_req_ready never rose after ", after});
    end
  endtask

  task automatic send(input logic [1:0] op, input logic [3:0] id, input logic [63:0] addr,
                      input logic [127:0] wdata, input logic [15:0] be);
    int waited = 0;
    lsu_req_valid = 1'b1;
    lsu_req_op = op;
    lsu_req_ptr = 1'b0;
    lsu_req_id = id;
    lsu_req_addr = addr;
    lsu_req_wdata = wdata;
    lsu_req_be = be;
    @(posedge clk);
    while (!(lsu_req_ready === 1'b1 && rst_n)) begin
      waited++;
      if (waited > WAIT_LIMIT) fail_and_stop("a request was never accepted");
      @(posedge clk);
    end
    @(negedge clk);
    lsu_req_valid = 1'b0;
    lsu_req_op = 'x;
    lsu_req_ptr = 'x;
    lsu_req_id = 'x;
    lsu_req_addr = 'x;
    lsu_req_wdata = 'x;
    lsu_req_be = 'x;
  endtask

  task automatic wait_responses(input int count, input string what);
    int waited = 0;
    while (responses < count) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) fail_and_stop({"no response to ", what});
    end
  endtask

  task automatic wait_reads(input int count, input string what);
    int waited = 0;
    while (reads_accepted < count) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) fail_and_stop({"no L2 read from ", what});
    end
  endtask

  int responses_before;

  initial begin
    // reset from an unknown state
    @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_ready("the first reset");

    // a load miss and its reload, a store hit and a load hit
    send(2'd0, 4'd1, 64'h0000_0000_0000_1040, 'x, 'x);
    wait_responses(1, "the first load");
    send(2'd1, 4'd2, 64'h0000_0000_0000_1040, {4{32'h0123_4567}}, 16'h00ff);
    send(2'd0, 4'd3, 64'h0000_0000_0000_1040, 'x, 'x);
    wait_responses(3, "the store and the second load");

    // a second reset while a reload is outstanding
    send(2'd0, 4'd4, 64'h0000_0000_0000_2000, 'x, 'x);
    wait_reads(2, "the second load");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_ready("the reset in mid-reload");
    responses_before = responses;
    send(2'd0, 4'd5, 64'h0000_0000_0000_3000, 'x, 'x);
    wait_responses(responses_before + 1, "the load after the second reset");
    repeat (20) @(negedge clk);

    if (errors == 0) begin
      $display("FOUR_STATE PASS after %0d cycles, %0d responses", cycle, responses);
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
