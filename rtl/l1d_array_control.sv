// Macro address, enable and write multiplexers of the AC stage
// A request from the port reads the four tag ways and the four data ways of its bank. Its address enters the last
// multiplexer stage, ahead of which the reissued request, the beat write and the write-buffer drain are chosen.
// A bank that nobody reads may take one drain a cycle, since the drain's pointer-tag bit uses the tag write port.
module l1d_array_control
  import l1d_pkg::*;
(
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

  // tag walk
  input  logic         walking,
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
  output logic [63:0]  tag_write_mask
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

  // One drain a cycle, never beside a beat write or the walk. Bank 1 is picked when bank 0 has nothing to drain
  // or is read, a short function of the port so that the tag write it selects settles early.
  logic drain_pick;

  assign drain_pick = !drain_valid[0] || bank_read[0];
  assign drained[0] = drain_valid[0] && !drain_pick && !beat_write && !walking;
  assign drained[1] = drain_valid[1] && drain_pick && !bank_read[1] && !beat_write && !walking;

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
        data_enable[w][b] = bank_read[b] || (bank_beat[b] && beat_way == 2'(w)) || (drain_valid[b] && drain_way[b] == 2'(w));
      end
    end
  end

  // tag macros, with each bank's drain write prepared ahead and only the choice between them left to the port
  logic [5:0] drain_set  [2];
  logic [63:0] drain_bits [2];
  logic [63:0] drain_mask [2];

  assign tag_read     = (ready && port_valid) || reissue;
  assign tag_read_set = ready ? port_addr[12:7] : reissue_row[8:3];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain_set[b]  = drain_row[b][8:3];
      drain_mask[b] = 64'(1) << (TAG_PTR_LSB + int'(drain_row[b][2:0]));
      drain_bits[b] = drain_ptr[b] ? drain_mask[b] : '0;
    end
    for (int w = 0; w < WAYS; w++) begin
      tag_write[w] = walking || (complete && beat_way == 2'(w))
                     || (drained[0] && drain_way[0] == 2'(w)) || (drained[1] && drain_way[1] == 2'(w));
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
      tag_write_set  = drain_set[drain_pick];
      tag_write_row  = drain_bits[drain_pick];
      tag_write_mask = drain_mask[drain_pick];
    end
  end

endmodule
