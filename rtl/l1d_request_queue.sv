// Request queue and replay control
// Every accepted request holds an entry from the cycle it enters until it leaves FM, where its fields are read,
// and TC works on a copy taken as it enters. A request cancelled at the decision point stays in its entry with
// the reason it waits for. The oldest waiting entry is reissued once that reason has cleared, and the waiting
// entries behind it follow in age order, one a cycle, with age counted from the head pointer.
module l1d_request_queue
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // request from the port
  input  logic         ready,
  input  logic         accept,
  input  logic [1:0]   accept_op,
  input  logic         accept_ptr,
  input  logic [3:0]   accept_id,
  input  logic [VADDR_BITS-1:0] accept_addr,
  input  logic [127:0] accept_wdata,
  input  logic [15:0]  accept_be,
  output logic [1:0]   tail,
  output logic         room,

  // TC stage
  input  logic         tc_valid,
  input  logic [1:0]   tc_index,
  output logic [1:0]   tc_op,
  output logic         tc_ptr,
  output logic [3:0]   tc_id,
  output logic [VADDR_BITS-1:0] tc_addr,
  output logic [VPN_BITS-1:0] ac_page,
  output logic         older_waiting,
  output logic         older_waiting_line,
  output logic         older_store_quadword,
  input  logic         tc_cancel,
  input  logic [2:0]   tc_cause,
  input  logic         tc_cause_reload,

  // FM stage
  input  logic [1:0]   fm_index,
  input  logic         fm_release,
  output logic         fm_ptr,
  output logic [3:0]   fm_id,
  output logic [12:0]  fm_addr,
  output logic [127:0] fm_wdata,
  output logic [15:0]  fm_be,

  // conditions a waiting request needs
  input  logic         walker_idle,
  input  logic         reload_free,
  input  logic [1:0]   reload_active,
  input  logic [15:0]  reload_beats,
  input  logic         gather_room,
  input  logic         buffer_room,
  input  logic         reissue_allowed,

  // reissue
  output logic         reissue,
  output logic [1:0]   reissue_index,
  output logic [8:0]   reissue_row,
  output logic         waiting_next
);

  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] FLIGHT = 2'd1;
  localparam logic [1:0] WAIT   = 2'd2;

  logic [1:0]   state        [QUEUE_ENTRIES];
  logic [2:0]   cause        [QUEUE_ENTRIES];
  logic         cause_reload [QUEUE_ENTRIES];
  logic [1:0]   op           [QUEUE_ENTRIES];
  logic         ptr          [QUEUE_ENTRIES];
  logic [3:0]   id           [QUEUE_ENTRIES];
  logic [VADDR_BITS-1:0] addr [QUEUE_ENTRIES];
  logic [127:0] wdata        [QUEUE_ENTRIES];
  logic [15:0]  be           [QUEUE_ENTRIES];

  logic [1:0] head;
  logic [2:0] count;

  // request storage, one gate per entry
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : entry
    logic entry_clk;

    l1d_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && tail == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [1:0]   op_q;
    logic         ptr_q;
    logic [3:0]   id_q;
    logic [VADDR_BITS-1:0] addr_q;
    logic [127:0] wdata_q;
    logic [15:0]  be_q;

    always_ff @(posedge entry_clk) begin
      op_q    <= accept_op;
      ptr_q   <= accept_ptr;
      id_q    <= accept_id;
      addr_q  <= accept_addr;
      wdata_q <= accept_wdata;
      be_q    <= accept_be;
    end

    assign op[i]    = op_q;
    assign ptr[i]   = ptr_q;
    assign id[i]    = id_q;
    assign addr[i]  = addr_q;
    assign wdata[i] = wdata_q;
    assign be[i]    = be_q;
  end

  // TC request register. A read of the entry through tc_index would take most of the tag compare's cycle, so the
  // request is copied as it enters. The port and a reissue never meet, so ready (a flop) picks the source.
  logic tc_clk;

  l1d_clock_gate u_tc_gate (
    .clk       (clk),
    .enable    (accept || reissue),
    .scan_en   (scan_en),
    .gated_clk (tc_clk)
  );

  always_ff @(posedge tc_clk) begin
    tc_op   <= ready ? accept_op : op[reissue_index];
    tc_ptr  <= ready ? accept_ptr : ptr[reissue_index];
    tc_id   <= ready ? accept_id : id[reissue_index];
    tc_addr <= ready ? accept_addr : addr[reissue_index];
  end

  // page of the request in AC, for the translation lookup
  assign ac_page = ready ? accept_addr[63:12] : addr[reissue_index][63:12];

  // FM reads
  assign fm_ptr   = ptr[fm_index];
  assign fm_id    = id[fm_index];
  assign fm_addr  = addr[fm_index][12:0];
  assign fm_wdata = wdata[fm_index];
  assign fm_be    = be[fm_index];

  // waiting entries older than the TC request
  logic [1:0] tc_age;
  logic [QUEUE_ENTRIES-1:0] older_wait;
  logic [QUEUE_ENTRIES-1:0] older_wait_line;
  logic [QUEUE_ENTRIES-1:0] older_store_qw;

  assign tc_age = tc_index - head;

  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      older_wait[i] = state[i] == WAIT && 2'(i - head) < tc_age;
      older_wait_line[i] = older_wait[i] && addr[i][63:7] == tc_addr[63:7];
      older_store_qw[i] = older_wait_line[i] && op[i] == OP_STORE && addr[i][6:4] == tc_addr[6:4];
    end
  end

  assign older_waiting        = |older_wait;
  assign older_waiting_line   = |older_wait_line;
  assign older_store_quadword = |older_store_qw;

  // oldest waiting entry and whether its reason has cleared
  logic [QUEUE_ENTRIES-1:0] waiting;
  logic [QUEUE_ENTRIES-1:0] woken;
  logic                     oldest_found;

  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      waiting[i] = state[i] == WAIT;
      case (cause[i])
        WAIT_WALK:   woken[i] = walker_idle;
        WAIT_RELOAD: woken[i] = reload_free;
        WAIT_LINE:   woken[i] = !reload_active[cause_reload[i]]
                                || (op[i] == OP_LOAD && reload_beats[{cause_reload[i], addr[i][6:4]}]);
        WAIT_GATHER: woken[i] = gather_room;
        WAIT_BUFFER: woken[i] = buffer_room;
        default:     woken[i] = 1'b1;
      endcase
    end
  end

  always_comb begin
    oldest_found  = 1'b0;
    reissue_index = head;
    for (int step = 0; step < QUEUE_ENTRIES; step++) begin
      if (!oldest_found && waiting[2'(head + step)]) begin
        oldest_found  = 1'b1;
        reissue_index = 2'(head + step);
      end
    end
  end

  assign reissue      = reissue_allowed && oldest_found && woken[reissue_index];
  assign reissue_row  = addr[reissue_index][12:4];
  assign waiting_next = (|(waiting & ~({{(QUEUE_ENTRIES-1){1'b0}}, reissue} << reissue_index))) || tc_cancel;

  // head, tail and room
  logic advance;
  logic [2:0] count_next;

  assign advance    = count != 3'd0 && state[head] == FREE;
  assign count_next = count + {2'b0, accept} - {2'b0, advance};
  assign room       = count_next < 3'(QUEUE_ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + {1'b0, advance};
      tail  <= tail + {1'b0, accept};
      count <= count_next;
    end
  end

  // entry states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        state[i] <= FREE;
      end
    end else begin
      if (accept) begin
        state[tail] <= FLIGHT;
      end
      if (reissue) begin
        state[reissue_index] <= FLIGHT;
      end
      if (tc_cancel) begin
        state[tc_index] <= WAIT;
      end
      if (fm_release) begin
        state[fm_index] <= FREE;
      end
    end
  end

  // the reason is written for every TC request, since only a waiting entry reads it
  always_ff @(posedge clk) begin
    if (tc_valid) begin
      cause[tc_index]        <= tc_cause;
      cause_reload[tc_index] <= tc_cause_reload;
    end
  end

endmodule
