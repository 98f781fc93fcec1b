// Pipeline control: acceptance, the TC decision and FM
// A request is accepted in AC, decided at the end of TC and finished in FM. At the decision point it completes,
// allocates a reload, or is cancelled back into the request queue with the reason it waits for. A waiting
// request holds back every younger store, a younger load of a quadword that it writes and a younger load of its
// line that misses, while other younger loads go on. A request that would start a walk waits behind any older
// waiting request, so the walk's reads follow the gathering-queue entry of every older store.
// FM gives way for one cycle to a reload's critical beat, whose load is answered from the beat copy.
module l1d_pipeline
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // port
  input  logic         lsu_req_valid,
  input  logic [1:0]   lsu_req_op,
  input  logic [12:4]  lsu_req_row,
  output logic         lsu_req_ready,
  output logic         accept,
  output logic         lsu_rsp_valid,
  output logic [3:0]   lsu_rsp_id,
  output logic [1:0]   lsu_rsp_status,
  input  logic         l2_ret_valid,
  input  logic         l2_ret_walker,

  // request queue
  input  logic [1:0]   queue_tail,
  input  logic         queue_room,
  input  logic         reissue,
  input  logic [1:0]   reissue_index,
  input  logic         waiting_next,
  output logic [1:0]   tc_index,
  input  logic [1:0]   tc_op,
  input  logic         tc_ptr,
  input  logic [49:0]  tc_addr,
  input  logic         older_waiting,
  input  logic         older_waiting_line,
  input  logic         older_store_quadword,
  output logic         tc_cancel,
  output logic [2:0]   tc_cause,
  output logic         tc_cause_reload,
  output logic [1:0]   fm_index,
  output logic         fm_release,
  input  logic [3:0]   fm_id,
  input  logic [12:0]  fm_addr,

  // TC lookups
  output logic         tc_valid,
  input  logic [WAYS-1:0] tag_hit,
  input  logic [RELOADS-1:0] reload_match,
  input  logic [RELOADS-1:0] reload_beat_ready,
  input  logic         reload_beat_now,
  input  logic [WAYS-1:0] reload_hit_way,
  input  logic         reload_hit_ptr,
  input  logic         reload_free,
  input  logic [1:0]   victim,
  input  logic         tlb_hit,
  input  logic [RPN_BITS-1:0] tlb_rpn,
  input  logic         tlb_writable,
  input  logic         tlb_fault,
  input  logic         translate,
  input  logic         walk_enable,
  input  logic         walker_idle,
  input  logic [3:0]   gather_count,
  input  logic [BUFFER_ENTRIES-1:0] buffer_row_match,
  input  logic [BUFFER_ENTRIES-1:0] buffer_written,
  input  logic         buffer_free_one,
  input  logic         buffer_free_two,
  input  logic [2:0]   buffer_held_next,
  input  logic [1:0]   buffer_way [BUFFER_ENTRIES],

  // TC results
  output logic [WAYS-1:0] tc_hit,
  output logic         walk_start,
  output logic         alloc,
  output logic [LINE_ADDR_BITS-1:0] alloc_real_line,
  output logic         beat_capture,
  input  logic         critical_capture,

  // FM
  input  logic [WAYS-1:0] fm_hit,
  input  logic         quadword_ptr,
  output logic [BUFFER_ENTRIES-1:0] buffer_select,
  output logic         use_beat,
  output logic         reload_ptr_valid,
  output logic         reload_ptr,
  output logic         buffer_write,
  output logic [1:0]   buffer_write_way,
  output logic         gather_write,
  output logic [QW_ADDR_BITS-1:0] gather_addr,
  output logic         plru_update,
  output logic [1:0]   plru_way,
  output logic         config_write,
  output logic         config_flush,
  input  logic         config_remap,

  // critical beat and configuration responses
  input  logic         critical,
  input  logic [3:0]   critical_id,
  input  logic [3:0]   critical_offset,
  input  logic         critical_tag,
  input  logic         config_done,
  input  logic [3:0]   config_done_id,
  input  logic         config_busy_next,
  input  logic         flush_wait,
  input  logic         flush_hold,
  input  logic         flush_done,

  // response data path
  output logic         response_gate,
  output logic         response_data,
  output logic [3:0]   response_offset,
  output logic         response_tag
);

  // acceptance
  assign accept = lsu_req_valid && lsu_req_ready && rst_n;

  // AC to TC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc_valid <= 1'b0;
    end else begin
      tc_valid <= accept || reissue;
    end
  end

  always_ff @(posedge clk) begin
    tc_index <= lsu_req_ready ? queue_tail : reissue_index;
  end

  // TC lookups
  logic is_load;
  logic config_known;
  logic any_hit;
  logic line_reloading;
  logic beat_missing;
  logic xlate_miss;
  logic xlate_fault;
  logic writable;
  logic gather_room;
  logic buffer_room;
  logic fm_go;
  logic [QW_ADDR_BITS-1:0] real_qw;

  assign is_load   = tc_op == OP_LOAD;
  assign config_known = tc_addr[7:0] == CFG_TABLE_BASE || tc_addr[7:0] == CFG_HASH_MASK
                        || tc_addr[7:0] == CFG_ENABLE || tc_addr[7:0] == CFG_TLB_FLUSH;

  assign tc_hit         = tag_hit | reload_hit_way;
  assign any_hit        = |tc_hit;
  assign line_reloading = |reload_match;
  assign beat_missing   = |(reload_match & ~reload_beat_ready);

  assign xlate_miss  = translate && !tlb_hit && !tlb_fault && walk_enable;
  assign xlate_fault = translate && !tlb_hit && (tlb_fault || !walk_enable);
  assign writable    = !translate || tlb_writable;
  assign real_qw     = translate ? {tlb_rpn, tc_addr[11:4]} : tc_addr[49:4];

  assign gather_room = gather_count + {3'b0, gather_write} < 4'(GATHER_ENTRIES);
  assign buffer_room = buffer_free_two || (buffer_free_one && !buffer_write);

  // decision point
  logic       complete;
  logic       respond;
  logic [1:0] status;
  logic       store_done;
  logic       update_lru;

  always_comb begin
    tc_cancel       = 1'b0;
    tc_cause        = WAIT_OLDER;
    tc_cause_reload = reload_match[1];
    complete        = 1'b0;
    respond         = 1'b0;
    status          = STATUS_OK;
    store_done      = 1'b0;
    update_lru      = 1'b0;
    alloc           = 1'b0;
    walk_start      = 1'b0;
    case (tc_op)
      OP_LOAD: begin
        if (older_store_quadword) begin
          tc_cancel = 1'b1;
        end else if (beat_missing) begin
          tc_cancel = 1'b1;
          tc_cause  = WAIT_LINE;
        end else if (any_hit) begin
          complete   = 1'b1;
          respond    = 1'b1;
          update_lru = 1'b1;
        end else if (older_waiting_line) begin
          tc_cancel = 1'b1;
        end else if (xlate_fault) begin
          complete = 1'b1;
          respond  = 1'b1;
          status   = STATUS_XLATE;
        end else if (xlate_miss && older_waiting) begin
          tc_cancel = 1'b1;
        end else if (xlate_miss) begin
          tc_cancel  = 1'b1;
          tc_cause   = WAIT_WALK;
          walk_start = walker_idle;
        end else if (!reload_free) begin
          tc_cancel = 1'b1;
          tc_cause  = WAIT_RELOAD;
        end else begin
          complete   = 1'b1;
          update_lru = 1'b1;
          alloc      = 1'b1;
        end
      end
      OP_STORE: begin
        if (older_waiting) begin
          tc_cancel = 1'b1;
        end else if (xlate_miss) begin
          tc_cancel  = 1'b1;
          tc_cause   = WAIT_WALK;
          walk_start = walker_idle;
        end else if (xlate_fault) begin
          complete = 1'b1;
          respond  = 1'b1;
          status   = STATUS_XLATE;
        end else if (!writable) begin
          complete = 1'b1;
          respond  = 1'b1;
          status   = STATUS_PROTECT;
        end else if (line_reloading) begin
          tc_cancel = 1'b1;
          tc_cause  = WAIT_LINE;
        end else if (!gather_room) begin
          tc_cancel = 1'b1;
          tc_cause  = WAIT_GATHER;
        end else if (any_hit && !buffer_room) begin
          tc_cancel = 1'b1;
          tc_cause  = WAIT_BUFFER;
        end else begin
          complete   = 1'b1;
          respond    = 1'b1;
          store_done = 1'b1;
          update_lru = any_hit;
        end
      end
      OP_CONFIG: begin
        if (older_waiting) begin
          tc_cancel = 1'b1;
        end else begin
          complete = 1'b1;
          respond  = 1'b1;
          status   = config_known ? STATUS_OK : STATUS_ILLEGAL;
        end
      end
      default: begin
        complete = 1'b1;
        respond  = 1'b1;
        status   = STATUS_ILLEGAL;
      end
    endcase
    if (!tc_valid) begin
      tc_cancel  = 1'b0;
      complete   = 1'b0;
      alloc      = 1'b0;
      walk_start = 1'b0;
    end
  end

  assign alloc_real_line = real_qw[QW_ADDR_BITS-1:3];
  assign beat_capture    = critical_capture || (tc_valid && |reload_hit_way && reload_beat_now);

  // FM registers, held in a critical-beat cycle (TC is always empty then)
  logic       fm_valid;
  logic [1:0] fm_op;
  logic       fm_respond;
  logic [1:0] fm_status;
  logic       fm_store;
  logic       fm_update_lru;
  logic [1:0] fm_victim;
  logic       fm_alloc;
  logic [BUFFER_ENTRIES-1:0] fm_buffer_match;
  logic       fm_use_beat;
  logic       fm_reload_ptr_valid;
  logic       fm_reload_ptr;
  logic       fm_ptr_load;

  assign fm_go = fm_valid && !critical;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fm_valid <= 1'b0;
    end else if (!critical) begin
      fm_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (tc_valid) begin
      fm_index            <= tc_index;
      fm_op               <= tc_op;
      fm_respond          <= respond;
      fm_status           <= status;
      fm_store            <= store_done;
      fm_update_lru       <= update_lru;
      fm_victim           <= victim;
      fm_alloc            <= alloc;
      fm_buffer_match     <= buffer_row_match
                             | (fm_addr[12:4] == tc_addr[12:4] ? buffer_written : '0);
      fm_use_beat         <= |reload_hit_way && reload_beat_now;
      fm_reload_ptr_valid <= |reload_hit_way;
      fm_reload_ptr       <= reload_hit_ptr;
      fm_ptr_load         <= (is_load && tc_ptr) || (tc_op == OP_CONFIG && tc_addr[7:0] == CFG_TLB_FLUSH);
      gather_addr         <= real_qw;
    end
  end

  // FM actions
  logic [1:0] hit_way;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (fm_hit[w]) begin
        hit_way = 2'(w);
      end
    end
    for (int k = 0; k < BUFFER_ENTRIES; k++) begin
      buffer_select[k] = fm_buffer_match[k] && fm_hit[buffer_way[k]];
    end
  end

  assign fm_release       = fm_go;
  assign use_beat         = critical || fm_use_beat;
  assign reload_ptr_valid = fm_reload_ptr_valid;
  assign reload_ptr       = fm_reload_ptr;
  assign gather_write     = fm_go && fm_store;
  assign buffer_write     = fm_go && fm_store && |fm_hit;
  assign buffer_write_way = hit_way;
  assign plru_update      = fm_go && fm_update_lru;
  assign plru_way         = fm_alloc ? fm_victim : hit_way;
  assign config_write     = fm_go && fm_op == OP_CONFIG && fm_status == STATUS_OK;

  // A configuration write loads no pointer, so fm_ptr_load marks a TLB_FLUSH in FM. The select is decoded in TC,
  // where the address is a register of its own, since FM reads it through the request queue.
  assign config_flush     = config_write && fm_ptr_load;

  // responses
  logic fm_answer;
  logic fm_data;
  logic rsp_valid_next;

  assign fm_answer      = fm_go && fm_respond && !(config_write && config_remap);
  assign fm_data        = fm_go && fm_op == OP_LOAD && fm_respond && fm_status == STATUS_OK;
  assign rsp_valid_next = critical || fm_answer || config_done;

  assign response_gate   = rsp_valid_next || lsu_rsp_valid || !rst_n;
  assign response_data   = rst_n && (critical || fm_data);
  assign response_offset = critical ? critical_offset : fm_addr[3:0];
  assign response_tag    = critical ? critical_tag : fm_data && fm_ptr_load && quadword_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lsu_rsp_valid  <= 1'b0;
      lsu_rsp_id     <= '0;
      lsu_rsp_status <= STATUS_OK;
    end else begin
      lsu_rsp_valid  <= (rsp_valid_next && !flush_hold) || flush_done;
      lsu_rsp_id     <= flush_done ? config_done_id : flush_hold ? '0
                        : critical ? critical_id : fm_answer ? fm_id : config_done ? config_done_id : '0;
      lsu_rsp_status <= fm_answer ? fm_status : STATUS_OK;
    end
  end

  // A stream of store hits to one bank leaves the write buffer no cycle to drain in. Ready drops for a cycle
  // once the entries held after this edge and those that the stores in TC and AC may still take would fill it,
  // so that such a stream runs at one store in two cycles instead of replaying. A store counts once for its row.
  logic tc_store;
  logic buffer_throttle;

  assign tc_store        = tc_valid && tc_op == OP_STORE;
  assign buffer_throttle = 3'(buffer_held_next
                              + {2'b0, tc_store && buffer_row_match == '0
                                       && !(buffer_write && fm_addr[12:4] == tc_addr[12:4])}
                              + {2'b0, accept && lsu_req_op == OP_STORE
                                       && !(tc_store && lsu_req_row == tc_addr[12:4])}) >= 3'(BUFFER_ENTRIES);

  // ready, low behind a configuration write, while a request waits, in a beat's write cycle, in the tag walk and
  // while a TLB_FLUSH waits for the gathering queue
  logic config_pending;
  logic config_pending_next;

  assign config_pending_next = (config_pending && !((fm_answer && fm_op == OP_CONFIG) || config_done))
                               || (accept && lsu_req_op == OP_CONFIG);

  // the L2 beat, the latest input here, enters last
  logic ready_base;

  assign ready_base = !config_pending_next && !config_busy_next && !waiting_next && queue_room && !buffer_throttle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      lsu_req_ready  <= 1'b0;
    end else begin
      config_pending <= config_pending_next;
      lsu_req_ready  <= ready_base && !(l2_ret_valid && !l2_ret_walker) && !flush_wait;
    end
  end

endmodule
