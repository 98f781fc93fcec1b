// L1 data cache of one core: 32 KB, 4 ways, virtually indexed and tagged, write-through
module l1d
  import l1d_pkg::*;
#(
  parameter int TLB_ENTRIES = 20
) (
  input  logic         clk,
  input  logic         rst_n,

  // load-store unit request
  input  logic         lsu_req_valid,
  output logic         lsu_req_ready,
  input  logic [1:0]   lsu_req_op,
  input  logic         lsu_req_ptr,
  input  logic [3:0]   lsu_req_id,
  input  logic [63:0]  lsu_req_addr,
  input  logic [127:0] lsu_req_wdata,
  input  logic [15:0]  lsu_req_be,

  // load-store unit response
  output logic         lsu_rsp_valid,
  output logic [3:0]   lsu_rsp_id,
  output logic [1:0]   lsu_rsp_status,
  output logic [127:0] lsu_rsp_data,
  output logic         lsu_rsp_tag,

  // L2 request
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [1:0]   l2_req_cmd,
  output logic [1:0]   l2_req_id,
  output logic [49:0]  l2_req_addr,
  output logic [127:0] l2_req_data,
  output logic [15:0]  l2_req_be,
  output logic         l2_req_tag,

  // L2 return
  input  logic         l2_ret_valid,
  input  logic [1:0]   l2_ret_id,
  input  logic [2:0]   l2_ret_qw,
  input  logic [127:0] l2_ret_data,
  input  logic         l2_ret_tag,
  output logic         l2_ret_credit,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // request queue
  logic                       accept;
  logic [1:0]                 queue_tail;
  logic                       queue_room;
  logic [1:0]                 tc_index;
  logic [1:0]                 tc_op;
  logic                       tc_ptr;
  logic [3:0]                 tc_id;
  logic [63:0]                tc_addr;
  logic [VPN_BITS-1:0]        ac_page;
  logic                       older_waiting;
  logic                       older_waiting_line;
  logic                       older_store_quadword;
  logic                       tc_cancel;
  logic [2:0]                 tc_cause;
  logic                       tc_cause_reload;
  logic [1:0]                 fm_index;
  logic                       fm_release;
  logic                       fm_ptr;
  logic [3:0]                 fm_id;
  logic [12:0]                fm_addr;
  logic [127:0]               fm_wdata;
  logic [15:0]                fm_be;
  logic                       reissue;
  logic [1:0]                 reissue_index;
  logic [8:0]                 reissue_row;
  logic                       waiting_next;

  // reloads and returns
  logic [RELOADS-1:0]         reload_match;
  logic [RELOADS-1:0]         reload_beat_ready;
  logic                       reload_beat_now;
  logic [WAYS-1:0]            victim_mask;
  logic [WAYS-1:0]            reload_hit_way;
  logic                       reload_hit_ptr;
  logic                       reload_free;
  logic                       other_busy;
  logic [1:0]                 other_way;
  logic                       alloc;
  logic [LINE_ADDR_BITS-1:0]  alloc_real_line;
  logic [RELOADS-1:0]         reload_request;
  logic [49:0]                reload_addr [RELOADS];
  logic [RELOADS-1:0]         reload_sent;
  logic [RELOADS-1:0]         reload_active;
  logic [5:0]                 reload_set [RELOADS];
  logic [1:0]                 reload_way [RELOADS];
  logic [8*RELOADS-1:0]       reload_beats;
  logic                       beat_valid;
  logic                       beat_entry;
  logic [2:0]                 beat_qw;
  logic                       beat_tag;
  logic [127:0]               beat_data;
  logic                       walker_beat;
  logic [1:0]                 beat_way;
  logic [5:0]                 beat_set;
  logic                       complete;
  logic [63:0]                complete_row;
  logic                       critical_capture;
  logic                       critical;
  logic [3:0]                 critical_id;
  logic [3:0]                 critical_offset;
  logic                       critical_tag;

  // translation and walker
  logic                       tlb_hit;
  logic [RPN_BITS-1:0]        tlb_rpn;
  logic                       tlb_writable;
  logic                       tlb_fault;
  logic                       walk_start;
  logic                       walker_idle;
  logic                       walker_request;
  logic [49:0]                walker_addr;
  logic                       walker_sent;
  logic [VPN_BITS-1:0]        walk_vpn;
  logic                       walk_found;
  logic                       walk_fault;
  logic [RPN_BITS-1:0]        walk_rpn;
  logic                       walk_writable;

  // write buffer and gathering queue
  logic [BUFFER_ENTRIES-1:0]  buffer_row_match;
  logic                       buffer_free_one;
  logic                       buffer_free_two;
  logic [2:0]                 buffer_held_next;
  logic                       buffer_write;
  logic [1:0]                 buffer_write_way;
  logic [BUFFER_ENTRIES-1:0]  buffer_written;
  logic [127:0]               buffer_data [BUFFER_ENTRIES];
  logic                       buffer_ptr  [BUFFER_ENTRIES];
  logic [1:0]                 buffer_way  [BUFFER_ENTRIES];
  logic [BUFFER_ENTRIES-1:0]  buffer_select;
  logic [1:0]                 drain_valid;
  logic [8:0]                 drain_row  [2];
  logic [1:0]                 drain_way  [2];
  logic [127:0]               drain_data [2];
  logic                       drain_ptr  [2];
  logic [1:0]                 drained;
  logic                       gather_write;
  logic [QW_ADDR_BITS-1:0]    gather_addr;
  logic [GATHER_ENTRIES-1:0]  gather_allocated;
  logic                       gather_valid;
  logic [QW_ADDR_BITS-1:0]    gather_send_addr;
  logic [127:0]               gather_send_data;
  logic [15:0]                gather_send_be;
  logic                       gather_send_tag;
  logic                       gather_send;
  logic                       gather_accepted;
  logic [3:0]                 gather_count;
  logic [GATHER_ENTRIES-1:0]  gather_unsent;

  // configuration
  logic                       config_write;
  logic                       config_remap;
  logic                       config_flush;
  logic [QW_ADDR_BITS-1:0]    table_base;
  logic [HASH_BITS-1:0]       hash_mask;
  logic                       translate;
  logic                       walk_enable;
  logic                       gather;
  logic                       flush;
  logic                       drop_translations;
  logic                       flush_wait;
  logic                       flush_hold;
  logic                       flush_done;
  logic                       walking;
  logic [5:0]                 walk_set;
  logic                       config_busy_next;
  logic                       config_done;
  logic [3:0]                 config_done_id;

  // pipeline and data path
  logic                       tc_valid;
  logic [WAYS-1:0]            tag_hit;
  logic [WAYS-1:0]            tag_ptr;
  logic [WAYS-1:0]            tc_hit;
  logic [1:0]                 victim;
  logic                       beat_capture;
  logic [WAYS-1:0]            fm_hit;
  logic                       quadword_ptr;
  logic                       use_beat;
  logic                       reload_ptr_valid;
  logic                       reload_ptr;
  logic                       plru_update;
  logic [1:0]                 plru_way;
  logic [127:0]               merged;
  logic                       response_gate;
  logic                       response_data;
  logic [3:0]                 response_offset;
  logic                       response_tag;

  // macro pins
  logic                       data_enable [WAYS][2];
  logic                       data_write  [WAYS][2];
  logic [7:0]                 data_row    [2];
  logic [127:0]               data_wdata  [2];
  logic [127:0]               macro_data  [WAYS][2];
  logic                       tag_read;
  logic [5:0]                 tag_read_set;
  logic [WAYS-1:0]            tag_write;
  logic [5:0]                 tag_write_set;
  logic [63:0]                tag_write_row;
  logic [63:0]                tag_write_mask;
  logic [63:0]                tag_row [WAYS];
  logic [WAYS-1:0]            written_hit;
  logic                       written_ptr;

  l1d_request_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ready              (lsu_req_ready),
    .accept             (accept),
    .accept_op          (lsu_req_op),
    .accept_ptr         (lsu_req_ptr),
    .accept_id          (lsu_req_id),
    .accept_addr        (lsu_req_addr),
    .accept_wdata       (lsu_req_wdata),
    .accept_be          (lsu_req_be),
    .tail               (queue_tail),
    .room               (queue_room),
    .tc_valid           (tc_valid),
    .tc_index           (tc_index),
    .tc_op              (tc_op),
    .tc_ptr             (tc_ptr),
    .tc_id              (tc_id),
    .tc_addr            (tc_addr),
    .ac_page            (ac_page),
    .older_waiting      (older_waiting),
    .older_waiting_line (older_waiting_line),
    .older_store_quadword (older_store_quadword),
    .tc_cancel          (tc_cancel),
    .tc_cause           (tc_cause),
    .tc_cause_reload    (tc_cause_reload),
    .fm_index           (fm_index),
    .fm_release         (fm_release),
    .fm_ptr             (fm_ptr),
    .fm_id              (fm_id),
    .fm_addr            (fm_addr),
    .fm_wdata           (fm_wdata),
    .fm_be              (fm_be),
    .walker_idle        (walker_idle),
    .reload_free        (reload_free),
    .reload_active      (reload_active),
    .reload_beats       (reload_beats),
    .gather_room        (!gather_count[3]),
    .buffer_room        (buffer_free_one),
    .reissue_allowed    (!beat_valid),
    .reissue            (reissue),
    .reissue_index      (reissue_index),
    .reissue_row        (reissue_row),
    .waiting_next       (waiting_next)
  );

  l1d_pipeline u_pipeline (
    .clk                (clk),
    .rst_n              (rst_n),
    .lsu_req_valid      (lsu_req_valid),
    .lsu_req_op         (lsu_req_op),
    .lsu_req_row        (lsu_req_addr[12:4]),
    .lsu_req_ready      (lsu_req_ready),
    .accept             (accept),
    .lsu_rsp_valid      (lsu_rsp_valid),
    .lsu_rsp_id         (lsu_rsp_id),
    .lsu_rsp_status     (lsu_rsp_status),
    .l2_ret_valid       (l2_ret_valid),
    .l2_ret_walker      (l2_ret_id[1]),
    .queue_tail         (queue_tail),
    .queue_room         (queue_room),
    .reissue            (reissue),
    .reissue_index      (reissue_index),
    .waiting_next       (waiting_next),
    .tc_index           (tc_index),
    .tc_op              (tc_op),
    .tc_ptr             (tc_ptr),
    .tc_addr            (tc_addr[49:0]),
    .older_waiting      (older_waiting),
    .older_waiting_line (older_waiting_line),
    .older_store_quadword (older_store_quadword),
    .tc_cancel          (tc_cancel),
    .tc_cause           (tc_cause),
    .tc_cause_reload    (tc_cause_reload),
    .fm_index           (fm_index),
    .fm_release         (fm_release),
    .fm_id              (fm_id),
    .fm_addr            (fm_addr),
    .tc_valid           (tc_valid),
    .tag_hit            (tag_hit),
    .reload_match       (reload_match),
    .reload_beat_ready  (reload_beat_ready),
    .reload_beat_now    (reload_beat_now),
    .reload_hit_way     (reload_hit_way),
    .reload_hit_ptr     (reload_hit_ptr),
    .reload_free        (reload_free),
    .victim             (victim),
    .tlb_hit            (tlb_hit),
    .tlb_rpn            (tlb_rpn),
    .tlb_writable       (tlb_writable),
    .tlb_fault          (tlb_fault),
    .translate          (translate),
    .walk_enable        (walk_enable),
    .walker_idle        (walker_idle),
    .gather_count       (gather_count),
    .buffer_row_match   (buffer_row_match),
    .buffer_written     (buffer_written),
    .buffer_free_one    (buffer_free_one),
    .buffer_free_two    (buffer_free_two),
    .buffer_held_next   (buffer_held_next),
    .buffer_way         (buffer_way),
    .tc_hit             (tc_hit),
    .walk_start         (walk_start),
    .alloc              (alloc),
    .alloc_real_line    (alloc_real_line),
    .beat_capture       (beat_capture),
    .critical_capture   (critical_capture),
    .fm_hit             (fm_hit),
    .quadword_ptr       (quadword_ptr),
    .buffer_select      (buffer_select),
    .use_beat           (use_beat),
    .reload_ptr_valid   (reload_ptr_valid),
    .reload_ptr         (reload_ptr),
    .buffer_write       (buffer_write),
    .buffer_write_way   (buffer_write_way),
    .gather_write       (gather_write),
    .gather_addr        (gather_addr),
    .plru_update        (plru_update),
    .plru_way           (plru_way),
    .config_write       (config_write),
    .config_flush       (config_flush),
    .config_remap       (config_remap),
    .critical           (critical),
    .critical_id        (critical_id),
    .critical_offset    (critical_offset),
    .critical_tag       (critical_tag),
    .config_done        (config_done),
    .config_done_id     (config_done_id),
    .config_busy_next   (config_busy_next),
    .flush_wait         (flush_wait),
    .flush_hold         (flush_hold),
    .flush_done         (flush_done),
    .response_gate      (response_gate),
    .response_data      (response_data),
    .response_offset    (response_offset),
    .response_tag       (response_tag)
  );

  l1d_tag_compare u_tag_compare (
    .row         (tag_row),
    .tag         (tc_addr[63:13]),
    .qw          (tc_addr[6:4]),
    .masked      (victim_mask),
    .written_hit (written_hit),
    .written_ptr (written_ptr),
    .hit         (tag_hit),
    .ptr         (tag_ptr)
  );

  l1d_reload u_reload (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tc_addr            (tc_addr),
    .match              (reload_match),
    .beat_ready         (reload_beat_ready),
    .beat_now           (reload_beat_now),
    .victim_mask        (victim_mask),
    .hit_way            (reload_hit_way),
    .hit_ptr            (reload_hit_ptr),
    .free               (reload_free),
    .other_busy         (other_busy),
    .other_way          (other_way),
    .alloc              (alloc),
    .alloc_real_line    (alloc_real_line),
    .alloc_id           (tc_id),
    .alloc_ptr_load     (tc_ptr),
    .alloc_way          (victim),
    .alloc_older_stores (gather_unsent | gather_allocated),
    .gather_unsent      (gather_unsent),
    .read_request       (reload_request),
    .read_addr          (reload_addr),
    .read_sent          (reload_sent),
    .incoming           (l2_ret_valid && !l2_ret_id[1]),
    .incoming_entry     (l2_ret_id[0]),
    .incoming_qw        (l2_ret_qw),
    .beat_valid         (beat_valid),
    .beat_entry         (beat_entry),
    .beat_qw            (beat_qw),
    .beat_tag           (beat_tag),
    .beat_way           (beat_way),
    .beat_set           (beat_set),
    .complete           (complete),
    .complete_row       (complete_row),
    .critical_capture   (critical_capture),
    .critical           (critical),
    .critical_id        (critical_id),
    .critical_offset    (critical_offset),
    .critical_tag       (critical_tag),
    .active             (reload_active),
    .victim_set         (reload_set),
    .victim_way         (reload_way),
    .beat_map           (reload_beats)
  );

  l1d_translation #(
    .TLB_ENTRIES (TLB_ENTRIES)
  ) u_translation (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .vpn           (ac_page),
    .hit           (tlb_hit),
    .rpn           (tlb_rpn),
    .writable      (tlb_writable),
    .fault         (tlb_fault),
    .walk_start    (walk_start),
    .walk_vpn      (walk_vpn),
    .walk_found    (walk_found),
    .walk_fault    (walk_fault),
    .walk_rpn      (walk_rpn),
    .walk_writable (walk_writable),
    .flush         (flush),
    .drop          (drop_translations)
  );

  l1d_walker u_walker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (walk_start),
    .start_vpn        (tc_addr[63:12]),
    .idle             (walker_idle),
    .table_base       (table_base),
    .hash_mask        (hash_mask),
    .stores_unsent    (|gather_unsent),
    .read_request     (walker_request),
    .read_addr        (walker_addr),
    .read_sent        (walker_sent),
    .beat_valid       (walker_beat),
    .beat_entry_valid (beat_data[63]),
    .beat_vpn         (beat_data[51:0]),
    .beat_writable    (beat_data[52]),
    .beat_page        (beat_data[37:0]),
    .beat_next_valid  (beat_data[127]),
    .beat_next        (beat_data[101:64]),
    .vpn              (walk_vpn),
    .found            (walk_found),
    .fault            (walk_fault),
    .rpn              (walk_rpn),
    .writable         (walk_writable)
  );

  l1d_write_buffer u_write_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tc_row        (tc_addr[12:4]),
    .row_match     (buffer_row_match),
    .free_one      (buffer_free_one),
    .free_two      (buffer_free_two),
    .held_next     (buffer_held_next),
    .write         (buffer_write),
    .write_row     (fm_addr[12:4]),
    .write_way     (buffer_write_way),
    .write_data    (merged),
    .write_ptr     (fm_ptr),
    .written       (buffer_written),
    .data          (buffer_data),
    .ptr           (buffer_ptr),
    .way           (buffer_way),
    .reload_active (reload_active),
    .reload_set    (reload_set),
    .reload_way    (reload_way),
    .drain_valid   (drain_valid),
    .drain_row     (drain_row),
    .drain_way     (drain_way),
    .drain_data    (drain_data),
    .drain_ptr     (drain_ptr),
    .drained       (drained)
  );

  l1d_gather_queue u_gather_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (gather_write),
    .write_addr (gather_addr),
    .write_data (fm_wdata),
    .write_be   (fm_be),
    .write_tag  (fm_ptr),
    .gather     (gather),
    .allocated  (gather_allocated),
    .send_valid (gather_valid),
    .send_addr  (gather_send_addr),
    .send_data  (gather_send_data),
    .send_be    (gather_send_be),
    .send_tag   (gather_send_tag),
    .send       (gather_send),
    .accepted   (gather_accepted),
    .count      (gather_count),
    .unsent     (gather_unsent)
  );

  l1d_l2_port u_l2_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_cmd      (l2_req_cmd),
    .l2_req_id       (l2_req_id),
    .l2_req_addr     (l2_req_addr),
    .l2_req_data     (l2_req_data),
    .l2_req_be       (l2_req_be),
    .l2_req_tag      (l2_req_tag),
    .l2_ret_valid    (l2_ret_valid),
    .l2_ret_id       (l2_ret_id),
    .l2_ret_qw       (l2_ret_qw),
    .l2_ret_data     (l2_ret_data),
    .l2_ret_tag      (l2_ret_tag),
    .l2_ret_credit   (l2_ret_credit),
    .walker_request  (walker_request),
    .walker_addr     (walker_addr),
    .walker_sent     (walker_sent),
    .reload_request  (reload_request),
    .reload_addr     (reload_addr),
    .reload_sent     (reload_sent),
    .gather_valid    (gather_valid),
    .gather_addr     (gather_send_addr),
    .gather_data     (gather_send_data),
    .gather_be       (gather_send_be),
    .gather_tag      (gather_send_tag),
    .gather_send     (gather_send),
    .gather_accepted (gather_accepted),
    .beat_valid      (beat_valid),
    .beat_entry      (beat_entry),
    .beat_qw         (beat_qw),
    .beat_tag        (beat_tag),
    .beat_data       (beat_data),
    .walker_beat     (walker_beat)
  );

  l1d_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .write             (config_write),
    .select            (fm_addr[7:0]),
    .flush_write       (config_flush),
    .value             (fm_wdata[63:0]),
    .write_id          (fm_id),
    .remap             (config_remap),
    .table_base        (table_base),
    .hash_mask         (hash_mask),
    .translate         (translate),
    .walk_enable       (walk_enable),
    .gather            (gather),
    .drained           (gather_count == '0 && reload_active == '0),
    .gather_empty      (gather_count == '0),
    .critical          (critical),
    .flush             (flush),
    .drop_translations (drop_translations),
    .flush_wait        (flush_wait),
    .flush_hold        (flush_hold),
    .flush_done        (flush_done),
    .walking           (walking),
    .walk_set          (walk_set),
    .busy_next         (config_busy_next),
    .done              (config_done),
    .done_id           (config_done_id)
  );

  l1d_plru u_plru (
    .clk         (clk),
    .read_set    (tc_addr[12:7]),
    .exclude     (other_busy),
    .exclude_way (other_way),
    .victim      (victim),
    .update      (plru_update),
    .update_set  (fm_addr[12:7]),
    .update_way  (plru_way),
    .clear       (walking),
    .clear_set   (walk_set)
  );

  l1d_datapath u_datapath (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tc_load          (tc_valid),
    .tc_bank          (tc_addr[4]),
    .macro_data       (macro_data),
    .tc_ptr           (tag_ptr),
    .tc_hit           (tc_hit),
    .beat_capture     (beat_capture),
    .beat_data        (beat_data),
    .use_beat         (use_beat),
    .buffer_select    (buffer_select),
    .buffer_data      (buffer_data),
    .buffer_ptr       (buffer_ptr),
    .reload_ptr_valid (reload_ptr_valid),
    .reload_ptr       (reload_ptr),
    .fm_hit           (fm_hit),
    .quadword_ptr     (quadword_ptr),
    .store_data       (fm_wdata),
    .store_be         (fm_be),
    .merged           (merged),
    .response_gate    (response_gate),
    .response_data    (response_data),
    .response_offset  (response_offset),
    .response_tag     (response_tag),
    .lsu_rsp_data     (lsu_rsp_data),
    .lsu_rsp_tag      (lsu_rsp_tag)
  );

  l1d_array_control u_array_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .ready          (lsu_req_ready),
    .port_valid     (lsu_req_valid),
    .port_addr      (lsu_req_addr[12:4]),
    .reissue        (reissue),
    .reissue_row    (reissue_row),
    .beat_write     (beat_valid),
    .beat_way       (beat_way),
    .beat_set       (beat_set),
    .beat_qw        (beat_qw),
    .beat_data      (beat_data),
    .complete       (complete),
    .complete_row   (complete_row),
    .drain_valid    (drain_valid),
    .drain_row      (drain_row),
    .drain_way      (drain_way),
    .drain_data     (drain_data),
    .drain_ptr      (drain_ptr),
    .drained        (drained),
    .walking        (walking),
    .walk_next      (flush),
    .walk_set       (walk_set),
    .data_enable    (data_enable),
    .data_write     (data_write),
    .data_row       (data_row),
    .data_wdata     (data_wdata),
    .tag_read       (tag_read),
    .tag_read_set   (tag_read_set),
    .tag_write      (tag_write),
    .tag_write_set  (tag_write_set),
    .tag_write_row  (tag_write_row),
    .tag_write_mask (tag_write_mask),
    .tc_row         (tc_addr[12:4]),
    .written_hit    (written_hit),
    .written_ptr    (written_ptr)
  );

  l1d_tag_array u_tag_way0 (
    .clk          (clk),
    .read_enable  (tag_read),
    .read_set     (tag_read_set),
    .read_row     (tag_row[0]),
    .write_enable (tag_write[0]),
    .write_set    (tag_write_set),
    .write_row    (tag_write_row),
    .write_mask   (tag_write_mask)
  );

  l1d_tag_array u_tag_way1 (
    .clk          (clk),
    .read_enable  (tag_read),
    .read_set     (tag_read_set),
    .read_row     (tag_row[1]),
    .write_enable (tag_write[1]),
    .write_set    (tag_write_set),
    .write_row    (tag_write_row),
    .write_mask   (tag_write_mask)
  );

  l1d_tag_array u_tag_way2 (
    .clk          (clk),
    .read_enable  (tag_read),
    .read_set     (tag_read_set),
    .read_row     (tag_row[2]),
    .write_enable (tag_write[2]),
    .write_set    (tag_write_set),
    .write_row    (tag_write_row),
    .write_mask   (tag_write_mask)
  );

  l1d_tag_array u_tag_way3 (
    .clk          (clk),
    .read_enable  (tag_read),
    .read_set     (tag_read_set),
    .read_row     (tag_row[3]),
    .write_enable (tag_write[3]),
    .write_set    (tag_write_set),
    .write_row    (tag_write_row),
    .write_mask   (tag_write_mask)
  );

  l1d_data_array u_data_way0_bank0 (
    .clk        (clk),
    .enable     (data_enable[0][0]),
    .write      (data_write[0][0]),
    .row        (data_row[0]),
    .write_data (data_wdata[0]),
    .read_data  (macro_data[0][0])
  );

  l1d_data_array u_data_way0_bank1 (
    .clk        (clk),
    .enable     (data_enable[0][1]),
    .write      (data_write[0][1]),
    .row        (data_row[1]),
    .write_data (data_wdata[1]),
    .read_data  (macro_data[0][1])
  );

  l1d_data_array u_data_way1_bank0 (
    .clk        (clk),
    .enable     (data_enable[1][0]),
    .write      (data_write[1][0]),
    .row        (data_row[0]),
    .write_data (data_wdata[0]),
    .read_data  (macro_data[1][0])
  );

  l1d_data_array u_data_way1_bank1 (
    .clk        (clk),
    .enable     (data_enable[1][1]),
    .write      (data_write[1][1]),
    .row        (data_row[1]),
    .write_data (data_wdata[1]),
    .read_data  (macro_data[1][1])
  );

  l1d_data_array u_data_way2_bank0 (
    .clk        (clk),
    .enable     (data_enable[2][0]),
    .write      (data_write[2][0]),
    .row        (data_row[0]),
    .write_data (data_wdata[0]),
    .read_data  (macro_data[2][0])
  );

  l1d_data_array u_data_way2_bank1 (
    .clk        (clk),
    .enable     (data_enable[2][1]),
    .write      (data_write[2][1]),
    .row        (data_row[1]),
    .write_data (data_wdata[1]),
    .read_data  (macro_data[2][1])
  );

  l1d_data_array u_data_way3_bank0 (
    .clk        (clk),
    .enable     (data_enable[3][0]),
    .write      (data_write[3][0]),
    .row        (data_row[0]),
    .write_data (data_wdata[0]),
    .read_data  (macro_data[3][0])
  );

  l1d_data_array u_data_way3_bank1 (
    .clk        (clk),
    .enable     (data_enable[3][1]),
    .write      (data_write[3][1]),
    .row        (data_row[1]),
    .write_data (data_wdata[1]),
    .read_data  (macro_data[3][1])
  );

endmodule
