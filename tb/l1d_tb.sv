// Self-checking testbench of the L1 data cache
`timescale 1ns/1ps

module l1d_tb;

  import l1d_pkg::*;

  localparam int     HIT_LATENCY       = 3;
  localparam int     HIT_LIMIT         = 4;
  localparam int     CRITICAL_LIMIT    = 3;
  localparam int     WALK_CYCLES       = 64;
  localparam int     WALK_STEPS        = 64;
  localparam int     SMALLEST_TLB      = 12;
  localparam longint REQUEST_AGE_LIMIT = 6000;
  localparam int     ERROR_LIMIT       = 20;

  // configuration select of TLB_FLUSH, new in release 1.1
  localparam logic [7:0] SELECT_TLB_FLUSH = 8'h18;

  // real address of the page tables, far above every data page
  localparam logic [49:0] TABLE_A = 50'h2_0000_0000_0000;
  localparam logic [49:0] TABLE_B = 50'h2_4000_0000_0000;
  localparam logic [49:0] TABLE_C = 50'h2_8000_0000_0000;
  localparam logic [49:0] TABLE_D = 50'h2_c000_0000_0000;

  // a table at the top of the real space, whose entries wrap around to address 0
  localparam logic [49:0] TABLE_TOP = 50'h3_ffff_ffff_f000;

  // A table low in real memory with 16 anchors, whose own page 0x40 is seen at virtual page
  // 0x5555. Page 0x1234 hashes to anchor 4, which names real page 0x21, and that page's entry
  // lies in the table line at 0x40300.
  localparam logic [49:0] TABLE_LOW    = 50'h4_0000;
  localparam logic [51:0] TABLE_WINDOW = 52'h5555;
  localparam logic [51:0] WALKED_PAGE  = 52'h1234;
  localparam logic [37:0] WALKED_RPN   = 38'h21;

  typedef logic [45:0]  qaddr_t;
  typedef logic [128:0] qword_t;

  typedef struct {
    logic [1:0]   op;
    logic         ptr;
    logic [63:0]  addr;
    logic [127:0] wdata;
    logic [15:0]  be;
    int           gap;
    bit           measure;
    bit           marked;
  } request_t;

  typedef struct {
    longint       serial;
    longint       accept_cycle;
    logic [1:0]   op;
    logic         ptr;
    logic [63:0]  addr;
    logic [1:0]   status;
    logic [127:0] data;
    logic         tag;
    bit           either;
    bit           translated;
    logic [49:0]  real_addr;
    bit           exempt;
    bit           displaced;
    bit           beat_present;
    bit           remap;
    bit           marked;
    longint       deadline;
    bit           tlb_flush;
    bit           clean;
    bit           translate_on;
    bit           walk_on;
    bit           walk_seen;
    qaddr_t       anchor;
    bit           behind_store;
    bit           missed;
  } flight_t;

  typedef struct {
    longint       cycle;
    logic [1:0]   cmd;
    qaddr_t       q;
  } l2_taken_t;

  typedef struct {
    logic [1:0]          cmd;
    logic [1:0]          id;
    logic [49:0]         addr;
    logic [7:0][128:0]   line;
    longint              ready_cycle;
  } l2_read_t;

  typedef struct packed {
    logic        fault;
    logic        writable;
    logic [37:0] rpn;
    logic [6:0]  reads;
  } walk_t;

  typedef struct {
    logic [1:0]  status;
    bit          either;
    bit          translated;
    logic [49:0] real_addr;
  } translation_t;

  // run settings
  string       test_name;
  int unsigned seed;
  real         period_ns;
  longint      cycle_limit;
  bit          trace;

  // bench state
  longint  cycle;
  int      errors;
  string   pending_message [$];
  longint  serial_count;
  flight_t flight [16];
  bit      busy   [16];
  longint  store_latency_limit;
  bit      store_latency_exact;
  longint  last_beat_cycle;
  bit      config_in_flight;
  longint  marked_response_cycle;
  longint  marked_cycle_of [logic [63:0]];
  bit      marked_displaced;
  longint  critical_beat_cycle;
  longint  marked_latency_of [logic [63:0]];
  bit      marked_displaced_of [logic [63:0]];

  // stores not yet carried to L2, and the last write that L2 took
  longint  stores_unwritten;
  longint  last_write_cycle;

  // the previous cycle at the request port, for a configuration write's start
  bit      last_ready;
  longint  last_accept_cycle;
  longint  config_accept_cycle;

  // anchors read by the walker since the last flush took effect
  bit      walked_anchor [qaddr_t];

  // Virtual lines known to be cached, with the real line they were filled from. A directed
  // case fills it where a load must hit without translation; every full flush empties it.
  logic [42:0] cached_real [logic [56:0]];

  // the latest TLB_FLUSH answered
  longint  flush_count;
  longint  flush_exact_count;
  longint  flush_drain_count;
  longint  flush_response_cycle;
  longint  flush_latency;
  longint  flush_drain_cycle;
  bit      flush_drained;
  int      flush_reloads_active;

  // ports
  logic         clk;
  logic         rst_n;
  logic         lsu_req_valid;
  logic         lsu_req_ready;
  logic [1:0]   lsu_req_op;
  logic         lsu_req_ptr;
  logic [3:0]   lsu_req_id;
  logic [63:0]  lsu_req_addr;
  logic [127:0] lsu_req_wdata;
  logic [15:0]  lsu_req_be;
  logic         lsu_rsp_valid;
  logic [3:0]   lsu_rsp_id;
  logic [1:0]   lsu_rsp_status;
  logic [127:0] lsu_rsp_data;
  logic         lsu_rsp_tag;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [1:0]   l2_req_cmd;
  logic [1:0]   l2_req_id;
  logic [49:0]  l2_req_addr;
  logic [127:0] l2_req_data;
  logic [15:0]  l2_req_be;
  logic         l2_req_tag;
  logic         l2_ret_valid;
  logic [1:0]   l2_ret_id;
  logic [2:0]   l2_ret_qw;
  logic [127:0] l2_ret_data;
  logic         l2_ret_tag;
  logic         l2_ret_credit;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // input values chosen by the bench; the always block below puts them on the ports,
  // because Verilator does not pass a write made inside a class method on to the design
  logic         rst_n_drive;
  logic         lsu_req_valid_drive;
  logic [1:0]   lsu_req_op_drive;
  logic         lsu_req_ptr_drive;
  logic [3:0]   lsu_req_id_drive;
  logic [63:0]  lsu_req_addr_drive;
  logic [127:0] lsu_req_wdata_drive;
  logic [15:0]  lsu_req_be_drive;
  logic         l2_req_ready_drive;
  logic         l2_ret_valid_drive;
  logic [1:0]   l2_ret_id_drive;
  logic [2:0]   l2_ret_qw_drive;
  logic [127:0] l2_ret_data_drive;
  logic         l2_ret_tag_drive;
  logic         scan_en_drive;
  logic [7:0]   scan_in_drive;

  l1d dut (.*);

  // random numbers, repeatable from +seed
  longint unsigned random_state;

  // L2 contents and the reference (program order) contents
  qword_t l2_memory        [qaddr_t];
  qword_t reference_memory [qaddr_t];
  qword_t history          [qaddr_t][$];
  longint history_store    [qaddr_t][$];
  bit     history_gather   [qaddr_t][$];
  int     history_position [qaddr_t];
  longint store_sequence;
  longint last_first_store;

  // reference configuration and translation
  logic [49:0] table_base;
  logic [19:0] hash_mask;
  logic [2:0]  enable;

  // Pages surely or possibly held by the translation buffer since the last flush;
  // only used to predict a miss with walking off.
  bit tlb_sure  [logic [51:0]];
  bit tlb_maybe [logic [51:0]];

  // scoreboard counts and throughput measurement
  longint accepted_count;
  longint load_count;
  longint store_count;
  longint other_count;
  longint response_count;
  longint fault_count;
  longint hit_checked_count;
  longint exempt_count;
  longint behind_store_count;
  longint behind_store_worst;
  longint critical_count;
  longint latency_histogram [0:8];

  longint measure_first;
  longint measure_last;
  longint measure_count;

  // L2 model
  l2_read_t l2_reads [$];
  int       l2_answer;
  bit       l2_any_order;
  bit       l2_held [logic [42:0]];
  int       beat_index;
  int       l2_credits;
  bit       reload_busy [2];
  logic [42:0] reload_line [2];
  longint   reload_beat_cycle [2][8];
  longint   beat_cycle_of [qaddr_t];
  bit       walker_busy;
  int       l2_ready_percent;
  int       l2_ready_now;
  bit       l2_ready_bursts;
  bit       l2_ready_alternate;
  int       l2_latency_min;
  int       l2_latency_max;
  int       l2_beat_gap_percent;
  int       l2_beat_spacing;
  int       l2_last_beat_spacing;
  longint   l2_ready_pulse_cycle;
  bit       l2_writes_held;
  longint   l2_line_reads;
  longint   l2_quadword_reads;
  longint   l2_writes;
  longint   l2_beats;
  longint   l2_overtakes;

  // LSU driver
  request_t    pending [$];
  request_t    offered;
  bit          offering;
  bit          gap_loaded;
  int          gap_left;
  logic [3:0]  offered_id;

  // reset and the previous cycle's L2 request
  int     reset_cycles_left;
  logic   sampled_rst_n;
  longint reset_end_cycle;
  longint reset_count;
  bit     armed;

  logic         last_l2_valid;
  logic         last_l2_ready;
  logic [1:0]   last_l2_cmd;
  logic [1:0]   last_l2_id;
  logic [49:0]  last_l2_addr;
  logic [127:0] last_l2_data;
  logic [15:0]  last_l2_be;
  logic         last_l2_tag;

  // page tables being built
  logic [49:0] build_base;
  logic [19:0] build_mask;
  bit          rpn_high;
  bit          rpn_used [logic [37:0]];

  // TLB_FLUSH cases: virtual pages onto the anchor table and onto entries 0 to 255 of the
  // entry table, through which the bench changes the tables by stores
  logic [51:0] anchors_window;
  logic [51:0] entries_window;
  bit          anchor_taken [int];
  logic [37:0] small_rpn_next;
  logic [63:0] warm_lines [4];
  longint      last_line_read_cycle;
  qaddr_t      write_log [$];
  bit          write_logging;

  // every L2 request taken, in order, while a case watches the port
  l2_taken_t   l2_log [$];
  bit          l2_logging;

  // the bench's pseudo-LRU tree of one set
  bit tree_root;
  bit tree_left;
  bit tree_right;
  int tree_way_of [6];
  int tree_line_in [4];

  // Upper 14 address bits shared by every line of a run, so that the identity
  // mapping with translation off never makes two virtual lines share a real one.
  logic [13:0] upper_bits;
  longint      tag_counter;
  bit          tag_used [logic [50:0]];

  // clock
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Every procedure sits in a class, whose methods Verilator compiles as calls instead of
  // copying them into each caller; the bench builds in a fraction of the time.
  class bench;

    // random numbers
    static function longint unsigned random64();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    static function int random_below(int limit);
      return int'(random64() % longint'(limit));
    endfunction

    static function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    static function logic [127:0] random128();
      return {random64(), random64()};
    endfunction

    // ---------------------------------------------------------------------------
    // error reporting

    // functions cannot call the reporting task, so they leave a message here
    static function void report_error_now(string text);
      pending_message.push_back(text);
    endfunction

    static task report_error(string text);
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
      if (errors == ERROR_LIMIT) begin
        print_summary();
        $display("BENCH FAIL");
        $finish;
      end
    endtask

    // ---------------------------------------------------------------------------
    // memories

    static function longint unsigned mix64(longint unsigned value);
      longint unsigned z;
      z = value + 64'h9e37_79b9_7f4a_7c15;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    // Unwritten memory reads as a hash of its address, so that every quadword differs.
    static function qword_t initial_qword(qaddr_t q);
      longint unsigned low;
      longint unsigned high;
      low  = mix64({18'b0, q} ^ 64'h5a5a_0000_0000_0000);
      high = mix64({18'b0, q} ^ 64'h0000_0000_a5a5_a5a5);
      return {low[40] ^ high[23], high, low};
    endfunction

    static function qword_t l2_read(qaddr_t q);
      if (l2_memory.exists(q)) begin
        return l2_memory[q];
      end
      return initial_qword(q);
    endfunction

    static function qword_t reference_read(qaddr_t q);
      if (reference_memory.exists(q)) begin
        return reference_memory[q];
      end
      return initial_qword(q);
    endfunction

    // Only used where no store to the quadword is still on its way to L2.
    static function void backdoor_write(qaddr_t q, qword_t value);
      l2_memory[q] = value;
      reference_memory[q] = value;
      if (history.exists(q)) begin
        history_restart(q, value);
      end
    endfunction

    static function qword_t merge_bytes(qword_t old_value, logic [127:0] data, logic [15:0] be, logic tag);
      qword_t merged;
      merged = old_value;
      for (int i = 0; i < 16; i++) begin
        if (be[i]) begin
          merged[8*i +: 8] = data[8*i +: 8];
        end
      end
      merged[128] = tag;
      return merged;
    endfunction

    static function logic [127:0] rotate_quadword(logic [127:0] value, logic [3:0] offset);
      logic [255:0] doubled;
      doubled = {value, value};
      return doubled[{1'b0, offset, 3'b000} +: 128];
    endfunction

    // ---------------------------------------------------------------------------
    // reference translation

    static function logic [19:0] page_hash(logic [51:0] vpn);
      return vpn[19:0] ^ vpn[39:20] ^ {8'b0, vpn[51:40]};
    endfunction

    static function qaddr_t anchor_qaddr(logic [49:0] base, logic [19:0] index);
      logic [49:0] address;
      address = base + {26'b0, index, 4'b0000};
      return address[49:4];
    endfunction

    static function qaddr_t entry_qaddr(logic [49:0] base, logic [19:0] mask, logic [37:0] n);
      logic [49:0] address;
      address = base + (({30'b0, mask} + 50'd1 + {12'b0, n}) << 4);
      return address[49:4];
    endfunction

    static function walk_t table_walk(logic [51:0] vpn);
      walk_t  result;
      qword_t anchor;
      qword_t entry;
      logic [37:0] n;
      result = '{fault: 1'b1, writable: 1'b0, rpn: '0, reads: 7'd1};
      anchor = reference_read(anchor_qaddr(table_base, page_hash(vpn) & hash_mask));
      if (!anchor[63]) begin
        return result;
      end
      n = anchor[37:0];
      for (int step = 1; step <= WALK_STEPS; step++) begin
        result.reads = 7'(step + 1);
        entry = reference_read(entry_qaddr(table_base, hash_mask, n));
        if (entry[63] && entry[51:0] == vpn) begin
          result.fault = 1'b0;
          result.writable = entry[52];
          result.rpn = n;
          return result;
        end
        if (!entry[127]) begin
          return result;
        end
        n = entry[101:64];
      end
      return result;
    endfunction

    static function void tlb_flush();
      tlb_sure.delete();
      tlb_maybe.delete();
    endfunction

    static function void tlb_note(logic [51:0] vpn, bit sure);
      if (sure) begin
        tlb_sure[vpn] = 1'b1;
        if (tlb_maybe.exists(vpn)) begin
          tlb_maybe.delete(vpn);
        end
      end else if (!tlb_sure.exists(vpn)) begin
        tlb_maybe[vpn] = 1'b1;
      end
      if (tlb_sure.size() + tlb_maybe.size() > SMALLEST_TLB) begin
        foreach (tlb_sure[page]) begin
          tlb_maybe[page] = 1'b1;
        end
        tlb_sure.delete();
      end
    endfunction

    static function translation_t translate(logic [63:0] va, bit is_store);
      translation_t result;
      walk_t        walk;
      logic [51:0]  vpn;
      result = '{status: STATUS_OK, either: 1'b0, translated: 1'b1, real_addr: va[49:0]};
      if (!enable[EN_TRANSLATE]) begin
        return result;
      end
      vpn = va[63:12];
      walk = table_walk(vpn);
      result.real_addr = {walk.rpn, va[11:0]};
      if (enable[EN_WALK]) begin
        if (walk.fault) begin
          result.status = STATUS_XLATE;
          result.translated = 1'b0;
          return result;
        end
        tlb_note(vpn, is_store);
      end else if (!tlb_sure.exists(vpn)) begin
        if (tlb_maybe.exists(vpn) && !is_store) begin
          result.either = 1'b1;
        end else begin
          if (tlb_maybe.exists(vpn)) begin
            report_error_now("bench: store with walking off to a page that may or may not be buffered");
          end
          result.status = STATUS_XLATE;
          result.translated = walk.fault ? 1'b0 : 1'b1;
          return result;
        end
      end
      if (is_store && !walk.writable) begin
        result.status = STATUS_PROTECT;
      end
      return result;
    endfunction

    // ---------------------------------------------------------------------------
    // scoreboard

    static function bit same_line(logic [63:0] a, logic [63:0] b);
      return a[63:7] == b[63:7];
    endfunction

    static function void history_append(qaddr_t q, qword_t old_value, qword_t new_value);
      if (!history.exists(q)) begin
        history_restart(q, old_value);
      end
      store_sequence++;
      stores_unwritten++;
      history[q].push_back(new_value);
      history_store[q].push_back(store_sequence);
      history_gather[q].push_back(enable[EN_GATHER]);
    endfunction

    static function void history_restart(qaddr_t q, qword_t value);
      if (history.exists(q)) begin
        stores_unwritten -= longint'(history[q].size() - 1 - history_position[q]);
      end
      history[q] = {};
      history_store[q] = {};
      history_gather[q] = {};
      history[q].push_back(value);
      history_store[q].push_back(0);
      history_gather[q].push_back(1'b0);
      history_position[q] = 0;
    endfunction

    static function void flush_translation();
      tlb_flush();
      cached_real.delete();
    endfunction

    // Every walker read is noted, so that an older request walking under the previous table
    // after a configuration write has been taken still counts.
    static function void note_walk(qaddr_t q);
      walked_anchor[q] = 1'b1;
      for (int i = 0; i < 16; i++) begin
        if (busy[i] && flight[i].translate_on && flight[i].anchor == q) begin
          flight[i].walk_seen = 1'b1;
        end
      end
    endfunction

    static function void accept_request(request_t request, logic [3:0] id);
      flight_t      entry;
      translation_t translation;
      qword_t       old_value;
      qword_t       new_value;
      qaddr_t       q;

      serial_count++;
      accepted_count++;
      if (trace) begin
        $display("trace %0d: accept id %0d op %0d ptr %0d addr %h be %h wdata %h",
                 cycle, id, request.op, request.ptr, request.addr, request.be, request.wdata);
      end
      entry = '{serial: serial_count, accept_cycle: cycle, op: request.op, ptr: request.ptr,
                addr: request.addr, status: STATUS_OK, data: '0, tag: 1'b0, either: 1'b0,
                translated: 1'b0, real_addr: '0, exempt: 1'b0,
                displaced: critical_beat_cycle == cycle, beat_present: 1'b0, remap: 1'b0, marked: request.marked, deadline: 0,
                tlb_flush: 1'b0, clean: 1'b0, translate_on: 1'b0, walk_on: 1'b0, walk_seen: 1'b0, anchor: '0,
                behind_store: 1'b0, missed: 1'b0};

      if (request.marked) begin
        marked_displaced = entry.displaced;
      end

      if (request.measure) begin
        if (measure_count == 0) begin
          measure_first = cycle;
        end
        measure_last = cycle;
        measure_count++;
      end

      if (config_in_flight) begin
        report_error_now("request accepted behind a configuration write that has not completed");
      end

      // what a walk for this request would read first
      if (request.op == OP_LOAD || request.op == OP_STORE) begin
        entry.translate_on = enable[EN_TRANSLATE];
        entry.walk_on = enable[EN_WALK];
        entry.anchor = anchor_qaddr(table_base, page_hash(request.addr[63:12]) & hash_mask);
        entry.walk_seen = walked_anchor.exists(entry.anchor);
      end

      case (request.op)
        OP_LOAD: begin
          load_count++;
          if (cached_real.exists(request.addr[63:7])) begin
            // a hit needs no translation, so the line's own real address gives the data
            translation = '{status: STATUS_OK, either: 1'b0, translated: 1'b1,
                            real_addr: {cached_real[request.addr[63:7]], request.addr[6:0]}};
            entry.walk_seen = 1'b1;
          end else begin
            translation = translate(request.addr, 1'b0);
          end
          entry.status = translation.status;
          entry.either = translation.either;
          entry.translated = translation.translated;
          entry.real_addr = translation.real_addr;
          entry.beat_present = beat_arrived(translation.real_addr[49:4]);
          if (translation.status == STATUS_OK) begin
            old_value = reference_read(translation.real_addr[49:4]);
            entry.data = rotate_quadword(old_value[127:0], request.addr[3:0]);
            entry.tag = request.ptr ? old_value[128] : 1'b0;
          end
        end
        OP_STORE: begin
          store_count++;
          translation = translate(request.addr, 1'b1);
          entry.status = translation.status;
          entry.translated = translation.translated;
          entry.real_addr = translation.real_addr;
          if (translation.status == STATUS_OK) begin
            q = translation.real_addr[49:4];
            old_value = reference_read(q);
            new_value = merge_bytes(old_value, request.wdata, request.be, request.ptr);
            reference_memory[q] = new_value;
            history_append(q, old_value, new_value);
          end
        end
        OP_CONFIG: begin
          other_count++;
          config_in_flight = 1'b1;
          config_accept_cycle = cycle;

          // Only the request directly ahead, in TC now, can still be cancelled and hold the
          // write back; without it the write's cycles are known exactly.
          entry.clean = last_ready && last_accept_cycle != cycle - 1;
          case (request.addr[7:0])
            CFG_TABLE_BASE: begin
              table_base = {request.wdata[49:4], 4'b0000};
              flush_translation();
              entry.remap = 1'b1;
            end
            CFG_HASH_MASK: begin
              hash_mask = request.wdata[19:0];
              flush_translation();
              entry.remap = 1'b1;
            end
            CFG_ENABLE: begin
              if (request.wdata[EN_TRANSLATE] != enable[EN_TRANSLATE]) begin
                flush_translation();
                entry.remap = 1'b1;
              end
              enable = request.wdata[2:0];
            end
            SELECT_TLB_FLUSH: begin
              entry.tlb_flush = 1'b1;
              tlb_flush();
            end
            default: begin
              entry.status = STATUS_ILLEGAL;
            end
          endcase
        end
        default: begin
          other_count++;
          entry.status = STATUS_ILLEGAL;
        end
      endcase

      if (entry.status != STATUS_OK && !entry.either) begin
        fault_count++;
      end
      flight[id] = entry;
      busy[id] = 1'b1;
      last_accept_cycle = cycle;
    endfunction

    // A load answered later than the hit time must have missed, found its line reloading
    // before its own beat had entered, or needed the data of an older store to its quadword
    // that took longer than a hit. Waiting requests to other quadwords of its line exempt
    // nothing, because a hit never waits for them.
    static function void mark_exemptions();
      for (int i = 0; i < 16; i++) begin
        if (busy[i] && flight[i].op == OP_LOAD) begin
          for (int j = 0; j < 16; j++) begin
            if (busy[j] && flight[j].serial < flight[i].serial && flight[j].op == OP_STORE
                && flight[j].addr[63:4] == flight[i].addr[63:4]
                && cycle - flight[j].accept_cycle > HIT_LIMIT) begin
              flight[i].exempt = 1'b1;
              flight[i].behind_store = 1'b1;
            end
          end
          if (flight[i].translated && !flight[i].beat_present && reload_active(flight[i].real_addr[49:7])) begin
            flight[i].exempt = 1'b1;
            flight[i].missed = 1'b1;
          end
        end
      end
    endfunction

    static task check_response();
      flight_t entry;
      longint  latency;
      bit      match;
      logic [3:0] id;

      id = lsu_rsp_id;
      if (trace) begin
        $display("trace %0d: response id %0d status %0d tag %0d data %h", cycle, id, lsu_rsp_status, lsu_rsp_tag, lsu_rsp_data);
      end
      if (!busy[id]) begin
        report_error($sformatf("response with id %0d, which has no request in flight", id));
        return;
      end
      entry = flight[id];
      latency = cycle - entry.accept_cycle;
      response_count++;

      match = lsu_rsp_status == entry.status && lsu_rsp_data == entry.data && lsu_rsp_tag == entry.tag;
      if (entry.either) begin
        match = match || (lsu_rsp_status == STATUS_XLATE && lsu_rsp_data == '0 && lsu_rsp_tag == 1'b0);
      end
      if (!match) begin
        report_error($sformatf("id %0d op %0d addr %h: expected status %0d data %h tag %0d, seen status %0d data %h tag %0d",
                               id, entry.op, entry.addr, entry.status, entry.data, entry.tag,
                               lsu_rsp_status, lsu_rsp_data, lsu_rsp_tag));
      end

      if (entry.op == OP_LOAD && lsu_rsp_status == STATUS_OK) begin
        latency_histogram[latency > 8 ? 8 : latency]++;
        if (entry.exempt) begin
          exempt_count++;
          if (entry.behind_store && !entry.missed) begin
            behind_store_count++;
            if (latency > behind_store_worst) begin
              behind_store_worst = latency;
            end
          end
        end else begin
          hit_checked_count++;
          if (latency != HIT_LATENCY + entry.displaced) begin
            report_error($sformatf("load id %0d addr %h answered %0d cycles after it entered, expected %0d (limit %0d) with no miss or older store to its quadword",
                                   id, entry.addr, latency, HIT_LATENCY + entry.displaced, HIT_LIMIT));
          end
        end
      end
      if (entry.op == OP_STORE && store_latency_exact && latency != HIT_LATENCY + entry.displaced) begin
        report_error($sformatf("store id %0d addr %h answered %0d cycles after it entered in a stream of hits, expected %0d",
                               id, entry.addr, latency, HIT_LATENCY + entry.displaced));
      end
      if (entry.op == OP_STORE && store_latency_limit > 0 && latency > store_latency_limit) begin
        report_error($sformatf("store id %0d addr %h answered %0d cycles after it entered, above %0d while hits stream behind it",
                               id, entry.addr, latency, store_latency_limit));
      end
      if (entry.marked) begin
        marked_response_cycle = cycle;
        marked_cycle_of[entry.addr] = cycle;
        marked_latency_of[entry.addr] = latency;
        marked_displaced_of[entry.addr] = entry.displaced;
      end

      // A translation, a protection fault or a held fault rests on a walk since the last flush.
      if (entry.translate_on && !entry.either && !entry.walk_seen
          && ((entry.op == OP_STORE && (lsu_rsp_status == STATUS_OK || lsu_rsp_status == STATUS_PROTECT))
              || (entry.walk_on && lsu_rsp_status == STATUS_XLATE))) begin
        report_error($sformatf("id %0d op %0d addr %h answered with status %0d, but its page has not been walked since the last flush",
                               id, entry.op, entry.addr, lsu_rsp_status));
      end

      if (entry.op == OP_CONFIG) begin
        config_in_flight = 1'b0;
        if (entry.remap && latency < WALK_CYCLES + HIT_LATENCY) begin
          report_error($sformatf("remapping configuration write answered %0d cycles after it entered, before a %0d-cycle tag walk could end",
                                 latency, WALK_CYCLES));
        end
        if (entry.tlb_flush) begin
          check_tlb_flush(entry);
        end else if (!entry.remap && entry.clean && latency != HIT_LATENCY + entry.displaced) begin
          report_error($sformatf("configuration write to select %h answered %0d cycles after it entered, expected %0d",
                                 entry.addr[7:0], latency, HIT_LATENCY + entry.displaced));
        end
        if (entry.remap || entry.tlb_flush) begin
          walked_anchor.delete();
        end
      end
      if (entry.deadline != 0) begin
        critical_count++;
      end
      busy[id] = 1'b0;
    endtask

    // TLB_FLUSH answers once L2 has taken every older store: in its hit time when the gathering
    // queue is empty at its FM cycle, else two cycles after L2 takes the last entry, or three
    // when a critical beat's response is due then.
    static task check_tlb_flush(flight_t entry);
      longint fm_cycle;
      longint expected;
      string  reason;

      flush_count++;
      fm_cycle = entry.accept_cycle + 2 + longint'(entry.displaced);
      flush_drained = last_write_cycle + 1 > fm_cycle;
      if (flush_drained) begin
        expected = last_write_cycle + 2 + longint'(critical_beat_cycle == last_write_cycle - 1);
      end else begin
        expected = fm_cycle + 1;
      end
      flush_response_cycle = cycle;
      flush_latency = cycle - entry.accept_cycle;
      flush_drain_cycle = last_write_cycle;
      flush_reloads_active = int'(reload_busy[0]) + int'(reload_busy[1]);

      if (stores_unwritten != 0) begin
        report_error($sformatf("TLB_FLUSH answered while %0d older stores have not reached L2", stores_unwritten));
      end else if (cycle < last_write_cycle + 2) begin
        report_error($sformatf("TLB_FLUSH answered %0d cycles after L2 took the last queued write, expected at least 2",
                               cycle - last_write_cycle));
      end
      if (cycle < entry.accept_cycle + HIT_LATENCY) begin
        report_error($sformatf("TLB_FLUSH answered %0d cycles after it entered", flush_latency));
      end
      if (entry.clean) begin
        flush_exact_count++;
        flush_drain_count += longint'(flush_drained);
        if (cycle != expected) begin
          reason = flush_drained ? "after the drain" : "gathering queue empty";
          report_error($sformatf("TLB_FLUSH answered %0d cycles after it entered, expected %0d (%s, last write taken in cycle %0d of it)",
                                 flush_latency, expected - entry.accept_cycle, reason,
                                 last_write_cycle - entry.accept_cycle));
        end
      end
    endtask

    static task check_deadlines();
      for (int i = 0; i < 16; i++) begin
        if (busy[i] && flight[i].deadline != 0 && cycle >= flight[i].deadline) begin
          report_error($sformatf("load id %0d addr %h not answered %0d cycles after its critical quadword entered",
                                 i, flight[i].addr, CRITICAL_LIMIT));
          flight[i].deadline = 0;
        end
        if (busy[i] && cycle - flight[i].accept_cycle > REQUEST_AGE_LIMIT) begin
          report_error($sformatf("request id %0d op %0d addr %h never answered", i, flight[i].op, flight[i].addr));
          busy[i] = 1'b0;
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // L2 model: snapshot at acceptance, bounded random latency, in order or any order, beat credits

    // The beat of this quadword has entered, on or before this cycle, for a line still reloading.
    static function bit beat_arrived(qaddr_t q);
      for (int r = 0; r < 2; r++) begin
        if (reload_busy[r] && reload_line[r] == q[45:3] && reload_beat_cycle[r][q[2:0]] >= 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function bit reload_active(logic [42:0] line);
      for (int r = 0; r < 2; r++) begin
        if (reload_busy[r] && reload_line[r] == line) begin
          return 1'b1;
        end
      end
      if (l2_req_valid && l2_req_cmd == CMD_READ_LINE && l2_req_addr[49:7] == line) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction

    static function void l2_reset();
      l2_reads.delete();
      l2_answer = 0;
      beat_index = 0;
      l2_credits = 0;
      reload_busy[0] = 1'b0;
      reload_busy[1] = 1'b0;
      walker_busy = 1'b0;
    endfunction

    static task l2_accept();
      l2_read_t read;
      qword_t   old_value;
      qword_t   new_value;
      qaddr_t   q;
      bit       translated_load;
      bit       walked_load;

      if (l2_req_addr[3:0] != 4'b0000) begin
        report_error($sformatf("L2 request address %h is not quadword aligned", l2_req_addr));
      end
      if (trace) begin
        $display("trace %0d: L2 request cmd %0d id %0d addr %h be %h tag %0d data %h",
                 cycle, l2_req_cmd, l2_req_id, l2_req_addr, l2_req_be, l2_req_tag, l2_req_data);
      end
      read.cmd = l2_req_cmd;
      read.id = l2_req_id;
      read.addr = l2_req_addr;
      read.ready_cycle = cycle + l2_latency_min + random_below(l2_latency_max - l2_latency_min + 1);
      if (l2_logging) begin
        l2_log.push_back('{cycle: cycle, cmd: l2_req_cmd, q: l2_req_addr[49:4]});
      end

      case (l2_req_cmd)
        CMD_READ_LINE: begin
          l2_line_reads++;
          last_line_read_cycle = cycle;
          if (l2_req_id > L2ID_RELOAD1) begin
            report_error($sformatf("line read with id %0d", l2_req_id));
          end else if (reload_busy[l2_req_id[0]]) begin
            report_error($sformatf("line read with id %0d while that reload is still returning", l2_req_id));
          end
          if (reload_active_in_l2(l2_req_addr[49:7])) begin
            report_error($sformatf("second line read of real line %h while the first is outstanding", l2_req_addr[49:7]));
          end

          // a translated miss must have walked its page since the last flush
          translated_load = 1'b0;
          walked_load = 1'b0;
          for (int i = 0; i < 16; i++) begin
            if (busy[i] && flight[i].op == OP_LOAD && flight[i].translated
                && flight[i].real_addr[49:7] == l2_req_addr[49:7]) begin
              translated_load = translated_load || flight[i].translate_on;
              walked_load = walked_load || flight[i].walk_seen || !flight[i].translate_on;
            end
          end
          if (translated_load && !walked_load) begin
            report_error($sformatf("line read of real line %h for a load whose page has not been walked since the last flush",
                                   l2_req_addr[49:7]));
          end
          for (int i = 0; i < 8; i++) begin
            read.line[i] = l2_read({l2_req_addr[49:7], i[2:0]});
          end
          reload_busy[l2_req_id[0]] = 1'b1;
          reload_line[l2_req_id[0]] = l2_req_addr[49:7];
          for (int i = 0; i < 8; i++) begin
            reload_beat_cycle[l2_req_id[0]][i] = -1;
          end
          l2_reads.push_back(read);
        end
        CMD_READ_QW: begin
          l2_quadword_reads++;
          if (l2_req_id != L2ID_WALKER) begin
            report_error($sformatf("quadword read with id %0d", l2_req_id));
          end
          if (walker_busy) begin
            report_error("second walker read while the first is outstanding");
          end
          read.line[l2_req_addr[6:4]] = l2_read(l2_req_addr[49:4]);
          walker_busy = 1'b1;
          l2_reads.push_back(read);
          note_walk(l2_req_addr[49:4]);
        end
        CMD_WRITE_QW: begin
          l2_writes++;
          last_write_cycle = cycle;
          if (write_logging) begin
            write_log.push_back(l2_req_addr[49:4]);
          end
          if (l2_req_id != L2ID_STORE) begin
            report_error($sformatf("quadword write with id %0d", l2_req_id));
          end
          q = l2_req_addr[49:4];
          old_value = l2_read(q);
          new_value = merge_bytes(old_value, l2_req_data, l2_req_be, l2_req_tag);
          l2_memory[q] = new_value;
          if (!history.exists(q)) begin
            report_error($sformatf("L2 write to real quadword %h, which no accepted store touched", q));
          end else begin
            check_l2_write(q, new_value);
          end
        end
        default: begin
          report_error($sformatf("L2 request with command %0d", l2_req_cmd));
        end
      endcase
    endtask

    // Each L2 write carries the next stores to its quadword, the later ones merged into the
    // first only with gathering on, and the first stores of successive writes keep their order.
    static task check_l2_write(qaddr_t q, qword_t new_value);
      int     found;
      int     first;
      longint first_store;

      first = history_position[q] + 1;
      found = -1;
      for (int i = first; i < history[q].size(); i++) begin
        if (found < 0 && history[q][i] === new_value) begin
          found = i;
        end
      end
      if (found < 0) begin
        report_error($sformatf("L2 write leaves real quadword %h as %h, which no further store gives", q, new_value));
        return;
      end
      for (int i = first + 1; i <= found; i++) begin
        if (!history_gather[q][i]) begin
          report_error($sformatf("L2 write to real quadword %h merges a store made with gathering off", q));
        end
      end
      first_store = history_store[q][first];
      if (first_store < last_first_store) begin
        report_error($sformatf("L2 write to real quadword %h carries store %0d after a write that began with store %0d",
                               q, first_store, last_first_store));
      end
      last_first_store = first_store;
      stores_unwritten -= longint'(found - history_position[q]);
      history_position[q] = found;
    endtask

    static function bit reload_active_in_l2(logic [42:0] line);
      for (int r = 0; r < 2; r++) begin
        if (reload_busy[r] && reload_line[r] == line) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // The oldest load waiting for the critical quadword must be answered within the limit.
    static task mark_critical(logic [49:0] addr);
      int oldest;
      oldest = -1;
      for (int i = 0; i < 16; i++) begin
        if (busy[i] && flight[i].op == OP_LOAD && flight[i].translated
            && flight[i].real_addr[49:4] == addr[49:4]
            && (oldest < 0 || flight[i].serial < flight[oldest].serial)) begin
          oldest = i;
        end
      end
      if (oldest < 0) begin
        report_error($sformatf("critical quadword %h returned with no load waiting for it", addr));
      end else begin
        flight[oldest].deadline = cycle + CRITICAL_LIMIT;
      end
    endtask

    // The read to answer next, or -1. Reads of a held line wait. In order, the oldest of the
    // others goes once it is due. In any order, one of the due reads is picked at random.
    static function int l2_next_read();
      int due [$];
      for (int i = 0; i < l2_reads.size(); i++) begin
        if (l2_reads[i].cmd != CMD_READ_LINE || !l2_held.exists(l2_reads[i].addr[49:7])) begin
          if (!l2_any_order) begin
            return l2_reads[i].ready_cycle <= cycle ? i : -1;
          end
          if (l2_reads[i].ready_cycle <= cycle) begin
            due.push_back(i);
          end
        end
      end
      return due.size() > 0 ? due[random_below(due.size())] : -1;
    endfunction

    static task l2_step();
      l2_read_t head;
      int       beats;
      int       qw;
      bit       send;

      // return beat, the line's next one or the first of another read
      l2_ret_valid_drive = 1'b0;
      l2_ret_id_drive = 2'(random64());
      l2_ret_qw_drive = 3'(random64());
      l2_ret_data_drive = random128();
      l2_ret_tag_drive = 1'(random64());
      send = 1'b0;
      if (l2_reads.size() > 0 && l2_credits > 0) begin
        if (beat_index > 0) begin
          send = cycle >= last_beat_cycle + (beat_index == 7 && l2_last_beat_spacing > 0
                                             ? l2_last_beat_spacing : l2_beat_spacing)
                 && !chance(l2_beat_gap_percent);
        end else begin
          l2_answer = l2_next_read();
          send = l2_answer >= 0;
          l2_overtakes += longint'(l2_answer > 0);
        end
      end
      if (send) begin
        head = l2_reads[l2_answer];
        beats = head.cmd == CMD_READ_LINE ? 8 : 1;
        qw = (int'(head.addr[6:4]) + beat_index) % 8;
        if (trace) begin
          $display("trace %0d: L2 beat id %0d qw %0d tag %0d data %h", cycle, head.id, qw, head.line[qw][128], head.line[qw][127:0]);
        end
        l2_ret_valid_drive = 1'b1;
        l2_ret_id_drive = head.id;
        l2_ret_qw_drive = qw[2:0];
        l2_ret_data_drive = head.line[qw][127:0];
        l2_ret_tag_drive = head.line[qw][128];
        l2_credits--;
        l2_beats++;
        last_beat_cycle = cycle;
        if (head.cmd == CMD_READ_LINE) begin
          reload_beat_cycle[head.id[0]][qw] = cycle;
          beat_cycle_of[{head.addr[49:7], 3'(qw)}] = cycle;
        end
        if (head.cmd == CMD_READ_LINE && beat_index == 0) begin
          mark_critical(head.addr);
          critical_beat_cycle = cycle;
        end
        beat_index++;
        if (beat_index == beats) begin
          beat_index = 0;
          l2_reads.delete(l2_answer);
          if (head.cmd == CMD_READ_LINE) begin
            reload_busy[head.id[0]] = 1'b0;
          end else begin
            walker_busy = 1'b0;
          end
        end
      end

      // credit returned in this cycle, usable from the next
      if (l2_ret_credit) begin
        l2_credits++;
        if (l2_credits > L2_CREDITS) begin
          report_error($sformatf("L2 holds %0d credits, more than the block has", l2_credits));
        end
      end

      // request
      if (l2_ready_bursts && chance(4)) begin
        case (random_below(4))
          0: l2_ready_now = 0;
          1: l2_ready_now = 25;
          2: l2_ready_now = 100;
          default: l2_ready_now = l2_ready_percent;
        endcase
      end else if (!l2_ready_bursts) begin
        l2_ready_now = l2_ready_percent;
      end
      if (l2_ready_alternate) begin
        l2_req_ready_drive = cycle[0];
      end else begin
        l2_req_ready_drive = chance(l2_ready_now) || cycle == l2_ready_pulse_cycle;
      end
      if (l2_writes_held && l2_req_cmd == CMD_WRITE_QW && cycle != l2_ready_pulse_cycle) begin
        l2_req_ready_drive = 1'b0;
      end
      if (l2_req_valid && l2_req_ready_drive) begin
        l2_accept();
      end
    endtask

    // ---------------------------------------------------------------------------
    // LSU driver

    static task drive_lsu();
      int free_ids [$];

      if (!offering && pending.size() > 0) begin
        if (!gap_loaded) begin
          gap_left = pending[0].gap;
          gap_loaded = 1'b1;
        end
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          for (int i = 0; i < 16; i++) begin
            if (!busy[i]) begin
              free_ids.push_back(i);
            end
          end
          if (free_ids.size() > 0) begin
            offered = pending.pop_front();
            offered_id = 4'(free_ids[random_below(free_ids.size())]);
            offering = 1'b1;
            gap_loaded = 1'b0;
          end
        end
      end

      if (offering) begin
        lsu_req_valid_drive = 1'b1;
        lsu_req_op_drive = offered.op;
        lsu_req_ptr_drive = offered.ptr;
        lsu_req_id_drive = offered_id;
        lsu_req_addr_drive = offered.addr;
        lsu_req_wdata_drive = offered.wdata;
        lsu_req_be_drive = offered.be;
      end else begin
        lsu_req_valid_drive = 1'b0;
        lsu_req_op_drive = 2'(random64());
        lsu_req_ptr_drive = 1'(random64());
        lsu_req_id_drive = 4'(random64());
        lsu_req_addr_drive = random64();
        lsu_req_wdata_drive = random128();
        lsu_req_be_drive = 16'(random64());
      end

      if (rst_n_drive && lsu_req_valid_drive && lsu_req_ready) begin
        if (busy[offered_id]) begin
          report_error("bench: offered id is in flight");
        end
        accept_request(offered, offered_id);
        offering = 1'b0;
      end
    endtask

    // ---------------------------------------------------------------------------
    // reset, port rules and the cycle step

    static function void reset_reference();
      for (int i = 0; i < 16; i++) begin
        busy[i] = 1'b0;
      end
      config_in_flight = 1'b0;
      reference_memory = l2_memory;
      foreach (history[q]) begin
        history_restart(q, l2_read(q));
      end
      table_base = '0;
      hash_mask = '0;
      enable = '0;
      tlb_flush();
      cached_real.delete();
      walked_anchor.delete();
      stores_unwritten = 0;
    endfunction

    static task check_port_rules();
      if (!armed) begin
        return;
      end

      // the edge that began this cycle sampled rst_n low
      if (!sampled_rst_n) begin
        if (lsu_req_ready || lsu_rsp_valid || l2_req_valid || l2_ret_credit) begin
          report_error($sformatf("ready %0d, response valid %0d, L2 valid %0d or credit %0d high in the cycle after a reset edge",
                                 lsu_req_ready, lsu_rsp_valid, l2_req_valid, l2_ret_credit));
        end
      end

      // tag walk after reset
      if (lsu_req_ready && cycle < reset_end_cycle + WALK_CYCLES) begin
        report_error($sformatf("request ready %0d cycles after reset ended, before the %0d-cycle tag walk can end",
                               cycle - reset_end_cycle, WALK_CYCLES));
      end

      // beat write cycle
      if (lsu_req_ready && last_beat_cycle == cycle - 1 && sampled_rst_n) begin
        report_error("request ready in the cycle after a beat entered, its write cycle");
      end

      // credits granted after reset
      if (cycle == reset_end_cycle + 5 && l2_credits != L2_CREDITS) begin
        report_error($sformatf("L2 holds %0d credits 5 cycles after reset ended, expected %0d", l2_credits, L2_CREDITS));
      end

      // idle response port
      if (!lsu_rsp_valid && (lsu_rsp_id != '0 || lsu_rsp_status != '0 || lsu_rsp_data != '0 || lsu_rsp_tag != 1'b0)) begin
        report_error($sformatf("response outputs not zero in a cycle without a response: id %0d status %0d tag %0d data %h",
                               lsu_rsp_id, lsu_rsp_status, lsu_rsp_tag, lsu_rsp_data));
      end

      // L2 request held until taken
      if (sampled_rst_n && last_l2_valid && !last_l2_ready) begin
        if (!l2_req_valid) begin
          report_error("L2 request withdrawn before it was taken");
        end else if (l2_req_cmd != last_l2_cmd || l2_req_id != last_l2_id || l2_req_addr != last_l2_addr
                     || (l2_req_cmd == CMD_WRITE_QW
                         && (l2_req_data != last_l2_data || l2_req_be != last_l2_be || l2_req_tag != last_l2_tag))) begin
          report_error("L2 request payload changed while valid and not ready");
        end
      end
    endtask

    static task step();
      cycle++;
      if (cycle > cycle_limit) begin
        report_error("watchdog: cycle limit reached");
        print_summary();
        $display("BENCH FAIL");
        $finish;
      end

      // reset for this cycle
      rst_n_drive = reset_cycles_left > 0 ? 1'b0 : 1'b1;
      if (reset_cycles_left > 0) begin
        reset_cycles_left--;
      end

      check_port_rules();
      if (trace && (lsu_req_ready || lsu_rsp_valid || l2_req_valid || l2_ret_credit)) begin
        $display("trace %0d: rst_n %0d ready %0d response %0d L2 valid %0d credit %0d",
                 cycle, rst_n_drive, lsu_req_ready, lsu_rsp_valid, l2_req_valid, l2_ret_credit);
      end

      if (rst_n_drive) begin
        if (!sampled_rst_n && armed) begin
          reset_end_cycle = cycle;
        end
        mark_exemptions();
        if (lsu_rsp_valid) begin
          check_response();
        end
        check_deadlines();

        // ready may rise in a configuration write's response cycle, not before
        if (config_in_flight && lsu_req_ready && cycle > config_accept_cycle && sampled_rst_n) begin
          report_error($sformatf("request ready %0d cycles after a configuration write was accepted, before its response",
                                 cycle - config_accept_cycle));
        end
      end

      if (rst_n_drive) begin
        l2_step();
      end else begin
        // no transfer counts at a reset edge, so the L2 side shows anything
        l2_reset();
        l2_req_ready_drive = 1'(random64());
        l2_ret_valid_drive = 1'(random64());
        l2_ret_id_drive = 2'(random64());
        l2_ret_qw_drive = 3'(random64());
        l2_ret_data_drive = random128();
        l2_ret_tag_drive = 1'(random64());
      end

      drive_lsu();

      if (!rst_n_drive) begin
        if (sampled_rst_n) begin
          reset_count++;
        end
        reset_reference();
        armed = 1'b1;
      end

      while (pending_message.size() > 0) begin
        report_error(pending_message.pop_front());
      end

      last_ready = lsu_req_ready && rst_n_drive;
      last_l2_valid = l2_req_valid;
      last_l2_ready = l2_req_ready_drive;
      last_l2_cmd = l2_req_cmd;
      last_l2_id = l2_req_id;
      last_l2_addr = l2_req_addr;
      last_l2_data = l2_req_data;
      last_l2_be = l2_req_be;
      last_l2_tag = l2_req_tag;
      sampled_rst_n = rst_n_drive;
    endtask

    // ---------------------------------------------------------------------------
    // test helpers

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static function int in_flight();
      int count;
      count = 0;
      for (int i = 0; i < 16; i++) begin
        count += busy[i];
      end
      return count;
    endfunction

    static task wait_idle();
      longint last_progress;
      longint last_count;
      last_progress = cycle;
      last_count = accepted_count + response_count;
      while (pending.size() > 0 || offering || in_flight() > 0) begin
        @(posedge clk);
        if (accepted_count + response_count != last_count) begin
          last_count = accepted_count + response_count;
          last_progress = cycle;
        end
        if (cycle - last_progress > 5000) begin
          report_error("no request taken or answered for 5000 cycles");
          print_summary();
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    static task push(logic [1:0] op, logic [63:0] addr, logic [127:0] wdata, logic [15:0] be,
                        logic ptr, int gap, bit measure);
      request_t request;
      request.op = op;
      request.ptr = ptr;
      request.addr = addr;
      request.wdata = wdata;
      request.be = be;
      request.gap = gap;
      request.measure = measure;
      request.marked = 1'b0;
      pending.push_back(request);
    endtask

    static task load(logic [63:0] addr, logic ptr = 1'b0, int gap = 0);
      push(OP_LOAD, addr, random128(), 16'(random64()), ptr, gap, 1'b0);
    endtask

    static task store(logic [63:0] addr, logic [127:0] wdata, logic [15:0] be, logic ptr = 1'b0, int gap = 0);
      push(OP_STORE, addr, wdata, be, ptr, gap, 1'b0);
    endtask

    // store of size bytes at addr, data in memory byte lanes
    static task store_sized(logic [63:0] addr, int size, logic ptr = 1'b0, int gap = 0);
      logic [15:0] be;
      be = 16'((32'h1 << size) - 1) << addr[3:0];
      store({addr[63:4], 4'b0000}, random128(), be, ptr, gap);
    endtask

    static task configure(logic [7:0] select, logic [63:0] value, int gap = 0);
      push(OP_CONFIG, {56'(random64()) & 56'hff00_0000_0000_00, select}, {64'(random64()), value},
           16'(random64()), 1'(random64()), gap, 1'b0);
    endtask

    static task flush_tlb(int gap = 0, logic [63:0] value = random64());
      configure(SELECT_TLB_FLUSH, value, gap);
    endtask

    static task set_enable(bit translate_on, bit walk_on, bit gather_on);
      configure(CFG_ENABLE, {61'b0, gather_on, walk_on, translate_on});
    endtask

    static task set_table(logic [49:0] base, logic [19:0] mask);
      configure(CFG_TABLE_BASE, {14'b0, base});
      configure(CFG_HASH_MASK, {44'b0, mask});
    endtask

    static function logic [63:0] line_address(logic [50:0] tag, int set, int qw = 0);
      return {tag, 6'(set), 3'(qw), 4'b0000};
    endfunction

    // page tables in L2 memory
    static task table_create(logic [49:0] base, logic [19:0] mask);
      build_base = base;
      build_mask = mask;
      // Past 4,096 anchors the unwritten ones keep the memory's own contents, so that walks
      // of unmapped pages follow chains of arbitrary entries.
      if (mask < 20'h1000) begin
        for (int i = 0; i <= int'(mask); i++) begin
          backdoor_write(anchor_qaddr(base, 20'(i)), {1'b0, 64'(random64()), 1'b0, 37'(random64()), 26'(random64())});
        end
      end
    endtask

    static function qword_t table_entry(logic [51:0] vpn, bit writable, bit valid,
                                           logic [37:0] next, bit next_valid);
      return {1'(random64()), next_valid, 25'(random64()), next, valid, 10'(random64()), writable, vpn};
    endfunction

    // Appends a mapping to the end of its hash chain.
    static task map_page(logic [51:0] vpn, logic [37:0] rpn, bit writable, bit valid = 1'b1);
      qaddr_t anchor;
      qword_t value;
      qaddr_t last;
      logic [37:0] n;

      anchor = anchor_qaddr(build_base, page_hash(vpn) & build_mask);
      value = l2_read(anchor);
      if (!value[63]) begin
        value[63] = 1'b1;
        value[37:0] = rpn;
        backdoor_write(anchor, value);
      end else begin
        n = value[37:0];
        last = entry_qaddr(build_base, build_mask, n);
        value = l2_read(last);
        for (int guard = 0; guard < 1000 && value[127]; guard++) begin
          n = value[101:64];
          last = entry_qaddr(build_base, build_mask, n);
          value = l2_read(last);
        end
        value[127] = 1'b1;
        value[101:64] = rpn;
        backdoor_write(last, value);
      end
      backdoor_write(entry_qaddr(build_base, build_mask, rpn), table_entry(vpn, writable, valid, '0, 1'b0));
    endtask

    // Real pages spread over the whole field but below the tables; with rpn_high set, in the
    // upper half of that range, clear of a wrapped table's entries.
    static function logic [37:0] new_rpn();
      logic [37:0] rpn;
      do begin
        rpn = {1'b0, rpn_high, 36'(random64())};
      end while (rpn_used.exists(rpn) || rpn == '0);
      rpn_used[rpn] = 1'b1;
      return rpn;
    endfunction

    // a page number whose hash lands on the given index
    static function logic [51:0] vpn_with_hash(logic [19:0] hash, logic [31:0] salt);
      logic [51:0] vpn;
      vpn = {20'(salt >> 12), 12'(salt) ^ 12'h3c5, 20'h00000};
      vpn[19:0] = hash ^ vpn[39:20] ^ {8'b0, vpn[51:40]};
      return vpn;
    endfunction

    static task measure_start();
      measure_count = 0;
      measure_first = 0;
      measure_last = 0;
    endtask

    static function longint measured_rate();
      if (measure_count == 0) begin
        return 0;
      end
      return (1000 * measure_count) / (measure_last - measure_first + 1);
    endfunction

    static task expect_rate(longint rate, longint expected, string what);
      $display("%s: %0d per 1000 cycles", what, rate);
      if (rate < expected) begin
        report_error($sformatf("%s ran at %0d per 1000 cycles, expected %0d", what, rate, expected));
      end
    endtask

    // Stores that all hit, offered back to back; each must be answered in the hit time.
    static task store_stream(logic [63:0] base, int count, int size, int stride, output longint rate);
      logic [63:0] va;
      measure_start();
      store_latency_exact = 1'b1;
      for (int i = 0; i < count; i++) begin
        va = base + 64'(i) * 64'(stride);
        push(OP_STORE, {va[63:4], 4'b0000}, random128(), 16'((32'h1 << size) - 1) << va[3:0],
             1'(random_below(8) == 0), 0, 1'b1);
      end
      wait_idle();
      store_latency_exact = 1'b0;
      rate = measured_rate();
    endtask

    // A request to a page outside the translation buffer walks once: one anchor read and one
    // read for each chain entry that the reference walk visits.
    static task expect_walk(longint reads_before, logic [51:0] vpn, string what);
      walk_t walk;
      walk = table_walk(vpn);
      if (l2_quadword_reads - reads_before != longint'(walk.reads)) begin
        report_error($sformatf("%s: %0d walker reads, expected %0d", what, l2_quadword_reads - reads_before, walk.reads));
      end
    endtask

    static task store_marked(logic [63:0] addr, logic [127:0] wdata, logic [15:0] be, logic ptr = 1'b0);
      push(OP_STORE, addr, wdata, be, ptr, 0, 1'b0);
      pending[pending.size() - 1].marked = 1'b1;
      if (marked_latency_of.exists(addr)) begin
        marked_latency_of.delete(addr);
      end
    endtask

    // first L2 request of this command and quadword in the log, or -1
    static function int logged_at(logic [1:0] cmd, qaddr_t q);
      for (int i = 0; i < l2_log.size(); i++) begin
        if (l2_log[i].cmd == cmd && l2_log[i].q == q) begin
          return i;
        end
      end
      return -1;
    endfunction

    static function int logged_count(logic [1:0] cmd, qaddr_t q);
      int count;
      count = 0;
      foreach (l2_log[i]) begin
        count += int'(l2_log[i].cmd == cmd && l2_log[i].q == q);
      end
      return count;
    endfunction

    static task load_marked(logic [63:0] addr, logic ptr = 1'b0, int gap = 0);
      push(OP_LOAD, addr, random128(), 16'(random64()), ptr, gap, 1'b0);
      pending[pending.size() - 1].marked = 1'b1;
      if (marked_latency_of.exists(addr)) begin
        marked_latency_of.delete(addr);
      end
    endtask

    static task expect_hit(logic [63:0] addr, string what);
      if (!marked_latency_of.exists(addr)) begin
        report_error($sformatf("%s: load of %h not answered", what, addr));
      end else if (marked_latency_of[addr] != HIT_LATENCY + longint'(marked_displaced_of[addr])) begin
        report_error($sformatf("%s: load of %h answered in %0d cycles, expected a hit in %0d",
                               what, addr, marked_latency_of[addr], HIT_LATENCY + int'(marked_displaced_of[addr])));
      end
    endtask

    static task wait_drained();
      while (stores_unwritten != 0) begin
        @(posedge clk);
      end
    endtask

    // A store answered with a fault that the bench did not expect never reaches L2, so a
    // case gives up after 2,000 cycles with an error rather than wait for it.
    static task wait_written();
      for (int guard = 0; guard < 2000 && stores_unwritten != 0; guard++) begin
        @(posedge clk);
      end
      if (stores_unwritten != 0) begin
        report_error($sformatf("%0d stores not written to L2 after 2000 cycles", stores_unwritten));
        stores_unwritten = 0;
      end
    endtask

    static task wait_accepted(longint count);
      while (accepted_count < count) begin
        @(posedge clk);
      end
    endtask

    // A case that needs a miss waits for its line reads. A load that hits instead would
    // leave it waiting to the watchdog, so give up after 200 cycles with an error.
    static task wait_line_reads(longint count, string what);
      longint start;
      start = cycle;
      while (l2_line_reads < count) begin
        if (cycle - start >= 200) begin
          report_error($sformatf("bench: %s: %0d line reads after 200 cycles, expected %0d", what, l2_line_reads, count));
          return;
        end
        @(posedge clk);
      end
    endtask

    // The latest TLB_FLUSH was timed exactly, after a drain or not, so the case did what it meant to.
    static task expect_flush(longint exact_before, bit drained, string what);
      if (flush_exact_count != exact_before + 1) begin
        report_error($sformatf("%s: %0d TLB_FLUSH timed exactly, expected 1", what, flush_exact_count - exact_before));
      end else if (flush_drained != drained) begin
        report_error($sformatf("%s: TLB_FLUSH %s", what,
                               flush_drained ? "waited for a drain, expected the queue empty" : "found the queue empty, expected a drain"));
      end
    endtask

    static task expect_reloads(longint reads_before, longint expected, string what);
      if (l2_line_reads - reads_before != expected) begin
        report_error($sformatf("%s: %0d line reads, expected %0d", what, l2_line_reads - reads_before, expected));
      end
    endtask

    static task apply_reset(int length);
      reset_cycles_left = length;
      @(posedge clk);
      while (reset_cycles_left > 0) begin
        @(posedge clk);
      end
    endtask

    // Drains the gathering queue with a table write, then compares L2 with the reference.
    static task finish_run();
      qword_t expected;
      int     mismatches;

      l2_held.delete();
      wait_idle();
      configure(CFG_TABLE_BASE, {14'b0, table_base});
      wait_idle();
      l2_ready_bursts = 1'b0;
      l2_ready_alternate = 1'b0;
      l2_ready_percent = 100;
      l2_beat_gap_percent = 0;
      l2_beat_spacing = 1;
      l2_last_beat_spacing = 0;
      wait_cycles(40);

      if (l2_reads.size() != 0) begin
        report_error("L2 reads still outstanding at the end");
      end
      if (l2_credits != L2_CREDITS) begin
        report_error($sformatf("L2 holds %0d credits at the end, expected %0d", l2_credits, L2_CREDITS));
      end
      mismatches = 0;
      foreach (history[q]) begin
        expected = history[q][history[q].size() - 1];
        if (l2_read(q) !== expected) begin
          mismatches++;
          if (mismatches <= 5) begin
            report_error($sformatf("real quadword %h is %h in L2, expected %h", q, l2_read(q), expected));
          end
        end
      end
      foreach (reference_memory[q]) begin
        if (reference_memory[q] !== l2_read(q) && !history.exists(q)) begin
          report_error($sformatf("real quadword %h differs from the reference", q));
        end
      end
      if (mismatches > 5) begin
        report_error($sformatf("%0d real quadwords differ in all", mismatches));
      end

      print_summary();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    static task print_summary();
      $display("summary %s: %0d cycles, %0d requests (%0d loads, %0d stores, %0d other), %0d responses, %0d faults",
               test_name, cycle, accepted_count, load_count, store_count, other_count, response_count, fault_count);
      $display("summary %s: %0d loads held to the hit limit, %0d exempt, %0d critical quadwords, %0d resets",
               test_name, hit_checked_count, exempt_count, critical_count, reset_count);
      $display("summary %s: %0d loads behind an older store to their quadword, worst %0d cycles",
               test_name, behind_store_count, behind_store_worst);
      $display("summary %s: L2 %0d line reads, %0d quadword reads, %0d writes, %0d beats; load latency 0..8+: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               test_name, l2_line_reads, l2_quadword_reads, l2_writes, l2_beats,
               latency_histogram[0], latency_histogram[1], latency_histogram[2], latency_histogram[3],
               latency_histogram[4], latency_histogram[5], latency_histogram[6], latency_histogram[7],
               latency_histogram[8]);
      $display("summary %s: %0d L2 reads answered ahead of an older read", test_name, l2_overtakes);
      $display("summary %s: %0d TLB_FLUSH answered, %0d of them timed exactly, %0d of those after a drain",
               test_name, flush_count, flush_exact_count, flush_drain_count);
      $display("summary %s: %0d errors", test_name, errors);
      $display("FIGURE cycles %0d", cycle);
    endtask

    // ---------------------------------------------------------------------------
    // line pool

    // A line tag never used before, with both of its pages mapped when asked.
    static task fresh_tag(output logic [50:0] tag, input bit map_pages = 1'b1, input bit writable = 1'b1);
      longint unsigned mixed;
      do begin
        tag_counter++;
        mixed = mix64(64'(tag_counter) ^ 64'(seed));
        tag = {upper_bits, 5'b00000, mixed[31:0]};
      end while (tag_used.exists(tag));
      tag_used[tag] = 1'b1;
      if (map_pages) begin
        map_page({tag, 1'b0}, new_rpn(), writable);
        map_page({tag, 1'b1}, new_rpn(), writable);
      end
    endtask

    // real address of a virtual one under the page tables being built
    static function logic [49:0] mapped_real(logic [63:0] va);
      logic [49:0] saved_base;
      logic [19:0] saved_mask;
      walk_t       walk;
      saved_base = table_base;
      saved_mask = hash_mask;
      table_base = build_base;
      hash_mask = build_mask;
      walk = table_walk(va[63:12]);
      table_base = saved_base;
      hash_mask = saved_mask;
      return {walk.rpn, va[11:0]};
    endfunction

    static task load_line(logic [50:0] tag, int set);
      for (int q = 0; q < 8; q++) begin
        load(line_address(tag, set, q), 1'b1);
      end
    endtask

    static task translation_on(logic [19:0] mask, bit gather_on = 1'b1);
      table_create(TABLE_A, mask);
      set_table(TABLE_A, mask);
      set_enable(1'b1, 1'b1, gather_on);
    endtask

    // ---------------------------------------------------------------------------
    // workload: hit streams for the throughput figures and the power activity

    static task test_workload();
      logic [63:0] base;
      longint      load_rate;
      longint      store_rate;
      realtime     start_time;

      base = 64'h0000_7f3a_5c00_0000;
      l2_latency_min = 6;
      l2_latency_max = 10;
      l2_ready_percent = 100;
      table_create(TABLE_A, 20'hff);
      for (int p = 0; p < 4; p++) begin
        map_page(base[63:12] + 52'(p), new_rpn(), 1'b1);
      end
      set_table(TABLE_A, 20'hff);
      set_enable(1'b1, 1'b1, 1'b1);

      // warm 16 KB, two lines per set
      for (int l = 0; l < 128; l++) begin
        load(base + 64'(l) * 128 + 64'(l % 8) * 16);
      end
      wait_idle();
      start_time = $realtime;

      // loads of consecutive quadwords
      measure_start();
      for (int i = 0; i < 1024; i++) begin
        push(OP_LOAD, base + 64'(i) * 16, random128(), 16'(random64()), 1'(i % 3 == 0), 0, 1'b1);
      end
      wait_idle();
      load_rate = measured_rate();
      $display("load stream: %0d loads from cycle %0d to %0d", measure_count, measure_first, measure_last);

      // 8-byte stores of consecutive doublewords
      measure_start();
      store_latency_exact = 1'b1;
      for (int i = 0; i < 1024; i++) begin
        push(OP_STORE, (base + 64'(i) * 8) & ~64'hf, random128(), i % 2 == 1 ? 16'hff00 : 16'h00ff,
             1'(i % 5 == 0), 0, 1'b1);
      end
      wait_idle();
      store_rate = measured_rate();
      store_latency_exact = 1'b0;
      $display("store stream: %0d stores from cycle %0d to %0d", measure_count, measure_first, measure_last);

      // read back what was stored
      for (int i = 0; i < 512; i++) begin
        load(base + 64'(i) * 16 + 64'(i % 16), 1'(i % 2));
      end
      wait_idle();

      $display("FIGURE load_hits_per_kcycle %0d", load_rate);
      $display("FIGURE store_hits_per_kcycle %0d", store_rate);
      $display("FIGURE workload_start_ns %0d", longint'(start_time));
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
    endtask

    // ---------------------------------------------------------------------------
    // streams: byte stores, 32-byte stride, reloads under hit streams

    static task test_streams();
      logic [50:0] base_tag;
      logic [50:0] tag;
      logic [50:0] other;
      logic [50:0] held;
      logic [63:0] base;
      logic [63:0] neighbour;
      logic [63:0] waiting [2];
      logic [63:0] other_va;
      logic [63:0] held_va;
      logic [63:0] last_va;
      longint      mark;
      longint      rate;
      longint      reads_before;

      set_enable(1'b0, 1'b0, 1'b1);
      fresh_tag(base_tag, 1'b0);
      base = line_address(base_tag, 0);

      // warm 8 KB, one line in each set
      for (int l = 0; l < 64; l++) begin
        load(base + 64'(l) * 128 + 64'(l % 8) * 16);
      end
      wait_idle();

      // byte stores to consecutive addresses, one per cycle
      store_stream(base, 512, 1, 1, rate);
      $display("FIGURE byte_store_per_kcycle %0d", rate);
      expect_rate(rate, 1000, "byte stores to consecutive addresses");
      for (int i = 0; i < 32; i++) begin
        load(base + 64'(i) * 16 + 64'(i % 16), 1'b1);
      end
      wait_idle();

      // other sizes, one per cycle
      store_stream(base + 512, 256, 2, 2, rate);
      expect_rate(rate, 1000, "2-byte stores to consecutive addresses");
      store_stream(base + 1024, 256, 4, 4, rate);
      expect_rate(rate, 1000, "4-byte stores to consecutive addresses");
      store_stream(base + 2048, 256, 16, 16, rate);
      expect_rate(rate, 1000, "16-byte stores to consecutive addresses");

      // 8-byte stores at a 32-byte stride, all in bank 0
      store_stream(base, 256, 8, 32, rate);
      $display("FIGURE stride32_store_per_kcycle %0d", rate);
      expect_rate(rate, 500, "8-byte stores at a 32-byte stride");
      store_stream(base + 16, 256, 8, 32, rate);
      expect_rate(rate, 500, "8-byte stores at a 32-byte stride in bank 1");
      for (int i = 0; i < 512; i++) begin
        load(base + 64'(i) * 16, 1'b1);
      end
      wait_idle();

      // loads of random cached quadwords, one per cycle
      measure_start();
      for (int i = 0; i < 512; i++) begin
        push(OP_LOAD, base + 64'(random_below(512)) * 16 + 64'(random_below(16)), random128(), 16'(random64()),
             1'(random64()), 0, 1'b1);
      end
      wait_idle();
      rate = measured_rate();
      expect_rate(rate, 1000, "loads of random cached quadwords");

      // Quadwords whose real addresses differ in a single bit, from bit 4 to 49. Four of them
      // and their four neighbours fill the gathering queue while L2 holds off, first missing
      // and then cached; four more stores between rounds move them to the other entries.
      fresh_tag(tag, 1'b0);
      for (int bit_index = 4; bit_index < 50; bit_index++) begin
        for (int round = 0; round < 2; round++) begin
          l2_ready_percent = 0;
          for (int i = 0; i < 4; i++) begin
            neighbour = line_address(tag, 9, 3) ^ (64'(i) * 64'h0010_0080);
            store(neighbour, random128(), 16'h00ff, 1'(chance(50)));
          end
          for (int i = 0; i < 4; i++) begin
            neighbour = line_address(tag, 9, 3) ^ (64'(i) * 64'h0010_0080);
            store(neighbour ^ (64'h1 << bit_index), random128(), 16'hff00, 1'(chance(50)));
          end
          wait_cycles(12);
          l2_ready_percent = 100;
          wait_idle();
          for (int i = 0; i < 4; i++) begin
            neighbour = line_address(tag, 9, 3) ^ (64'(i) * 64'h0010_0080);
            load(neighbour, 1'b1);
            load(neighbour ^ (64'h1 << bit_index), 1'b1);
            store_sized(base + 64'(16 * (4 * bit_index + i)), 4);
          end
          wait_idle();
        end
      end

      // a reload under a stream of hits to the same bank
      for (int rep = 0; rep < 4; rep++) begin
        fresh_tag(tag, 1'b0);
        load(line_address(tag, 17 + rep, 2 * rep));
        for (int i = 0; i < 60; i++) begin
          load(base + 64'(i % 4) * 32 + 64'(rep) * 128);
        end
        wait_idle();
        reads_before = l2_line_reads;
        load_line(tag, 17 + rep);
        wait_idle();
        expect_reloads(reads_before, 0, "loads of a line reloaded under a hit stream");
      end

      // loads of each quadword around the cycle its beat arrives
      for (int latency = 1; latency <= 12; latency++) begin
        l2_latency_min = latency;
        l2_latency_max = latency;
        fresh_tag(tag, 1'b0);
        load(line_address(tag, 30 + latency, 5));
        for (int k = 0; k < 9; k++) begin
          load(line_address(tag, 30 + latency, (5 + k) % 8), 1'(k % 2), latency % 3 == 0 ? 1 : 0);
        end
        wait_idle();
        fresh_tag(tag, 1'b0);
        load(line_address(tag, 45 + latency % 8, 3));
        for (int k = 0; k < 12; k++) begin
          load(line_address(tag, 45 + latency % 8, (3 + k) % 8));
          load(base + 64'(k % 2) * 16);
        end
        wait_idle();
      end
      l2_latency_min = 4;
      l2_latency_max = 12;

      // pointer loads of a line while its beats arrive with idle cycles between them
      l2_beat_gap_percent = 50;
      for (int rep = 0; rep < 6; rep++) begin
        fresh_tag(tag, 1'b0);
        load(line_address(tag, 53 + rep, rep), 1'b1);
        for (int k = 0; k < 24; k++) begin
          load(line_address(tag, 53 + rep, (rep + k) % 8) + 64'(k % 16), 1'b1, k % 5 == 4 ? 1 : 0);
        end
        wait_idle();
      end
      l2_beat_gap_percent = 0;

      // Beats two idle cycles apart: once the critical beat is in, each pair of loads reads a
      // quadword written earlier and then the one whose beat is written while it is in TC.
      l2_beat_spacing = 3;
      for (int rep = 0; rep < 8; rep++) begin
        fresh_tag(tag, 1'b0);
        load(line_address(tag, 24 + rep, rep), 1'b1);
        mark = critical_beat_cycle;
        while (critical_beat_cycle == mark) begin
          @(posedge clk);
        end
        for (int k = 1; k < 8; k++) begin
          load(line_address(tag, 24 + rep, (rep + k - 1) % 8) + 64'(k), 1'b1);
          load(line_address(tag, 24 + rep, (rep + k) % 8), 1'b1);
        end
        wait_idle();
      end

      // A load cancelled because its beat had not arrived is reissued once that beat is
      // written, without waiting for the rest of the line. Each round takes 8 requests and the
      // waiting load comes 1 later in every round, so that it meets every request queue entry.
      for (int rep = 0; rep < 8; rep++) begin
        fresh_tag(tag, 1'b0);
        for (int i = 0; i < rep % 4; i++) begin
          load(base + 64'(16 * i), 1'b1);
        end
        load(line_address(tag, 34 + rep, rep), 1'b1);
        neighbour = line_address(tag, 34 + rep, rep + 2);
        push(OP_LOAD, neighbour, random128(), 16'(random64()), 1'b1, 0, 1'b0);
        pending[pending.size() - 1].marked = 1'b1;
        wait_idle();
        for (int i = 0; i < 6 - rep % 4; i++) begin
          load(base + 64'(16 * i), 1'b1);
        end
        wait_idle();
        mark = beat_cycle_of[neighbour[49:4]];
        if (marked_response_cycle > mark + 8) begin
          report_error($sformatf("load waiting for its beat answered %0d cycles after the beat entered",
                                 marked_response_cycle - mark));
        end
      end

      // Both reloads busy, and a load of each line waiting for its own beat, taken back to back
      // into adjacent request queue entries, one entry further on in each round. With two idle
      // cycles between beats, each load is reissued in the cycle after its beat's write cycle and
      // answered 5 cycles after the beat entered, while the other line is still due.
      for (int rep = 0; rep < 4; rep++) begin
        fresh_tag(tag, 1'b0);
        fresh_tag(other, 1'b0);
        for (int i = 0; i < rep; i++) begin
          load(base + 64'(16 * i), 1'b1);
        end
        load(line_address(tag, 42 + rep, 0), 1'b1);
        load(line_address(other, 46 + rep, 0), 1'b1);
        waiting[0] = line_address(tag, 42 + rep, 2);
        waiting[1] = line_address(other, 46 + rep, 1);
        for (int k = 0; k < 2; k++) begin
          push(OP_LOAD, waiting[k], random128(), 16'(random64()), 1'b1, 0, 1'b0);
          pending[pending.size() - 1].marked = 1'b1;
        end
        wait_idle();
        for (int k = 0; k < 2; k++) begin
          mark = beat_cycle_of[waiting[k][49:4]];
          if (marked_cycle_of[waiting[k]] != mark + 5) begin
            report_error($sformatf("load of reload %0d waiting for its beat answered %0d cycles after the beat entered, expected 5",
                                   k, marked_cycle_of[waiting[k]] - mark));
          end
        end
      end

      // Out-of-order answers. Loads of lines Y (other) and Z (held) take both reload entries,
      // load A of line X (tag) waits for a free entry and load L of another quadword of X
      // waits behind A. L2 holds both lines until L is in, then answers Y and X, and holds Z
      // until X is complete. L goes right behind A once A has allocated X, and waits only
      // for its own beat. The earlier line's beats must be over first, because their write
      // cycles would hold ready low and keep L out.
      for (int rep = 0; rep < 4; rep++) begin
        fresh_tag(tag, 1'b0);
        fresh_tag(other, 1'b0);
        fresh_tag(held, 1'b0);
        other_va = line_address(other, 10 + rep, 0);
        held_va = line_address(held, 14 + rep, 0);
        last_va = line_address(tag, 50 + rep, 7);
        neighbour = line_address(tag, 50 + rep, 1 + rep);
        l2_held[other_va[49:7]] = 1'b1;
        l2_held[held_va[49:7]] = 1'b1;
        while (l2_reads.size() > 0) begin
          @(posedge clk);
        end
        wait_cycles(2);

        for (int i = 0; i < rep; i++) begin
          load(base + 64'(16 * i), 1'b1);
        end
        load(other_va, 1'b1);
        load(held_va, 1'b1);
        load_marked(line_address(tag, 50 + rep, 0), 1'b1);
        load_marked(neighbour, 1'b1);
        mark = accepted_count + longint'(pending.size());
        wait_accepted(mark);
        wait_cycles(4);
        l2_held.delete(other_va[49:7]);
        for (int guard = 0; guard < 400 && !beat_cycle_of.exists(last_va[49:4]); guard++) begin
          @(posedge clk);
        end
        l2_held.delete();
        wait_idle();
        if (!beat_cycle_of.exists(last_va[49:4]) || beat_cycle_of[held_va[49:4]] < beat_cycle_of[last_va[49:4]]) begin
          report_error($sformatf("bench: out-of-order round %0d: line %h did not complete before the held line",
                                 rep, last_va[49:7]));
        end
        mark = marked_cycle_of[line_address(tag, 50 + rep, 0)] - marked_latency_of[line_address(tag, 50 + rep, 0)];
        if (marked_cycle_of[neighbour] - marked_latency_of[neighbour] != mark + 1) begin
          report_error($sformatf("bench: out-of-order round %0d: second load of the line taken %0d cycles after the first, expected 1",
                                 rep, marked_cycle_of[neighbour] - marked_latency_of[neighbour] - mark));
        end
        mark = beat_cycle_of[neighbour[49:4]];
        if (marked_cycle_of[neighbour] > mark + 8) begin
          report_error($sformatf("load behind a load waiting for a reload entry answered %0d cycles after its beat entered, expected at most 8 (L2 answering out of order)",
                                 marked_cycle_of[neighbour] - mark));
        end
      end
      l2_beat_spacing = 1;
    endtask

    // ---------------------------------------------------------------------------
    // pipeline: directed cases of the review findings

    static task test_pipeline();
      logic [50:0] hot;
      logic [50:0] hot2;
      logic [50:0] hot3;
      logic [50:0] tag;
      logic [50:0] lines [5];
      logic [50:0] misses [6];
      logic [63:0] va;
      logic [7:0]  pattern;
      logic [49:0] real_addr;
      longint      reads_before;
      longint      writes_before;
      longint      mark;
      int          target;

      translation_on(20'h3f);
      l2_latency_min = 4;
      l2_latency_max = 12;

      fresh_tag(hot);
      fresh_tag(hot2);
      fresh_tag(hot3);
      load_line(hot, 1);
      load_line(hot2, 2);
      load_line(hot3, 3);
      wait_idle();

      // R1: back-to-back accesses into one missing line
      for (int variant = 0; variant < 6; variant++) begin
        l2_latency_min = 2 + 3 * variant;
        l2_latency_max = 2 + 3 * variant;
        reads_before = l2_line_reads;
        fresh_tag(tag);
        load(line_address(tag, 8 + variant, 0));
        load(line_address(tag, 8 + variant, 1));
        load(line_address(tag, 8 + variant, 2));
        store_sized(line_address(tag, 8 + variant, 3) + 4, 8);
        load(line_address(tag, 8 + variant, 3));
        wait_idle();
        expect_reloads(reads_before, 1, "R1 loads and a store into one missing line");

        reads_before = l2_line_reads;
        fresh_tag(tag);
        load(line_address(tag, 8 + variant, 4));
        store_sized(line_address(tag, 8 + variant, 5), 8, 1'b1);
        store_sized(line_address(tag, 8 + variant, 4) + 8, 8);
        load(line_address(tag, 8 + variant, 5), 1'b1);
        load(line_address(tag, 8 + variant, 4));
        wait_idle();
        expect_reloads(reads_before, 1, "R1 a load then a store into one missing line");

        fresh_tag(tag);
        store_sized(line_address(tag, 8 + variant, 6), 16, 1'b1);
        load(line_address(tag, 8 + variant, 6), 1'b1);
        load(line_address(tag, 8 + variant, 7));
        wait_idle();
      end
      l2_latency_min = 4;
      l2_latency_max = 12;

      // R1: a store and then a load into one missing line while L2 holds off, so that the line
      // read must wait for the store, with the store at every queue position
      fresh_tag(lines[0]);
      load_line(lines[0], 19);
      wait_idle();
      // Each round queues 10 stores and the store ahead of the load comes 1 later in every round,
      // so that it moves 3 entries a round and lands on every entry of the queue.
      for (int position = 0; position < 8; position++) begin
        fresh_tag(tag);
        store_sized(line_address(tag, 18, 0), 8);
        wait_idle();
        l2_ready_percent = 0;
        for (int i = 0; i < position; i++) begin
          store_sized(line_address(lines[0], 19, i), 4, 1'b0);
        end
        store_sized(line_address(tag, 18, 1 + position % 7) + 8, 8, 1'b1);
        load(line_address(tag, 18, 1 + position % 7), 1'b1);
        wait_cycles(16);
        l2_ready_percent = 100;
        wait_idle();
        for (int i = 0; i < 8 - position; i++) begin
          store_sized(line_address(lines[0], 19, i % 8) + 4, 4, 1'b0);
          wait_cycles(2);
        end
        load_line(tag, 18);
        wait_idle();
      end

      // R2: pairs of stores to one quadword while L2 readiness toggles
      fresh_tag(tag);
      load_line(tag, 20);
      wait_idle();
      for (int pass = 0; pass < 2; pass++) begin
        l2_ready_alternate = pass == 0;
        l2_ready_percent = 50;
        for (int i = 0; i < 48; i++) begin
          va = line_address(tag, 20 + 2 * (i % 2) * pass, i % 8);
          store(va, random128(), 16'h00ff, 1'(i % 3 == 0), random_below(3));
          store(va, random128(), 16'h0ff0, 1'(i % 5 == 0), random_below(2));
          if (i % 4 == 0) begin
            store(va, random128(), 16'hf000, 1'b0, 0);
          end
        end
        wait_idle();
        load_line(tag, 20);
        load_line(tag, 22);
        wait_idle();
      end
      l2_ready_alternate = 1'b0;
      l2_ready_percent = 100;

      // R2: merges while the queue's head waits for L2, at every queue position
      for (int round = 0; round < 8; round++) begin
        l2_ready_percent = 0;
        for (int i = 0; i < round; i++) begin
          store_sized(line_address(tag, 20, (i + 4) % 8), 16);
        end
        for (int i = 0; i < 12; i++) begin
          store(line_address(tag, 20, (i / 3) % 4), random128(), 16'(random64()), 1'(chance(50)));
        end
        wait_cycles(20);
        l2_ready_percent = 100;
        wait_idle();
        load_line(tag, 20);
        wait_idle();
      end

      // R2: stores queued with gathering off, then merged with it on, at every queue position
      for (int round = 0; round < 8; round++) begin
        set_enable(1'b1, 1'b1, 1'b0);
        wait_idle();
        l2_ready_percent = 0;
        for (int i = 0; i < round % 4; i++) begin
          store_sized(line_address(tag, 20, 4 + i), 16);
        end
        for (int i = 0; i < 3; i++) begin
          store(line_address(tag, 20, round % 4), random128(), 16'(random64()), 1'(chance(50)));
        end
        set_enable(1'b1, 1'b1, 1'b1);
        for (int i = 0; i < 2; i++) begin
          store(line_address(tag, 20, round % 4), random128(), 16'(random64()), 1'(chance(50)));
        end
        wait_cycles(30);
        l2_ready_percent = 100;
        wait_idle();
        load(line_address(tag, 20, round % 4), 1'b1);
        wait_idle();
      end

      // R2: while L2 holds off, the write in the L2 request register has been sent and the entry
      // behind it is the next to be sent, so the merge rule fixes every other merge: a store to
      // the next entry's quadword takes a new entry, and each later store to a quadword merges
      // into its youngest unsent entry, back to back or cycles apart. Ten stores give exactly
      // five writes. The stores ahead of each round move the queue one entry further on.
      for (int round = 0; round < 8; round++) begin
        for (int i = 0; i <= round; i++) begin
          store_sized(line_address(tag, 20, 4 + i % 4), 16);
        end
        wait_idle();
        wait_cycles(20);
        writes_before = l2_writes;
        mark = accepted_count;
        l2_ready_percent = 0;
        store(line_address(tag, 20, 0), random128(), 16'h00ff, 1'(chance(50)));
        store(line_address(tag, 20, 1), random128(), 16'h0f0f, 1'(chance(50)));
        store(line_address(tag, 20, 1), random128(), 16'hf000, 1'(chance(50)), 4);
        store(line_address(tag, 20, 2), random128(), 16'h000f, 1'(chance(50)));
        store(line_address(tag, 20, 2), random128(), 16'h0ff0, 1'(chance(50)));
        store(line_address(tag, 20, 1), random128(), 16'h0ff0, 1'(chance(50)), 2);
        store(line_address(tag, 20, 3), random128(), 16'h00ff, 1'(chance(50)));
        store(line_address(tag, 20, 3), random128(), 16'hff00, 1'(chance(50)));
        store(line_address(tag, 20, 3), random128(), 16'h0f00, 1'(chance(50)));
        store(line_address(tag, 20, 2), random128(), 16'hf000, 1'(chance(50)), 3);
        while (accepted_count < mark + 10) begin
          @(posedge clk);
        end
        wait_cycles(8);
        l2_ready_percent = 100;
        wait_idle();
        wait_cycles(20);
        if (l2_writes - writes_before != 5) begin
          report_error($sformatf("ten stores to four quadwords while L2 held off gave %0d writes, expected 5",
                                 l2_writes - writes_before));
        end
      end

      // R6: a zero store over ones, and reloads into used ways
      fresh_tag(tag);
      for (int q = 0; q < 8; q++) begin
        real_addr = mapped_real(line_address(tag, 24, q));
        backdoor_write(real_addr[49:4], {1'b1, {128{1'b1}}});
      end
      load(line_address(tag, 24, 0), 1'b1);
      wait_idle();
      store(line_address(tag, 24, 0), '0, 16'hffff);
      load(line_address(tag, 24, 0), 1'b1);
      store(line_address(tag, 24, 1), '0, 16'h0ff0);
      load(line_address(tag, 24, 1), 1'b1);
      wait_idle();
      for (int i = 0; i < 6; i++) begin
        fresh_tag(misses[i]);
      end
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 6; i++) begin
          load(line_address(misses[i], 25, (i + round) % 8), 1'b1);
          wait_idle();
        end
      end
      for (int i = 0; i < 6; i++) begin
        load_line(misses[i], 25);
      end
      wait_idle();

      // R9: hits behind each replay cause
      // gathering queue full, with the pages of the lines in the translation buffer
      store_sized(line_address(hot, 1, 7) + 15, 1);
      store_sized(line_address(hot2, 2, 7) + 15, 1);
      store_sized(line_address(hot3, 3, 7) + 15, 1);
      wait_idle();
      set_enable(1'b1, 1'b1, 1'b0);
      l2_ready_percent = 0;
      for (int i = 0; i < 10; i++) begin
        store_sized(line_address(i < 8 ? hot2 : hot3, i < 8 ? 2 : 3, i % 8), 8);
      end
      for (int i = 0; i < 20; i++) begin
        load(line_address(hot, 1, i % 8));
      end
      wait_cycles(40);
      l2_ready_percent = 100;
      wait_idle();
      set_enable(1'b1, 1'b1, 1'b1);

      // translation miss on a store
      fresh_tag(tag);
      store_sized(line_address(tag, 4, 0), 8);
      for (int i = 0; i < 20; i++) begin
        load(line_address(hot, 1, i % 8));
      end
      wait_idle();

      // both reloads busy
      for (int i = 0; i < 3; i++) begin
        fresh_tag(misses[i]);
        load(line_address(misses[i], 5 + i, i));
      end
      for (int i = 0; i < 20; i++) begin
        load(line_address(hot, 1, i % 8));
      end
      wait_idle();

      // store to a line being reloaded, and a load of a beat not yet arrived
      fresh_tag(tag);
      load(line_address(tag, 11, 0));
      store_sized(line_address(tag, 11, 1), 4);
      for (int i = 0; i < 12; i++) begin
        load(line_address(hot, 1, i % 8));
      end
      fresh_tag(tag);
      load(line_address(tag, 12, 0));
      load(line_address(tag, 12, 7));
      for (int i = 0; i < 20; i++) begin
        load(line_address(hot, 1, i % 8));
      end
      wait_idle();

      // array write buffer full: stores to bank 0 while hits keep bank 0 busy
      for (int i = 0; i < 16; i++) begin
        store_sized(line_address(i % 2 == 0 ? hot2 : hot3, i % 2 == 0 ? 2 : 3, 2 * ((i / 2) % 4)), 8, 1'(chance(50)));
        load(line_address(hot, 1, 2 * (i % 4)), 1'b1);
        load(line_address(i % 2 == 0 ? hot2 : hot3, i % 2 == 0 ? 2 : 3, 2 * ((i / 2) % 4)), 1'b1);
      end
      for (int i = 0; i < 40; i++) begin
        load(line_address(hot, 1, 2 * (i % 4)), 1'b1);
      end
      wait_idle();
      load_line(hot2, 2);
      load_line(hot3, 3);
      wait_idle();
      for (int i = 0; i < 300; i++) begin
        target = random_below(8);
        case (random_below(3))
          0: store_sized(line_address(target < 4 ? hot2 : hot3, target < 4 ? 2 : 3, 2 * (target % 4)), 8, 1'(chance(50)));
          1: load(line_address(target < 4 ? hot2 : hot3, target < 4 ? 2 : 3, 2 * (target % 4)), 1'b1);
          default: load(line_address(hot, 1, 2 * (target % 4)), 1'b1);
        endcase
      end
      wait_idle();
      load_line(hot2, 2);
      load_line(hot3, 3);
      wait_idle();

      // faults and illegal requests displaced by a critical beat
      fresh_tag(tag, 1'b1, 1'b0);
      store_sized(line_address(tag, 4, 1), 8);
      wait_idle();
      for (int rep = 0; rep < 4; rep++) begin
        fresh_tag(misses[rep]);
        load(line_address(misses[rep], 14 + rep, rep), 1'b1);
        for (int i = 0; i < 30; i++) begin
          case ((i + rep) % 3)
            0: store_sized(line_address(tag, 4, i % 8), 8);
            1: push(2'd3, line_address(hot, 1, i % 8), random128(), 16'hffff, 1'b1, 0, 1'b0);
            default: load(line_address(hot, 1, i % 8), 1'b1);
          endcase
        end
        wait_idle();
      end

      // behind a critical beat
      for (int rep = 0; rep < 3; rep++) begin
        fresh_tag(tag);
        load(line_address(tag, 13 + rep, 3 + rep));
        for (int i = 0; i < 40; i++) begin
          load(line_address(hot, 1, i % 8));
        end
        wait_idle();
      end

      // R10: back-to-back pointer and ordinary stores to every quadword of a line
      fresh_tag(tag);
      load_line(tag, 26);
      wait_idle();
      for (int p = 0; p < 8; p++) begin
        case (p)
          0: pattern = 8'h55;
          1: pattern = 8'haa;
          2: pattern = 8'hff;
          3: pattern = 8'h00;
          default: pattern = 8'(random64());
        endcase
        for (int q = 0; q < 8; q++) begin
          store(line_address(tag, 26, q), random128(), p == 7 ? 16'h0000 : 16'h00ff, pattern[q]);
        end
        reads_before = l2_line_reads;
        for (int q = 0; q < 8; q++) begin
          load(line_address(tag, 26, q), 1'b1);
        end
        wait_idle();
        expect_reloads(reads_before, 0, "R10 pointer loads after stores to a cached line");
      end
      fresh_tag(tag);
      for (int q = 0; q < 8; q++) begin
        store(line_address(tag, 27, q), random128(), 16'hff00, 1'(q % 2));
      end
      load_line(tag, 27);
      for (int q = 0; q < 8; q++) begin
        load(line_address(tag, 27, q), 1'b1);
      end
      wait_idle();

      // C1: loads behind an older store to their line that replays, for a translation miss
      // (the store's page pushed out of the buffer by 24 others) and for a full gathering
      // queue. Each round takes 32 requests and the store comes 1 later in every round, so
      // that it lands on every request queue entry.
      for (int position = 0; position < 4; position++) begin
        for (int i = 0; i < 24; i++) begin
          fresh_tag(tag);
          store_sized(line_address(tag, 40 + i % 8, 0), 8);
        end
        wait_idle();
        for (int i = 0; i < position; i++) begin
          load(line_address(hot2, 2, i));
        end
        store_sized(line_address(hot, 1, 1 + position), 8, 1'b1);
        load(line_address(hot, 1, 1 + position), 1'b1);
        load(line_address(hot, 1, 1 + position) + 3);
        store_sized(line_address(hot, 1, 1 + position) + 8, 8);
        load(line_address(hot, 1, 1 + position), 1'b1);
        wait_idle();
        for (int i = 0; i < 3 - position; i++) begin
          load(line_address(hot2, 2, i));
        end
        wait_idle();
      end
      set_enable(1'b1, 1'b1, 1'b0);
      for (int position = 0; position < 4; position++) begin
        l2_ready_percent = 0;
        for (int i = 0; i < 8 + position; i++) begin
          store_sized(line_address(hot2, 2, i % 8), 8);
        end
        store_sized(line_address(hot, 1, 2 + position), 16, 1'(position % 2));
        load(line_address(hot, 1, 2 + position), 1'b1);
        load(line_address(hot, 1, 2 + position) + 5);
        wait_cycles(30);
        l2_ready_percent = 100;
        wait_idle();
      end
      set_enable(1'b1, 1'b1, 1'b1);

      // C2: a pending array write to the line being evicted
      for (int variant = 0; variant < 8; variant++) begin
        for (int i = 0; i < 5; i++) begin
          fresh_tag(lines[i]);
        end
        for (int i = 0; i < 4; i++) begin
          load(line_address(lines[i], 48 + variant, 0));
          wait_idle();
        end
        target = variant % 4;
        if (variant < 4) begin
          store_sized(line_address(lines[target], 48 + variant, 0), 8);
          for (int i = 0; i < 4; i++) begin
            if (i != target) begin
              load(line_address(lines[i], 48 + variant, 0));
            end
          end
          load(line_address(lines[4], 48 + variant, 0));
        end else begin
          for (int i = 0; i < 4; i++) begin
            if (i != target) begin
              load(line_address(lines[i], 48 + variant, 0));
            end
          end
          store_sized(line_address(lines[target], 48 + variant, 0), 8);
          load(line_address(lines[4], 48 + variant, 0));
        end
        for (int i = 0; i < 10; i++) begin
          load(line_address(lines[i % 4], 48 + variant, 0));
        end
        wait_idle();
        for (int i = 0; i < 5; i++) begin
          load_line(lines[i], 48 + variant);
        end
        wait_idle();
      end

      // C4: a store waiting for the array write buffer under hits
      store_sized(line_address(hot2, 2, 7) + 14, 1);
      store_sized(line_address(hot3, 3, 7) + 14, 1);
      wait_idle();
      store_latency_limit = 64;
      for (int i = 0; i < 8; i++) begin
        store_sized(line_address(hot2, 2, 2 * (i % 4)), 8, 1'(chance(50)));
        store_sized(line_address(hot3, 3, 2 * (i % 4)), 8, 1'(chance(50)));
        for (int k = 0; k < 25; k++) begin
          load(line_address(hot, 1, 2 * (k % 4)));
        end
      end
      wait_idle();
      store_latency_limit = 0;

      replacement_case();
      displaced_allocation_case();
      protocol_model_cases();
      drain_tag_cases();
      write_buffer_full_cases();
      queue_room_cases();
      hit_behind_store_cases();
      walk_fault_order_cases();
    endtask

    // Replacement follows a tree pseudo-LRU from the state that the tag walk leaves, updated in
    // FM by every hit and every allocation. The bench keeps its own tree of the set to predict
    // which accesses need a line read. Two misses in consecutive cycles see the same tree, so
    // the second takes the sibling of the first one's way.
    static function int tree_victim();
      return tree_root ? (tree_right ? 3 : 2) : (tree_left ? 1 : 0);
    endfunction

    static function void tree_touch(int way);
      tree_root = way < 2;
      if (way < 2) begin
        tree_left = way == 0;
      end else begin
        tree_right = way == 2;
      end
    endfunction

    static function void tree_place(int line, int way);
      if (tree_line_in[way] >= 0) begin
        tree_way_of[tree_line_in[way]] = -1;
      end
      tree_line_in[way] = line;
      tree_way_of[line] = way;
    endfunction

    static task replacement_case();
      logic [50:0] lines [6];
      int          set;
      int          pick;
      int          second;
      int          kind;
      int          victim;
      int          other_victim;
      int          expected;
      bit          is_store;
      longint      reads_before;

      configure(CFG_TABLE_BASE, {14'b0, table_base});
      wait_idle();
      l2_latency_min = 20;
      l2_latency_max = 24;
      for (int s = 0; s < 6; s++) begin
        case (s)
          0: set = 6'h3f;
          1: set = 6'h2a;
          2: set = 6'h15;
          3: set = 6'h0c;
          4: set = 6'h33;
          default: set = 6'h07;
        endcase

        // pages walked by stores to a neighbouring set, so that no access below waits for a walk
        for (int i = 0; i < 6; i++) begin
          fresh_tag(lines[i]);
          tree_way_of[i] = -1;
          store_sized(line_address(lines[i], set ^ 1, 0), 8);
        end
        wait_idle();
        for (int w = 0; w < 4; w++) begin
          tree_line_in[w] = -1;
        end
        tree_root = 1'b0;
        tree_left = 1'b0;
        tree_right = 1'b0;

        for (int n = 0; n < 24; n++) begin
          pick = n < 4 ? n : random_below(6);
          is_store = n >= 4 && chance(30);
          kind = 0;
          second = -1;
          if (n >= 4 && !is_store && tree_way_of[pick] < 0) begin
            kind = random_below(3);
          end
          if (kind == 1) begin
            for (int i = 0; i < 6; i++) begin
              if (tree_way_of[i] < 0 && i != pick && second < 0) begin
                second = i;
              end
            end
          end else if (kind == 2) begin
            second = tree_line_in[tree_victim()];
          end

          // the access, then a second miss at once or a load of the evicted line soon after
          reads_before = l2_line_reads;
          if (is_store) begin
            store_sized(line_address(lines[pick], set, random_below(8)), 8, 1'(chance(50)));
          end else begin
            load(line_address(lines[pick], set, random_below(8)), 1'b1);
          end
          if (second >= 0) begin
            load(line_address(lines[second], set, random_below(8)), 1'b1, kind == 2 ? 3 : 0);
          end
          wait_idle();

          expected = 0;
          if (tree_way_of[pick] >= 0) begin
            tree_touch(tree_way_of[pick]);
          end else if (!is_store) begin
            victim = tree_victim();
            tree_place(pick, victim);
            expected++;
            if (kind == 1 && second >= 0) begin
              other_victim = tree_victim();
              if (other_victim == victim) begin
                other_victim = victim ^ 1;
              end
              tree_place(second, other_victim);
              expected++;
              tree_touch(victim);
              tree_touch(other_victim);
            end else begin
              tree_touch(victim);
              if (kind == 2 && second >= 0) begin
                other_victim = tree_victim();
                tree_place(second, other_victim);
                tree_touch(other_victim);
                expected++;
              end
            end
          end
          expect_reloads(reads_before, expected, $sformatf("access %0d (kind %0d) to line %0d of set %0d", n, kind, pick, set));
        end
      end
      l2_latency_min = 4;
      l2_latency_max = 12;
    endtask

    // A miss displaced from FM by another line's critical beat allocates reload entry 0 while that
    // line holds entry 1, and its victim way still becomes the most recent when it leaves FM a
    // cycle late, although its own reload now names that way. Each round starts from a set that
    // the tag walk left empty, and two more misses then follow the tree. The miss comes 14 to 25
    // idle cycles behind the one that takes entry 1, so that some round meets the critical beat.
    static task displaced_allocation_case();
      logic [50:0] first;
      logic [50:0] second;
      logic [50:0] lines [3];
      int          set;
      int          displaced;
      int          victim;
      int          expected;
      longint      reads_before;

      configure(CFG_TABLE_BASE, {14'b0, table_base});
      wait_idle();
      displaced = 0;
      for (int round = 0; round < 12; round++) begin
        set = 4 + 4 * round;
        fresh_tag(first);
        fresh_tag(second);
        for (int i = 0; i < 3; i++) begin
          fresh_tag(lines[i]);
          store_sized(line_address(lines[i], set ^ 1, 0), 8);
        end
        store_sized(line_address(first, 60, 0), 8);
        store_sized(line_address(second, 62, 0), 8);
        wait_idle();
        for (int w = 0; w < 4; w++) begin
          tree_line_in[w] = -1;
        end
        for (int i = 0; i < 3; i++) begin
          tree_way_of[i] = -1;
        end
        tree_root = 1'b0;
        tree_left = 1'b0;
        tree_right = 1'b0;

        l2_latency_min = 16;
        l2_latency_max = 16;
        reads_before = l2_line_reads;
        load(line_address(first, 60, 1), 1'b1);
        load(line_address(second, 62, 2), 1'b1, 12);
        push(OP_LOAD, line_address(lines[0], set, 3), random128(), 16'(random64()), 1'b1, 14 + round, 1'b0);
        pending[pending.size() - 1].marked = 1'b1;
        wait_idle();
        displaced += marked_displaced;
        for (int i = 0; i < 3; i++) begin
          if (i > 0) begin
            load(line_address(lines[i], set, i), 1'b1);
            wait_idle();
          end
          victim = tree_victim();
          tree_place(i, victim);
          tree_touch(victim);
        end
        expected = 5;
        for (int i = 0; i < 3; i++) begin
          load_line(lines[i], set);
          expected += tree_way_of[i] < 0;
        end
        wait_idle();
        expect_reloads(reads_before, expected, $sformatf("three misses in set %0d behind the line reads of reloads 0 and 1, then loads of the three lines", set));
      end
      l2_latency_min = 4;
      l2_latency_max = 12;
      $display("displaced allocation: the miss met the critical beat in %0d of 12 rounds", displaced);
      if (displaced == 0) begin
        report_error("bench: no miss met a critical beat in the displaced allocation case");
      end
    endtask

    // Counterexamples of the pipeline model (P1 to P7), as request sequences. L2 holds off and
    // is ready for one cycle only, swept over the cycles around the store that matters.
    static task protocol_model_cases();
      logic [50:0] tag;
      logic [50:0] other;
      logic [50:0] lines [3];
      longint      mark;

      fresh_tag(tag);
      fresh_tag(other);
      load_line(other, 28);
      store_sized(line_address(tag, 29, 0), 8);
      wait_idle();

      // P1: a new store must not pass an older store replayed on a full gathering queue
      for (int offset = 0; offset < 8; offset++) begin
        l2_ready_percent = 0;
        mark = accepted_count;
        for (int i = 0; i < 8; i++) begin
          store_sized(line_address(tag, 29, i), 4);
        end
        store(line_address(other, 28, 3), random128(), 16'h00ff, 1'b1);
        store(line_address(other, 28, 3), random128(), 16'h0ff0, 1'b0);
        store(line_address(other, 28, 5), random128(), 16'hffff, 1'b1);
        while (accepted_count < mark + 9) begin
          @(posedge clk);
        end
        l2_ready_pulse_cycle = cycle + offset;
        wait_cycles(16);
        l2_ready_percent = 100;
        wait_idle();
        load(line_address(other, 28, 3), 1'b1);
        wait_idle();
      end

      // P1: a store to a missing line behind a load of it that waits for a reload entry
      l2_latency_min = 30;
      l2_latency_max = 30;
      for (int i = 0; i < 3; i++) begin
        fresh_tag(lines[i]);
        store_sized(line_address(lines[i], 30 + i, 7), 1);
      end
      wait_idle();
      for (int i = 0; i < 3; i++) begin
        load(line_address(lines[i], 30 + i, i), 1'b1);
      end
      store(line_address(lines[2], 32, 2), random128(), 16'hffff, 1'b1);
      load(line_address(lines[2], 32, 2), 1'b1);
      wait_idle();
      l2_latency_min = 4;
      l2_latency_max = 12;

      // P2 and P3: the gathering queue filled by stores that merge and stores that do not,
      // while its first entry is handed to L2
      for (int offset = 0; offset < 12; offset++) begin
        l2_ready_percent = 0;
        mark = accepted_count;
        store(line_address(other, 28, 0), random128(), 16'h000f, 1'b0);
        store(line_address(other, 28, 0), random128(), 16'h00f0, 1'b1);
        for (int i = 1; i < 8; i++) begin
          store(line_address(other, 28, i), random128(), 16'h0f00, 1'(i % 2));
        end
        store(line_address(other, 28, 1), random128(), 16'hf000, 1'b1);
        while (accepted_count < mark + 1) begin
          @(posedge clk);
        end
        l2_ready_pulse_cycle = cycle + offset;
        wait_cycles(20);
        l2_ready_percent = 100;
        wait_idle();
        load_line(other, 28);
        wait_idle();
      end

      // P4: the array write buffer one short of full, then two store hits back to back
      for (int held = 1; held < 4; held++) begin
        for (int i = 0; i < held; i++) begin
          store_sized(line_address(other, 28, 2 * i), 8, 1'b1);
          load(line_address(other, 28, 6), 1'b1);
        end
        store_sized(line_address(other, 28, 2 * held % 8), 8);
        store_sized(line_address(other, 28, (2 * held + 2) % 8), 8, 1'b1);
        for (int i = 0; i < 8; i++) begin
          load(line_address(other, 28, 2 * (i % 4)), 1'b1);
        end
        wait_idle();
      end

      // P5: two stores to one quadword back to back, L2 ready, then ready every other cycle
      for (int pass = 0; pass < 2; pass++) begin
        l2_ready_alternate = pass == 1;
        for (int i = 0; i < 16; i++) begin
          store(line_address(tag, 29, i % 8), random128(), 16'h00ff, 1'(i % 2));
          store(line_address(tag, 29, i % 8), random128(), 16'hff00, 1'(i % 3 == 0), 0);
          wait_idle();
        end
      end
      l2_ready_alternate = 1'b0;

      // P6: a store hit with two loads of it right behind, L2 taking the store's write in the
      // second load's TC cycle
      for (int offset = 0; offset < 8; offset++) begin
        l2_ready_percent = 0;
        mark = accepted_count;
        store(line_address(other, 28, 4), random128(), 16'h0ff0, 1'(offset % 2));
        load(line_address(other, 28, 4), 1'b1);
        load(line_address(other, 28, 4) + 4, 1'b1);
        while (accepted_count < mark + 1) begin
          @(posedge clk);
        end
        l2_ready_pulse_cycle = cycle + offset;
        wait_cycles(12);
        l2_ready_percent = 100;
        wait_idle();
      end

      // P7: a store to a missing line followed by a load of it, 0 to 2 cycles apart
      for (int gap = 0; gap < 3; gap++) begin
        fresh_tag(lines[0]);
        store_sized(line_address(lines[0], 33, 7), 1);
        wait_idle();
        store_sized(line_address(lines[0], 33, gap), 16, 1'b1);
        load(line_address(lines[0], 33, gap), 1'b1, gap);
        load(line_address(lines[0], 33, gap + 1), 1'b1);
        wait_idle();
        load_line(lines[0], 33);
        wait_idle();
      end
    endtask

    // A6: a drained store's pointer-tag bit reaches the tag macro one cycle after its data, or
    // two when a last beat writes its tag row in that cycle. A load of the quadword whose tag
    // read falls on the bit's write must still return the new bit. We cannot see the drain at
    // the ports, so each case sweeps the load's offset across it.
    static task drain_tag_cases();
      logic [50:0] line;
      logic [50:0] missing;
      logic [63:0] va;
      qword_t      value;
      int          q;
      int          variant;
      int          period;
      longint      reads_before;

      fresh_tag(line);
      load_line(line, 56);
      wait_idle();

      // Store hit over the opposite bit, older entries and loads of its bank holding back the
      // drain, then a pointer load of the quadword 0 to 8 cycles later. The gap is idle or
      // filled with loads of the other bank, which read the same tag row but leave the drain
      // free. Kind 0 sets the bit with a pointer store, kind 1 clears it with an ordinary one.
      variant = 0;
      for (int kind = 0; kind < 2; kind++) begin
        for (int fill = 0; fill < 2; fill++) begin
          for (int older = 0; older < 3; older++) begin
            for (int bank_loads = 0; bank_loads < 4; bank_loads++) begin
              for (int gap = 0; gap <= 8; gap++) begin
                q = variant % 8;
                variant++;
                reads_before = l2_line_reads;
                store(line_address(line, 56, q), random128(), 16'(random64()), 1'(kind));
                wait_idle();
                wait_cycles(4);

                for (int i = 0; i < older; i++) begin
                  store_sized(line_address(line, 56, (q + 2 + 2 * i) % 8), 8, 1'(chance(50)));
                end
                store(line_address(line, 56, q), random128(), 16'(random64()), 1'(kind == 0));
                for (int i = 0; i < bank_loads; i++) begin
                  load(line_address(line, 56, (q + 6) % 8), 1'b1);
                end
                if (fill == 1) begin
                  for (int i = 0; i < gap; i++) begin
                    load(line_address(line, 56, q ^ 1), 1'b1);
                  end
                  load(line_address(line, 56, q), 1'b1);
                end else begin
                  load(line_address(line, 56, q), 1'b1, gap);
                end
                load(line_address(line, 56, q) + 8, 1'b1, 1);
                load(line_address(line, 56, q), 1'b1);
                load(line_address(line, 56, q), 1'b0);
                wait_idle();
                expect_reloads(reads_before, 0, $sformatf("A6 pointer loads around the drain (kind %0d, fill %0d, older %0d, bank loads %0d, gap %0d)",
                                                          kind, fill, older, bank_loads, gap));
              end
            end
          end
        end
      end

      // The same while a reload of another line of the set lands its last beat around the
      // bit's write. L2 latency is fixed, the last beat comes 1 to 4 cycles after the seventh,
      // and the store moves one request later every second round. Behind the store come loads
      // of its quadword with one load of the other bank in every run of as many loads as the
      // last beat's spacing (at least 2), at every phase, so that the bank is free for the
      // drain in different cycles of the gap before the last beat. Translation is off, so that no new line waits for a walk.
      set_enable(1'b0, 1'b0, 1'b1);
      wait_idle();
      fresh_tag(line, 1'b0);
      load_line(line, 56);
      wait_idle();
      l2_latency_min = 6;
      l2_latency_max = 6;
      variant = 0;
      for (int kind = 0; kind < 2; kind++) begin
        for (int spacing = 1; spacing <= 4; spacing++) begin
          for (int offset = 0; offset < 48; offset++) begin
            q = variant % 8;
            variant++;
            fresh_tag(missing, 1'b0);
            // the new line holds the bit that the store replaces, so a bit taken from the wrong way shows
            for (int i = 0; i < 8; i++) begin
              va = line_address(missing, 56, i);
              value = l2_read(va[49:4]);
              value[128] = 1'(kind);
              backdoor_write(va[49:4], value);
            end
            store(line_address(line, 56, q), random128(), 16'(random64()), 1'(kind));
            wait_idle();
            wait_cycles(4);

            reads_before = l2_line_reads;
            l2_last_beat_spacing = spacing;
            // the miss is one quadword past the store's, so that the store's quadword comes last
            load(line_address(missing, 56, (q + 1) % 8), 1'b1);
            for (int i = 0; i < offset / 2; i++) begin
              load(line_address(line, 56, q ^ 1), 1'b1);
            end
            store(line_address(line, 56, q), random128(), 16'(random64()), 1'(kind == 0));
            // a load of the last beat's quadword waits for that beat and reissues in the cycle after it
            if (offset % 6 < 2) begin
              load(line_address(missing, 56, q), 1'b1);
            end
            period = spacing < 2 ? 2 : spacing;
            for (int i = 0; i < 24; i++) begin
              load(line_address(line, 56, (i + offset) % period == period - 1 ? q ^ 1 : q), 1'b1);
            end
            wait_idle();
            expect_reloads(reads_before, 1, $sformatf("A6 pointer loads around a last beat (kind %0d, last beat spacing %0d, round %0d)",
                                                      kind, spacing, offset));
            load(line_address(missing, 56, q), 1'b1);
            load(line_address(line, 56, q), 1'b1);
            wait_idle();
          end
        end
      end
      l2_last_beat_spacing = 0;
      l2_latency_min = 4;
      l2_latency_max = 12;
      set_enable(1'b1, 1'b1, 1'b1);
      wait_idle();
    endtask

    // The array write buffer has 4 entries and drains only in cycles in which its bank is not
    // read and no beat is written. Four store hits to four rows of bank 0, accepted in four
    // consecutive cycles, fill it when the beats of a reload in another set start to enter
    // with the fourth store, because the beat write cycles then take away the drain cycles
    // that the ready throttle leaves. The first beat is swept from 4 cycles before to 4 after
    // the fourth store. Each round first gives the rows the opposite pointer-tag bits, then
    // loads the rows while the entries wait and again after they have drained.
    static task write_buffer_full_cases();
      logic [50:0] line;
      logic [50:0] missing;
      logic [3:0]  bits;
      longint      start;
      longint      mark;
      longint      reads_before;
      longint      accepted_at [4];
      int          filled;
      int          rounds;

      set_enable(1'b0, 1'b0, 1'b1);
      wait_idle();
      fresh_tag(line, 1'b0);
      load_line(line, 60);
      wait_idle();
      filled = 0;
      rounds = 0;
      for (int kind = 0; kind < 2; kind++) begin
        for (int shift = -4; shift <= 4; shift++) begin
          bits = kind == 0 ? 4'b1010 : 4'b0101;
          rounds++;

          // opposite bits, drained before the round
          for (int i = 0; i < 4; i++) begin
            store(line_address(line, 60, 2 * i), random128(), 16'hffff, ~bits[i]);
          end
          wait_idle();
          wait_cycles(8);

          // a reload of another set, its beats held back by L2
          fresh_tag(missing, 1'b0);
          reads_before = l2_line_reads;
          l2_latency_min = 1000;
          l2_latency_max = 1000;
          load(line_address(missing, 61, 0), 1'b1);
          while (l2_line_reads == reads_before) begin
            @(posedge clk);
          end
          l2_latency_min = 4;
          l2_latency_max = 12;
          wait_cycles(4);

          // Offered from the next cycle on, the stores are accepted in cycles start + 1 to
          // start + 4 unless ready drops, and the critical beat enters in start + 4 + shift.
          start = cycle;
          mark = accepted_count;
          l2_reads[0].ready_cycle = start + 4 + shift;
          for (int i = 0; i < 4; i++) begin
            store(line_address(line, 60, 2 * i), random128(), 16'hffff, bits[i]);
          end
          for (int i = 0; i < 4; i++) begin
            load(line_address(line, 60, 2 * i), 1'b1);
          end
          for (int i = 0; i < 4; i++) begin
            load(line_address(line, 60, 6 - 2 * i) + 4 * i + 1, 1'b1);
            load(line_address(line, 60, 2 * i), 1'(i % 2));
          end
          load(line_address(line, 60, 1), 1'b1);
          for (int i = 0; i < 4; i++) begin
            load(line_address(line, 60, 2 * i), 1'b1);
            load(line_address(line, 60, 2 * i + 1), 1'b1);
          end
          for (int i = 0; i < 4; i++) begin
            while (accepted_count < mark + i + 1) begin
              @(posedge clk);
            end
            accepted_at[i] = cycle;
          end
          if (shift == 0 && accepted_at[0] == start + 1 && accepted_at[3] == start + 4) begin
            filled++;
          end
          wait_idle();
          expect_reloads(reads_before, 1, $sformatf("write buffer fill (kind %0d, beat shift %0d)", kind, shift));

          // the rows from the data array and tag rows, and the new line
          wait_cycles(8);
          for (int i = 0; i < 4; i++) begin
            load(line_address(line, 60, 2 * i), 1'b1);
            load(line_address(line, 60, 2 * i) + 8, 1'b1);
          end
          load_line(missing, 61);
          wait_idle();
          expect_reloads(reads_before, 1, $sformatf("loads after the write buffer drained (kind %0d, beat shift %0d)", kind, shift));
        end
      end
      $display("write buffer fill: four back-to-back store hits with the critical beat in the fourth one's cycle in %0d of %0d rounds",
               filled, rounds);
      if (filled != 2) begin
        report_error($sformatf("bench: four back-to-back store hits with the critical beat in the fourth one's cycle in %0d rounds, expected 2",
                               filled));
      end
      set_enable(1'b1, 1'b1, 1'b1);
      wait_idle();
    endtask

    // A store replayed twice, each time with a request accepted in its cancel cycle, completes
    // with four requests counted. In the next cycle the only entry left is the store's own,
    // which FM frees at that edge, so the queue must not accept there. A store and a load of
    // one quadword are offered right behind the replayed store, and the load must return the
    // store's data. L2 takes the line read at once but holds back writes, so that eight store
    // misses fill the gathering queue. The beats, the single write and the drain are swept.
    static task queue_room_cases();
      logic [50:0] tag;
      longint      mark;
      longint      reads_before;
      longint      writes_before;
      int          beat_delay;
      int          pulse_offset;
      int          drain_offset;

      for (int round = 0; round < 12; round++) begin
        beat_delay = round % 3;
        pulse_offset = 1 + round % 4;
        drain_offset = 3 + 5 * (round / 4);

        // translation off in the first half, on in the second
        if (round == 0) begin
          set_enable(1'b0, 1'b0, 1'b1);
        end
        if (round == 6) begin
          set_enable(1'b1, 1'b1, 1'b1);
        end
        fresh_tag(tag, round >= 6);
        load(line_address(tag, 30, 0));
        wait_idle();
        wait_cycles(16);

        // line read taken, its beats and every write held
        l2_ready_percent = 100;
        l2_writes_held = 1'b1;
        l2_latency_min = 1000;
        l2_latency_max = 1000;
        reads_before = l2_line_reads;
        writes_before = l2_writes;
        mark = accepted_count;
        load(line_address(tag, 20, 0));
        for (int i = 0; i < 8; i++) begin
          store(line_address(tag, 21 + i, 0), random128(), 16'hffff);
        end
        store(line_address(tag, 20, 0), random128(), 16'hffff);
        push(2'd3, line_address(tag, 30, 0), random128(), 16'hffff, 1'b0, 0, 1'b0);
        push(2'd3, line_address(tag, 30, 0), random128(), 16'hffff, 1'b0, 0, 1'b0);
        store(line_address(tag, 20, 1), random128(), 16'hffff);
        load(line_address(tag, 20, 1));

        // beats once the first illegal request is in, after the store's first cancel
        while (accepted_count < mark + 11 || l2_line_reads == reads_before) begin
          @(posedge clk);
        end
        if (l2_reads.size() != 1 || l2_reads[0].cmd != CMD_READ_LINE) begin
          report_error("bench: queue room case lost its line read");
        end
        l2_reads[0].ready_cycle = cycle + beat_delay;
        l2_latency_min = 4;
        l2_latency_max = 12;

        // one write once the second illegal request is in, after the store's second cancel
        while (accepted_count < mark + 12) begin
          @(posedge clk);
        end
        l2_ready_pulse_cycle = cycle + pulse_offset;

        // drain some cycles after the store to the load's quadword
        while (accepted_count < mark + 13) begin
          @(posedge clk);
        end
        wait_cycles(drain_offset);
        if (l2_writes != writes_before + 1) begin
          report_error($sformatf("bench: queue room case round %0d gave %0d writes before the drain, expected 1",
                                 round, l2_writes - writes_before));
        end
        l2_writes_held = 1'b0;
        wait_idle();
        expect_reloads(reads_before, 1, $sformatf("queue room case round %0d", round));
      end
    endtask

    // A load hit waits only for an older store to its own quadword. Eight store misses fill
    // the gathering queue while L2 holds l2_req_ready low, so that store S to a cached line
    // waits for an entry, and the load right behind S is to another quadword of that line,
    // to S's own quadword, or misses in the line of a waiting store miss. L2 is released in
    // cycle 23 or 51 of the first store.
    static task hit_behind_store_cases();
      logic [63:0] cached;
      logic [63:0] missing;
      logic [63:0] store_va;
      logic [63:0] load_va;
      logic [50:0] tag;
      qword_t      value;
      longint      start;
      longint      mark;
      longint      store_accept;
      longint      load_accept;
      int          hold;
      int          write_at;
      int          read_at;

      set_enable(1'b0, 1'b0, 1'b0);
      cached = 64'h300_0000;
      missing = 64'h310_0080;
      for (int round = 0; round < 5; round++) begin
        hold = round == 1 ? 51 : 23;
        for (int q = 0; q < 8; q++) begin
          load(cached + 64'(16 * q));
        end
        wait_idle();
        wait_written();
        wait_cycles(8);

        l2_ready_percent = 0;
        l2_log.delete();
        l2_logging = 1'b1;
        mark = accepted_count;
        for (int i = 0; i < 8; i++) begin
          store(64'h500_0000 + 64'(128 * i), random128(), 16'h00ff);
        end
        case (round)
          0, 1: begin
            store_va = cached;
            load_va = cached + 64'h18;
            store_marked(store_va, random128(), 16'h00ff, 1'(chance(50)));
          end
          2, 3: begin
            store_va = cached + 64'(16 * (round + 2));
            load_va = store_va + 64'(round);
            value = reference_read(store_va[49:4]);
            store_marked(store_va, random128(), round == 2 ? 16'h0ff0 : 16'h0000, ~value[128]);
          end
          default: begin
            store_va = missing;
            load_va = missing + 64'h30;
            store_marked(store_va, random128(), 16'hff00, 1'(chance(50)));
          end
        endcase
        load_marked(load_va, 1'b1);
        wait_accepted(mark + 1);
        start = cycle;
        while (cycle < start + longint'(hold) - 1) begin
          @(posedge clk);
        end
        l2_ready_percent = 100;
        wait_idle();
        wait_written();
        l2_logging = 1'b0;

        store_accept = marked_cycle_of[store_va] - marked_latency_of[store_va];
        load_accept = marked_cycle_of[load_va] - marked_latency_of[load_va];
        if (store_accept != start + 8 || load_accept != start + 9) begin
          report_error($sformatf("bench: hit behind a waiting store, round %0d: store and load taken in cycles %0d and %0d, expected 8 and 9",
                                 round, store_accept - start, load_accept - start));
        end
        if (marked_latency_of[store_va] <= HIT_LIMIT) begin
          report_error($sformatf("bench: hit behind a waiting store, round %0d: the store answered in %0d cycles without waiting",
                                 round, marked_latency_of[store_va]));
        end
        case (round)
          0, 1: begin
            expect_hit(load_va, $sformatf("load of another quadword of a store's line while the store waits for L2 (released in cycle %0d)", hold));
          end
          2, 3: begin
            if (marked_cycle_of[load_va] <= marked_cycle_of[store_va]) begin
              report_error($sformatf("load of a waiting store's quadword answered in cycle %0d, before the store in cycle %0d",
                                     marked_cycle_of[load_va] - start, marked_cycle_of[store_va] - start));
            end
          end
          default: begin
            write_at = logged_at(CMD_WRITE_QW, store_va[49:4]);
            read_at = logged_at(CMD_READ_LINE, load_va[49:4]);
            if (write_at < 0 || read_at < 0) begin
              report_error($sformatf("bench: miss behind a waiting store miss: write at %0d and line read at %0d in the log", write_at, read_at));
            end else if (read_at < write_at) begin
              report_error($sformatf("line read for a miss taken in cycle %0d, before the write of the older waiting store to its line in cycle %0d",
                                     l2_log[read_at].cycle - start, l2_log[write_at].cycle - start));
            end
            load(store_va + 64'h9, 1'b1);
            wait_idle();
          end
        endcase
      end

      // The store waits for the walk of its own page instead, with L2 answering reads in 20
      // cycles; a TLB_FLUSH has dropped the page but kept the line. The load right behind it
      // is to another quadword (hit) or to the store's own quadword (waits for the store).
      set_enable(1'b1, 1'b1, 1'b1);
      for (int round = 0; round < 4; round++) begin
        fresh_tag(tag);
        load_line(tag, 36 + round);
        wait_idle();
        flush_tlb();
        wait_idle();
        l2_latency_min = 20;
        l2_latency_max = 20;
        store_va = line_address(tag, 36 + round, 2);
        load_va = round < 2 ? line_address(tag, 36 + round, 5 + round) + 64'(3 * round)
                            : store_va + 64'(round);
        store_marked(store_va, random128(), 16'h0ff0 << round, 1'(round % 2));
        load_marked(load_va, 1'b1);
        wait_idle();
        l2_latency_min = 4;
        l2_latency_max = 12;
        if (marked_latency_of[store_va] <= HIT_LIMIT) begin
          report_error($sformatf("bench: hit behind a walking store, round %0d: the store answered in %0d cycles without a walk",
                                 round, marked_latency_of[store_va]));
        end
        if (round < 2) begin
          expect_hit(load_va, "load of another quadword of a store's line while the store walks");
        end else if (marked_cycle_of[load_va] <= marked_cycle_of[store_va]) begin
          report_error($sformatf("load of a walking store's quadword answered %0d cycles before the store",
                                 marked_cycle_of[store_va] - marked_cycle_of[load_va]));
        end
      end
    endtask

    // A walk that faults while L2 holds both reloads. Loads of lines Y (first) and Z (second)
    // take both reload entries, and L2 keeps both lines back. Request A, a load or a store to
    // line X of an unmapped page, walks, and load L of another quadword of X waits behind it.
    // L2 answers the walker reads ahead of the lines, so the walk faults while neither entry
    // is free. L is reissued right behind A and takes the held fault, so it answers one cycle
    // after A, however long L2 keeps the lines. L2 lets them go 40 cycles after A's response.
    static task walk_fault_order_cases();
      logic [50:0] first;
      logic [50:0] second;
      logic [50:0] unmapped;
      logic [63:0] older_va;
      logic [63:0] load_va;
      logic [49:0] real_addr;
      string       older_kind;

      for (int round = 0; round < 4; round++) begin
        fresh_tag(first);
        fresh_tag(second);
        fresh_tag(unmapped, 1'b0);
        load(line_address(first, 4, 0));
        load(line_address(second, 5, 0));
        wait_idle();

        real_addr = mapped_real(line_address(first, 6, 0));
        l2_held[real_addr[49:7]] = 1'b1;
        real_addr = mapped_real(line_address(second, 7, 0));
        l2_held[real_addr[49:7]] = 1'b1;
        older_va = line_address(unmapped, 8, 2);
        load_va = line_address(unmapped, 8, 5) + 64'(round);
        for (int i = 0; i < round / 2; i++) begin
          load(line_address(first, 4, i));
        end
        load(line_address(first, 6, 0));
        load(line_address(second, 7, 0));
        if (round % 2 == 0) begin
          older_kind = "load";
          load_marked(older_va, 1'b1);
        end else begin
          older_kind = "store";
          store_marked(older_va, random128(), 16'h00ff);
        end
        load_marked(load_va, 1'b1);
        for (int guard = 0; guard < 2000 && !marked_cycle_of.exists(older_va); guard++) begin
          @(posedge clk);
        end
        wait_cycles(40);
        l2_held.delete();
        wait_idle();

        if (!marked_cycle_of.exists(older_va) || !marked_cycle_of.exists(load_va)) begin
          report_error($sformatf("bench: walk fault behind held reloads, round %0d: a marked request was not answered", round));
        end else if (marked_cycle_of[load_va] != marked_cycle_of[older_va] + 1) begin
          report_error($sformatf("load behind a %s whose walk faulted answered %0d cycles after it, expected 1 (both reloads held in L2)",
                                 older_kind, marked_cycle_of[load_va] - marked_cycle_of[older_va]));
        end
        marked_cycle_of.delete(older_va);
        marked_cycle_of.delete(load_va);
      end
    endtask

    // ---------------------------------------------------------------------------
    // translation: walker, faults, buffer replacement and configuration changes

    static task test_translate();
      logic [50:0] pool [16];
      logic [50:0] remapped [24];
      logic [50:0] tag;
      logic [51:0] long_chain [70];
      logic [51:0] cycle_pages [3];
      logic [37:0] cycle_rpn [3];
      logic [51:0] vpn;
      logic [37:0] rpn;
      logic [63:0] va;
      logic [49:0] entry_real;
      logic [49:0] anchor_real;
      longint      reads_before;
      logic [51:0] entry_page;
      logic [51:0] anchor_page;
      logic [51:0] filled [20];
      logic [51:0] oldest;
      logic [51:0] walked;
      longint      mark;
      qword_t      value;

      l2_latency_min = 3;
      l2_latency_max = 8;
      table_create(TABLE_A, 20'h0f);

      // pool pages hash to anchors 0 to 3
      for (int i = 0; i < 16; i++) begin
        vpn = vpn_with_hash(20'(2 * (i % 2)), 32'(i * 977 + 5));
        pool[i] = vpn[51:1];
        tag_used[pool[i]] = 1'b1;
        map_page({pool[i], 1'b0}, new_rpn(), i != 3);
        map_page({pool[i], 1'b1}, new_rpn(), i != 3);
      end

      // chain of 70 at anchor 8
      for (int i = 0; i < 70; i++) begin
        long_chain[i] = vpn_with_hash(20'h8, 32'(4000 + i));
        map_page(long_chain[i], new_rpn(), 1'b1);
      end

      // cycle of three at anchor 10
      for (int i = 0; i < 3; i++) begin
        cycle_pages[i] = vpn_with_hash(20'ha, 32'(6000 + i));
        cycle_rpn[i] = new_rpn();
        map_page(cycle_pages[i], cycle_rpn[i], 1'b1);
      end
      value = l2_read(entry_qaddr(TABLE_A, 20'h0f, cycle_rpn[2]));
      value[127] = 1'b1;
      value[101:64] = cycle_rpn[0];
      backdoor_write(entry_qaddr(TABLE_A, 20'h0f, cycle_rpn[2]), value);

      // invalid entry ahead of the valid one at anchor 12
      vpn = vpn_with_hash(20'hc, 32'h7000);
      map_page(vpn, new_rpn(), 1'b1, 1'b0);
      map_page(vpn, new_rpn(), 1'b1);

      set_table(TABLE_A, 20'h0f);
      set_enable(1'b1, 1'b1, 1'b1);

      // mapped pages, and the read-only one
      for (int i = 0; i < 6; i++) begin
        store_sized(line_address(pool[i], 2 * i, i), 8, 1'(i % 2));
        load(line_address(pool[i], 2 * i, i), 1'b1);
        load(line_address(pool[i], 2 * i + 33, 7 - i));
      end
      load(line_address(pool[3], 5, 0));
      store_sized(line_address(pool[3], 5, 0), 4);
      load(line_address(pool[3], 5, 0));
      store_sized(line_address(pool[3], 37, 1), 16, 1'b1);
      wait_idle();

      // R3: the 64th entry of a chain is found, the 65th is not
      for (int i = 0; i < 5; i++) begin
        vpn = long_chain[i == 0 ? 0 : 62 + i];
        reads_before = l2_quadword_reads;
        load({vpn, 12'h3a0}, 1'b1);
        wait_idle();
        expect_walk(reads_before, vpn, "a load at the head, 63rd to 66th place of a chain");
      end
      store({long_chain[64], 12'h000}, random128(), 16'hffff);
      store({long_chain[69], 12'h7f0}, random128(), 16'h00ff);
      store({long_chain[63], 12'h3a0}, random128(), 16'hff00);
      load({long_chain[63], 12'h3a0});
      wait_idle();

      // R3: a cyclic chain, an invalid entry, an invalid anchor, a chain without the page
      load({cycle_pages[1], 12'h100});
      load({vpn_with_hash(20'ha, 32'h6100), 12'h100});
      store({vpn_with_hash(20'ha, 32'h6101), 12'h200}, random128(), 16'h0f0f);
      load({vpn, 12'h580});
      store({vpn, 12'h580}, random128(), 16'h0ff0, 1'b1);
      load({vpn, 12'h580}, 1'b1);
      load({vpn_with_hash(20'hc, 32'h7001), 12'h000});
      load({vpn_with_hash(20'he, 32'h7100), 12'h040});
      store({vpn_with_hash(20'he, 32'h7100), 12'h040}, random128(), 16'hffff);
      load({vpn_with_hash(20'h0, 32'h7200), 12'h080});
      store({vpn_with_hash(20'h2, 32'h7201), 12'h080}, random128(), 16'hffff);
      // the same faulting page twice in a row
      load({vpn_with_hash(20'he, 32'h7100), 12'h040});
      load({vpn_with_hash(20'he, 32'h7100), 12'h050});
      wait_idle();

      // round-robin replacement past the buffer size
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 16; i++) begin
          store_sized(line_address(pool[i], i, round), 8);
          store_sized(line_address(pool[i], 32 + i, round), 8);
        end
        for (int i = 0; i < 16; i++) begin
          load(line_address(pool[i], i, round));
          load(line_address(pool[i], 32 + i, round));
        end
        wait_idle();
      end

      // R3: misses with walking off
      set_table(TABLE_A, 20'h0f);
      store_sized(line_address(pool[0], 6, 0), 8);
      store_sized(line_address(pool[1], 7, 0), 8);
      store_sized(line_address(pool[2], 8, 0), 8);
      wait_idle();
      set_enable(1'b1, 1'b0, 1'b1);
      store_sized(line_address(pool[0], 6, 1), 8);
      load(line_address(pool[1], 7, 0));
      load(line_address(pool[2], 8, 0));
      store_sized(line_address(pool[5], 6, 1), 8);
      load(line_address(pool[6], 7, 0));
      load(line_address(pool[7], 9, 2));
      store_sized(line_address(pool[1], 7, 3), 8);
      wait_idle();
      set_enable(1'b1, 1'b1, 1'b1);
      store_sized(line_address(pool[5], 6, 1), 8);
      load(line_address(pool[6], 7, 0));
      wait_idle();

      // a walk reads table entries written by older stores
      rpn = new_rpn();
      vpn = vpn_with_hash(20'he, 32'h7300);
      entry_real = {entry_qaddr(TABLE_A, 20'h0f, rpn), 4'b0000};
      anchor_real = {anchor_qaddr(TABLE_A, 20'he), 4'b0000};
      entry_page = vpn_with_hash(20'h0, 32'h7400);
      map_page(entry_page, entry_real[49:12], 1'b1);
      if (anchor_real[49:12] == entry_real[49:12]) begin
        anchor_page = entry_page;
      end else begin
        anchor_page = vpn_with_hash(20'h2, 32'h7401);
        map_page(anchor_page, anchor_real[49:12], 1'b1);
      end
      value = table_entry(vpn, 1'b1, 1'b1, '0, 1'b0);
      store({entry_page, entry_real[11:0]}, value[127:0], 16'hffff);
      store({anchor_page, anchor_real[11:0]}, {64'(random64()), 1'b1, 25'(random64()), rpn}, 16'h00ff);
      load({vpn, 12'h120}, 1'b1);
      store({vpn, 12'h130}, random128(), 16'h000f);
      load({vpn, 12'h130});
      wait_idle();

      // R5: a table change followed at once by a store to a remapped page
      tag = pool[8];
      va = line_address(tag, 3, 2);
      store_sized(va, 16, 1'b1);
      load(va, 1'b1);
      wait_idle();
      table_create(TABLE_B, 20'hff);
      map_page({tag, 1'b0}, new_rpn(), 1'b1);
      map_page({tag, 1'b1}, new_rpn(), 1'b1);
      build_base = TABLE_A;
      build_mask = 20'h0f;
      set_table(TABLE_B, 20'hff);
      store_sized(va + 8, 8);
      load(va, 1'b1);
      load(va + 16);
      wait_idle();
      set_table(TABLE_A, 20'h0f);
      load(va, 1'b1);
      load(va + 16);
      wait_idle();

      // R5: every buffer entry filled under one table, then every page remapped and used again,
      // the most recently buffered first
      for (int i = 0; i < 24; i++) begin
        fresh_tag(remapped[i]);
        store_sized(line_address(remapped[i], i, 0), 8, 1'(i % 2));
      end
      wait_idle();
      table_create(TABLE_C, 20'h3f);
      for (int i = 0; i < 24; i++) begin
        map_page({remapped[i], 1'b0}, new_rpn(), 1'b1);
        map_page({remapped[i], 1'b1}, new_rpn(), 1'b1);
      end
      set_table(TABLE_C, 20'h3f);
      for (int i = 23; i >= 0; i--) begin
        store_sized(line_address(remapped[i], i, 0) + 8, 8);
        load(line_address(remapped[i], i, 0), 1'b1);
      end
      wait_idle();

      // R5: a table change right behind a miss whose load has been answered but whose line is
      // still arriving, with idle cycles between beats, after the tag walk has passed its set
      for (int i = 0; i < 4; i++) begin
        fresh_tag(remapped[i]);
      end
      table_create(TABLE_D, 20'h3f);
      for (int i = 0; i < 4; i++) begin
        map_page({remapped[i], 1'b0}, new_rpn(), 1'b1);
      end
      l2_beat_spacing = 3;
      for (int i = 0; i < 4; i++) begin
        load(line_address(remapped[i], i, 0), 1'b1);
        configure(CFG_TABLE_BASE, {14'b0, i % 2 == 0 ? TABLE_D : TABLE_C});
        load(line_address(remapped[i], i, 0), 1'b1);
        wait_idle();
      end
      l2_beat_spacing = 1;
      build_base = TABLE_A;
      build_mask = 20'h0f;
      set_table(TABLE_A, 20'h0f);

      // C3: a table change behind a walk and a replayed store
      store_sized(line_address(pool[9], 10, 0), 8);
      configure(CFG_TABLE_BASE, {14'b0, TABLE_B});
      configure(CFG_HASH_MASK, 64'hff);
      load(line_address(tag, 3, 2));
      wait_idle();
      load(line_address(pool[10], 11, 0));
      configure(CFG_TABLE_BASE, {14'b0, TABLE_A});
      configure(CFG_HASH_MASK, 64'h0f);
      load(line_address(pool[10], 11, 0));
      wait_idle();

      // R5: lines cached with translation off, then translation on
      set_enable(1'b0, 1'b0, 1'b1);
      va = line_address(pool[11], 12, 4);
      load(va);
      store_sized(va + 16, 8);
      load(va + 16);
      wait_idle();
      set_enable(1'b1, 1'b1, 1'b1);
      load(va);
      load(va + 16);
      wait_idle();
      set_enable(1'b0, 1'b1, 1'b0);
      load(va);
      load(va + 16);
      wait_idle();
      set_enable(1'b1, 1'b1, 1'b1);

      // gather switched in traffic
      va = line_address(pool[12], 14, 0);
      for (int i = 0; i < 6; i++) begin
        store(va, random128(), 16'h0003 << (2 * i), 1'(i % 2));
        if (i == 2) begin
          set_enable(1'b1, 1'b1, 1'b0);
        end
      end
      set_enable(1'b1, 1'b1, 1'b1);
      load(va, 1'b1);
      wait_idle();

      // Round-robin replacement keeps the last 12 pages walked, the smallest buffer allowed:
      // after 16 walks in a row, one each, stores to the last 12 pages need no walker read.
      set_table(TABLE_A, 20'h0f);
      for (int i = 0; i < 16; i++) begin
        fresh_tag(remapped[i]);
        reads_before = l2_quadword_reads;
        store_sized(line_address(remapped[i], 20 + i % 8, 0), 8);
        wait_idle();
        expect_walk(reads_before, {remapped[i], 1'b0}, "a store to a page walked for the first time");
      end
      reads_before = l2_quadword_reads;
      for (int i = 4; i < 16; i++) begin
        store_sized(line_address(remapped[i], 20 + i % 8, 1), 8);
      end
      wait_idle();
      if (l2_quadword_reads != reads_before) begin
        report_error($sformatf("%0d walker reads for pages among the last 12 walked", l2_quadword_reads - reads_before));
      end

      // pages whose numbers differ from one page's in a single bit, from bit 12 to 63
      table_create(TABLE_B, 20'hff);
      fresh_tag(tag);
      va = line_address(tag, 5, 2);
      for (int bit_index = 12; bit_index < 64; bit_index++) begin
        map_page(va[63:12] ^ (52'h1 << (bit_index - 12)), new_rpn(), 1'(bit_index % 3 != 0));
      end
      set_table(TABLE_B, 20'hff);
      for (int bit_index = 12; bit_index < 64; bit_index++) begin
        store(va, random128(), 16'h00ff, 1'(chance(50)));
        store(va ^ (64'h1 << bit_index), random128(), 16'h0ff0, 1'(chance(50)));
        load(va ^ (64'h1 << bit_index), 1'b1);
        load(va, 1'b1);
      end
      wait_idle();
      build_base = TABLE_A;
      build_mask = 20'h0f;
      set_table(TABLE_A, 20'h0f);

      // a table at the top of the real space with the widest hash mask, whose entries wrap
      // around to address 0, and real pages of 37 bits
      set_enable(1'b0, 1'b1, 1'b1);
      wait_idle();
      table_create(TABLE_TOP, 20'hfffff);
      rpn_high = 1'b1;
      for (int i = 0; i < 8; i++) begin
        fresh_tag(remapped[i]);
      end
      rpn_high = 1'b0;
      set_table(TABLE_TOP, 20'hfffff);
      set_enable(1'b1, 1'b1, 1'b1);
      for (int i = 0; i < 8; i++) begin
        store_sized(line_address(remapped[i], 8 * i, i), 8, 1'b1);
        load(line_address(remapped[i], 8 * i, i), 1'b1);
        load(line_address(remapped[i], 8 * i + 33, 7 - i));
      end
      load({vpn_with_hash(20'h12345, 32'h9000), 12'h000});
      store({vpn_with_hash(20'h54321, 32'h9001), 12'h000}, random128(), 16'hffff);
      wait_idle();
      build_base = TABLE_A;
      build_mask = 20'h0f;
      set_table(TABLE_A, 20'h0f);

      // A store waiting for its line's reload is reissued in the very cycle in which a walk for a
      // younger load installs that load's page over the store's own entry, the oldest in the
      // buffer. The store must not take the new page's translation. L2 holds off while two older
      // stores, the miss, the store and the load enter, so that the walker's first read and then
      // the line read leave once the stores have gone, and with an L2 latency of 1 to 5 the
      // walk's last beat comes right behind the line's last beat. Before each round the buffer
      // is flushed and filled with 20 pages, one walk each, so that with N entries the oldest
      // holds the (21 - N)th page; N runs over the allowed 12 to 20.
      table_create(TABLE_B, 20'hff);
      for (int i = 0; i < 20; i++) begin
        filled[i] = vpn_with_hash(20'(16 + i), 32'h8000 + 32'(i));
        map_page(filled[i], new_rpn(), 1'b1);
      end
      walked = vpn_with_hash(20'h50, 32'h8100);
      map_page(walked, new_rpn(), 1'b1);
      for (int entries = 20; entries >= SMALLEST_TLB; entries--) begin
        for (int latency = 1; latency <= 5; latency++) begin
          l2_latency_min = 3;
          l2_latency_max = 8;
          configure(CFG_TABLE_BASE, {14'b0, TABLE_B});
          configure(CFG_HASH_MASK, 64'hff);
          for (int i = 0; i < 20; i++) begin
            store_sized({filled[i], 12'h0f0}, 8);
            wait_idle();
          end
          oldest = filled[20 - entries];
          l2_latency_min = latency;
          l2_latency_max = latency;
          l2_ready_percent = 0;
          mark = accepted_count;
          store_sized({oldest, 12'h800}, 8);
          store_sized({oldest, 12'h900}, 8);
          load({oldest, 12'h100});
          store_sized({oldest, 12'h110}, 8, 1'(latency % 2));
          load({walked, 12'h200});
          while (accepted_count < mark + 5) begin
            @(posedge clk);
          end
          wait_cycles(6);
          l2_ready_percent = 100;
          wait_idle();
          load({oldest, 12'h110}, 1'b1);
          wait_idle();
        end
      end
      l2_latency_min = 3;
      l2_latency_max = 8;
      build_base = TABLE_A;
      build_mask = 20'h0f;
      set_table(TABLE_A, 20'h0f);

      tlb_flush_cases();
      walk_order_cases();
      build_base = TABLE_A;
      build_mask = 20'h0f;
      set_table(TABLE_A, 20'h0f);
      set_enable(1'b1, 1'b1, 1'b1);

      // illegal requests
      push(2'd3, line_address(pool[0], 6, 0), random128(), 16'hffff, 1'b0, 0, 1'b0);
      configure(8'h20, 64'h7);
      configure(8'hff, 64'h0);
      configure(8'h04, 64'h0, 2);
      configure(8'h19, 64'h7, 2);

      // only addr[7:0] selects, so 0x118 is TLB_FLUSH
      push(OP_CONFIG, 64'h118, {64'(random64()), 64'h7}, 16'hffff, 1'b0, 2, 1'b0);
      load(line_address(pool[0], 6, 0));
      wait_idle();
    endtask

    // ---------------------------------------------------------------------------
    // TLB_FLUSH: translations and the held fault go, cached lines and registers stay

    // A page with an anchor of its own in TABLE_D, so that a case can change its mapping alone.
    static function logic [51:0] own_page(logic [31:0] salt);
      qword_t anchor;
      for (int index = 16; index < 240; index++) begin
        anchor = reference_read(anchor_qaddr(TABLE_D, 20'(index)));
        if (!anchor_taken.exists(index) && !anchor[63]) begin
          anchor_taken[index] = 1'b1;
          return vpn_with_hash(20'(index), salt);
        end
      end
      report_error_now("bench: no free anchor left in TABLE_D");
      return '0;
    endfunction

    // a real page whose entry lies in the entries window
    static function logic [37:0] small_rpn();
      while (rpn_used.exists(small_rpn_next)) begin
        small_rpn_next++;
      end
      rpn_used[small_rpn_next] = 1'b1;
      return small_rpn_next;
    endfunction

    static function logic [11:0] entry_offset(logic [37:0] rpn);
      logic [49:0] address;
      address = {entry_qaddr(TABLE_D, 20'hff, rpn), 4'b0000};
      return address[11:0];
    endfunction

    // table changes by stores, as software makes them
    static task store_entry(logic [51:0] vpn, logic [37:0] rpn, bit writable, bit valid);
      qword_t value;
      value = table_entry(vpn, writable, valid, '0, 1'b0);
      store({entries_window, entry_offset(rpn)}, value[127:0], 16'hffff);
    endtask

    static task store_anchor(logic [51:0] vpn, logic [37:0] first);
      logic [49:0] address;
      address = {anchor_qaddr(TABLE_D, page_hash(vpn) & 20'hff), 4'b0000};
      store({anchors_window, address[11:0]}, {64'(random64()), 1'b1, 25'(random64()), first}, 16'h00ff);
    endtask

    static task map_by_store(logic [51:0] vpn, logic [37:0] rpn);
      store_entry(vpn, rpn, 1'b1, 1'b1);
      store_anchor(vpn, rpn);
      wait_idle();
    endtask

    // A store with no byte enabled changes only a pointer-tag bit, which the tables ignore;
    // it puts the page's translation in the buffer.
    static task touch_page(logic [63:0] va);
      store(va, random128(), 16'h0000);
    endtask

    // every quadword of the warm lines hits, with no line read
    static task expect_warm(string what);
      longint lines_before;
      logic [63:0] va;
      lines_before = l2_line_reads;
      for (int i = 0; i < 4; i++) begin
        for (int q = 0; q < 8; q++) begin
          load_marked(warm_lines[i] + 64'(16 * q + q), 1'(q % 2));
        end
      end
      wait_idle();
      for (int i = 0; i < 4; i++) begin
        for (int q = 0; q < 8; q++) begin
          va = warm_lines[i] + 64'(16 * q + q);
          expect_hit(va, what);
        end
      end
      expect_reloads(lines_before, 0, what);
    endtask

    static task tlb_flush_cases();
      logic [50:0] warm [4];
      logic [50:0] tag;
      logic [51:0] page;
      logic [37:0] rpn;
      logic [37:0] old_rpn;
      logic [63:0] va;
      logic [63:0] line_a;
      logic [63:0] misses [2];
      logic [49:0] real_addr;
      qaddr_t      expected_writes [$];
      longint      reads_before;
      longint      lines_before;
      longint      writes_before;
      longint      exact_before;
      longint      mark;
      longint      beat;

      // TABLE_D with 256 anchors, four warm lines, and windows onto the anchors and entries
      table_create(TABLE_D, 20'hff);
      small_rpn_next = 38'd16;
      for (int i = 0; i < 4; i++) begin
        fresh_tag(warm[i]);
        warm_lines[i] = line_address(warm[i], 40 + i, 0);
      end
      anchors_window = own_page(32'hb000);
      entries_window = own_page(32'hb001);
      map_page(anchors_window, TABLE_D[49:12], 1'b1);
      map_page(entries_window, TABLE_D[49:12] + 38'd1, 1'b1);
      set_table(TABLE_D, 20'hff);
      set_enable(1'b1, 1'b1, 1'b1);
      for (int i = 0; i < 4; i++) begin
        load_line(warm[i], 40 + i);
      end
      wait_idle();

      // (a) a page faults, is mapped by stores and TLB_FLUSH; a load of a cached page right
      // behind the flush hits, and the retry walks and succeeds
      page = own_page(32'hb100);
      rpn = small_rpn();
      reads_before = l2_quadword_reads;
      load({page, 12'h800}, 1'b1);
      wait_idle();
      expect_walk(reads_before, page, "(a) load of an unmapped page");
      reads_before = l2_quadword_reads;
      load({page, 12'h810});
      store_sized({page, 12'h820}, 8);
      wait_idle();
      if (l2_quadword_reads != reads_before) begin
        report_error($sformatf("(a) %0d walker reads for a page whose fault is held", l2_quadword_reads - reads_before));
      end
      store_entry(page, rpn, 1'b1, 1'b1);
      store_anchor(page, rpn);
      flush_tlb(2);
      load_marked(warm_lines[1] + 64'h35);
      wait_idle();
      expect_hit(warm_lines[1] + 64'h35, "(a) load of a cached page right behind TLB_FLUSH");
      reads_before = l2_quadword_reads;
      lines_before = l2_line_reads;
      load({page, 12'h800}, 1'b1);
      wait_idle();
      expect_walk(reads_before, page, "(a) retry after TLB_FLUSH");
      expect_reloads(lines_before, 1, "(a) retry after TLB_FLUSH");
      expect_warm("(a) cached lines after TLB_FLUSH");

      // (i) a store that faulted is retried after its page is mapped and TLB_FLUSH, the rest of
      // the cache warm
      page = own_page(32'hb180);
      rpn = small_rpn();
      store_sized({page, 12'h840}, 8, 1'b1);
      wait_idle();
      store_entry(page, rpn, 1'b1, 1'b1);
      store_anchor(page, rpn);
      flush_tlb();
      store_sized({page, 12'h840}, 8, 1'b1);
      load({page, 12'h840}, 1'b1);
      wait_idle();
      expect_warm("(i) cached lines after a faulted page is mapped");

      // (b) the write bit taken away and TLB_FLUSH: the next store faults, the page's cached
      // line still hits
      page = own_page(32'hb200);
      rpn = small_rpn();
      map_by_store(page, rpn);
      va = {page, 12'h880};
      for (int q = 0; q < 8; q++) begin
        load(va + 64'(16 * q), 1'b1);
      end
      store_sized(va + 4, 4, 1'b1);
      wait_idle();
      store_entry(page, rpn, 1'b0, 1'b1);
      flush_tlb(1, 64'h0);
      wait_idle();
      reads_before = l2_quadword_reads;
      lines_before = l2_line_reads;
      store_sized(va + 8, 8);
      wait_idle();
      expect_walk(reads_before, page, "(b) store after the write bit was taken away");
      for (int q = 0; q < 8; q++) begin
        load_marked(va + 64'(16 * q + q), 1'(q % 2));
      end
      store_sized(va + 16, 16);
      wait_idle();
      for (int q = 0; q < 8; q++) begin
        expect_hit(va + 64'(16 * q + q), "(b) load of a read-only page's cached line");
      end
      expect_reloads(lines_before, 0, "(b) loads of a read-only page's cached line");
      expect_warm("(b) cached lines after TLB_FLUSH");

      // (c) E1: TLB_FLUSH behind 1 to 8 queued stores while L2 holds off, the first of them the
      // table store that takes a page's write bit away. It answers only after L2 has taken them
      // all, in order, and the page's next store walks the drained table.
      for (int round = 0; round < 8; round++) begin
        page = own_page(32'hb300 + 32'(round));
        rpn = small_rpn();
        map_by_store(page, rpn);
        store_sized({page, 12'h900}, 8);
        for (int i = 0; i < 4; i++) begin
          touch_page(warm_lines[i] + 64'h70);
        end
        wait_idle();
        wait_drained();
        l2_ready_percent = 0;
        write_log.delete();
        write_logging = 1'b1;
        expected_writes.delete();
        mark = accepted_count;
        store_entry(page, rpn, 1'b0, 1'b1);
        expected_writes.push_back(entry_qaddr(TABLE_D, 20'hff, rpn));
        for (int i = 1; i <= round; i++) begin
          va = warm_lines[i % 4] + 64'(16 * (i / 4 + 1));
          store(va, random128(), 16'(random64()), 1'(chance(50)));
          real_addr = mapped_real(va);
          expected_writes.push_back(real_addr[49:4]);
        end
        exact_before = flush_exact_count;
        flush_tlb(2, round % 2 == 0 ? 64'h0 : 64'hffff_ffff_ffff_ffff);
        wait_accepted(mark + longint'(round) + 2);
        wait_cycles(6 + round);
        case (round % 3)
          0: l2_ready_percent = 100;
          1: l2_ready_percent = 30;
          default: l2_ready_alternate = 1'b1;
        endcase
        wait_idle();
        l2_ready_alternate = 1'b0;
        l2_ready_percent = 100;
        write_logging = 1'b0;
        expect_flush(exact_before, 1'b1, $sformatf("(c) TLB_FLUSH behind %0d queued stores", round + 1));
        if (write_log.size() != expected_writes.size()) begin
          report_error($sformatf("(c) %0d writes reached L2 around TLB_FLUSH, expected %0d", write_log.size(), expected_writes.size()));
        end else begin
          for (int i = 0; i < write_log.size(); i++) begin
            if (write_log[i] != expected_writes[i]) begin
              report_error($sformatf("(c) write %0d went to real quadword %h, expected %h", i, write_log[i], expected_writes[i]));
            end
          end
        end
        reads_before = l2_quadword_reads;
        store_sized({page, 12'h910}, 8);
        wait_idle();
        expect_walk(reads_before, page, "(c) store after the drained table change");
      end

      // (d) both reloads busy: TLB_FLUSH answers in its hit time while both lines are due
      l2_latency_min = 40;
      l2_latency_max = 40;
      for (int rep = 0; rep < 2; rep++) begin
        misses[0] = line_address(warm[0], 44 + rep, 3);
        misses[1] = line_address(warm[1], 46 + rep, 5);
        touch_page(warm_lines[0] + 64'h60);
        touch_page(warm_lines[1] + 64'h60);
        wait_idle();
        lines_before = l2_line_reads;
        load_marked(misses[0], 1'b1);
        load_marked(misses[1]);
        wait_line_reads(lines_before + 2, "(d) two load misses");
        exact_before = flush_exact_count;
        flush_tlb(rep);
        wait_idle();
        expect_flush(exact_before, 1'b0, "(d) TLB_FLUSH with both reloads busy");
        if (flush_reloads_active != 2) begin
          report_error($sformatf("(d) TLB_FLUSH answered with %0d reloads active, expected both", flush_reloads_active));
        end
      end

      // (d) TLB_FLUSH waiting for its drain while a line returns: L2 takes the last queued write
      // from 3 cycles before to 6 after the critical beat. With the beat 1 cycle ahead, the
      // critical load's response falls in the flush's answer cycle, and the flush moves on.
      l2_latency_min = 30;
      l2_latency_max = 30;
      for (int offset = -3; offset <= 6; offset++) begin
        va = line_address(warm[2], 51 + offset, (offset + 3) % 8);
        touch_page(warm_lines[2] + 64'h50);
        touch_page(warm_lines[3] + 64'h50);
        wait_idle();
        lines_before = l2_line_reads;
        load_marked(va, 1'b1);
        wait_line_reads(lines_before + 1, "(d) load miss ahead of a drain");
        beat = last_line_read_cycle + 30;
        l2_ready_percent = 0;
        mark = accepted_count;
        store_sized(warm_lines[3] + 64'h58, 8, 1'b1);
        exact_before = flush_exact_count;
        flush_tlb(2);
        wait_accepted(mark + 2);
        if (cycle >= beat + longint'(offset) - 1) begin
          report_error("bench: (d) TLB_FLUSH taken too late for its L2 ready pulse");
        end
        l2_ready_pulse_cycle = beat + longint'(offset);
        wait_idle();
        l2_ready_percent = 100;
        l2_ready_pulse_cycle = -1;
        real_addr = mapped_real(va);
        expect_flush(exact_before, 1'b1, $sformatf("(d) TLB_FLUSH drained %0d cycles from a critical beat", offset));
        if (beat_cycle_of[real_addr[49:4]] != beat || flush_drain_cycle != beat + longint'(offset)) begin
          report_error($sformatf("bench: (d) beat in cycle %0d and last write in %0d, expected %0d and %0d",
                                 beat_cycle_of[real_addr[49:4]], flush_drain_cycle, beat, beat + longint'(offset)));
        end
        if (flush_response_cycle - flush_drain_cycle != (offset == 1 ? 3 : 2)) begin
          report_error($sformatf("(d) TLB_FLUSH answered %0d cycles after L2 took the last write, with the critical beat %0d cycles before it",
                                 flush_response_cycle - flush_drain_cycle, offset));
        end
        if (marked_cycle_of[va] != beat + 3) begin
          report_error($sformatf("(d) critical load answered %0d cycles after its beat, expected 3", marked_cycle_of[va] - beat));
        end
      end

      // (d) TLB_FLUSH taken 2 cycles before to in the cycle of a critical beat, queue empty;
      // taken with the beat, it is displaced from FM and answers in cycle 4. The loads use
      // sets 58 to 60, because the drain sweep above leaves sets 48 to 57 cached.
      for (int offset = -2; offset <= 0; offset++) begin
        va = line_address(warm[2], 60 + offset, 7);
        touch_page(warm_lines[2] + 64'h50);
        wait_idle();
        lines_before = l2_line_reads;
        load_marked(va);
        wait_line_reads(lines_before + 1, "(d) load miss ahead of TLB_FLUSH");
        beat = last_line_read_cycle + 30;
        while (cycle < beat + longint'(offset) - 1) begin
          @(posedge clk);
        end
        exact_before = flush_exact_count;
        flush_tlb();
        wait_idle();
        expect_flush(exact_before, 1'b0, "(d) TLB_FLUSH around a critical beat");
        if (flush_response_cycle - flush_latency != beat + longint'(offset)) begin
          report_error($sformatf("bench: (d) TLB_FLUSH taken %0d cycles from the critical beat, expected %0d",
                                 flush_response_cycle - flush_latency - beat, offset));
        end else if (flush_latency != (offset == 0 ? 4 : 3)) begin
          report_error($sformatf("(d) TLB_FLUSH taken %0d cycles from a critical beat answered in %0d cycles", offset, flush_latency));
        end
        if (marked_cycle_of[va] != beat + 3) begin
          report_error($sformatf("(d) critical load answered %0d cycles after its beat, expected 3", marked_cycle_of[va] - beat));
        end
      end

      // (d) F2: a page's write bit cleared while its writable translation is buffered, then a
      // TLB_FLUSH taken 1 cycle before and in the cycle of a critical beat, with a store to the
      // page offered from the next cycle on. Ready stays low up to the flush's response, so
      // the store walks, faults on the cleared bit and writes nothing. The line's later beats
      // come 10 cycles apart, so that their write cycles do not hold ready low around the
      // response.
      l2_beat_spacing = 10;
      for (int offset = -1; offset <= 0; offset++) begin
        page = own_page(32'hb900 + 32'(offset + 1));
        rpn = small_rpn();
        map_by_store(page, rpn);
        store_sized({page, 12'h100}, 8);
        wait_idle();
        store_entry(page, rpn, 1'b0, 1'b1);
        touch_page(warm_lines[2] + 64'h50);
        wait_idle();
        wait_drained();
        va = line_address(warm[2], 62 + offset, 5);
        lines_before = l2_line_reads;
        load_marked(va);
        wait_line_reads(lines_before + 1, "(d) F2 load miss ahead of TLB_FLUSH");
        beat = last_line_read_cycle + 30;
        while (cycle < beat + longint'(offset) - 1) begin
          @(posedge clk);
        end
        exact_before = flush_exact_count;
        reads_before = l2_quadword_reads;
        writes_before = l2_writes;
        flush_tlb();
        store_sized({page, 12'h140}, 8);
        wait_idle();
        wait_drained();
        expect_flush(exact_before, 1'b0, "(d) F2 TLB_FLUSH around a critical beat");
        if (flush_response_cycle - flush_latency != beat + longint'(offset)) begin
          report_error($sformatf("bench: (d) F2 TLB_FLUSH taken %0d cycles from the critical beat, expected %0d",
                                 flush_response_cycle - flush_latency - beat, offset));
        end else if (flush_latency != (offset == 0 ? 4 : 3)) begin
          report_error($sformatf("(d) F2 TLB_FLUSH taken %0d cycles from a critical beat answered in %0d cycles", offset, flush_latency));
        end
        expect_walk(reads_before, page, "(d) F2 store right behind TLB_FLUSH");
        if (l2_writes != writes_before) begin
          report_error($sformatf("(d) F2 %0d writes for a store to a page whose write bit was cleared", l2_writes - writes_before));
        end
        if (marked_cycle_of[va] != beat + 3) begin
          report_error($sformatf("(d) F2 critical load answered %0d cycles after its beat, expected 3", marked_cycle_of[va] - beat));
        end
      end
      l2_beat_spacing = 1;
      l2_latency_min = 3;
      l2_latency_max = 8;

      // (f) TLB_FLUSH right behind a store and behind a load that wait for their walks; the
      // page walks again after it
      for (int kind = 0; kind < 2; kind++) begin
        page = own_page(32'hb400 + 32'(kind));
        rpn = small_rpn();
        map_by_store(page, rpn);
        reads_before = l2_quadword_reads;
        if (kind == 0) begin
          store_sized({page, 12'hb00}, 8, 1'b1);
        end else begin
          load({page, 12'hb00}, 1'b1);
        end
        flush_tlb();
        wait_idle();
        if (l2_quadword_reads - reads_before < 2) begin
          report_error($sformatf("(f) %0d walker reads for the request ahead of TLB_FLUSH", l2_quadword_reads - reads_before));
        end
        reads_before = l2_quadword_reads;
        store_sized({page, 12'hb10}, 8);
        wait_idle();
        expect_walk(reads_before, page, kind == 0 ? "(f) store after TLB_FLUSH behind a walking store"
                                                  : "(f) store after TLB_FLUSH behind a walking load");
      end

      // (g) TLB_FLUSH right behind a request that faults: the held fault goes, the page walks again
      for (int kind = 0; kind < 2; kind++) begin
        page = own_page(32'hb500 + 32'(kind));
        reads_before = l2_quadword_reads;
        if (kind == 0) begin
          load({page, 12'hc00});
        end else begin
          store_sized({page, 12'hc00}, 8);
        end
        flush_tlb();
        wait_idle();
        expect_walk(reads_before, page, "(g) faulting request ahead of TLB_FLUSH");
        reads_before = l2_quadword_reads;
        load({page, 12'hc40});
        wait_idle();
        expect_walk(reads_before, page, "(g) the faulted page after TLB_FLUSH");
        reads_before = l2_quadword_reads;
        load({page, 12'hc80});
        wait_idle();
        if (l2_quadword_reads != reads_before) begin
          report_error($sformatf("(g) %0d walker reads for a page whose fault is held", l2_quadword_reads - reads_before));
        end
      end

      // TLB_FLUSH with every register bit set and with none changes no register: gathering
      // stays off, translation and walking on, and walks read TABLE_D
      set_enable(1'b1, 1'b1, 1'b0);
      flush_tlb(1, 64'hffff_ffff_ffff_ffff);
      touch_page(warm_lines[0] + 64'h40);
      wait_idle();
      wait_drained();
      l2_ready_percent = 0;
      writes_before = l2_writes;
      for (int i = 0; i < 3; i++) begin
        store(warm_lines[0] + 64'h40, random128(), 16'h00ff << (4 * i), 1'(i % 2));
      end
      wait_cycles(12);
      l2_ready_percent = 100;
      wait_idle();
      wait_drained();
      if (l2_writes - writes_before != 3) begin
        report_error($sformatf("registers: %0d writes for three stores to one quadword with gathering off", l2_writes - writes_before));
      end
      flush_tlb(1, 64'h0);
      page = own_page(32'hb580);
      rpn = small_rpn();
      map_by_store(page, rpn);
      reads_before = l2_quadword_reads;
      store_sized({page, 12'hc80}, 8);
      wait_idle();
      expect_walk(reads_before, page, "registers: store after TLB_FLUSH with zero");
      set_enable(1'b1, 1'b1, 1'b1);
      expect_warm("registers: cached lines after TLB_FLUSH");

      // (h) TLB_FLUSH and a TABLE_BASE write back to back, in both orders, behind queued stores
      for (int order = 0; order < 2; order++) begin
        page = own_page(32'hb600 + 32'(order));
        rpn = small_rpn();
        map_by_store(page, rpn);
        for (int q = 0; q < 8; q++) begin
          load({page, 12'hd80} + 64'(16 * q));
        end
        store_sized({page, 12'hd00}, 8);
        wait_idle();
        l2_ready_percent = 50;
        for (int i = 0; i < 3; i++) begin
          store_sized(warm_lines[i] + 64'h20, 4);
        end
        if (order == 0) begin
          configure(CFG_TABLE_BASE, {14'b0, TABLE_D});
          flush_tlb();
        end else begin
          flush_tlb();
          configure(CFG_TABLE_BASE, {14'b0, TABLE_D});
        end
        wait_idle();
        l2_ready_percent = 100;
        reads_before = l2_quadword_reads;
        store_sized({page, 12'hd04}, 4);
        wait_idle();
        expect_walk(reads_before, page, "(h) store after TLB_FLUSH and TABLE_BASE");
        lines_before = l2_line_reads;
        load({page, 12'hd90});
        wait_idle();
        expect_reloads(lines_before, 1, "(h) load of a line cached before the TABLE_BASE write");
      end

      // (i) E2: a page removed and mapped to a new real page. With TLB_FLUSH alone a line still
      // cached from the old page keeps the old data, as specified; a miss in the page walks and
      // reads the new one, and after a TABLE_BASE write the old line is gone as well.
      page = own_page(32'hb700);
      old_rpn = small_rpn();
      rpn = small_rpn();
      map_by_store(page, old_rpn);
      line_a = {page, 12'he00};
      for (int q = 0; q < 8; q++) begin
        load(line_a + 64'(16 * q), 1'b1);
      end
      wait_idle();
      cached_real[line_a[63:7]] = {old_rpn, line_a[11:7]};
      store_entry(page, old_rpn, 1'b1, 1'b0);
      store_entry(page, rpn, 1'b1, 1'b1);
      store_anchor(page, rpn);
      flush_tlb(1);
      load_marked(line_a + 64'h23, 1'b1);
      wait_idle();
      expect_hit(line_a + 64'h23, "(i) E2 load of a line cached from the old page");
      reads_before = l2_quadword_reads;
      load({page, 12'he80}, 1'b1);
      wait_idle();
      expect_walk(reads_before, page, "(i) E2 miss in the remapped page");
      configure(CFG_TABLE_BASE, {14'b0, TABLE_D});
      lines_before = l2_line_reads;
      load(line_a + 64'h23, 1'b1);
      wait_idle();
      expect_reloads(lines_before, 1, "(i) E2 load of the old line after a TABLE_BASE write");

      // (j) TLB_FLUSH with translation off: lines stay and hit
      set_enable(1'b0, 1'b1, 1'b1);
      fresh_tag(tag, 1'b0);
      load_line(tag, 60);
      wait_idle();
      lines_before = l2_line_reads;
      flush_tlb(2);
      for (int q = 0; q < 8; q++) begin
        load_marked(line_address(tag, 60, q) + 64'(q), 1'b1);
      end
      store_sized(line_address(tag, 60, 2), 8);
      wait_idle();
      for (int q = 0; q < 8; q++) begin
        expect_hit(line_address(tag, 60, q) + 64'(q), "(j) load after TLB_FLUSH with translation off");
      end
      expect_reloads(lines_before, 0, "(j) loads after TLB_FLUSH with translation off");

      // (j) TLB_FLUSH with walking off: buffered pages fault at once, cached lines still hit
      set_enable(1'b1, 1'b1, 1'b1);
      page = own_page(32'hb800);
      rpn = small_rpn();
      map_by_store(page, rpn);
      flush_tlb();
      line_a = {page, 12'hf00};
      store_sized(line_a + 8, 8);
      for (int q = 0; q < 8; q++) begin
        load(line_a + 64'(16 * q));
      end
      wait_idle();
      set_enable(1'b1, 1'b0, 1'b1);
      store_sized(line_a + 16, 4);
      wait_idle();
      real_addr = mapped_real(line_a);
      cached_real[line_a[63:7]] = real_addr[49:7];
      reads_before = l2_quadword_reads;
      flush_tlb(1);
      store_sized(line_a + 32, 4);
      load_marked(line_a + 64'h33);
      load({page, 12'hf80});
      wait_idle();
      if (l2_quadword_reads != reads_before) begin
        report_error($sformatf("(j) %0d walker reads with walking off", l2_quadword_reads - reads_before));
      end
      expect_hit(line_a + 64'h33, "(j) load of a cached line after TLB_FLUSH with walking off");
      set_enable(1'b1, 1'b1, 1'b1);
      reads_before = l2_quadword_reads;
      store_sized(line_a + 64, 4);
      wait_idle();
      expect_walk(reads_before, page, "(j) store once walking is back on");
      cached_real.delete();
    endtask

    // ---------------------------------------------------------------------------
    // walks behind waiting stores to the page table

    // TABLE_LOW afresh, the table's own page buffered or not, and entry 0x21 either for
    // another page or mapping WALKED_PAGE writable
    static task walk_order_setup(bit page_mapped, bit window_buffered);
      wait_idle();
      wait_written();
      table_create(TABLE_LOW, 20'hf);
      map_page(TABLE_WINDOW, TABLE_LOW[49:12], 1'b1);
      backdoor_write(anchor_qaddr(TABLE_LOW, 20'h4), {1'b0, 64'(random64()), 1'b1, 25'(random64()), WALKED_RPN});
      backdoor_write(entry_qaddr(TABLE_LOW, 20'hf, WALKED_RPN),
                     table_entry(page_mapped ? WALKED_PAGE : 52'hbad, 1'b1, 1'b1, '0, 1'b0));
      set_table(TABLE_LOW, 20'hf);
      set_enable(1'b1, 1'b1, 1'b0);
      if (window_buffered) begin
        touch_page({TABLE_WINDOW, 12'hf00});
      end
      wait_idle();
      wait_written();
    endtask

    // Store S rewrites entry 0x21 through the table's window and must wait: for its line,
    // which a load ahead of it is reloading (L2 latency 40), for a gathering queue that eight
    // store misses fill while L2 holds l2_req_ready low (released at once, every other cycle
    // or at 30%), for the walk of the window page, or behind an older store X that waits
    // (first for its line, then for the full queue). The request right behind S misses the
    // translation buffer for page 0x1234: a pointer load or a store. S either maps the page
    // (entry 0x21 held page 0xbad) or clears its write bit alone. Every walker read of the
    // page's anchor and entry must leave after S's write, and the page's next store must get
    // the translation that S left.
    static task walk_order_cases();
      qword_t      entry;
      qaddr_t      entry_q;
      qaddr_t      anchor_q;
      qaddr_t      data_q;
      logic [63:0] store_va;
      longint      mark;
      longint      start;
      longint      store_accept;
      longint      beats_before;
      int          write_at;
      int          wait_kind;
      string       what;
      string       reason;

      rpn_used[WALKED_RPN] = 1'b1;
      rpn_used[TABLE_LOW[49:12]] = 1'b1;
      entry_q = entry_qaddr(TABLE_LOW, 20'hf, WALKED_RPN);
      anchor_q = anchor_qaddr(TABLE_LOW, 20'h4);
      data_q = {WALKED_RPN, 8'h04};
      store_va = {TABLE_WINDOW, 12'h310};
      for (int variant = 0; variant < 24; variant++) begin
        automatic bit mapped = variant % 2 == 0;
        automatic bit by_store = (variant / 2) % 2 == 1;
        wait_kind = variant / 4;
        case (wait_kind)
          0: reason = "line reloading";
          1: reason = "queue full, L2 released";
          2: reason = "queue full, L2 every other cycle";
          3: reason = "queue full, L2 at 30%";
          4: reason = "own walk";
          default: reason = "behind a waiting store";
        endcase
        what = $sformatf("walk behind a table store that %s (%s, %s)", mapped ? "maps the page" : "clears the write bit",
                         reason, by_store ? "a store walks" : "a load walks");

        walk_order_setup(!mapped, wait_kind != 4);
        l2_latency_min = 40;
        l2_latency_max = 40;
        l2_log.delete();
        l2_logging = 1'b1;
        mark = accepted_count;

        // what S waits for
        case (wait_kind)
          0: begin
            load({TABLE_WINDOW, 12'h300});
          end
          1, 2, 3: begin
            l2_ready_percent = 0;
            for (int i = 0; i < 8; i++) begin
              store_sized({TABLE_WINDOW, 12'h800} + 64'(16 * i), 8);
            end
          end
          5: begin
            l2_writes_held = 1'b1;
            load({TABLE_WINDOW, 12'h300});
            for (int i = 0; i < 8; i++) begin
              store_sized({TABLE_WINDOW, 12'h800} + 64'(16 * i), 8);
            end
            store_sized({TABLE_WINDOW, 12'h320}, 4);
          end
          default: begin
          end
        endcase

        // S, then the request that walks
        entry = reference_read(entry_q);
        if (mapped) begin
          entry = table_entry(WALKED_PAGE, 1'b1, 1'b1, '0, 1'b0);
          store_marked(store_va, entry[127:0], 16'hffff);
        end else begin
          entry[52] = 1'b0;
          store_marked(store_va, entry[127:0], 16'h0040);
        end
        if (by_store) begin
          store_sized({WALKED_PAGE, 12'h040}, 8, 1'b1);
        end else begin
          load({WALKED_PAGE, mapped ? 12'h040 : 12'h080}, 1'b1);
        end
        wait_accepted(mark + 1);
        start = cycle;

        // X is reissued once the line is in and waits for the full queue, so that S behind it
        // waits again. L2 then takes one write: X gets the entry, S is reissued and waits for
        // the queue, and the request behind S enters in S's reissue cycle.
        if (wait_kind == 5) begin
          wait_accepted(mark + 11);
          beats_before = l2_beats;
          while (l2_beats < beats_before + 8) begin
            @(posedge clk);
          end
          wait_cycles(6);
          l2_ready_pulse_cycle = cycle + 1;
          for (int guard = 0; guard < 100 && accepted_count < mark + 12; guard++) begin
            @(posedge clk);
          end
          if (accepted_count < mark + 12) begin
            report_error($sformatf("bench: %s: the request behind S was not taken after one write", what));
          end
          l2_ready_pulse_cycle = -1;
        end

        // L2 released once both are in
        if ((wait_kind >= 1 && wait_kind <= 3) || wait_kind == 5) begin
          wait_accepted(mark + (wait_kind == 5 ? 12 : 10));
          wait_cycles(8);
          case (wait_kind)
            2: l2_ready_alternate = 1'b1;
            3: l2_ready_percent = 30;
            default: l2_ready_percent = 100;
          endcase
          l2_writes_held = 1'b0;
        end
        wait_idle();
        l2_ready_alternate = 1'b0;
        l2_ready_percent = 100;

        // the page's next store, after a load walked it
        if (!by_store) begin
          store_sized({WALKED_PAGE, 12'h040}, 8, 1'b1);
        end
        wait_idle();
        wait_written();
        l2_logging = 1'b0;
        l2_latency_min = 3;
        l2_latency_max = 8;

        store_accept = marked_cycle_of[store_va] - marked_latency_of[store_va];
        if (marked_latency_of[store_va] <= HIT_LIMIT) begin
          report_error($sformatf("bench: %s: the table store answered in %0d cycles without waiting", what, marked_latency_of[store_va]));
        end
        write_at = logged_at(CMD_WRITE_QW, entry_q);
        if (write_at < 0) begin
          report_error($sformatf("%s: no write of the table entry", what));
        end else if (logged_at(CMD_READ_QW, anchor_q) < 0) begin
          report_error($sformatf("%s: the page was not walked", what));
        end else begin
          foreach (l2_log[i]) begin
            if (l2_log[i].cmd == CMD_READ_QW && (l2_log[i].q == anchor_q || l2_log[i].q == entry_q) && i < write_at) begin
              report_error($sformatf("%s: walker read of %h taken in cycle %0d, before the write of the entry in cycle %0d (store taken in cycle %0d)",
                                     what, {l2_log[i].q, 4'b0000}, l2_log[i].cycle - start,
                                     l2_log[write_at].cycle - start, store_accept - start));
            end
          end
        end
        if (logged_count(CMD_WRITE_QW, data_q) != int'(mapped)) begin
          report_error($sformatf("%s: %0d writes to real %h by the page's store, expected %0d",
                                 what, logged_count(CMD_WRITE_QW, data_q), {data_q, 4'b0000}, int'(mapped)));
        end
      end
    endtask

    // ---------------------------------------------------------------------------
    // reset in mid-traffic

    static task test_reset();
      logic [50:0] tag;
      logic [50:0] hot;
      logic [50:0] stored [3];
      longint      mark;

      set_enable(1'b0, 1'b0, 1'b1);
      l2_latency_min = 6;
      l2_latency_max = 14;
      fresh_tag(hot, 1'b0);
      load_line(hot, 1);
      wait_idle();

      // during the tag walk, with a request offered through reset
      load(line_address(hot, 1, 0));
      apply_reset(3);
      wait_cycles(20);
      apply_reset(1);
      wait_idle();

      // during a reload, at several beats
      for (int beat = 0; beat < 9; beat++) begin
        set_enable(1'b0, 1'b0, 1'b1);
        fresh_tag(tag, 1'b0);
        load(line_address(tag, 2 + beat, beat % 8));
        mark = l2_beats;
        while (l2_beats < mark + beat) begin
          @(posedge clk);
        end
        if (beat == 8) begin
          l2_ready_percent = 0;
          load(line_address(tag, 20 + beat, 0));
          wait_cycles(12);
        end
        load(line_address(tag, 2 + beat, beat % 8), 1'b1);
        apply_reset(beat % 3 + 1);
        l2_ready_percent = 100;
        wait_idle();
        load_line(tag, 2 + beat);
        wait_idle();
      end

      // L1: in the cycle after L2 takes a line read, with a miss to another line offered at once
      for (int rep = 0; rep < 2; rep++) begin
        fresh_tag(tag, 1'b0);
        mark = l2_line_reads;
        load(line_address(tag, 40 + rep, 2), 1'b1);
        while (l2_line_reads == mark) begin
          @(posedge clk);
        end
        fresh_tag(stored[0], 1'b0);
        load(line_address(stored[0], 40 + rep, 5), 1'b1);
        apply_reset(1 + rep);
        wait_idle();
        load_line(tag, 40 + rep);
        wait_idle();
      end

      // during a store burst
      for (int rep = 0; rep < 3; rep++) begin
        set_enable(1'b0, 1'b0, rep != 1);
        for (int i = 0; i < 3; i++) begin
          fresh_tag(stored[i], 1'b0);
        end
        load_line(stored[0], 12);
        wait_idle();
        l2_ready_percent = 40;
        mark = accepted_count;
        for (int i = 0; i < 40; i++) begin
          store_sized(line_address(stored[i % 3], 12, (i / 3) % 8) + 64'(i % 2) * 8, 8, 1'(i % 4 == 0));
        end
        while (accepted_count < mark + 12 + 6 * rep) begin
          @(posedge clk);
        end
        apply_reset(2);
        pending.delete();
        l2_ready_percent = 100;
        load(line_address(stored[0], 12, 0));
        wait_idle();
        for (int i = 0; i < 3; i++) begin
          load_line(stored[i], 12);
        end
        wait_idle();
      end

      // during a walk, at once and two cycles after L2 takes the walker's read
      for (int rep = 0; rep < 2; rep++) begin
        translation_on(20'hff);
        fresh_tag(tag);
        mark = l2_quadword_reads;
        store_sized(line_address(tag, 14, 0), 8);
        while (l2_quadword_reads == mark) begin
          @(posedge clk);
        end
        wait_cycles(2 * rep);
        load(line_address(tag, 14, 0));
        apply_reset(2);
        wait_idle();
      end

      // during the tag walk of a table change
      translation_on(20'hff);
      fresh_tag(tag);
      load(line_address(tag, 15, 0));
      wait_idle();
      set_table(TABLE_A, 20'hff);
      wait_cycles(20);
      apply_reset(1);
      load(line_address(tag, 15, 0));
      wait_idle();

      // while a stream of hits is being taken
      load_line(hot, 1);
      wait_idle();
      for (int i = 0; i < 30; i++) begin
        load(line_address(hot, 1, i % 8));
      end
      wait_cycles(10);
      apply_reset(1);
      wait_idle();
      for (int i = 0; i < 10; i++) begin
        load(line_address(hot, 1, i % 8));
      end
      wait_idle();

      // TLB_FLUSH and reset: reset while the flush waits for L2 to take its queued stores, 1 to
      // 8 cycles after it is taken, then a load and a flush offered through the reset and in the
      // first cycle after it
      for (int delay = 1; delay <= 8; delay++) begin
        set_enable(1'b0, 1'b0, 1'b1);
        fresh_tag(tag, 1'b0);
        load_line(tag, 50 + delay % 4);
        wait_idle();
        l2_ready_percent = 0;
        mark = accepted_count;
        for (int i = 0; i < 4; i++) begin
          store_sized(line_address(tag, 50 + delay % 4, i), 8, 1'(i == delay % 4));
        end
        flush_tlb(delay % 3);
        wait_accepted(mark + 5);
        wait_cycles(delay - 1);
        if (!config_in_flight) begin
          report_error("reset case: TLB_FLUSH answered while L2 held its queued stores");
        end
        if (delay % 2 == 0) begin
          flush_tlb();
          load(line_address(hot, 1, delay % 8), 1'b1);
        end else begin
          load(line_address(hot, 1, delay % 8), 1'b1);
          flush_tlb();
        end
        apply_reset(1 + delay % 2);
        l2_ready_percent = 100;
        wait_idle();
        load_line(tag, 50 + delay % 4);
        wait_idle();
      end

      // reset in the cycles between a TLB_FLUSH with the queue empty and its response
      for (int delay = 0; delay < 3; delay++) begin
        mark = accepted_count;
        flush_tlb(2);
        wait_accepted(mark + 1);
        wait_cycles(delay);
        apply_reset(1);
        flush_tlb();
        wait_idle();
      end

      // TLB_FLUSH in a burst of translated traffic, with a reset after 8 to 20 requests
      for (int rep = 0; rep < 4; rep++) begin
        translation_on(20'hff);
        for (int i = 0; i < 3; i++) begin
          fresh_tag(stored[i]);
        end
        load_line(stored[0], 13);
        wait_idle();
        l2_ready_percent = 50;
        mark = accepted_count;
        for (int i = 0; i < 24; i++) begin
          case (i % 6)
            2: flush_tlb();
            4: load(line_address(stored[i % 3], 13, i % 8), 1'b1);
            default: store_sized(line_address(stored[i % 3], 13, (i / 3) % 8) + 64'(i % 2) * 8, 8, 1'(i % 4 == 0));
          endcase
        end
        wait_accepted(mark + 8 + 4 * rep);
        apply_reset(1 + rep % 2);
        pending.delete();
        l2_ready_percent = 100;
        wait_idle();
      end
    endtask

    // ---------------------------------------------------------------------------
    // random mix on a small footprint

    static task test_random();
      int          count;
      int          translate_mode;
      bit          gather_on;
      bit          translate_on;
      logic [50:0] tags [24];
      int          sets [24];
      int          line;
      int          previous_line;
      int          qw;
      int          size;
      int          offset;
      int          choice;
      logic [63:0] va;
      logic [15:0] be;

      count = 5000;
      translate_mode = 0;
      gather_on = 1'b1;
      void'($value$plusargs("count=%d", count));
      void'($value$plusargs("translate=%d", translate_mode));
      void'($value$plusargs("gather=%d", gather_on));
      void'($value$plusargs("l2_ready=%d", l2_ready_percent));
      void'($value$plusargs("l2_latency_min=%d", l2_latency_min));
      void'($value$plusargs("l2_latency_max=%d", l2_latency_max));
      // long L2 latencies, answered in any order
      l2_any_order = l2_latency_max > 12;
      void'($value$plusargs("l2_any_order=%d", l2_any_order));
      l2_beat_gap_percent = 10;
      void'($value$plusargs("beat_gaps=%d", l2_beat_gap_percent));
      l2_ready_bursts = 1'b1;
      upper_bits = 14'(random64());

      // six lines in each of three sets, two in each of three more
      table_create(TABLE_A, 20'(random_below(2) == 0 ? 20'h3 : 20'h1f));
      for (int i = 0; i < 24; i++) begin
        fresh_tag(tags[i], 1'b0);
        sets[i] = i < 18 ? 3 * (i % 3) + 17 : 40 + (i % 3);
        case (random_below(10))
          0: ;
          1: begin
            map_page({tags[i], 1'b0}, new_rpn(), 1'b0);
            map_page({tags[i], 1'b1}, new_rpn(), 1'b0);
          end
          default: begin
            map_page({tags[i], 1'b0}, new_rpn(), 1'b1);
            map_page({tags[i], 1'b1}, new_rpn(), 1'b1);
          end
        endcase
      end
      translate_on = translate_mode != 0;
      set_table(TABLE_A, build_mask);
      set_enable(translate_on, 1'b1, gather_on);

      previous_line = 0;
      qw = 0;
      for (int n = 0; n < count; n++) begin
        if (chance(40)) begin
          line = previous_line;
          qw = (qw + 1) % 8;
        end else begin
          line = chance(50) ? random_below(6) : random_below(24);
          qw = random_below(8);
        end
        previous_line = line;
        va = line_address(tags[line], sets[line], qw);
        choice = random_below(100);
        if (choice < 48) begin
          load(va + 64'(random_below(16)), 1'(chance(30)), chance(70) ? 0 : random_below(4));
        end else if (choice < 52) begin
          size = 3 + random_below(4);
          for (int k = 0; k < size; k++) begin
            store(va, random128(), 16'(random64()), 1'(chance(50)), 0);
          end
        end else if (choice < 94) begin
          case (random_below(7))
            0: size = 16;
            1: size = 8;
            2: size = 4;
            3: size = 2;
            default: size = 1;
          endcase
          offset = random_below(16 / size) * size;
          be = 16'((32'h1 << size) - 1) << offset;
          if (chance(8)) begin
            be = 16'(random64());
          end
          store(va, random128(), be, 1'(chance(30)), chance(70) ? 0 : random_below(4));
        end else if (choice < 97) begin
          gather_on = !gather_on;
          set_enable(translate_on, 1'b1, gather_on);
        end else if (choice < 98) begin
          if (translate_mode == 2) begin
            translate_on = !translate_on;
            set_enable(translate_on, 1'b1, gather_on);
          end else begin
            load(va, 1'b1);
          end
        end else if (choice < 99) begin
          push(2'd3, va, random128(), 16'hffff, 1'b1, 0, 1'b0);
        end else if (translate_mode != 0 && chance(50)) begin
          flush_tlb(random_below(3));
        end else begin
          configure(8'(8'h20 + random_below(200)), random64());
        end
      end
      wait_idle();
      for (int i = 0; i < 24; i++) begin
        load_line(tags[i], sets[i]);
      end
      wait_idle();
    endtask

    // ---------------------------------------------------------------------------
    // run

    static task run();
      // every variable is set here, so that random starting values change nothing
      errors = 0;
      cycle = 0;
      store_latency_limit = 0;
      store_latency_exact = 1'b0;
      critical_beat_cycle = -1;
      last_beat_cycle = -1;
      config_in_flight = 1'b0;
      config_accept_cycle = -1;
      last_ready = 1'b0;
      last_accept_cycle = -1;
      stores_unwritten = 0;
      last_write_cycle = -1;
      flush_count = 0;
      flush_exact_count = 0;
      flush_drain_count = 0;
      flush_response_cycle = -1;
      flush_latency = 0;
      flush_drain_cycle = -1;
      flush_drained = 1'b0;
      flush_reloads_active = 0;
      marked_response_cycle = -1;
      marked_displaced = 1'b0;
      upper_bits = 14'h2c1;
      tag_counter = 0;
      serial_count = 0;
      store_sequence = 0;
      last_first_store = 0;
      accepted_count = 0;
      load_count = 0;
      store_count = 0;
      other_count = 0;
      response_count = 0;
      fault_count = 0;
      hit_checked_count = 0;
      exempt_count = 0;
      behind_store_count = 0;
      behind_store_worst = 0;
      critical_count = 0;
      for (int i = 0; i <= 8; i++) begin
        latency_histogram[i] = 0;
      end
      measure_first = 0;
      measure_last = 0;
      measure_count = 0;
      for (int i = 0; i < 16; i++) begin
        busy[i] = 1'b0;
      end
      table_base = '0;
      hash_mask = '0;
      enable = '0;
      offering = 1'b0;
      gap_loaded = 1'b0;
      gap_left = 0;
      offered_id = '0;
      l2_credits = 0;
      l2_answer = 0;
      l2_any_order = 1'b0;
      l2_held.delete();
      beat_index = 0;
      reload_busy[0] = 1'b0;
      reload_busy[1] = 1'b0;
      reload_line[0] = '0;
      reload_line[1] = '0;
      walker_busy = 1'b0;
      l2_ready_percent = 100;
      l2_ready_now = 100;
      l2_ready_bursts = 1'b0;
      l2_ready_alternate = 1'b0;
      l2_latency_min = 4;
      l2_latency_max = 12;
      l2_beat_gap_percent = 0;
      l2_beat_spacing = 1;
      l2_last_beat_spacing = 0;
      l2_ready_pulse_cycle = -1;
      l2_writes_held = 1'b0;
      l2_logging = 1'b0;
      l2_line_reads = 0;
      l2_quadword_reads = 0;
      l2_writes = 0;
      l2_beats = 0;
      l2_overtakes = 0;
      reset_cycles_left = 4;
      sampled_rst_n = 1'b1;
      reset_end_cycle = -1000;
      reset_count = 0;
      armed = 1'b0;
      last_l2_valid = 1'b0;
      last_l2_ready = 1'b0;
      last_l2_cmd = '0;
      last_l2_id = '0;
      last_l2_addr = '0;
      last_l2_data = '0;
      last_l2_be = '0;
      last_l2_tag = 1'b0;
      build_base = TABLE_A;
      build_mask = '0;
      rpn_high = 1'b0;

      rst_n_drive = 1'b0;
      lsu_req_valid_drive = 1'b0;
      lsu_req_op_drive = '0;
      lsu_req_ptr_drive = 1'b0;
      lsu_req_id_drive = '0;
      lsu_req_addr_drive = '0;
      lsu_req_wdata_drive = '0;
      lsu_req_be_drive = '0;
      l2_req_ready_drive = 1'b0;
      l2_ret_valid_drive = 1'b0;
      l2_ret_id_drive = '0;
      l2_ret_qw_drive = '0;
      l2_ret_data_drive = '0;
      l2_ret_tag_drive = 1'b0;
      scan_en_drive = 1'b0;
      scan_in_drive = '0;

      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = mix64(64'(seed) ^ 64'h1d1d_0000_0000_0001);
      cycle_limit = 400000;
      trace = $test$plusargs("trace");
      void'($value$plusargs("cycles=%d", cycle_limit));
      // reset and tag walk
      wait_cycles(8);
      $display("run %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
      while (!lsu_req_ready) begin
        @(posedge clk);
        if (cycle > 500) begin
          report_error("request port never ready after reset");
          break;
        end
      end

      case (test_name)
        "workload":  test_workload();
        "streams":   test_streams();
        "pipeline":  test_pipeline();
        "translate": test_translate();
        "reset":     test_reset();
        "random":    test_random();
        default: begin
          report_error($sformatf("unknown test %s", test_name));
        end
      endcase
      finish_run();
    endtask

  endclass

  // Inputs change and outputs are read on the falling edge, half a cycle from the edge
  // that samples them, so zero-delay netlists with gated clocks see no race.
  always @(negedge clk) begin
    bench::step();
    rst_n = rst_n_drive;
    lsu_req_valid = lsu_req_valid_drive;
    lsu_req_op = lsu_req_op_drive;
    lsu_req_ptr = lsu_req_ptr_drive;
    lsu_req_id = lsu_req_id_drive;
    lsu_req_addr = lsu_req_addr_drive;
    lsu_req_wdata = lsu_req_wdata_drive;
    lsu_req_be = lsu_req_be_drive;
    l2_req_ready = l2_req_ready_drive;
    l2_ret_valid = l2_ret_valid_drive;
    l2_ret_id = l2_ret_id_drive;
    l2_ret_qw = l2_ret_qw_drive;
    l2_ret_data = l2_ret_data_drive;
    l2_ret_tag = l2_ret_tag_drive;
    scan_en = scan_en_drive;
    scan_in = scan_in_drive;
  end

  initial begin
    rst_n = 1'b0;
    lsu_req_valid = 1'b0;
    lsu_req_op = '0;
    lsu_req_ptr = 1'b0;
    lsu_req_id = '0;
    lsu_req_addr = '0;
    lsu_req_wdata = '0;
    lsu_req_be = '0;
    l2_req_ready = 1'b0;
    l2_ret_valid = 1'b0;
    l2_ret_id = '0;
    l2_ret_qw = '0;
    l2_ret_data = '0;
    l2_ret_tag = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bench::run();
  end

endmodule
