// Macro address, enable and write multiplexers of the AC stage
// A request from the port reads the four tag ways and the four data ways of its bank. Its address enters the last
// multiplexer stage, ahead of which the reissued request, the beat write and the write-buffer drain are chosen.
// A drained entry's pointer-tag bit goes to the tag regfile from a register once its data is written, so that
// the tag write port never waits for the port, and the request that reads the tag row as it is written gets the
// bit from a copy of the write.
module l1d_array_control
  import l1d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // port and reissue reads
  input  logic         ready,
  input  logic         port_valid,
  input  logic [12:4]  port_addr,
  input  logic         reissue,
  input  logic [8:0]   reissue_row,

  // beat write
  input  logic         beat_write,
  input  logic [1:0]   beat_way,
  input  logic [5:0]   beat_set,
  input  logic [2:0]   beat_qw,
  input  logic [127:0] beat_data,
  input  logic         complete,
  input  logic [63:0]  complete_row,

  // write-buffer drain
  input  logic [1:0]   drain_valid,
  input  logic [8:0]   drain_row  [2],
  input  logic [1:0]   drain_way  [2],
  input  logic [127:0] drain_data [2],
  input  logic         drain_ptr  [2],
  output logic [1:0]   drained,

  // tag walk, and the cycle before it
  input  logic         walking,
  input  logic         walk_next,
  input  logic [5:0]   walk_set,

  // data macros, bank b of way w at [w][b]
  output logic         data_enable [WAYS][2],
  output logic         data_write  [WAYS][2],
  output logic [7:0]   data_row    [2],
  output logic [127:0] data_wdata  [2],

  // tag macros
  output logic         tag_read,
  output logic [5:0]   tag_read_set,
  output logic [WAYS-1:0] tag_write,
  output logic [5:0]   tag_write_set,
  output logic [63:0]  tag_write_row,
  output logic [63:0]  tag_write_mask,

  // pointer-tag bit written at the edge that the TC request read its tag row
  input  logic [8:0]   tc_row,
  output logic [WAYS-1:0] written_hit,
  output logic         written_ptr
);

  logic [1:0] port_read;
  logic [1:0] bank_read;
  logic [1:0] bank_beat;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      port_read[b] = ready && port_valid && port_addr[4] == 1'(b);
      bank_read[b] = port_read[b] || (reissue && reissue_row[0] == 1'(b));
      bank_beat[b] = beat_write && beat_qw[0] == 1'(b);
    end
  end

  // One drain a cycle, into a bank nobody reads. None in a beat write or the walk, nor in the cycle before the
  // walk, whose first row would meet the drain's pointer-tag write.
  logic drain_ok;

  assign drain_ok   = !beat_write && !walking && !walk_next;
  assign drained[0] = drain_valid[0] && !bank_read[0] && drain_ok;
  assign drained[1] = drain_valid[1] && !bank_read[1] && drain_ok && !drained[0];

  // data macros
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (port_read[b]) begin
        data_row[b] = port_addr[12:5];
      end else if (reissue && reissue_row[0] == 1'(b)) begin
        data_row[b] = reissue_row[8:1];
      end else if (bank_beat[b]) begin
        data_row[b] = {beat_set, beat_qw[2:1]};
      end else begin
        data_row[b] = drain_row[b][8:1];
      end
      data_wdata[b] = beat_write ? beat_data : drain_data[b];
      for (int w = 0; w < WAYS; w++) begin
        data_write[w][b]  = (bank_beat[b] && beat_way == 2'(w)) || (drained[b] && drain_way[b] == 2'(w));
        data_enable[w][b] = bank_read[b] || (bank_beat[b] && beat_way == 2'(w))
                            || (drain_valid[b] && drain_way[b] == 2'(w));
      end
    end
  end

  // pointer-tag write of the drain, in the next cycle unless a reload's last beat takes the port, then one later
  logic       pending;
  logic [8:0] pending_row;
  logic [1:0] pending_way;
  logic       pending_ptr;
  logic       pending_write;

  assign pending_write = pending && !complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= |drained || (pending && complete);
    end
  end

  always_ff @(posedge clk) begin
    if (|drained) begin
      pending_row <= drain_row[drained[1]];
      pending_way <= drain_way[drained[1]];
      pending_ptr <= drain_ptr[drained[1]];
    end
  end

  // copy of the write for the request that read the row at the same edge
  logic       written;
  logic [8:0] written_row;
  logic [1:0] written_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= pending_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_write) begin
      written_row <= pending_row;
      written_way <= pending_way;
      written_ptr <= pending_ptr;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      written_hit[w] = written && written_row == tc_row && written_way == 2'(w);
    end
  end

  // tag macros
  assign tag_read     = (ready && port_valid) || reissue;
  assign tag_read_set = ready ? port_addr[12:7] : reissue_row[8:3];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_write[w] = walking || (complete && beat_way == 2'(w)) || (pending_write && pending_way == 2'(w));
    end
    if (walking) begin
      tag_write_set  = walk_set;
      tag_write_row  = '0;
      tag_write_mask = '1;
    end else if (complete) begin
      tag_write_set  = beat_set;
      tag_write_row  = complete_row;
      tag_write_mask = '1;
    end else begin
      tag_write_set  = pending_row[8:3];
      tag_write_row  = 64'(pending_ptr) << (TAG_PTR_LSB + int'(pending_row[2:0]));
      tag_write_mask = 64'(1) << (TAG_PTR_LSB + int'(pending_row[2:0]));
    end
  end

endmodule
