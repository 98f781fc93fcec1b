// Request queue against the pipeline that drives it: no request is accepted into a live entry (four entries)
module request_queue_live (
  input logic        clk,
  input logic        reset_request_n,
  input logic        lsu_req_valid,
  input logic        ready_rest,
  input logic        beat_in,
  input logic        first_beat,
  input logic        decide_cancel,
  input logic [1:0]  accept_op,
  input logic [63:0] accept_addr,
  input logic [2:0]  cause,
  input logic        cause_reload,
  input logic        walker_idle,
  input logic        reload_free,
  input logic [1:0]  reload_active,
  input logic [15:0] reload_beats,
  input logic        gather_room,
  input logic        buffer_room
);

  // synchronous reset, asserted at the first edge
  logic rst_n = 1'b0;

  always @(posedge clk) begin
    rst_n <= reset_request_n;
  end

  // queue under test
  logic lsu_req_ready;
  logic accept;
  logic [1:0] tail;
  logic room;
  logic tc_valid;
  logic [1:0] tc_index;
  logic tc_cancel;
  logic complete;
  logic fm_valid;
  logic [1:0] fm_index;
  logic fm_release;
  logic beat_valid;
  logic critical;
  logic reissue;
  logic [1:0] reissue_index;
  logic waiting_next;

  l1d_request_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .ready              (lsu_req_ready),
    .accept             (accept),
    .accept_op          (accept_op),
    .accept_ptr         (1'b0),
    .accept_id          (4'd0),
    .accept_addr        (accept_addr),
    .accept_wdata       (128'd0),
    .accept_be          (16'd0),
    .tail               (tail),
    .room               (room),
    .tc_valid           (tc_valid),
    .tc_index           (tc_index),
    .tc_op              (),
    .tc_ptr             (),
    .tc_id              (),
    .tc_addr            (),
    .ac_page            (),
    .older_waiting      (),
    .older_waiting_line (),
    .older_store_quadword (),
    .tc_cancel          (tc_cancel),
    .tc_cause           (cause),
    .tc_cause_reload    (cause_reload),
    .fm_index           (fm_index),
    .fm_release         (fm_release),
    .fm_ptr             (),
    .fm_id              (),
    .fm_addr            (),
    .fm_wdata           (),
    .fm_be              (),
    .walker_idle        (walker_idle),
    .reload_free        (reload_free),
    .reload_active      (reload_active),
    .reload_beats       (reload_beats),
    .gather_room        (gather_room),
    .buffer_room        (buffer_room),
    .reissue_allowed    (!beat_valid),
    .reissue            (reissue),
    .reissue_index      (reissue_index),
    .reissue_row        (),
    .waiting_next       (waiting_next)
  );

  // Pipeline side as l1d_pipeline, l1d_l2_port and l1d_reload build it. Ready keeps the two terms that the queue
  // gives and the L2 beat term, and the configuration and write-buffer terms are one free input. The decision in TC
  // is free, but cancel and complete exclude each other and one of them is taken for every TC request.
  assign accept     = lsu_req_valid && lsu_req_ready && rst_n;
  assign tc_cancel  = tc_valid && decide_cancel;
  assign complete   = tc_valid && !decide_cancel;
  assign fm_release = fm_valid && !critical;

  always @(posedge clk) begin
    if (!rst_n) begin
      lsu_req_ready <= 1'b0;
      tc_valid      <= 1'b0;
      fm_valid      <= 1'b0;
      beat_valid    <= 1'b0;
      critical      <= 1'b0;
    end else begin
      lsu_req_ready <= ready_rest && !waiting_next && room && !beat_in;
      tc_valid      <= accept || reissue;
      beat_valid    <= beat_in;
      critical      <= beat_valid && first_beat;
      if (!critical) begin
        fm_valid <= complete;
      end
    end
  end

  always @(posedge clk) begin
    tc_index <= lsu_req_ready ? tail : reissue_index;
    if (tc_valid) begin
      fm_index <= tc_index;
    end
  end

  // An entry is live from the edge that accepts a request into it to the edge of its release in FM.
  logic [3:0] live;

  always @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        live[i] <= (live[i] && !(fm_release && fm_index == 2'(i))) || (accept && tail == 2'(i));
      end
    end
  end

  // The first check also fails an accept into the entry that FM releases at the same edge. That entry's fields are
  // read before the edge, but the release then frees the new request's entry and the head passes it, so the new
  // request is taken for the oldest. The second check leaves that case out and only catches a real overwrite.
  logic leaving;

  assign leaving = fm_release && fm_index == tail;

  always @* begin
    if (rst_n && accept) begin
`ifndef UNREAD_ONLY
      entry_free : assert (!live[tail]);
`endif
      entry_unread : assert (!live[tail] || leaving);
    end
  end

endmodule
