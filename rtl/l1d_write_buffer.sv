// Array write buffer
// Store hits wait here for a cycle in which their bank is not read. An entry holds the whole new quadword of one
// row and way and its pointer-tag bit, so a later store to the same row and way overwrites it in place. An entry
// whose set and way a reload has taken as its victim is dropped, since the reload rewrites that row.
module l1d_write_buffer
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // TC lookup of the quadword {set, qw}
  input  logic [8:0]   tc_row,
  output logic [BUFFER_ENTRIES-1:0] row_match,
  output logic         free_one,
  output logic         free_two,
  output logic [2:0]   held_next,

  // store hit leaving FM
  input  logic         write,
  input  logic [8:0]   write_row,
  input  logic [1:0]   write_way,
  input  logic [127:0] write_data,
  input  logic         write_ptr,
  output logic [BUFFER_ENTRIES-1:0] written,

  // contents, read in FM
  output logic [127:0] data [BUFFER_ENTRIES],
  output logic         ptr  [BUFFER_ENTRIES],
  output logic [1:0]   way  [BUFFER_ENTRIES],

  // victims of active reloads
  input  logic [RELOADS-1:0] reload_active,
  input  logic [5:0]   reload_set [RELOADS],
  input  logic [1:0]   reload_way [RELOADS],

  // drain, one candidate a bank
  output logic [1:0]   drain_valid,
  output logic [8:0]   drain_row  [2],
  output logic [1:0]   drain_way  [2],
  output logic [127:0] drain_data [2],
  output logic         drain_ptr  [2],
  input  logic [1:0]   drained
);

  logic [BUFFER_ENTRIES-1:0] valid;
  logic [8:0]                row [BUFFER_ENTRIES];

  // lookup and room
  logic [2:0] free_count;

  always_comb begin
    free_count = '0;
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      row_match[k] = valid[k] && row[k] == tc_row;
      free_count   = free_count + {2'b0, !valid[k]};
    end
  end

  assign free_one = free_count != 3'd0;
  assign free_two = free_count > 3'd1;

  // write target, the entry of that row and way or else the first free one
  logic [BUFFER_ENTRIES-1:0] same;
  logic [BUFFER_ENTRIES-1:0] first_free;
  logic                      found_free;

  always_comb begin
    found_free = 1'b0;
    first_free = '0;
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      same[k] = valid[k] && row[k] == write_row && way[k] == write_way;
      if (!valid[k] && !found_free) begin
        found_free    = 1'b1;
        first_free[k] = 1'b1;
      end
    end
  end

  assign written = !write ? '0 : (|same) ? same : first_free;

  for (genvar k = 0; k < BUFFER_ENTRIES; k++) begin : entry
    logic entry_clk;

    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (written[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [8:0]   row_q;
    logic [1:0]   way_q;
    logic [127:0] data_q;
    logic         ptr_q;

    always_ff @(posedge entry_clk) begin
      row_q  <= write_row;
      way_q  <= write_way;
      data_q <= write_data;
      ptr_q  <= write_ptr;
    end

    assign row[k]  = row_q;
    assign way[k]  = way_q;
    assign data[k] = data_q;
    assign ptr[k]  = ptr_q;
  end

  // drain candidates
  logic [BUFFER_ENTRIES-1:0] drain_pick [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain_valid[b] = 1'b0;
      drain_pick[b]  = '0;
      drain_row[b]   = row[0];
      drain_way[b]   = way[0];
      drain_data[b]  = data[0];
      drain_ptr[b]   = ptr[0];
      for (int k = BUFFER_ENTRIES - 1; k >= 0; k--) begin
        if (valid[k] && row[k][0] == 1'(b)) begin
          drain_valid[b] = 1'b1;
          drain_pick[b]  = '0;
          drain_pick[b][k] = 1'b1;
          drain_row[b]   = row[k];
          drain_way[b]   = way[k];
          drain_data[b]  = data[k];
          drain_ptr[b]   = ptr[k];
        end
      end
    end
  end

  // entries leave when drained or when a reload takes their way
  logic [BUFFER_ENTRIES-1:0] dropped;

  always_comb begin
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      dropped[k] = (drained[0] && drain_pick[0][k]) || (drained[1] && drain_pick[1][k]);
      for (int e = 0; e < RELOADS; e++) begin
        if (reload_active[e] && reload_set[e] == row[k][8:3] && reload_way[e] == way[k]) begin
          dropped[k] = 1'b1;
        end
      end
    end
  end

  // entries held after this edge, for the store-stream throttle
  logic [BUFFER_ENTRIES-1:0] valid_next;

  assign valid_next = (valid & ~dropped) | written;

  always_comb begin
    held_next = '0;
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      held_next = held_next + {2'b0, valid_next[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

endmodule
