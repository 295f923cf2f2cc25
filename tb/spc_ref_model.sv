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

  // --------------------------------------------------------------------------
  // Coarse-pixel mode
  // --------------------------------------------------------------------------
  // Without coarse_enabled, quad bit 124 is a reserved bit as in the base
  // revision. A tile mode of -1 accepts either mode.
  bit           coarse_enabled;
  int           default_mode;
  int           tile_mode[int];
  int           pixel_last_left[int];
  bit           record_mode[longint];

  function new();
    coarse_enabled = 1'b0;
    default_mode   = 0;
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
    tile_mode.delete();
    pixel_last_left.delete();
    record_mode.delete();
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

  static function int tile_key(int tile_x, int tile_y);
    return ((tile_y & 1023) << 10) | (tile_x & 1023);
  endfunction

  function void mark_tile(int tile_x, int tile_y, int mode);
    tile_mode[tile_key(tile_x, tile_y)] = mode;
  endfunction

  function int tile_pending(int tile_x, int tile_y);
    int count;
    count = 0;
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++)
        if (pending.exists(pixel_key(tile_x, tile_y, x, y)))
          count += pending[pixel_key(tile_x, tile_y, x, y)].size();
    return count;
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
    bit             coarse;
    logic [3:0]     reserved;
    string          where;

    if ($isunknown(word)) begin
      spc_tb_report::error($sformatf("qd%0d: quad has unknown bits %h", port, word));
      return;
    end
    quad     = word;
    coarse   = coarse_enabled && word[124];
    reserved = coarse_enabled ? {1'b0, word[127:125]} : word[127:124];
    slice    = slice_of(quad.tile_x, quad.tile_y);
    where    = $sformatf("qd%0d %squad tile (%0d,%0d) position (%0d,%0d) coverage %b", port, coarse ? "coarse " : "",
                         quad.tile_x, quad.tile_y, quad.quad_x, quad.quad_y, quad.coverage);
    quads_delivered++;
    slice_quads[slice]++;

    if (reserved != 4'h0)
      spc_tb_report::error({where, ": reserved bits set"});
    if (quad.coverage == 4'h0)
      spc_tb_report::error({where, ": quad covers no pixel"});
    if (slice % 4 != port)
      spc_tb_report::error($sformatf("%s: tile belongs to slice %0d, port qd%0d", where, slice, slice % 4));
    if (coarse_enabled)
      check_tile_mode(quad.tile_x, quad.tile_y, coarse, where);

    if (coarse)
      check_coarse_pixels(quad, slice, where);
    else
      check_pixels(quad, slice, where);
  endfunction

  function void check_pixels(spc_pkg::quad_t quad, int slice, string where);
    int        key;
    int        position;
    int        draw_seen;
    fragment_t fragment;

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
      if (coarse_enabled) begin
        check_left_order(key, fragment.index, $sformatf("%s: pixel %0d", where, p));
        check_record_mode(fragment.index, quad.tile_x, quad.tile_y, quad.quad_x >> 1, quad.quad_y >> 1, 1'b0, where);
      end
      pending[key].delete(position);
      pending_total--;
      if (pending[key].size() == 0)
        pending.delete(key);
    end
  endfunction

  // Coarse pixel p of the quad at the stamp's corner spans quad parity p of
  // the stamp. Its fragment counts on all four pixels for order.
  function void check_coarse_pixels(spc_pkg::quad_t quad, int slice, string where);
    int        keys[4];
    int        index;
    int        position;
    int        draw_seen;
    bit        older_seen;
    fragment_t fragment;
    string     label;

    if (quad.quad_x[0] || quad.quad_y[0])
      spc_tb_report::error({where, ": coarse quad not at a stamp corner"});
    draw_seen = -1;
    for (int p = 0; p < 4; p++) begin
      if (!quad.coverage[p]) begin
        if (quad.pixel[p] != '0)
          spc_tb_report::error($sformatf("%s: uncovered coarse pixel %0d holds %h", where, p, quad.pixel[p]));
        continue;
      end
      pixels_delivered++;
      slice_pixels[slice]++;
      label = $sformatf("%s: coarse pixel %0d of primitive %0d", where, p, quad.pixel[p].prim_id);
      for (int k = 0; k < 4; k++)
        keys[k] = pixel_key(quad.tile_x, quad.tile_y, 2 * (quad.quad_x & 2) + 2 * (p & 1) + (k & 1),
                            2 * (quad.quad_y & 2) + 2 * (p >> 1) + (k >> 1));

      index = -1;
      foreach (keys[k])
        if (index < 0 && pending.exists(keys[k]))
          foreach (pending[keys[k]][j])
            if (index < 0 && pending[keys[k]][j].index[15:0] == quad.pixel[p].prim_id)
              index = pending[keys[k]][j].index;
      if (index < 0) begin
        spc_tb_report::error({label, " covers none of its pixels or left already"});
        continue;
      end

      older_seen = 1'b0;
      foreach (keys[k]) begin
        check_left_order(keys[k], index, label);
        if (!pending.exists(keys[k]))
          continue;
        if (pending[keys[k]][0].index < index && !older_seen) begin
          older_seen = 1'b1;
          spc_tb_report::error($sformatf("%s left before older primitive %0d", label,
                                         pending[keys[k]][0].index[15:0]));
        end
        position = -1;
        foreach (pending[keys[k]][j])
          if (position < 0 && pending[keys[k]][j].index == index)
            position = j;
        if (position < 0)
          continue;
        fragment = pending[keys[k]][position];
        if (!fragment.sent)
          spc_tb_report::error({label, " left before it was sent"});
        if (fragment.attr_handle != quad.pixel[p].attr_handle)
          spc_tb_report::error($sformatf("%s has attr_handle %h, expected %h", label, quad.pixel[p].attr_handle,
                                         fragment.attr_handle));
        if (draw_seen >= 0 && int'(fragment.draw_state) != draw_seen)
          spc_tb_report::error($sformatf("%s: coarse pixels of draw states %h and %h share the quad",
                                         where, draw_seen, fragment.draw_state));
        draw_seen = fragment.draw_state;
        pending[keys[k]].delete(position);
        pending_total--;
        if (pending[keys[k]].size() == 0)
          pending.delete(keys[k]);
      end
      check_record_mode(index, quad.tile_x, quad.tile_y, quad.quad_x >> 1, quad.quad_y >> 1, 1'b1, where);
    end
  endfunction

  // No fragment may leave on a pixel after a younger one has left there
  function void check_left_order(int key, int index, string label);
    if (pixel_last_left.exists(key) && pixel_last_left[key] > index)
      spc_tb_report::error($sformatf("%s left after younger primitive %0d on pixel (%0d,%0d)", label,
                                     pixel_last_left[key] & 16'hFFFF, key & 7, (key >> 3) & 7));
    else
      pixel_last_left[key] = index;
  endfunction

  function void check_record_mode(int index, int tile_x, int tile_y, int stamp_x, int stamp_y, bit coarse,
                                  string where);
    longint key;
    key = (longint'(index) << 24) | (longint'(tile_key(tile_x, tile_y)) << 2) | (stamp_y << 1) | stamp_x;
    if (!record_mode.exists(key))
      record_mode[key] = coarse;
    else if (record_mode[key] != coarse)
      spc_tb_report::error($sformatf("%s: record of primitive %0d on stamp (%0d,%0d) left in both modes", where,
                                     index & 16'hFFFF, stamp_x, stamp_y));
  endfunction

  // Changes of mode in id order among the records of a tile from primitive
  // first_index on that have left, counted from start_mode
  function int tile_mode_changes(int tile_x, int tile_y, int first_index, bit start_mode);
    int changes;
    bit mode;
    changes = 0;
    mode    = start_mode;
    foreach (record_mode[key]) begin
      if ((key >> 24) >= first_index && int'((key >> 2) & 64'hFFFFF) == tile_key(tile_x, tile_y)
          && record_mode[key] != mode) begin
        changes++;
        mode = record_mode[key];
      end
    end
    return changes;
  endfunction

  function void check_tile_mode(int tile_x, int tile_y, bit coarse, string where);
    int mode;
    mode = tile_mode.exists(tile_key(tile_x, tile_y)) ? tile_mode[tile_key(tile_x, tile_y)] : default_mode;
    if (mode >= 0 && mode != int'(coarse))
      spc_tb_report::error($sformatf("%s: tile is drawn in %s mode", where, (mode == 1) ? "coarse" : "normal"));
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
