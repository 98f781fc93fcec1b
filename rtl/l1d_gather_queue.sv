// Gathering queue
// Every store that completes leaves FM into this queue, which writes through to L2 in order. An entry is marked
// sent when the L2 request register takes it and is freed when L2 accepts it. With gathering on, a store merges
// into the youngest unsent entry of its real quadword, except the next one to be sent, which could leave in the
// same cycle.
module l1d_gather_queue
  import l1d_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // store leaving FM
  input  logic                      write,
  input  logic [QW_ADDR_BITS-1:0]   write_addr,
  input  logic [127:0]              write_data,
  input  logic [15:0]               write_be,
  input  logic                      write_tag,
  input  logic                      gather,
  output logic [GATHER_ENTRIES-1:0] allocated,

  // to the L2 request register
  output logic                      send_valid,
  output logic [QW_ADDR_BITS-1:0]   send_addr,
  output logic [127:0]              send_data,
  output logic [15:0]               send_be,
  output logic                      send_tag,
  input  logic                      send,
  input  logic                      accepted,

  // occupancy
  output logic [3:0]                count,
  output logic [GATHER_ENTRIES-1:0] unsent
);

  logic [GATHER_ENTRIES-1:0] valid;
  logic [GATHER_ENTRIES-1:0] sent;
  logic [QW_ADDR_BITS-1:0]   addr [GATHER_ENTRIES];
  logic [127:0]              data [GATHER_ENTRIES];
  logic [15:0]               be   [GATHER_ENTRIES];
  logic                      tag  [GATHER_ENTRIES];

  logic [2:0] head;
  logic [2:0] next_send;
  logic [2:0] tail;

  assign unsent = valid & ~sent;

  // merge target, the youngest unsent entry of the quadword but never the next one to be sent
  logic [GATHER_ENTRIES-1:0] latest;
  logic [GATHER_ENTRIES-1:0] same;
  logic [GATHER_ENTRIES-1:0] merge_into;
  logic                      merge;

  always_comb begin
    for (int i = 0; i < GATHER_ENTRIES; i++) begin
      same[i] = valid[i] && addr[i] == write_addr;
    end
  end

  assign merge_into = same & latest & unsent & ~(GATHER_ENTRIES'(1) << next_send);
  assign merge      = gather && |merge_into;
  assign allocated  = (write && !merge) ? GATHER_ENTRIES'(1) << tail : '0;

  for (genvar i = 0; i < GATHER_ENTRIES; i++) begin : entry
    logic entry_clk;
    logic fresh;

    assign fresh = allocated[i];

    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (fresh || (write && merge && merge_into[i])),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [QW_ADDR_BITS-1:0] addr_q;
    logic [127:0]            data_q;
    logic [15:0]             be_q;
    logic                    tag_q;

    always_ff @(posedge entry_clk) begin
      addr_q <= write_addr;
      tag_q  <= write_tag;
      be_q   <= fresh ? write_be : be_q | write_be;
      for (int j = 0; j < 16; j++) begin
        if (fresh || write_be[j]) begin
          data_q[8*j +: 8] <= write_data[8*j +: 8];
        end
      end
    end

    assign addr[i] = addr_q;
    assign data[i] = data_q;
    assign be[i]   = be_q;
    assign tag[i]  = tag_q;
  end

  // send in order
  assign send_valid = unsent[next_send];
  assign send_addr  = addr[next_send];
  assign send_data  = data[next_send];
  assign send_be    = be[next_send];
  assign send_tag   = tag[next_send];

  logic [GATHER_ENTRIES-1:0] leaving;

  assign leaving = accepted ? GATHER_ENTRIES'(1) << head : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      sent      <= '0;
      latest    <= '0;
      head      <= '0;
      next_send <= '0;
      tail      <= '0;
      count     <= '0;
    end else begin
      valid     <= (valid & ~leaving) | allocated;
      sent      <= (sent & ~leaving) | (send ? GATHER_ENTRIES'(1) << next_send : '0);
      latest    <= (latest & ~(|allocated ? same : '0)) | allocated;
      head      <= head + {2'b0, accepted};
      next_send <= next_send + {2'b0, send};
      tail      <= tail + {2'b0, |allocated};
      count     <= count + {3'b0, |allocated} - {3'b0, accepted};
    end
  end

endmodule
