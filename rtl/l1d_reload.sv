// Reload entries
// Each entry tracks one missing line from the decision that allocates it to the write of its last beat, which
// also writes the tag row. The victim way is masked out of the tag compare meanwhile, and a request to the line
// hits through the entry once its quadword's beat has been written. The first beat to arrive is the critical one
// and answers the load that allocated the entry.
module l1d_reload
  import l1d_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // lookup by the TC request
  input  logic [63:0]                tc_addr,
  output logic [RELOADS-1:0]         match,
  output logic [RELOADS-1:0]         beat_ready,
  output logic                       beat_now,
  output logic [WAYS-1:0]            victim_mask,
  output logic [WAYS-1:0]            hit_way,
  output logic                       hit_ptr,
  output logic                       free,
  output logic                       other_busy,
  output logic [1:0]                 other_way,

  // allocation at the decision point
  input  logic                       alloc,
  input  logic [LINE_ADDR_BITS-1:0]  alloc_real_line,
  input  logic [3:0]                 alloc_id,
  input  logic                       alloc_ptr_load,
  input  logic [1:0]                 alloc_way,
  input  logic [GATHER_ENTRIES-1:0]  alloc_older_stores,

  // line reads
  input  logic [GATHER_ENTRIES-1:0]  gather_unsent,
  output logic [RELOADS-1:0]         read_request,
  output logic [49:0]                read_addr [RELOADS],
  input  logic [RELOADS-1:0]         read_sent,

  // beats, one cycle after they enter
  input  logic                       incoming,
  input  logic                       incoming_entry,
  input  logic [2:0]                 incoming_qw,
  input  logic                       beat_valid,
  input  logic                       beat_entry,
  input  logic [2:0]                 beat_qw,
  input  logic                       beat_tag,
  output logic [1:0]                 beat_way,
  output logic [5:0]                 beat_set,
  output logic                       complete,
  output logic [63:0]                complete_row,

  // critical quadword, answered in the cycle after its write
  output logic                       critical_capture,
  output logic                       critical,
  output logic [3:0]                 critical_id,
  output logic [3:0]                 critical_offset,
  output logic                       critical_tag,
  output logic [RELOADS-1:0]         active,
  output logic [5:0]                 victim_set [RELOADS],
  output logic [1:0]                 victim_way [RELOADS],
  output logic [8*RELOADS-1:0]       beat_map
);

  logic [RELOADS-1:0]        requested;
  logic [7:0]                beats        [RELOADS];
  logic [7:0]                ptr_bits     [RELOADS];
  logic [GATHER_ENTRIES-1:0] older_stores [RELOADS];
  logic [LINE_BITS-1:0]      line         [RELOADS];
  logic [LINE_ADDR_BITS-1:0] real_line    [RELOADS];
  logic [2:0]                first_qw     [RELOADS];
  logic [3:0]                offset       [RELOADS];
  logic [3:0]                id           [RELOADS];
  logic                      ptr_load     [RELOADS];
  logic [1:0]                way          [RELOADS];

  // lookup
  logic [2:0] tc_qw;
  logic [RELOADS-1:0] same_set;
  logic               alloc_slot;

  assign tc_qw = tc_addr[6:4];

  always_comb begin
    hit_way     = '0;
    hit_ptr     = 1'b0;
    victim_mask = '0;
    beat_now    = 1'b0;
    for (int e = 0; e < RELOADS; e++) begin
      same_set[e]   = active[e] && line[e][5:0] == tc_addr[12:7];
      match[e]      = active[e] && line[e] == tc_addr[63:7];
      beat_ready[e] = beats[e][tc_qw] || (beat_valid && beat_entry == 1'(e) && beat_qw == tc_qw);
      if (same_set[e]) begin
        victim_mask[way[e]] = 1'b1;
      end
      if (match[e] && beat_ready[e]) begin
        hit_way[way[e]] = 1'b1;
        hit_ptr         = beats[e][tc_qw] ? ptr_bits[e][tc_qw] : beat_tag;
        beat_now        = !beats[e][tc_qw];
      end
    end
  end

  // allocation takes entry 0 when it is free, and a busy entry in the same set keeps its way
  assign free       = !(&active);
  assign alloc_slot = active[0];
  assign other_busy = same_set[!alloc_slot];
  assign other_way  = way[!alloc_slot];

  for (genvar e = 0; e < RELOADS; e++) begin : entry
    logic entry_clk;

    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc && alloc_slot == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [LINE_BITS-1:0]      line_q;
    logic [LINE_ADDR_BITS-1:0] real_line_q;
    logic [2:0]                first_qw_q;
    logic [3:0]                offset_q;
    logic [3:0]                id_q;
    logic                      ptr_load_q;
    logic [1:0]                way_q;

    always_ff @(posedge entry_clk) begin
      line_q      <= tc_addr[63:7];
      real_line_q <= alloc_real_line;
      first_qw_q  <= tc_addr[6:4];
      offset_q    <= tc_addr[3:0];
      id_q        <= alloc_id;
      ptr_load_q  <= alloc_ptr_load;
      way_q       <= alloc_way;
    end

    assign line[e]      = line_q;
    assign real_line[e] = real_line_q;
    assign first_qw[e]  = first_qw_q;
    assign offset[e]    = offset_q;
    assign id[e]        = id_q;
    assign ptr_load[e]  = ptr_load_q;
    assign way[e]       = way_q;

    assign victim_set[e]   = line[e][5:0];
    assign victim_way[e]   = way[e];
    assign beat_map[8*e +: 8] = beats[e];
    assign read_request[e] = active[e] && !requested[e] && (older_stores[e] & gather_unsent) == '0;
    assign read_addr[e]    = {real_line[e], first_qw[e], 4'b0};
  end

  // beats
  logic [7:0] beats_after;

  assign beat_way    = way[beat_entry];
  assign beat_set    = line[beat_entry][5:0];
  assign beats_after = beats[beat_entry] | (8'b1 << beat_qw);

  // The last beat is found as it enters, because the tag row write that it starts reaches all four tag macros
  // through one mask net and has no time for the beat decode in the write cycle.
  logic [7:0] beats_then;

  assign beats_then = beats[incoming_entry] | (8'b1 << incoming_qw)
                      | ((beat_valid && beat_entry == incoming_entry) ? 8'b1 << beat_qw : 8'b0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= incoming && &beats_then;
    end
  end

  logic [7:0] ptr_after;
  logic [50:0] tag;

  always_comb begin
    ptr_after = ptr_bits[beat_entry];
    ptr_after[beat_qw] = beat_tag;
  end

  assign tag          = line[beat_entry][LINE_BITS-1:6];
  assign complete_row = {3'b0, ptr_after, ^{1'b1, tag}, 1'b1, tag};

  assign critical_capture = beat_valid && beats[beat_entry] == '0;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      ptr_bits[beat_entry][beat_qw] <= beat_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RELOADS; e++) begin
      if (alloc && alloc_slot == 1'(e)) begin
        older_stores[e] <= alloc_older_stores;
      end else begin
        older_stores[e] <= older_stores[e] & gather_unsent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= '0;
      requested <= '0;
      critical  <= 1'b0;
      for (int e = 0; e < RELOADS; e++) begin
        beats[e] <= '0;
      end
    end else begin
      critical <= critical_capture;
      for (int e = 0; e < RELOADS; e++) begin
        if (alloc && alloc_slot == 1'(e)) begin
          active[e]    <= 1'b1;
          requested[e] <= 1'b0;
          beats[e]     <= '0;
        end else begin
          if (read_sent[e]) begin
            requested[e] <= 1'b1;
          end
          if (beat_valid && beat_entry == 1'(e)) begin
            beats[e] <= beats_after;
            if (complete) begin
              active[e] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // the critical beat's load, read in the cycle after the write
  logic critical_entry;
  logic critical_beat_tag;

  always_ff @(posedge clk) begin
    if (critical_capture) begin
      critical_entry    <= beat_entry;
      critical_beat_tag <= beat_tag;
    end
  end

  assign critical_id     = id[critical_entry];
  assign critical_offset = offset[critical_entry];
  assign critical_tag    = ptr_load[critical_entry] && critical_beat_tag;

endmodule
