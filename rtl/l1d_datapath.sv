// TC data registers and the FM data path
// The TC registers hold each way's quadword from the bank that was read, its pointer-tag bit and hit. In FM the
// hitting way is selected, unless a newer copy of the quadword stands in the write buffer or in the beat register,
// and the result is rotated for a load or merged with the store data for the write buffer. The critical beat of
// a reload takes the same path in the cycle after its write.
module l1d_datapath
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // TC
  input  logic         tc_load,
  input  logic         tc_bank,
  input  logic [127:0] macro_data [WAYS][2],
  input  logic [WAYS-1:0] tc_ptr,
  input  logic [WAYS-1:0] tc_hit,

  // beat copy for the critical load and for a load that reads a beat in its write cycle
  input  logic         beat_capture,
  input  logic [127:0] beat_data,

  // FM selection
  input  logic         use_beat,
  input  logic [BUFFER_ENTRIES-1:0] buffer_select,
  input  logic [127:0] buffer_data [BUFFER_ENTRIES],
  input  logic         buffer_ptr  [BUFFER_ENTRIES],
  input  logic         reload_ptr_valid,
  input  logic         reload_ptr,
  output logic [WAYS-1:0] fm_hit,
  output logic         quadword_ptr,

  // store merge
  input  logic [127:0] store_data,
  input  logic [15:0]  store_be,
  output logic [127:0] merged,

  // response data
  input  logic         response_gate,
  input  logic         response_data,
  input  logic [3:0]   response_offset,
  input  logic         response_tag,
  output logic [127:0] lsu_rsp_data,
  output logic         lsu_rsp_tag
);

  // TC registers
  logic           tc_clk;
  logic [127:0]   way_data [WAYS];
  logic [WAYS-1:0] way_ptr;

  l1d_clock_gate u_tc_gate (
    .clk       (clk),
    .enable    (tc_load),
    .scan_en   (scan_en),
    .gated_clk (tc_clk)
  );

  always_ff @(posedge tc_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      way_data[w] <= macro_data[w][tc_bank];
    end
    way_ptr <= tc_ptr;
    fm_hit  <= tc_hit;
  end

  logic           beat_clk;
  logic [127:0]   beat_copy;

  l1d_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_capture),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_copy <= beat_data;
  end

  // way select and overlay
  logic [127:0] selected;
  logic         selected_ptr;
  logic [127:0] buffered;
  logic         buffered_ptr;
  logic [127:0] quadword;

  always_comb begin
    selected     = '0;
    selected_ptr = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      selected     = selected | ({128{fm_hit[w]}} & way_data[w]);
      selected_ptr = selected_ptr | (fm_hit[w] && way_ptr[w]);
    end
    buffered     = '0;
    buffered_ptr = 1'b0;
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      buffered     = buffered | ({128{buffer_select[k]}} & buffer_data[k]);
      buffered_ptr = buffered_ptr | (buffer_select[k] && buffer_ptr[k]);
    end
  end

  assign quadword = use_beat ? beat_copy : (|buffer_select) ? buffered : selected;
  assign quadword_ptr = reload_ptr_valid ? reload_ptr : (|buffer_select) ? buffered_ptr : selected_ptr;

  // store merge in memory byte lanes
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      merged[8*j +: 8] = store_be[j] ? store_data[8*j +: 8] : quadword[8*j +: 8];
    end
  end

  // load rotate, response byte i from quadword byte offset + i
  logic [127:0] rotated;
  logic         rsp_clk;

  assign rotated = 128'({quadword, quadword} >> {response_offset, 3'b0});

  l1d_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (response_gate),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    lsu_rsp_data <= response_data ? rotated : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_rsp_tag <= 1'b0;
    end else begin
      lsu_rsp_tag <= response_tag;
    end
  end

endmodule
