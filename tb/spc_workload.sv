// ============================================================================
// spc_workload.sv : primitive generators of the testbench
// ============================================================================

class spc_workload;
  spc_ref_model model;
  spc_random    random;
  logic [127:0] building[$];
  bit           reserved_noise;

  // Serpentine pixel order of a stamp, so that runs of it are neighbours
  int           mesh_order[16] = '{0, 1, 2, 3, 7, 6, 5, 4, 8, 9, 10, 11, 15, 14, 13, 12};

  function new(spc_ref_model model, spc_random random);
    this.model     = model;
    this.random    = random;
    reserved_noise = 1'b0;
  endfunction

  // Draw state n differs from state 0 in bit n-1 alone, so that a stuck bit
  // of the field makes two draw states share quads.
  function logic [7:0] draw_code(int n);
    return (n % 9 == 0) ? 8'h5A : (8'h5A ^ 8'(1 << ((n % 9) - 1)));
  endfunction

  // --------------------------------------------------------------------------
  // Building one primitive
  // --------------------------------------------------------------------------
  function void stamp(int tile_x, int tile_y, int stamp_x, int stamp_y, logic [15:0] coverage,
                      logic [7:0] draw_state, logic [7:0] attr_handle);
    logic [127:0] record;
    record = spc_ref_model::stamp_record(tile_x, tile_y, stamp_x, stamp_y, coverage, draw_state, attr_handle);
    if (reserved_noise) begin
      record[127:103] = 25'(random.next());
      record[102:71]  = random.next();
    end
    building.push_back(record);
  endfunction

  function int finish();
    logic [127:0] record;
    int           index;
    int           drawn_tile_x;
    int           drawn_tile_y;
    int           drawn_x;
    int           drawn_y;
    logic [7:0]   drawn_state;
    if (building.size() == 0) begin
      drawn_tile_x = random.range(0, 1023);
      drawn_tile_y = random.range(0, 1023);
      drawn_x      = random.range(0, 1);
      drawn_y      = random.range(0, 1);
      drawn_state  = 8'(random.next());
      record = spc_ref_model::stamp_record(drawn_tile_x, drawn_tile_y, drawn_x, drawn_y, 16'h0, drawn_state,
                                           8'(random.next()));
      building.push_back(record);
    end
    index = model.add_primitive(building);
    building.delete();
    return index;
  endfunction

  function void empties(int count);
    repeat (count)
      void'(finish());
  endfunction

  function void pad_to(int multiple);
    while (model.next_index() % multiple != 0)
      void'(finish());
  endfunction

  function logic [15:0] small_coverage(int pixels);
    logic [15:0] coverage;
    int          x0;
    int          y0;
    int          spot;
    x0       = random.range(0, 1);
    y0       = random.range(0, 1);
    coverage = '0;
    if (pixels > 9)
      pixels = 9;
    while ($countones(coverage) < pixels) begin
      spot = random.range(0, 8);
      coverage[(y0 + spot / 3) * 4 + x0 + spot % 3] = 1'b1;
    end
    return coverage;
  endfunction

  // --------------------------------------------------------------------------
  // Tiny-triangle mesh in screen order
  // --------------------------------------------------------------------------
  // Each stamp is cut into exactly four runs of 1 to 8 pixels, so a tile
  // holds 16 primitives and lines up with batches of 16 unless skip_stamps
  // shifts the mesh.
  function void mesh(int tile_x0, int tile_y0, int width, int height, int passes, int skip_stamps,
                     int cull_percent);
    int          sizes[4];
    int          pixel;
    int          skipped;
    logic [15:0] coverage;
    logic [7:0]  draw_state;

    skipped = 0;
    for (int pass = 0; pass < passes; pass++) begin
      draw_state = draw_code(pass);
      for (int ty = tile_y0; ty < tile_y0 + height; ty++) begin
        for (int tx = tile_x0; tx < tile_x0 + width; tx++) begin
          for (int s = 0; s < 4; s++) begin
            if (skipped < skip_stamps) begin
              skipped++;
              continue;
            end
            do begin
              sizes[0] = random.range(1, 7);
              sizes[1] = random.range(1, 7);
              sizes[2] = random.range(1, 7);
              sizes[3] = 16 - sizes[0] - sizes[1] - sizes[2];
            end while (sizes[3] < 1 || sizes[3] > 8);
            pixel = 0;
            for (int part = 0; part < 4; part++) begin
              coverage = '0;
              repeat (sizes[part]) begin
                coverage[mesh_order[pixel]] = 1'b1;
                pixel++;
              end
              if (!random.chance(cull_percent))
                stamp(tx, ty, s & 1, s >> 1, coverage, draw_state, 8'(random.next()));
              void'(finish());
            end
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Tiny-triangle mesh, one tile row at a time
  // --------------------------------------------------------------------------
  // A stamp of the unaligned mesh is cut into VARYING_PARTS_MIN to
  // VARYING_PARTS_MAX primitives with equal chance. The cut points are drawn
  // among the 15 gaps of the serpentine order, again until no primitive
  // covers more than PART_PIXELS_MAX pixels.
  localparam int VARYING_PARTS_MIN = 3;
  localparam int VARYING_PARTS_MAX = 5;
  localparam int PART_PIXELS_MAX   = 8;

  // Four runs as in mesh()
  function void aligned_cut(spc_random source, output int sizes[$]);
    do begin
      sizes.delete();
      repeat (3)
        sizes.push_back(source.range(1, 7));
      sizes.push_back(16 - sizes[0] - sizes[1] - sizes[2]);
    end while (sizes[3] < 1 || sizes[3] > PART_PIXELS_MAX);
  endfunction

  function void varying_cut(spc_random source, output int sizes[$]);
    int parts;
    int cuts[$];
    int gap;
    bit taken;
    bit too_large;
    int previous;
    parts = source.range(VARYING_PARTS_MIN, VARYING_PARTS_MAX);
    do begin
      cuts.delete();
      while (cuts.size() < parts - 1) begin
        gap   = source.range(1, 15);
        taken = 1'b0;
        foreach (cuts[i])
          taken |= cuts[i] == gap;
        if (!taken)
          cuts.push_back(gap);
      end
      cuts.sort();
      cuts.push_back(16);
      sizes.delete();
      previous  = 0;
      too_large = 1'b0;
      foreach (cuts[i]) begin
        sizes.push_back(cuts[i] - previous);
        too_large |= cuts[i] - previous > PART_PIXELS_MAX;
        previous = cuts[i];
      end
    end while (too_large);
  endfunction

  // Every draw comes from source alone, so the primitives of a row do not
  // depend on when the row is added.
  function void mesh_row(spc_random source, int pass, int tile_y, int width, bit varying, int skip_stamps);
    int          sizes[$];
    int          pixel;
    int          skipped;
    logic [15:0] coverage;

    skipped = 0;
    for (int tx = 0; tx < width; tx++) begin
      for (int s = 0; s < 4; s++) begin
        if (skipped < skip_stamps) begin
          skipped++;
          continue;
        end
        if (varying)
          varying_cut(source, sizes);
        else
          aligned_cut(source, sizes);
        pixel = 0;
        foreach (sizes[part]) begin
          coverage = '0;
          repeat (sizes[part]) begin
            coverage[mesh_order[pixel]] = 1'b1;
            pixel++;
          end
          stamp(tx, tile_y, s & 1, s >> 1, coverage, draw_code(pass), 8'(source.next()));
          void'(finish());
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Small primitives piled on a few stamps
  // --------------------------------------------------------------------------
  function void overlap(int tiles_x[$], int tiles_y[$], int count, int cull_percent, int draw_states);
    int pick;
    for (int n = 0; n < count; n++) begin
      pick = random.range(0, tiles_x.size() - 1);
      if (!random.chance(cull_percent)) begin
        int          drawn_x;
        int          drawn_y;
        logic [15:0] drawn_coverage;
        logic [7:0]  drawn_state;
        drawn_x        = random.range(0, 1);
        drawn_y        = random.range(0, 1);
        drawn_coverage = small_coverage(random.range(1, 8));
        drawn_state    = draw_code(random.range(0, draw_states - 1));
        stamp(tiles_x[pick], tiles_y[pick], drawn_x, drawn_y, drawn_coverage, drawn_state, 8'(random.next()));
      end
      void'(finish());
    end
  endfunction

  // Three primitives on one quad: {a}, {a,b}, {b}
  function void interleaved_quad(int tile_x, int tile_y, int stamp_x, int stamp_y, logic [7:0] draw_state);
    stamp(tile_x, tile_y, stamp_x, stamp_y, 16'h0001, draw_state, 8'(random.next()));
    void'(finish());
    stamp(tile_x, tile_y, stamp_x, stamp_y, 16'h0003, draw_state, 8'(random.next()));
    void'(finish());
    stamp(tile_x, tile_y, stamp_x, stamp_y, 16'h0002, draw_state, 8'(random.next()));
    void'(finish());
  endfunction

  // --------------------------------------------------------------------------
  // Large primitives over many stamps and tiles
  // --------------------------------------------------------------------------
  function void wide_primitive(int pixel_x0, int pixel_y0, int width, int height, int shape, logic [7:0] draw_state);
    logic [15:0] coverage;
    logic [7:0]  attr_handle;
    int          x;
    int          y;
    bit          covered;
    attr_handle = 8'(random.next());
    for (int gy = (pixel_y0 / 4) * 4; gy < pixel_y0 + height; gy += 4) begin
      for (int gx = (pixel_x0 / 4) * 4; gx < pixel_x0 + width; gx += 4) begin
        coverage = '0;
        for (int b = 0; b < 16; b++) begin
          x = gx + b % 4 - pixel_x0;
          y = gy + b / 4 - pixel_y0;
          covered = (x >= 0) && (y >= 0) && (x < width) && (y < height);
          if (shape == 1)
            covered = covered && (x * height + y * width < width * height);
          if (shape == 2)
            covered = covered && (x * height >= y * width);
          coverage[b] = covered;
        end
        if (coverage != 16'h0)
          stamp(gx / 8, gy / 8, (gx / 4) & 1, (gy / 4) & 1, coverage, draw_state, attr_handle);
      end
    end
    void'(finish());
  endfunction
endclass
