// Configuration registers and the tag walk
// A write that changes the table base, the hash mask or the translate bit waits for the gathering queue and the
// reloads to drain, flushes the translation buffer and then clears every valid bit in a 64-cycle walk over the sets,
// because the cached lines were tagged under the old mapping. Reset runs the same walk. A TLB_FLUSH write waits only
// until L2 has taken every gathering-queue entry, then drops the translations and answers, with no walk.
module l1d_config
  import l1d_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // configuration write leaving FM
  input  logic                    write,
  input  logic [7:0]              select,
  input  logic                    flush_write,
  input  logic [63:0]             value,
  input  logic [3:0]              write_id,
  output logic                    remap,

  output logic [QW_ADDR_BITS-1:0] table_base,
  output logic [HASH_BITS-1:0]    hash_mask,
  output logic                    translate,
  output logic                    walk_enable,
  output logic                    gather,

  // drain, flush and walk
  input  logic                    drained,
  input  logic                    gather_empty,
  input  logic                    critical,
  output logic                    flush,
  output logic                    drop_translations,
  output logic                    flush_wait,
  output logic                    flush_hold,
  output logic                    flush_done,
  output logic                    walking,
  output logic [5:0]              walk_set,
  output logic                    busy_next,
  output logic                    done,
  output logic [3:0]              done_id
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] WALK  = 2'd2;

  logic [1:0] state;
  logic [1:0] state_next;
  logic       respond;

  // registers
  assign remap = select == CFG_TABLE_BASE || select == CFG_HASH_MASK
                 || (select == CFG_ENABLE && value[EN_TRANSLATE] != translate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_base  <= '0;
      hash_mask   <= '0;
      translate   <= 1'b0;
      walk_enable <= 1'b0;
      gather      <= 1'b0;
    end else if (write) begin
      case (select)
        CFG_TABLE_BASE: table_base <= value[49:4];
        CFG_HASH_MASK:  hash_mask  <= value[HASH_BITS-1:0];
        default: begin
          if (!flush_write) begin
            translate   <= value[EN_TRANSLATE];
            walk_enable <= value[EN_WALK];
            gather      <= value[EN_GATHER];
          end
        end
      endcase
    end
  end

  // sequence
  assign walking = state == WALK;
  assign flush   = state == DRAIN && drained;
  assign done    = walking && walk_set == 6'd63 && respond;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (write && remap) state_next = DRAIN;
      DRAIN:   if (drained)        state_next = WALK;
      default: if (walk_set == 6'd63) state_next = IDLE;
    endcase
  end

  assign busy_next = state_next != IDLE;

  // TLB_FLUSH
  // A TLB_FLUSH that has to wait for the gathering queue is held as IDLE with respond set, which no other write
  // leaves behind, so the change needs no new register. busy_next does not see that wait, so the pipeline keeps
  // ready low with flush_wait, and flush_hold holds back the write's own answer in FM. The answer gives way to a
  // critical beat's, whose latency is fixed.
  logic flushing;
  logic flush_step;
  logic flush_ready;

  assign flushing          = state == IDLE && respond;
  assign flush_step        = rst_n && (flushing || flush_write);
  assign flush_ready       = gather_empty && !critical;
  assign drop_translations = flush_step && flush_ready;
  assign flush_wait        = flush_step && !flush_ready;
  assign flush_hold        = flush_write && !flush_ready;
  assign flush_done        = rst_n && flushing && flush_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= WALK;
      walk_set <= '0;
      respond  <= 1'b0;
    end else begin
      state <= state_next;
      if (walking) begin
        walk_set <= walk_set + 1'b1;
      end
      if (state == IDLE && write && remap) begin
        respond <= 1'b1;
      end else if (done) begin
        respond <= 1'b0;
      end
      if (flush_step) begin
        respond <= !flush_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      done_id <= write_id;
    end
  end

endmodule
