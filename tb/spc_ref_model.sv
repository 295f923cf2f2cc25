// ============================================================================
// spc_ref_model.sv : transaction-level reference model of the block
// ============================================================================

// The model holds every primitive of the run in id order, as the engines
// will send it, and every covered pixel that has not yet left a quad port.
// Which fragments share a quad is left to the design, so a quad is checked
// against the rules of the quad ports and not against one expected word.
class spc_ref_model;

  typedef struct packed {
    bit [31:0] index;
    bit [7:0]  attr_handle;
    bit [7:0]  draw_state;
    bit        sent;
  } fragment_t;

  // --------------------------------------------------------------------------
  // Primitive table, indexed by the unwrapped id since the last core reset
  // --------------------------------------------------------------------------
  int           prim_first[$];
  int           prim_count[$];
  logic [127:0] records[$];

  // --------------------------------------------------------------------------
  // Undelivered fragments per pixel, oldest first
  // --------------------------------------------------------------------------
  fragment_t    pending[int][$];
  int           pending_total;

  // --------------------------------------------------------------------------
  // Configuration in force and counts since the last core reset
  // --------------------------------------------------------------------------
  int           batch_log2;
  bit           hash_select;
  longint       nonempty_sent;
  longint       quads_delivered;
  longint       pixels_delivered;
  longint       slice_quads[8];
  longint       slice_pixels[8];

  function new();
    restart(4, 1'b0);
  endfunction

  function void restart(int batch_log2_in, bit hash_select_in);
    prim_first.delete();
    prim_count.delete();
    records.delete();
    pending.delete();
    pending_total    = 0;
    batch_log2       = (batch_log2_in > 4) ? 4 : batch_log2_in;
    hash_select      = hash_select_in;
    nonempty_sent    = 0;
    quads_delivered  = 0;
    pixels_delivered = 0;
    foreach (slice_quads[s]) begin
      slice_quads[s]  = 0;
      slice_pixels[s] = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------
  static function logic [127:0] stamp_record(int tile_x, int tile_y, int stamp_x, int stamp_y,
                                             logic [15:0] coverage, logic [7:0] draw_state,
                                             logic [7:0] attr_handle);
    spc_pkg::record_t fields;
    fields             = '0;
    fields.tile_x      = tile_x[9:0];
    fields.tile_y      = tile_y[9:0];
    fields.stamp_x     = stamp_x[0];
    fields.stamp_y     = stamp_y[0];
    fields.coverage    = coverage;
    fields.draw_state  = draw_state;
    fields.attr_handle = attr_handle;
    return {57'd0, fields};
  endfunction

  static function int pixel_key(int tile_x, int tile_y, int x, int y);
    return ((tile_y & 1023) << 16) | ((tile_x & 1023) << 6) | ((y & 7) << 3) | (x & 7);
  endfunction

  function int slice_of(int tile_x, int tile_y);
    return int'(spc_pkg::tile_slice(tile_x[9:0], tile_y[9:0], hash_select));
  endfunction

  function int next_index();
    return prim_first.size();
  endfunction

  function bit [15:0] expected_watermark();
    return 16'(prim_first.size());
  endfunction

  // --------------------------------------------------------------------------
  // Primitive table
  // --------------------------------------------------------------------------
  function int add_primitive(logic [127:0] list[$]);
    int               index;
    logic [127:0]     record;
    spc_pkg::record_t fields;
    fragment_t        fragment;
    int               key;

    index = prim_first.size();
    if (list.size() == 0)
      list.push_back(stamp_record(0, 0, 0, 0, 16'h0, 8'h0, 8'h0));
    prim_first.push_back(records.size());
    prim_count.push_back(list.size());

    foreach (list[i]) begin
      record        = list[i];
      record[15:0]  = index[15:0];
      record[16]    = (i == list.size() - 1);
      records.push_back(record);
      fields        = record[70:0];
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (fields.coverage[bit_index]) begin
          key = pixel_key(fields.tile_x, fields.tile_y,
                          4 * fields.stamp_x + bit_index % 4,
                          4 * fields.stamp_y + bit_index / 4);
          fragment.index       = index;
          fragment.attr_handle = fields.attr_handle;
          fragment.draw_state  = fields.draw_state;
          fragment.sent        = 1'b0;
          pending[key].push_back(fragment);
          pending_total++;
        end
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Engine side
  // --------------------------------------------------------------------------
  function void record_sent(int index, logic [127:0] record);
    spc_pkg::record_t fields;
    fragment_t        fragment;
    int               key;
    bit               found;

    fields = record[70:0];
    if (fields.coverage != 16'h0)
      nonempty_sent++;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (fields.coverage[bit_index]) begin
        key   = pixel_key(fields.tile_x, fields.tile_y,
                          4 * fields.stamp_x + bit_index % 4,
                          4 * fields.stamp_y + bit_index / 4);
        found = 1'b0;
        if (pending.exists(key)) begin
          for (int j = 0; j < pending[key].size(); j++) begin
            if (pending[key][j].index == index) begin
              fragment      = pending[key][j];
              fragment.sent = 1'b1;
              pending[key][j] = fragment;
              found         = 1'b1;
              break;
            end
          end
        end
        if (!found)
          spc_tb_report::error($sformatf("bench: primitive %0d sent a pixel that the table lacks", index));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Quad side
  // --------------------------------------------------------------------------
  function void check_quad(int port, logic [127:0] word);
    spc_pkg::quad_t quad;
    int             slice;
    int             key;
    int             position;
    int             draw_seen;
    fragment_t      fragment;
    string          where;

    if ($isunknown(word)) begin
      spc_tb_report::error($sformatf("qd%0d: quad has unknown bits %h", port, word));
      return;
    end
    quad  = word;
    slice = slice_of(quad.tile_x, quad.tile_y);
    where = $sformatf("qd%0d quad tile (%0d,%0d) position (%0d,%0d) coverage %b", port,
                      quad.tile_x, quad.tile_y, quad.quad_x, quad.quad_y, quad.coverage);
    quads_delivered++;
    slice_quads[slice]++;

    if (quad.reserved != 4'h0)
      spc_tb_report::error({where, ": reserved bits set"});
    if (quad.coverage == 4'h0)
      spc_tb_report::error({where, ": quad covers no pixel"});
    if (slice % 4 != port)
      spc_tb_report::error($sformatf("%s: tile belongs to slice %0d, port qd%0d", where, slice, slice % 4));

    draw_seen = -1;
    for (int p = 0; p < 4; p++) begin
      if (!quad.coverage[p]) begin
        if (quad.pixel[p] != '0)
          spc_tb_report::error($sformatf("%s: uncovered pixel %0d holds %h", where, p, quad.pixel[p]));
        continue;
      end
      pixels_delivered++;
      slice_pixels[slice]++;
      key = pixel_key(quad.tile_x, quad.tile_y, 2 * quad.quad_x + (p & 1), 2 * quad.quad_y + (p >> 1));
      position = -1;
      if (pending.exists(key)) begin
        for (int j = 0; j < pending[key].size(); j++) begin
          if (pending[key][j].index[15:0] == quad.pixel[p].prim_id) begin
            position = j;
            break;
          end
        end
      end
      if (position < 0) begin
        spc_tb_report::error($sformatf("%s: pixel %0d of primitive %0d was never sent or left already",
                                       where, p, quad.pixel[p].prim_id));
        continue;
      end
      fragment = pending[key][position];
      if (!fragment.sent)
        spc_tb_report::error($sformatf("%s: pixel %0d of primitive %0d left before it was sent",
                                       where, p, quad.pixel[p].prim_id));
      if (position > 0)
        spc_tb_report::error($sformatf("%s: pixel %0d of primitive %0d left before older primitive %0d",
                                       where, p, quad.pixel[p].prim_id, pending[key][0].index[15:0]));
      if (fragment.attr_handle != quad.pixel[p].attr_handle)
        spc_tb_report::error($sformatf("%s: pixel %0d of primitive %0d has attr_handle %h, expected %h",
                                       where, p, quad.pixel[p].prim_id, quad.pixel[p].attr_handle,
                                       fragment.attr_handle));
      if (draw_seen >= 0 && int'(fragment.draw_state) != draw_seen)
        spc_tb_report::error($sformatf("%s: pixels of draw states %h and %h share the quad",
                                       where, draw_seen, fragment.draw_state));
      draw_seen = fragment.draw_state;
      pending[key].delete(position);
      pending_total--;
      if (pending[key].size() == 0)
        pending.delete(key);
    end
  endfunction

  // --------------------------------------------------------------------------
  // End of traffic
  // --------------------------------------------------------------------------
  function void report_pending(string context_name);
    int shown;
    shown = 0;
    foreach (pending[key]) begin
      if (shown < 4)
        spc_tb_report::error($sformatf("%s: tile (%0d,%0d) pixel (%0d,%0d) still holds primitive %0d%s",
                                       context_name, (key >> 6) & 1023, (key >> 16) & 1023,
                                       key & 7, (key >> 3) & 7, pending[key][0].index,
                                       pending[key][0].sent ? "" : " (not sent)"));
      shown++;
    end
  endfunction
endclass
