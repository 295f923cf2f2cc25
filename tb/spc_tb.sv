// ============================================================================
// spc_tb.sv : self-checking top-level testbench of Sevan-SPC
// ============================================================================

`timescale 1ns/1ps

module spc_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real    period_ns = 0.909;
  real    clk_low_ns;
  real    clk_high_ns;
  logic   clk       = 1'b0;
  logic   ring_clk  = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_low_ns  = $floor(period_ns * 500.0) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  real    ring_half_ns = 2.0;

  // Odd phase so that the two clock edges drift against each other
  initial begin
    #1.337;
    forever begin
      #(ring_half_ns);
      ring_clk = ~ring_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         rst_n = 1'b0;
  logic         ring_rst_n;
  logic [3:0]   ge_valid = '0;
  logic [127:0] ge_record[4];
  logic [3:0]   ge_credit;
  logic [3:0]   qd_valid;
  logic [127:0] qd_quad[4];
  logic [3:0]   qd_ready = 4'hF;
  logic         ring_in_valid;
  logic [41:0]  ring_in_flit;
  logic         ring_out_valid;
  logic [41:0]  ring_out_flit;
  logic [spc_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  initial begin
    foreach (ge_record[e])
      ge_record[e] = '0;
  end

  spc_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ge0_valid      (ge_valid[0]),
    .ge0_record     (ge_record[0]),
    .ge0_credit     (ge_credit[0]),
    .ge1_valid      (ge_valid[1]),
    .ge1_record     (ge_record[1]),
    .ge1_credit     (ge_credit[1]),
    .ge2_valid      (ge_valid[2]),
    .ge2_record     (ge_record[2]),
    .ge2_credit     (ge_credit[2]),
    .ge3_valid      (ge_valid[3]),
    .ge3_record     (ge_record[3]),
    .ge3_credit     (ge_credit[3]),
    .qd0_valid      (qd_valid[0]),
    .qd0_quad       (qd_quad[0]),
    .qd0_ready      (qd_ready[0]),
    .qd1_valid      (qd_valid[1]),
    .qd1_quad       (qd_quad[1]),
    .qd1_ready      (qd_ready[1]),
    .qd2_valid      (qd_valid[2]),
    .qd2_quad       (qd_quad[2]),
    .qd2_ready      (qd_ready[2]),
    .qd3_valid      (qd_valid[3]),
    .qd3_quad       (qd_quad[3]),
    .qd3_ready      (qd_ready[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  spc_ring_agent ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

  // --------------------------------------------------------------------------
  // Bench objects
  // --------------------------------------------------------------------------
  string            test_name = "workload";
  int               seed      = 1;
  spc_random        random;
  spc_ref_model     model;
  spc_workload      workload;
  spc_engine_driver engines[4];
  spc_quad_monitor  monitors[4];

  // A lone record on an idle design, offer to last pixel out, release_idle 0
  localparam int    RELEASE_LATENCY_MAX = 32;

  longint           cycle          = 0;
  longint           watchdog_cycle = 60000;
  longint           core_fall      = 0;
  longint           core_rise      = -1;
  bit               core_pin_low   = 1'b1;
  bit               vary_ready     = 1'b0;
  bit               coarse_cases   = 1'b0;
  bit               livelock_cases = 1'b0;
  bit               idwrap_cases   = 1'b0;
  longint           figure_cycles  = -1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    coarse_cases   = $test$plusargs("coarse");
    livelock_cases = $test$plusargs("livelock");
    idwrap_cases   = $test$plusargs("idwrap");
    random   = new(seed);
    model    = new();
    model.coarse_enabled = coarse_cases;
    workload = new(model, random);
    for (int i = 0; i < 4; i++) begin
      engines[i]  = new(i, model, random);
      monitors[i] = new(i, model, random);
    end
  end

  // --------------------------------------------------------------------------
  // Progress at the ports
  // --------------------------------------------------------------------------
  // A cycle counts as a stop when fragments are outstanding, every quad port
  // is ready, and every engine is either held by the design (a record to
  // send and no credit) or has sent every record it was given. Cycles in
  // which the bench holds an engine back, or an engine stops inside a
  // primitive, do not count, because W may then wait for the bench.
  localparam int PROGRESS_CYCLES = 2048;

  int     stop_cycles       = 0;
  int     stop_longest      = 0;
  longint last_quad_cycle   = 0;
  longint last_credit_cycle = 0;

  function automatic bit engine_held(int e);
    return !engines[e].in_reset && engines[e].credits == 0 && !engines[e].blocked();
  endfunction

  function automatic bit engine_done(int e);
    return !engines[e].in_reset && engines[e].finished();
  endfunction

  function automatic string engine_states();
    string line;
    line = "";
    for (int e = 0; e < 4; e++)
      line = {line, (e > 0) ? ", " : "", $sformatf("ge%0d %s", e, engine_held(e) ? "held" : engine_done(e) ? "done" : "free")};
    return line;
  endfunction

  // Called at each core edge ahead of the engines, with their credits as
  // they stood before the edge
  function automatic void progress_step();
    bit stopped;
    bit moved;

    moved = !rst_n;
    for (int p = 0; p < 4; p++)
      if (qd_valid[p] === 1'b1 && qd_ready[p] === 1'b1) begin
        moved           = 1'b1;
        last_quad_cycle = cycle;
      end
    for (int e = 0; e < 4; e++)
      if (ge_credit[e] === 1'b1) begin
        moved             = 1'b1;
        last_credit_cycle = cycle;
      end

    stopped = model.pending_total > 0 && qd_ready === 4'hF;
    for (int e = 0; e < 4; e++)
      stopped &= engine_held(e) || engine_done(e);

    if (moved)
      stop_cycles = 0;
    else if (stopped)
      stop_cycles++;
    if (stop_cycles > stop_longest)
      stop_longest = stop_cycles;
  endfunction

  // --------------------------------------------------------------------------
  // Core clock edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    bit           in_window;
    logic         next_valid[4];
    logic [127:0] next_record[4];
    logic         next_ready[4];

    spc_tb_report::cycle = cycle;
    progress_step();
    in_window = (cycle >= core_fall + 7) && (core_pin_low || cycle <= core_rise + 4);

    for (int e = 0; e < 4; e++) begin
      if (in_window && ge_credit[e] !== 1'b0)
        spc_tb_report::error($sformatf("ge%0d_credit asserted during core reset", e));
      engines[e].clock(in_window ? 1'b0 : ge_credit[e], cycle);
      next_valid[e]  = engines[e].valid;
      next_record[e] = engines[e].record;
    end

    for (int p = 0; p < 4; p++) begin
      if (in_window) begin
        if (qd_valid[p] !== 1'b0)
          spc_tb_report::error($sformatf("qd%0d_valid asserted during core reset", p));
        monitors[p].forget();
      end else if (cycle >= 7) begin
        monitors[p].clock(qd_valid[p], qd_quad[p]);
      end
      next_ready[p] = monitors[p].ready;
    end

    for (int e = 0; e < 4; e++) begin
      ge_valid[e]  <= next_valid[e];
      ge_record[e] <= next_record[e];
    end
    for (int p = 0; p < 4; p++)
      qd_ready[p] <= next_ready[p];

    if (spc_tb_report::errors >= 20)
      finish_run();
    if (stop_cycles >= PROGRESS_CYCLES) begin
      spc_tb_report::error($sformatf("no progress for %0d cycles: %0d fragments outstanding, every quad port ready, %s, last quad out in cycle %0d, last credit in cycle %0d",
                                     stop_cycles, model.pending_total, engine_states(), last_quad_cycle,
                                     last_credit_cycle));
      model.report_pending("no progress");
      finish_run();
    end
    if (cycle >= watchdog_cycle) begin
      spc_tb_report::error($sformatf("watchdog: test %s still running", test_name));
      finish_run();
    end
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  task automatic finish_run();
    foreach (spc_tb_report::deferred[i])
      $display("%s", spc_tb_report::deferred[i]);
    foreach (spc_tb_report::summary[key])
      $display("%s", spc_tb_report::summary[key]);
    $display("NOTE  longest stop at the ports %0d cycles (bound %0d)", stop_longest, PROGRESS_CYCLES);
    for (int e = 0; e < 4; e++)
      $display("NOTE  ge%0d: %0d records, worst credit return %0d edges after arrival", e,
               engines[e].sent_total, engines[e].latency_worst);
    $display("FIGURE cycles %0d", (figure_cycles >= 0) ? figure_cycles : cycle);
    if (spc_tb_report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", spc_tb_report::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic set_limits(int limit0, int limit1, int limit2, int limit3);
    engines[0].limit = limit0;
    engines[1].limit = limit1;
    engines[2].limit = limit2;
    engines[3].limit = limit3;
  endtask

  task automatic open_engines();
    for (int e = 0; e < 4; e++) begin
      engines[e].limit  = 32'h7fff_ffff;
      engines[e].budget = -1;
    end
  endtask

  // Waits until no engine has sent a record for the given number of cycles
  task automatic wait_quiet(int quiet_cycles);
    longint start;
    longint last;
    start = cycle;
    do begin
      @(negedge clk);
      last = start;
      for (int e = 0; e < 4; e++)
        if (engines[e].last_send_cycle > last)
          last = engines[e].last_send_cycle;
    end while (cycle - last < quiet_cycles);
  endtask

  task automatic wait_credits(int timeout, string label);
    longint start;
    bit     full;
    start = cycle;
    do begin
      @(negedge clk);
      full = 1'b1;
      for (int e = 0; e < 4; e++)
        if (engines[e].credits != 6)
          full = 1'b0;
    end while (!full && cycle - start < timeout);
    if (!full)
      for (int e = 0; e < 4; e++)
        if (engines[e].credits != 6)
          spc_tb_report::error($sformatf("%s: ge%0d holds %0d credits, expected 6", label, e, engines[e].credits));
  endtask

  // Core reset alone; the engines reset with the block and restart at id 0
  task automatic core_reset(int low_cycles);
    logic [3:0] config_value;
    @(negedge clk);
    rst_n        = 1'b0;
    core_pin_low = 1'b1;
    core_fall    = cycle;
    for (int e = 0; e < 4; e++)
      engines[e].in_reset = 1'b1;
    for (int n = 1; n <= ((low_cycles > 7) ? low_cycles : 7); n++) begin
      @(negedge clk);
      if (n == low_cycles) begin
        rst_n        = 1'b1;
        core_pin_low = 1'b0;
        core_rise    = cycle;
      end
    end
    config_value = ring.top_config;
    open_engines();
    model.restart((config_value[2:0] > 3'd4) ? 4 : int'(config_value[2:0]), config_value[3]);
    for (int e = 0; e < 4; e++) begin
      engines[e].restart(model.batch_log2);
      engines[e].in_reset = 1'b0;
    end
  endtask

  task automatic power_up();
    fork
      begin
        repeat (16)
          @(negedge clk);
        rst_n        = 1'b1;
        core_pin_low = 1'b0;
        core_rise    = cycle;
        for (int e = 0; e < 4; e++)
          engines[e].in_reset = 1'b0;
      end
      begin
        repeat (10)
          @(negedge ring_clk);
        ring.release_reset();
      end
    join
    wait_credits(400, "power-up");
  endtask

  // --------------------------------------------------------------------------
  // Status registers
  // --------------------------------------------------------------------------
  logic [31:0] top_status[4];
  logic [31:0] slice_status[8][4];

  // With counters_only, just WATERMARK, RECORDS and every QUADS are read
  task automatic read_status(bit counters_only = 1'b0);
    int tickets[36];
    for (int node = 0; node < 9; node++)
      for (int address = 0; address < 4; address++)
        if (!counters_only || address == 3 || (node == 0 && address == 2))
          ring.post(ring.make_flit(1'b0, node, address, 32'h0), 1'b1, tickets[node * 4 + address]);
    for (int address = 0; address < 4; address++)
      if (!counters_only || address >= 2)
        ring.collect(tickets[address], top_status[address]);
    for (int s = 0; s < 8; s++)
      for (int address = 0; address < 4; address++)
        if (!counters_only || address == 3)
          ring.collect(tickets[4 + s * 4 + address], slice_status[s][address]);
  endtask

  function automatic longint slice_sum(int address);
    longint total;
    total = 0;
    for (int s = 0; s < 8; s++)
      total += slice_status[s][address];
    return total;
  endfunction

  // Counters of a drained design match what the bench sent and saw
  // A status read may show a value up to 16 ring_clk cycles old.
  task automatic check_counters(string label, bit counters_only = 1'b1);
    cycles(int'($ceil(16.0 * 2.0 * ring_half_ns / period_ns)) + 4);
    read_status(counters_only);
    if (top_status[3] !== 32'(model.nonempty_sent))
      spc_tb_report::error($sformatf("%s: RECORDS reads %0d, expected %0d", label, top_status[3], model.nonempty_sent));
    if (top_status[2] !== 32'(model.expected_watermark()))
      spc_tb_report::error($sformatf("%s: WATERMARK reads %0d, expected %0d", label, top_status[2],
                                     model.expected_watermark()));
    for (int s = 0; s < 8; s++)
      if (slice_status[s][3] !== 32'(model.slice_quads[s]))
        spc_tb_report::error($sformatf("%s: slice %0d QUADS reads %0d, expected %0d", label, s,
                                       slice_status[s][3], model.slice_quads[s]));
  endtask

  // Waits until every engine has sent its last record and every pixel has left
  task automatic settle(int timeout, string label);
    longint start;
    bit     done;
    start = cycle;
    do begin
      @(negedge clk);
      done = model.pending_total == 0;
      for (int e = 0; e < 4; e++)
        if (!engines[e].finished())
          done = 1'b0;
    end while (!done && cycle - start < timeout);
    if (!done) begin
      spc_tb_report::error($sformatf("%s: not drained after %0d cycles, %0d fragments left", label, timeout,
                                     model.pending_total));
      model.report_pending(label);
      finish_run();
    end
  endtask

  task automatic drain(int timeout, string label, bit counters_only = 1'b1);
    open_engines();
    settle(timeout, label);
    wait_credits(60, label);
    check_counters(label, counters_only);
  endtask

  task automatic expect_watermark(int index, string label);
    logic [31:0] value;
    logic [31:0] expected;
    cycles(60);
    ring.read(0, 2, value);
    expected = {16'h0000, 16'(index)};
    if (value !== expected)
      spc_tb_report::error($sformatf("%s: WATERMARK reads %0d, expected %0d (engines at %0d %0d %0d %0d)", label,
                                     value, expected, engines[0].prim, engines[1].prim, engines[2].prim,
                                     engines[3].prim));
  endtask

  // One primitive at a time on an idle design, with the credit return timed
  task automatic quiet_records(int count);
    int     index;
    longint worst;
    for (int e = 0; e < 4; e++) begin
      engines[e].quiet         = 1'b1;
      engines[e].latency_worst = 0;
    end
    repeat (count) begin
      index = engines[0].prim;
      for (int e = 1; e < 4; e++)
        if (engines[e].prim < index)
          index = engines[e].prim;
      set_limits(index + 1, index + 1, index + 1, index + 1);
      cycles(24);
    end
    worst = 0;
    for (int e = 0; e < 4; e++) begin
      engines[e].quiet = 1'b0;
      if (engines[e].latency_worst > worst)
        worst = engines[e].latency_worst;
    end
    spc_tb_report::note($sformatf("quiet records: credit seen at most %0d edges after arrival", worst));
  endtask

  // --------------------------------------------------------------------------
  // Throughput window
  // --------------------------------------------------------------------------
  real   window_quads;
  real   window_words;

  // Read by spc_counters.sv, which prints its counters under window_name
  bit    window_open = 1'b0;
  string window_name = "";

  task automatic measure(int warm, int length);
    longint pixels_start;
    longint quads_start;
    cycles(warm);
    for (int s = 0; s < 8; s++)
      if (model.slice_quads[s] == 0)
        spc_tb_report::note($sformatf("slice %0d had sent no quad when the window opened", s));
    pixels_start = model.pixels_delivered;
    quads_start  = model.quads_delivered;
    window_open  = 1'b1;
    cycles(length);
    window_open  = 1'b0;
    window_quads = real'(model.pixels_delivered - pixels_start) / 4.0 / real'(length);
    window_words = real'(model.quads_delivered - quads_start) / real'(length);
    for (int e = 0; e < 4; e++)
      if (engines[e].finished())
        spc_tb_report::note($sformatf("ge%0d sent its last record inside the window", e));
  endtask

  // Slice of hash 0 holding the n-th tile listed for it
  function automatic void slice_tile(int slice, int n, output int tile_x, output int tile_y);
    tile_y = n / 16;
    tile_x = 4 * (2 * (n % 16) + (((slice >> 2) ^ tile_y) & 1)) + (slice & 3);
  endfunction

  function automatic logic [15:0] random_coverage();
    logic [15:0] coverage;
    do
      coverage = 16'(random.next());
    while (coverage == 16'h0);
    return coverage;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Tiny-triangle mesh at full rate
  // --------------------------------------------------------------------------
  task automatic run_mesh_rate(int skip_stamps, int passes, int warm, int length, string figure);
    workload.mesh(0, 0, 16, 4, passes, skip_stamps, 0);
    measure(warm, length);
    $display("FIGURE %s %0.3f", figure, window_quads);
  endtask

  // Window of the tiny-triangle meshes
  localparam int MESH_WARM   = 400;
  localparam int MESH_WINDOW = 2000;

  task automatic print_status_figures(string suffix);
    $display("FIGURE overflow_records%s %0d", suffix, slice_sum(1));
    $display("FIGURE bypass_records%s %0d", suffix, slice_sum(2));
    $display("FIGURE window_hold_cycles%s %0d", suffix, top_status[1]);
    for (int s = 0; s < 8; s++)
      $display("NOTE  slice %0d: OVERFLOW %0d BYPASS %0d QUADS %0d", s, slice_status[s][1],
               slice_status[s][2], slice_status[s][3]);
  endtask

  task automatic test_workload();
    power_up();
    window_name = "workload";
    run_mesh_rate(0, 10, MESH_WARM, MESH_WINDOW, "quads_per_cycle");
    $display("FIGURE quad_words_per_cycle %0.3f", window_words);
    drain(20000, "workload", 1'b0);
    for (int s = 0; s < 8; s++)
      if (model.slice_pixels[s] < 7 * model.slice_quads[s] / 2)
        spc_tb_report::error($sformatf("workload: slice %0d packed %0d pixels into %0d quads", s,
                                       model.slice_pixels[s], model.slice_quads[s]));
    print_status_figures("");
    if (coarse_cases) begin
      figure_cycles = cycle;
      coarse_mesh();
    end
  endtask

  task automatic test_batch1();
    power_up();
    ring.write(0, 0, 32'h0);
    core_reset(10);
    wait_credits(400, "batch1");
    workload.mesh(0, 0, 16, 4, 4, 0, 0);
    measure(200, 700);
    $display("FIGURE quads_per_cycle_batch1 %0.3f", window_quads);
    drain(20000, "batch1");
  endtask

  // --------------------------------------------------------------------------
  // Unaligned and shifted meshes
  // --------------------------------------------------------------------------
  // The unaligned mesh cuts its stamps as spc_workload::varying_cut does,
  // and the shifted mesh leaves out its first SHIFTED_STAMPS stamps. These
  // cuts, the values below and the window define both meshes and must not
  // change, so that their figures judge the design alone.
  localparam int SHIFTED_STAMPS = 2;
  localparam int MESH_WIDTH     = 16;
  localparam int MESH_HEIGHT    = 4;
  localparam int MESH_SEED      = 11;
  localparam int MESH_LEAD      = 512;

  bit mesh_stop;

  function automatic int slowest_engine();
    int slowest;
    slowest = engines[0].prim;
    for (int e = 1; e < 4; e++)
      if (engines[e].prim < slowest)
        slowest = engines[e].prim;
    return slowest;
  endfunction

  // Rows are added while the engines come within MESH_LEAD primitives of the
  // end, so that the run ends soon after its window at any rate.
  task automatic feed_mesh(spc_random source, bit varying, int skip_stamps);
    int row;
    row = 0;
    while (!mesh_stop) begin
      if (model.next_index() - slowest_engine() < MESH_LEAD) begin
        workload.mesh_row(source, row / MESH_HEIGHT, row % MESH_HEIGHT, MESH_WIDTH, varying,
                          (row == 0) ? skip_stamps : 0);
        row++;
      end else begin
        @(negedge clk);
      end
    end
  endtask

  // Each mesh starts on an idle design at primitive 0 with full credits.
  task automatic mesh_window(string name, bit varying, int skip_stamps);
    spc_random source;
    source      = new(seed + MESH_SEED);
    mesh_stop   = 1'b0;
    window_name = name;
    fork
      feed_mesh(source, varying, skip_stamps);
    join_none
    measure(MESH_WARM, MESH_WINDOW);
    mesh_stop = 1'b1;
    $display("FIGURE quads_per_cycle_%s %0.3f", name, window_quads);
    $display("FIGURE quad_words_per_cycle_%s %0.3f", name, window_words);
    drain(20000, name, 1'b0);
    print_status_figures({"_", name});
  endtask

  // The core reset between the meshes restarts the ids at 0 and clears the
  // status counters, so the shifted mesh runs as it would after power-up.
  task automatic test_unaligned();
    power_up();
    mesh_window("unaligned", 1'b1, 0);
    core_reset(10);
    wait_credits(400, "core reset before the shifted mesh");
    mesh_window("shifted", 1'b0, SHIFTED_STAMPS);
  endtask

  // --------------------------------------------------------------------------
  // Overlapping small primitives, culled primitives, id wrap
  // --------------------------------------------------------------------------
  task automatic test_overlap();
    int tiles_x[$];
    int tiles_y[$];
    int tile_x;
    int tile_y;
    power_up();
    tiles_x = '{0, 1, 8, 4};
    tiles_y = '{0, 0, 0, 1};
    for (int s = 0; s < 8; s++) begin
      slice_tile(s, 17, tile_x, tile_y);
      tiles_x.push_back(tile_x);
      tiles_y.push_back(tile_y);
    end
    for (int n = 0; n < 16; n++)
      workload.interleaved_quad(tiles_x[n % 4], tiles_y[n % 4], n & 1, (n >> 1) & 1, workload.draw_code(n));
    workload.overlap(tiles_x, tiles_y, 500, 20, 9);
    drain(20000, "overlap");

    // Mostly culled primitives up to the wrap of the 16-bit id. Releases are
    // timed once on the way, with bit 11 of the watermark set.
    while (model.next_index() < 65536 - 400) begin
      if (model.next_index() == 16'h0840) begin
        late_lists();
        bin_release_timing();
        open_engines();
      end
      if (model.next_index() % 256 == 7)
        workload.overlap(tiles_x, tiles_y, 1, 0, 2);
      else
        workload.empties(1);
    end
    workload.overlap(tiles_x, tiles_y, 400, 20, 9);
    drain(30000, "wrap");
  endtask

  // Bin n of each slice, with a different n per slice, takes one record of
  // primitive 48 and then four older ones, which fill its late list
  task automatic late_lists();
    int fillers[8] = '{22, 15, 21, 14, 19, 12, 23, 16};
    int base;
    int tile_x;
    int tile_y;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    for (int offset = 0; offset < 64; offset++) begin
      for (int s = 0; s < 8; s++) begin
        slice_tile(s, 0, tile_x, tile_y);
        if (offset == 48 || (offset > 16 && offset < 21)) begin
          logic [15:0] drawn_coverage;
          drawn_coverage = random_coverage();
          workload.stamp(tile_x, tile_y, offset & 1, 0, drawn_coverage, workload.draw_code(0), 8'(random.next()));
        end
        if (offset == 32)
          for (int t = 1; t <= fillers[s]; t++) begin
            slice_tile(s, t, tile_x, tile_y);
            begin
              logic [15:0] drawn_coverage;
              drawn_coverage = random_coverage();
              workload.stamp(tile_x, tile_y, 1, 1, drawn_coverage, workload.draw_code(0), 8'(random.next()));
            end
          end
      end
      void'(workload.finish());
    end
    set_limits(base, base + 16, base + 33, base);
    wait_quiet(40);
    set_limits(base, base + 16, base + 33, base + 49);
    wait_quiet(20);
    set_limits(base, base + 21, base + 33, base + 49);
    wait_quiet(20);
    drain(4000, "late lists");
  endtask

  // Younger records hold bins 0 to n-1 of each slice open, with a different
  // n per slice, so that the timed records of primitives 0 and 1 open bin n
  // and share one quad. With n >= 20 fewer than four bins are left free, so
  // the bin is due at once and may be released between the two records.
  task automatic bin_release_timing();
    int     fillers[8] = '{17, 20, 13, 14, 15, 18, 23, 19};
    int     keys[8];
    longint latency[8];
    longint quads[8];
    bit     left[8];
    bit     all_left;
    int     base;
    int     tile_x;
    int     tile_y;
    int     ticket;
    longint sent;

    for (int s = 0; s < 8; s++)
      ring.post(ring.make_flit(1'b1, 1 + s, 0, 32'd31), 1'b1, ticket);
    ring.settle();
    cycles(80);

    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset < 2) begin
        for (int s = 0; s < 8; s++) begin
          slice_tile(s, 0, tile_x, tile_y);
          keys[s] = spc_ref_model::pixel_key(tile_x, tile_y, 1 - offset, 1 - offset);
          workload.stamp(tile_x, tile_y, 0, 0, offset ? 16'h0001 : 16'h0020, workload.draw_code(s),
                         8'(random.next()));
        end
      end else if (offset == 16) begin
        for (int s = 0; s < 8; s++)
          for (int t = 1; t <= fillers[s]; t++) begin
            slice_tile(s, t, tile_x, tile_y);
            begin
              logic [15:0] drawn_coverage;
              drawn_coverage = random_coverage();
              workload.stamp(tile_x, tile_y, 1, 1, drawn_coverage, workload.draw_code(0), 8'(random.next()));
            end
          end
      end
      void'(workload.finish());
    end
    set_limits(base, base + 17, base, base);
    wait_quiet(40);

    foreach (quads[s])
      quads[s] = model.slice_quads[s];
    set_limits(base + 2, base + 17, base, base);
    sent = cycle;
    left = '{default: 1'b0};
    do begin
      @(negedge clk);
      all_left = 1'b1;
      for (int s = 0; s < 8; s++) begin
        if (!left[s] && !model.pending.exists(keys[s])) begin
          left[s]    = 1'b1;
          latency[s] = cycle - sent;
        end
        all_left &= left[s];
      end
    end while (!all_left && cycle - sent < 200);
    for (int s = 0; s < 8; s++) begin
      if (!left[s])
        spc_tb_report::error($sformatf("slice %0d: record in bin %0d not released %0d cycles after W passed it", s,
                                       fillers[s], cycle - sent));
      else if (latency[s] > 31 + RELEASE_LATENCY_MAX + 16 || (fillers[s] < 20 && latency[s] < 40))
        spc_tb_report::error($sformatf("slice %0d: record in bin %0d left after %0d cycles with release_idle 31", s,
                                       fillers[s], latency[s]));
      if (fillers[s] < 20 && model.slice_quads[s] != quads[s] + 1)
        spc_tb_report::error($sformatf("slice %0d: two records on one quad of bin %0d left in %0d quads", s,
                                       fillers[s], model.slice_quads[s] - quads[s]));
    end
    spc_tb_report::note($sformatf("record in bin %0d left after %0d cycles with release_idle 31 (slice 0)",
                                  fillers[0], latency[0]));

    for (int s = 0; s < 8; s++)
      ring.post(ring.make_flit(1'b1, 1 + s, 0, 32'd8), 1'b1, ticket);
    ring.settle();
    open_engines();
  endtask

  // --------------------------------------------------------------------------
  // Large primitives over many stamps and tiles
  // --------------------------------------------------------------------------
  task automatic test_large();
    int tiles_x[$];
    int tiles_y[$];
    power_up();
    workload.reserved_noise = 1'b1;
    for (int e = 0; e < 4; e++)
      engines[e].idle_noise = 1'b1;
    for (int n = 0; n < 16; n++) begin
      tiles_x.push_back(random.range(0, 15));
      tiles_y.push_back(random.range(0, 7));
    end
    for (int n = 0; n < 240; n++) begin
      if (random.chance(40)) begin
        int drawn_x0;
        int drawn_y0;
        int drawn_width;
        int drawn_height;
        int drawn_shape;
        drawn_x0     = random.range(0, 100);
        drawn_y0     = random.range(0, 40);
        drawn_width  = random.range(4, 36);
        drawn_height = random.range(4, 24);
        drawn_shape  = random.range(0, 2);
        workload.wide_primitive(drawn_x0, drawn_y0, drawn_width, drawn_height, drawn_shape,
                                workload.draw_code(random.range(0, 3)));
      end
      else
        workload.overlap(tiles_x, tiles_y, 1, 10, 2);
    end
    drain(20000, "large");
    w_records_bypass();
    w_records_every_slice();
  endtask

  // --------------------------------------------------------------------------
  // Hot tiles: full bins, partial release, bypass, slot exhaustion
  // --------------------------------------------------------------------------
  logic [31:0] hot_before[8][4];

  task automatic snapshot_slices();
    read_status();
    hot_before = slice_status;
  endtask

  task automatic note_slice(int slice, string label);
    spc_tb_report::note($sformatf("%s: slice %0d OVERFLOW +%0d BYPASS +%0d QUADS +%0d", label, slice,
                                  slice_status[slice][1] - hot_before[slice][1],
                                  slice_status[slice][2] - hot_before[slice][2],
                                  slice_status[slice][3] - hot_before[slice][3]));
  endtask

  // Engine 0 holds primitive 0 while 48 younger records pile onto one tile.
  // Primitive 16 first opens the given number of bins on other tiles, so
  // that the hot tile takes the bin of that index.
  task automatic hot_tile(int slice, int fillers);
    int base;
    int tile_x;
    int tile_y;
    int other_x;
    int other_y;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    slice_tile(slice, 3, tile_x, tile_y);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset == 16)
        for (int t = 0; t < fillers; t++) begin
          slice_tile(slice, 4 + t, other_x, other_y);
          begin
            logic [15:0] drawn_coverage;
            drawn_coverage = random_coverage();
            workload.stamp(other_x, other_y, 0, 0, drawn_coverage, workload.draw_code(0), 8'(random.next()));
          end
        end
      begin
        int          drawn_x;
        int          drawn_y;
        logic [15:0] drawn_coverage;
        logic [7:0]  drawn_state;
        drawn_x        = random.range(0, 1);
        drawn_y        = random.range(0, 1);
        drawn_coverage = workload.small_coverage(random.range(1, 8));
        drawn_state    = workload.draw_code(random.range(0, 1));
        workload.stamp(tile_x, tile_y, drawn_x, drawn_y, drawn_coverage, drawn_state, 8'(random.next()));
      end
      void'(workload.finish());
    end
    snapshot_slices();
    set_limits(base, base + 17, base, base);
    wait_quiet(20);
    set_limits(base, base + 64, base + 64, base + 64);
    wait_quiet(60);
    expect_watermark(base, "hot tile, primitive 0 held");
    open_engines();
    drain(6000, "hot tile", 1'b0);
    note_slice(slice, "hot tile");
    if (slice_status[slice][1] == hot_before[slice][1])
      spc_tb_report::error("hot tile: OVERFLOW did not count the records that found the bin full");
    if (slice_status[slice][2] == hot_before[slice][2])
      spc_tb_report::error("hot tile: BYPASS did not count primitive 0, whose bin was full");
  endtask

  // A bin one record short of full gets two back-to-back records, then
  // another tile of the slice arrives while the bin is read out.
  task automatic almost_full_bin(int slice, int delay);
    int base;
    int tile_x;
    int tile_y;
    int other_x;
    int other_y;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    slice_tile(slice, 0, tile_x, tile_y);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset >= 16 && offset < 24) begin
        for (int s = 0; s < 4; s++) begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x, tile_y, s & 1, s >> 1, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end else if (offset == 24) begin
        slice_tile(slice, 40, other_x, other_y);
        begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(other_x, other_y, 0, 0, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end else if (offset == 32) begin
        begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end else if (offset > 32) begin
        slice_tile(slice, offset - 32, other_x, other_y);
        begin
          int          drawn_x;
          int          drawn_y;
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_x        = random.range(0, 1);
          drawn_y        = random.range(0, 1);
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(other_x, other_y, drawn_x, drawn_y, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end
      void'(workload.finish());
    end

    // 31 records of tile T, and one record on each of 31 other tiles
    snapshot_slices();
    engines[1].budget = 31;
    set_limits(base, base + 24, base + 32, base + 64);
    wait_quiet(40);

    // the 32nd and 33rd records of tile T back to back, then the rest of engine 2
    engines[1].budget = 1;
    set_limits(base, base + 24, base + 64, base + 64);
    wait_quiet(40);

    // W passes the bin of tile T
    engines[1].budget = -1;
    set_limits(base + 16, base + 24, base + 64, base + 64);
    cycles(delay);
    set_limits(base + 16, base + 25, base + 64, base + 64);
    drain(6000, $sformatf("almost full bin, delay %0d", delay), 1'b0);
    note_slice(slice, $sformatf("almost full bin, delay %0d", delay));
  endtask

  // Record slots run out in every slice while bins are free, then
  // primitives 0 to 7 arrive for a ninth tile of slices 0 to 7. With
  // reset_when_full the core is reset instead, with every slot in use.
  task automatic slots_exhausted(bit reset_when_full);
    int base;
    int tile_x;
    int tile_y;
    int first_slice;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset < 8) begin
        slice_tile(offset, 8, tile_x, tile_y);
        begin
          logic [15:0] drawn_coverage;
          drawn_coverage = random_coverage();
          workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, workload.draw_code(0), 8'(random.next()));
        end
      end else if (offset % 16 < 8 && offset >= 16) begin
        first_slice = 3 * (offset / 16 - 1);
        for (int slice = first_slice; slice < first_slice + 3 && slice < 8; slice++)
          for (int t = 0; t < 8; t++) begin
            slice_tile(slice, t, tile_x, tile_y);
            for (int s = 0; s < 4; s++) begin
              logic [15:0] drawn_coverage;
              logic [7:0]  drawn_state;
              drawn_coverage = 16'(1 << random.range(0, 15));
              drawn_state    = workload.draw_code(random.range(0, 1));
              workload.stamp(tile_x, tile_y, s & 1, s >> 1, drawn_coverage, drawn_state, 8'(random.next()));
            end
          end
      end
      void'(workload.finish());
    end
    set_limits(base, base + 64, base + 64, base + 64);
    wait_quiet(60);
    expect_watermark(base, "slots exhausted, primitive 0 held");
    if (reset_when_full) begin
      core_reset(6);
      wait_credits(400, "core reset with every slot in use");
      return;
    end
    set_limits(base + 8, base + 64, base + 64, base + 64);
    wait_quiet(60);
    expect_watermark(base + 8, "slots exhausted: primitives 0 to 7 did not go through");
    drain(6000, "slots exhausted");
  endtask

  // Every bin of every slice is opened while primitive 0 is held, then all
  // become releasable together. Primitives 0 to 15 cover the same pixels.
  task automatic mass_release();
    int base;
    int tile_x;
    int tile_y;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    for (int offset = 0; offset < 64; offset++) begin
      for (int slice = 0; slice < 8; slice++) begin
        slice_tile(slice, offset % 32, tile_x, tile_y);
        begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = (offset < 16) ? 16'hFFFF : random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end
      void'(workload.finish());
    end
    set_limits(base, base + 64, base + 64, base + 64);
    wait_quiet(60);
    expect_watermark(base, "mass release, primitive 0 held");
    drain(6000, "mass release");
  endtask

  // --------------------------------------------------------------------------
  // Every bin of every slice open, with a full bin in each
  // --------------------------------------------------------------------------
  // Tile of bin n of a slice in round 0 or 1. Round 1 inverts every free
  // coordinate bit of round 0, so that each bin holds tiles with every bit of
  // tile_x[9:2] and tile_y both set and clear, and the eight slices cover
  // tile_x[1:0]. This holds when an empty slice hands out its bins in the
  // order of its first records, lowest index first.
  function automatic void spread_tile(int slice, int bin, int round, output int tile_x, output int tile_y);
    int x_code;
    x_code = (bin * 45 + 19) & 127;
    tile_y = (bin * 397 + 93) & 1023;
    if (round == 1) begin
      x_code ^= 127;
      tile_y ^= 1023;
    end
    tile_x = (x_code << 3) | ((((slice >> 2) ^ tile_y) & 1) << 2) | (slice & 3);
  endfunction

  // Full bin of each slice, and the records that its partial release leaves
  int open_bins_full[3][8] = '{'{15, 1, 23, 0, 14, 8, 22, 2}, '{1, 15, 0, 23, 9, 14, 16, 7},
                               '{21, 3, 10, 17, 4, 11, 18, 5}};
  int open_bins_left[3][8] = '{'{5, 2, 11, 8, 3, 16, 1, 12}, '{4, 7, 0, 9, 2, 13, 0, 6},
                               '{9, 4, 1, 6, 13, 2, 10, 3}};

  int          event_tickets[8][2];
  logic [31:0] events_before[8][2];
  logic [31:0] events_after[8][2];

  // OVERFLOW and BYPASS of every slice. A read may show a count up to 16
  // ring_clk cycles old, so the reads are posted that long after the last
  // event that they must see.
  task automatic post_slice_events();
    for (int s = 0; s < 8; s++)
      for (int n = 0; n < 2; n++)
        ring.post(ring.make_flit(1'b0, 1 + s, 1 + n, 32'h0), 1'b1, event_tickets[s][n]);
  endtask

  task automatic collect_slice_events(output logic [31:0] events[8][2]);
    for (int s = 0; s < 8; s++)
      for (int n = 0; n < 2; n++)
        ring.collect(event_tickets[s][n], events[s][n]);
  endtask

  function automatic logic [15:0] sparse_coverage();
    return workload.small_coverage(random.range(1, 3));
  endfunction

  // Primitive 0 holds W while primitive 16 opens all 24 bins of every slice
  // in bin order, and engines 1 to 3 add records to every bin. The full bin
  // takes 32 records, open_bins_left of them younger than primitive 40, the
  // W record. Its partial release leaves those, a refill brings the bin
  // back to exactly 32 records, and one more record finds it full, so that
  // OVERFLOW counts exactly the W record and that last record, and BYPASS
  // the W record. In round 0 the W record arrives once W has reached it. In
  // round 1 it arrives first and waits, so that a bin with no younger record
  // is emptied by the partial release and then taken again by the refill.
  // Such a bin becomes releasable in the cycle that W reaches the W record,
  // and its own pick may then come first, so its BYPASS may stay unchanged.
  // Round 2 repeats round 0 with the full bin at bins that the first two
  // rounds leave out, and the four refill records of primitive 80 come with
  // the W record. They wait on the held bin and join it as soon as its
  // partial release ends. The quad ports are held not ready meanwhile, so
  // that the W record's bypass is still waiting for the lanes when they join.
  // Each of them may find the bin full once, so OVERFLOW may count up to
  // four more. Every bin of an even round keeps a younger record, because a
  // full bin with none would be released before its W record came.
  localparam int OPEN_BINS_W     = 40;
  localparam int OPEN_BINS_STALL = 100;

  task automatic open_every_bin(int round);
    int base;
    int tile_x;
    int tile_y;
    int left;
    int old_count;
    int index;
    int pixel;
    int other_prims[$];
    int full_stamps[8][int][$];
    bit emptied;
    string label;

    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    for (int p = 17; p < OPEN_BINS_W; p++)
      other_prims.push_back(p);

    // Stamps of the full bin's records, by primitive. The younger records
    // come from engines 3 and 0 in an even round, and from engine 3 alone in
    // round 1, whose W record arrives before engine 0 moves.
    for (int s = 0; s < 8; s++) begin
      left      = open_bins_left[round][s];
      old_count = spc_pkg::BIN_RECORDS_MAX - left;
      full_stamps[s][16].push_back(open_bins_full[round][s] % 4);
      for (int j = 0; j < old_count - 1; j++)
        full_stamps[s][other_prims[j % other_prims.size()]].push_back((j % other_prims.size() + j / other_prims.size()) % 4);
      for (int i = 0; i < left; i++) begin
        index = (round % 2 == 0 && i % 2 == 1) ? 64 + i / 2 : 48 + ((round % 2 == 0) ? i / 2 : i);
        full_stamps[s][index].push_back(i % 4);
      end

      // refill, the W record and the 33rd record
      for (int k = 0; k < old_count; k++)
        full_stamps[s][((k % 2 == 0) ? 80 : 128) + k / 8].push_back((k / 2) % 4);
      full_stamps[s][OPEN_BINS_W].push_back(0);
      full_stamps[s][112].push_back(0);
    end

    for (int offset = 0; offset < 192; offset++) begin
      for (int b = 0; b < spc_pkg::BINS_PER_SLICE; b++) begin
        for (int s = 0; s < 8; s++) begin
          spread_tile(s, b, round % 2, tile_x, tile_y);
          if (b == open_bins_full[round][s]) begin
            if (full_stamps[s].exists(offset))
              foreach (full_stamps[s][offset][n]) begin
                logic [15:0] drawn_coverage;
                logic [7:0]  drawn_state;
                drawn_coverage = sparse_coverage();
                drawn_state    = workload.draw_code(random.range(0, 1));
                workload.stamp(tile_x, tile_y, full_stamps[s][offset][n] & 1, full_stamps[s][offset][n] >> 1,
                               drawn_coverage, drawn_state, 8'(random.next()));
              end
          end else if (offset == 16 || offset == 32 + b % 8 || offset == 48 + b % 16) begin
            pixel = offset / 16 - 1;
            workload.stamp(tile_x, tile_y, b & 1, (b >> 1) & 1,
                           16'(1 << (4 * (2 * ((b >> 2) & 1) + (pixel >> 1)) + 2 * ((b >> 3) & 1) + (pixel & 1))),
                           workload.draw_code(b % 2), 8'(random.next()));
          end
        end
      end
      void'(workload.finish());
    end

    // Nothing has counted since the last drain, whose own status read waited.
    label = $sformatf("every bin open, round %0d", round);
    post_slice_events();

    // bins opened in order, then the other records
    set_limits(base, base + 17, base, base);
    wait_quiet(20);
    collect_slice_events(events_before);
    set_limits(base, base + 32, base + OPEN_BINS_W, base + 64);
    wait_quiet(20);
    if (round % 2 == 1) begin
      set_limits(base, base + 32, base + OPEN_BINS_W + 1, base + 64);
      wait_quiet(20);
    end

    // W passes to primitive 40
    set_limits(base + 80, base + 32, base + OPEN_BINS_W + round % 2, base + 64);
    wait_quiet(20);
    if (round % 2 == 0) begin
      if (round == 2)
        foreach (monitors[p])
          monitors[p].ready_percent = 0;
      set_limits(base + 80, base + ((round == 2) ? 81 : 32), base + OPEN_BINS_W + 1, base + 64);
      wait_quiet(20);
      if (round == 2) begin
        cycles(OPEN_BINS_STALL);
        foreach (monitors[p])
          monitors[p].ready_percent = 100;
      end
    end

    // refill to 32 records, then one more
    set_limits(base + 132, base + 84, base + OPEN_BINS_W + 1, base + 113);
    wait_quiet(20);
    cycles(int'($ceil(16.0 * 2.0 * ring_half_ns / period_ns)) + 4);
    post_slice_events();
    collect_slice_events(events_after);
    for (int s = 0; s < 8; s++) begin
      emptied = open_bins_left[round][s] == 0;
      if (round == 2 ? events_after[s][0] - events_before[s][0] < 2 || events_after[s][0] - events_before[s][0] > 6
                     : events_after[s][0] - events_before[s][0] != 2)
        spc_tb_report::error($sformatf("%s: slice %0d OVERFLOW +%0d, expected +2 (the W record and the 33rd record of bin %0d)%s",
                                       label, s, events_after[s][0] - events_before[s][0], open_bins_full[round][s],
                                       (round == 2) ? " and up to 4 records of primitive 80" : ""));
      if (emptied ? events_after[s][1] - events_before[s][1] > 1 : events_after[s][1] - events_before[s][1] != 1)
        spc_tb_report::error($sformatf("%s: slice %0d BYPASS +%0d, expected %s1 for the W record", label, s,
                                       events_after[s][1] - events_before[s][1], emptied ? "at most +" : "+"));
    end
    drain(2000, label);
  endtask

  // --------------------------------------------------------------------------
  // Every bin of every slice full once
  // --------------------------------------------------------------------------
  // Primitive 0 holds W while primitive 16 opens all 24 bins of every slice
  // in bin order. Primitives 17 to 20 and 32 to 35 bring FULL_BINS_GROUP of
  // them to exactly 32 records, and primitives 40 and 48 add one more record
  // to each, which must find its bin full. The other bins keep one record,
  // so the record slots last. Group g fills bins 6g to 6g+5.
  //
  // Every waiting record holds a tag of its engine, and an engine has 31
  // for records younger than W. The extra records are therefore split
  // between engines 2 and 3, 24 each.
  localparam int FULL_BINS_GROUP = 6;

  task automatic fill_bin_group(int group);
    int    base;
    int    tile_x;
    int    tile_y;
    int    first;
    int    index;
    int    fill_stamps[int][$];
    string label;

    workload.pad_to(64);
    base  = model.next_index();
    first = FULL_BINS_GROUP * group;
    set_limits(base, base, base, base);
    for (int j = 0; j < spc_pkg::BIN_RECORDS_MAX - 1; j++) begin
      index = (j / 4 < 4) ? 17 + j / 4 : 28 + j / 4;
      fill_stamps[index].push_back(j % 4);
    end

    for (int offset = 0; offset < 64; offset++) begin
      for (int b = 0; b < spc_pkg::BINS_PER_SLICE; b++) begin
        for (int s = 0; s < 8; s++) begin
          spread_tile(s, b, group % 2, tile_x, tile_y);
          if (offset == 16) begin
            begin
              logic [15:0] drawn_coverage;
              logic [7:0]  drawn_state;
              drawn_coverage = sparse_coverage();
              drawn_state    = workload.draw_code(random.range(0, 1));
              workload.stamp(tile_x, tile_y, b & 1, (b >> 1) & 1, drawn_coverage, drawn_state, 8'(random.next()));
            end
          end else if (b >= first && b < first + FULL_BINS_GROUP) begin
            if (fill_stamps.exists(offset))
              foreach (fill_stamps[offset][n]) begin
                logic [15:0] drawn_coverage;
                logic [7:0]  drawn_state;
                drawn_coverage = sparse_coverage();
                drawn_state    = workload.draw_code(random.range(0, 1));
                workload.stamp(tile_x, tile_y, fill_stamps[offset][n] & 1, fill_stamps[offset][n] >> 1,
                               drawn_coverage, drawn_state, 8'(random.next()));
              end
            else if (offset == ((b - first < FULL_BINS_GROUP / 2) ? 40 : 48)) begin
              logic [15:0] drawn_coverage;
              logic [7:0]  drawn_state;
              drawn_coverage = sparse_coverage();
              drawn_state    = workload.draw_code(random.range(0, 1));
              workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, drawn_state, 8'(random.next()));
            end
          end
        end
      end
      void'(workload.finish());
    end

    label = $sformatf("bins %0d to %0d full", first, first + FULL_BINS_GROUP - 1);
    post_slice_events();

    // bins opened in order, then filled to 32 records
    set_limits(base, base + 17, base, base);
    wait_quiet(20);
    collect_slice_events(events_before);
    set_limits(base, base + 32, base + 36, base);
    wait_quiet(20);

    // the 33rd records
    set_limits(base, base + 32, base + 41, base + 49);
    wait_quiet(20);
    cycles(int'($ceil(16.0 * 2.0 * ring_half_ns / period_ns)) + 4);
    post_slice_events();
    collect_slice_events(events_after);
    for (int s = 0; s < 8; s++)
      if (events_after[s][0] - events_before[s][0] != FULL_BINS_GROUP)
        spc_tb_report::error($sformatf("%s: slice %0d OVERFLOW +%0d, expected +%0d (one record per full bin)", label,
                                       s, events_after[s][0] - events_before[s][0], FULL_BINS_GROUP));
    drain(4000, label);
  endtask

  task automatic fill_every_bin();
    for (int group = 0; group < spc_pkg::BINS_PER_SLICE / FULL_BINS_GROUP; group++)
      fill_bin_group(group);
  endtask

  // A bypass behind a closed bin of its own tile
  task automatic bypass_behind_bin(int slice, int delay);
    int base;
    int tile_x;
    int tile_y;
    int other_x;
    int other_y;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    slice_tile(slice, 0, tile_x, tile_y);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset >= 16 && offset < 25) begin
        for (int s = 0; s < 4; s++) begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x, tile_y, s & 1, s >> 1, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end else if (offset >= 32 && offset < 63) begin
        slice_tile(slice, offset - 31, other_x, other_y);
        begin
          int          drawn_x;
          int          drawn_y;
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_x        = random.range(0, 1);
          drawn_y        = random.range(0, 1);
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(other_x, other_y, drawn_x, drawn_y, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end
      void'(workload.finish());
    end
    snapshot_slices();
    set_limits(base, base + 24, base + 64, base + 64);
    wait_quiet(40);
    set_limits(base + 16, base + 24, base + 64, base + 64);
    cycles(delay);
    set_limits(base + 16, base + 25, base + 64, base + 64);
    drain(6000, $sformatf("bypass behind a closed bin, delay %0d", delay), 1'b0);
    note_slice(slice, $sformatf("bypass behind a closed bin, delay %0d", delay));
  endtask

  // --------------------------------------------------------------------------
  // Replay cases
  // --------------------------------------------------------------------------
  // A waiting record whose id becomes W must be bypassed within this many
  // cycles of the bench letting W reach it.
  localparam int W_RECORD_CYCLES = 200;

  // Read by spc_counters.sv, which notes the tile match's decisions on the
  // watched ids of one slice
  int    watch_slice  = -1;
  int    watch_first  = 0;
  int    watch_count  = 0;
  bit    watch_stream = 1'b0;
  string watch_label  = "";

  task automatic watch(int slice, int first, int count, bit stream, string label);
    watch_first  = first;
    watch_count  = count;
    watch_stream = stream;
    watch_label  = label;
    watch_slice  = slice;
    cycles(2);
  endtask

  task automatic unwatch();
    watch_slice = -1;
    cycles(2);
  endtask

  function automatic bit primitive_pending(int index);
    bit found;
    found = 1'b0;
    foreach (model.pending[key])
      for (int j = 0; j < model.pending[key].size(); j++)
        found |= model.pending[key][j].index == index;
    return found;
  endfunction

  // Every record slot of the slice is in use while primitive 0, on the next
  // slice, holds W. Primitives 16 to 16+freed-1 (engine 1) take freed slots
  // on one tile and primitives 48 to 63 (engine 3) the other 256-freed on 16
  // tiles. Engine 0 then lets W pass to primitive 16+freed, which engine 1
  // holds, so that the bin of engine 1 alone is released and frees its
  // slots. The stream, primitives 32 to 47 of engine 2, covers pixel 0 of a
  // new tile. With spaced 0 the stream leaves engine 2 back to back the
  // given number of cycles after engine 0 is let go. With spaced 1 its first
  // record (A) is sent ahead and waits for a slot, and the second (B) and
  // the rest follow after the delay.
  localparam int STREAM_RECORDS = 16;

  task automatic stream_on_full_slice(int slice, int freed, bit spaced, int delay);
    int    base;
    int    tile_x;
    int    tile_y;
    int    count;
    string label;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    count = 0;
    for (int offset = 0; offset < 64; offset++) begin
      if (offset == 0 || offset == 16 + freed) begin
        slice_tile((slice + 1) % 8, offset, tile_x, tile_y);
        begin
          logic [15:0] drawn_coverage;
          drawn_coverage = random_coverage();
          workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, workload.draw_code(0), 8'(random.next()));
        end
      end else if (offset >= 16 && offset < 16 + freed) begin
        slice_tile(slice, 16, tile_x, tile_y);
        begin
          logic [15:0] drawn_coverage;
          drawn_coverage = random_coverage();
          workload.stamp(tile_x, tile_y, 1, 1, drawn_coverage, workload.draw_code(0), 8'(random.next()));
        end
      end else if (offset >= 32 && offset < 32 + STREAM_RECORDS) begin
        slice_tile(slice, 17, tile_x, tile_y);
        begin
          logic [15:0] drawn_coverage;
          drawn_coverage = 16'h0001 | (16'(random.next()) & 16'h0032);
          workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, workload.draw_code(0), 8'(random.next()));
        end
      end else if (offset >= 48) begin
        for (int t = 0; t < 4; t++) begin
          slice_tile(slice, 4 * ((offset - 48) / 4) + t, tile_x, tile_y);
          for (int s = 0; s < 4; s++) begin
            if (count < 256 - freed) begin
              logic [15:0] drawn_coverage;
              logic [7:0]  drawn_state;
              drawn_coverage = 16'(1 << random.range(0, 15));
              drawn_state    = workload.draw_code(random.range(0, 1));
              workload.stamp(tile_x, tile_y, s & 1, s >> 1, drawn_coverage, drawn_state, 8'(random.next()));
            end
            count++;
          end
        end
      end
      void'(workload.finish());
    end

    label = $sformatf("%s, %0d freed, delay %0d", spaced ? "stream after a wait" : "stream back to back", freed, delay);
    watch(slice, base + 32, STREAM_RECORDS, 1'b1, label);
    set_limits(base, base + 16 + freed, base + 32, base + 64);
    wait_quiet(20);
    if (spaced) begin
      set_limits(base, base + 16 + freed, base + 33, base + 64);
      wait_quiet(20);
    end
    expect_watermark(base, {label, ", primitive 0 held"});
    set_limits(base + 16, base + 16 + freed, base + 32 + spaced, base + 64);
    cycles(delay);
    set_limits(base + 16, base + 16 + freed, base + 48, base + 64);
    wait_quiet(40);
    open_engines();
    settle(3000, label);
    unwatch();
  endtask

  // One full bin in an otherwise idle slice. Primitives 16 to 31 (engine 1)
  // and 48 to 63 (engine 3) fill the bin of one tile while primitive 0
  // holds W, and primitive 32 (engine 2) finds it full and waits. Engine 0
  // then lets W advance to 32. Nothing is released and no slot frees, so 32
  // must be picked again as the W record, partially release 16 to 31 and
  // bypass.
  task automatic w_behind_full_bin(int slice);
    int     base;
    int     tile_x;
    int     tile_y;
    longint start;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    slice_tile(slice, 5, tile_x, tile_y);
    for (int offset = 0; offset < 64; offset++) begin
      if ((offset >= 16 && offset <= 32) || offset >= 48) begin
        logic [15:0] drawn_coverage;
        drawn_coverage = 16'h0001 | (16'(random.next()) & 16'h0032);
        workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, workload.draw_code(0), 8'(random.next()));
      end
      void'(workload.finish());
    end

    watch(slice, base + 32, 1, 1'b0, "W record behind a full bin");
    set_limits(base, base + 32, base + 32, base + 64);
    wait_quiet(20);
    set_limits(base, base + 32, base + 33, base + 64);
    wait_quiet(40);
    expect_watermark(base, "W record behind a full bin, primitive 0 held");
    set_limits(base + 16, base + 32, base + 33, base + 64);
    start = cycle;
    while (primitive_pending(base + 32) && cycle - start < W_RECORD_CYCLES)
      @(negedge clk);
    if (primitive_pending(base + 32))
      spc_tb_report::error($sformatf("W record behind a full bin: primitive %0d has not left %0d cycles after W was let reach it",
                                     16'(base + 32), W_RECORD_CYCLES));
    else
      spc_tb_report::note($sformatf("W record behind a full bin: primitive %0d left %0d cycles after W was let reach it",
                                    16'(base + 32), cycle - start));
    open_engines();
    settle(3000, "W record behind a full bin");
    unwatch();
  endtask

  // Primitives 0 to 14 (engine 0), 16 to 31 (engine 1) and 32 (engine 2)
  // fill the bin of one tile while engine 0 holds back 15. Engine 0 then
  // sends 15 and, right behind it, 64 for the same tile. 15 finds the bin
  // full, so 0 to 14 are partially released and 15 bypasses. Once 15 is
  // accepted W jumps to 64, past 16 to 32, which must stay in the bin, and
  // 64 must wait until the release has ended.
  task automatic w_jumps_in_partial_release(int slice);
    int base;
    int tile_x;
    int tile_y;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    slice_tile(slice, 6, tile_x, tile_y);
    for (int offset = 0; offset < 80; offset++) begin
      if (offset <= 32 || offset == 64) begin
        logic [15:0] drawn_coverage;
        drawn_coverage = 16'h0001 | (16'(random.next()) & 16'h0032);
        workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, workload.draw_code(0), 8'(random.next()));
      end
      void'(workload.finish());
    end

    watch(slice, base + 15, 50, 1'b0, "W jumps during a partial release");
    set_limits(base + 15, base + 32, base + 48, base + 64);
    wait_quiet(40);
    expect_watermark(base + 15, "W jumps during a partial release, primitive 15 held");
    set_limits(base + 65, base + 32, base + 48, base + 64);
    wait_quiet(40);
    expect_watermark(base + 65, "W jumps during a partial release, primitive 64 accepted");
    open_engines();
    settle(3000, "W jumps during a partial release");
    unwatch();
  endtask

  // Record Y waits for a slot while younger than W, with a slot free and no
  // older record of its slice waiting. Y must be written within this many
  // cycles of its offer, which the bench sees as the credit of a record
  // queued behind Y for its slice-input entry. Written at its first pass,
  // Y lets that credit return 15 cycles after its offer. A send-back adds
  // three cycles: the slot is among the tile match's candidates again in
  // the next cycle, where the wake reaches Y, and Y is picked and written in
  // the two cycles after (section 5.7). The rest is margin.
  localparam int SLOT_WAKE_CYCLES = 24;

  // Primitives 16 to 31 (engine 1) fill the bins of tiles 20 and 21, and
  // primitives 48 to 55 (engine 3) take all but one of the other record
  // slots of the slice, while primitive 0 holds W. Ten records of engine 3
  // then wait behind the full bin of tile 21. X (61) and Y (33) are offered
  // one cycle apart, behind the empty primitive 32, so that X finds the bin
  // of tile 20 full in the tile match one cycle ahead of Y. The free slot is
  // out of the candidates while X passes, and Y is sent back. Y takes the
  // last normal slice-input entry, so Z (82), offered one cycle after Y,
  // waits in the top for Y's entry and has its credit back once Y has been
  // written.
  task automatic slot_wake(int slice);
    int     base;
    int     tile_x;
    int     tile_y;
    int     count;
    longint sent_before;
    longint start;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    count = 0;
    for (int offset = 0; offset < 128; offset++) begin
      if (offset == 0) begin
        slice_tile((slice + 1) % 8, 0, tile_x, tile_y);
        begin
          logic [15:0] drawn_coverage;
          drawn_coverage = random_coverage();
          workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, workload.draw_code(0), 8'(random.next()));
        end
      end else if (offset >= 16 && offset < 32) begin
        slice_tile(slice, (offset < 24) ? 20 : 21, tile_x, tile_y);
        for (int s = 0; s < 4; s++) begin
          logic [15:0] drawn_coverage;
          drawn_coverage = 16'(1 << random.range(0, 15));
          workload.stamp(tile_x, tile_y, s & 1, s >> 1, drawn_coverage, workload.draw_code(0), 8'(random.next()));
        end
      end else if (offset == 33) begin
        slice_tile(slice, 0, tile_x, tile_y);
        workload.stamp(tile_x, tile_y, 1, 0, 16'h0001, workload.draw_code(0), 8'(random.next()));
      end else if (offset >= 48 && offset < 56) begin
        for (int t = 0; t < 6; t++) begin
          slice_tile(slice, 6 * ((offset - 48) / 4) + t, tile_x, tile_y);
          for (int s = 0; s < 4; s++) begin
            if (count < spc_pkg::RECORD_SLOTS - 2 * spc_pkg::BIN_RECORDS_MAX - 1) begin
              logic [15:0] drawn_coverage;
              drawn_coverage = 16'(1 << random.range(0, 15));
              workload.stamp(tile_x, tile_y, s & 1, s >> 1, drawn_coverage, workload.draw_code(0),
                             8'(random.next()));
            end
            count++;
          end
        end
      end else if (offset >= 56 && offset < 61) begin
        slice_tile(slice, 21, tile_x, tile_y);
        for (int s = 0; s < 2; s++) begin
          logic [15:0] drawn_coverage;
          drawn_coverage = 16'(1 << random.range(0, 15));
          workload.stamp(tile_x, tile_y, s, 1, drawn_coverage, workload.draw_code(0), 8'(random.next()));
        end
      end else if (offset == 61 || offset == 82) begin
        slice_tile(slice, (offset == 61) ? 20 : 22, tile_x, tile_y);
        begin
          logic [15:0] drawn_coverage;
          drawn_coverage = 16'(1 << random.range(0, 15));
          workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, workload.draw_code(0), 8'(random.next()));
        end
      end
      void'(workload.finish());
    end

    watch(slice, base + 33, 1, 1'b0, "slot wake");
    set_limits(base, base + 32, base, base + 56);
    wait_quiet(20);
    set_limits(base, base + 32, base, base + 61);
    wait_quiet(20);

    // X, Y and Z
    sent_before = engines[1].sent_total;
    set_limits(base, base + 83, base + 34, base + 62);
    while (engines[2].prim <= base + 33)
      @(negedge clk);
    start = engines[2].last_send_cycle;
    while (!(engines[1].sent_total == sent_before + 3 && engines[1].credits == 6) && cycle - start <= SLOT_WAKE_CYCLES)
      @(negedge clk);
    if (cycle - start > SLOT_WAKE_CYCLES)
      spc_tb_report::error($sformatf("slot wake: primitive %0d not written %0d cycles after its offer, with a record slot free",
                                     16'(base + 33), SLOT_WAKE_CYCLES));
    else
      spc_tb_report::note($sformatf("slot wake: primitive %0d written, credit behind it back %0d cycles after its offer",
                                    16'(base + 33), cycle - start));
    open_engines();
    settle(3000, "slot wake");
    unwatch();
  endtask

  // With two slots freed, the stream meets a free slot right behind a
  // sent-back record at every delay below, once W reaches the stream. The
  // delays of the second sweep let B arrive from three cycles before the
  // freed slot reaches the tile match to one cycle before it.
  task automatic replay_cases();
    for (int delay = 22; delay <= 24; delay++)
      stream_on_full_slice(2, 2, 1'b0, delay);
    for (int delay = 25; delay <= 27; delay++)
      stream_on_full_slice(5, 1, 1'b1, delay);
    slot_wake(3);
    w_jumps_in_partial_release(6);
    w_behind_full_bin(1);
    drain(2000, "replay cases");
  endtask

  task automatic test_hot();
    int delays[2] = '{0, 12};
    int tiles_x[$];
    int tiles_y[$];
    int tile_x;
    int tile_y;
    power_up();
    hot_tile(3, 21);
    slots_exhausted(1'b0);
    foreach (delays[i])
      bypass_behind_bin(delays[i] ? 1 : 5, delays[i]);
    almost_full_bin(7, 12);

    // state left by full slices must not outlive a core reset
    slots_exhausted(1'b1);
    for (int s = 0; s < 8; s++) begin
      slice_tile(s, 4, tile_x, tile_y);
      tiles_x.push_back(tile_x);
      tiles_y.push_back(tile_y);
    end
    workload.overlap(tiles_x, tiles_y, 300, 10, 9);
    drain(6000, "traffic after a core reset with full slices");
    hot_tile(7, 9);
    workload.empties(1024);
    mass_release();
    open_every_bin(0);
    open_every_bin(1);
    open_every_bin(2);
    fill_every_bin();
    replay_cases();
    hold_end_wake(1);
    freed_as_stream_enters();
    if (coarse_cases) begin
      coarse_overlap();
      mode_changes();
      bypass_across_change(4);
      quads_held_across_changes(2);
      coarse_core_reset();
      slow_ring_core_reset();
      coarse_ring_reset();
    end
  endtask

  // --------------------------------------------------------------------------
  // Records around a bin's release
  // --------------------------------------------------------------------------
  task automatic test_pick();
    int tiles_x[$];
    int tiles_y[$];
    int ticket;
    power_up();
    for (int node = 0; node < 9; node++)
      ring.post(ring.make_flit(1'b1, node, 0, 32'h0), 1'b1, ticket);
    ring.settle();
    core_reset(10);
    wait_credits(400, "pick");
    tiles_x = '{0, 8, 1, 7, 15};
    tiles_y = '{0, 0, 0, 0, 0};
    for (int phase = 0; phase < 2; phase++) begin
      for (int e = 0; e < 4; e++)
        engines[e].offer_percent = 40 + 20 * phase;
      workload.overlap(tiles_x, tiles_y, 250, 10, 2);
      drain(10000, $sformatf("pick, release_idle %0d", phase));
      for (int s = 0; s < 8; s++)
        ring.post(ring.make_flit(1'b1, 1 + s, 0, 32'(phase + 1)), 1'b1, ticket);
      ring.settle();
    end
    if (idwrap_cases)
      wrap_journey();
  endtask

  // --------------------------------------------------------------------------
  // Quad-port back-pressure
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    int tiles_x[$];
    int tiles_y[$];
    int tile_x;
    int tile_y;
    power_up();
    vary_ready = 1'b1;
    fork
      while (vary_ready) begin
        for (int p = 0; p < 4; p++)
          monitors[p].ready_percent = (random.range(0, 4) == 0) ? 0 : random.range(20, 100);
        cycles(random.range(20, 150));
      end
    join_none
    for (int e = 0; e < 4; e++)
      engines[e].idle_noise = 1'b1;
    workload.mesh(0, 0, 16, 4, 1, 0, 5);
    for (int s = 0; s < 8; s++) begin
      slice_tile(s, 2 + s, tile_x, tile_y);
      tiles_x.push_back(tile_x);
      tiles_y.push_back(tile_y);
    end
    workload.overlap(tiles_x, tiles_y, 300, 10, 2);
    drain(30000, "backpressure");
    vary_ready = 1'b0;
    for (int p = 0; p < 4; p++)
      monitors[p].ready_percent = 100;
    for (int p = 0; p < 4; p++)
      $display("NOTE  qd%0d held %0d cycles by ready", p, monitors[p].stall_cycles);
    bypass_with_jobs_queued(5);
  endtask

  // The quad port of the slice is held while released bins fill the packer's
  // job queue, then the record of W finds its bin full of late records and
  // must wait for room for both its partial release and its bypass job.
  task automatic bypass_with_jobs_queued(int slice);
    int base;
    int tile_x;
    int tile_y;
    workload.pad_to(64);
    base = model.next_index() + 64;
    for (int offset = 0; offset < 128; offset++) begin
      if (offset < 10) begin
        slice_tile(slice, 1 + offset, tile_x, tile_y);
        workload.stamp(tile_x, tile_y, 0, 0, 16'hFFFF, workload.draw_code(0), 8'(random.next()));
      end
      slice_tile(slice, 0, tile_x, tile_y);
      if (offset == 64 || offset == 112 || (offset > 80 && offset < 85)) begin
        logic [15:0] drawn_coverage;
        drawn_coverage = random_coverage();
        workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, workload.draw_code(0), 8'(random.next()));
      end
      void'(workload.finish());
    end
    monitors[slice % 4].ready_percent = 0;
    set_limits(base, base, base, base);
    wait_quiet(40);
    set_limits(base, base + 16, base + 32, base + 49);
    wait_quiet(20);
    set_limits(base, base + 21, base + 32, base + 49);
    wait_quiet(20);
    set_limits(base + 1, base + 21, base + 32, base + 49);
    cycles(40);
    monitors[slice % 4].ready_percent = 100;
    drain(4000, "bypass with the job queue full");
  endtask

  // --------------------------------------------------------------------------
  // Short core resets across the snapshot handshake
  // --------------------------------------------------------------------------
  // A snapshot of a ring node's status takes four to six ring cycles, so the
  // starts, one core cycle apart from a ring edge, cover more than one whole
  // snapshot for each length. Each reset is followed by enough ring cycles
  // for the ring to copy the answer to a request raised around the reset.
  localparam int SWEEP_LENGTH_MIN = 4;
  localparam int SWEEP_LENGTH_MAX = 7;
  localparam int SWEEP_STARTS     = 28;
  localparam int SWEEP_RING_GAP   = 4;

  task automatic core_reset_sweep();
    for (int length = SWEEP_LENGTH_MIN; length <= SWEEP_LENGTH_MAX; length++)
      for (int start = 0; start < SWEEP_STARTS; start++) begin
        @(posedge ring_clk);
        cycles(start);
        core_reset(length);
        repeat (SWEEP_RING_GAP)
          @(posedge ring_clk);
      end
    wait_credits(400, "core reset sweep");
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_core_reset();
    logic [31:0] value;
    int          tiles_x[$];
    int          tiles_y[$];
    int          ticket;
    power_up();
    cycles(60);
    wait_credits(1, "no extra credit after power-up");
    workload.empties(1);
    workload.mesh(0, 0, 2, 1, 1, 0, 0);
    quiet_records(6);

    ring.post(ring.make_flit(1'b1, 0, 0, 32'hA), 1'b1, ticket);
    for (int s = 0; s < 8; s++)
      ring.post(ring.make_flit(1'b1, 1 + s, 0, 32'(3 + s)), 1'b1, ticket);
    ring.settle();
    core_reset_sweep();
    core_reset(10);
    wait_credits(400, "first core reset");
    tiles_x = '{0, 1, 8, 5};
    tiles_y = '{0, 3, 0, 2};
    workload.mesh(0, 0, 16, 2, 2, 0, 10);
    workload.overlap(tiles_x, tiles_y, 600, 10, 2);
    cycles(500);

    core_reset(5);
    workload.overlap(tiles_x, tiles_y, 300, 10, 2);
    workload.mesh(0, 0, 16, 2, 1, 0, 10);
    ring.read(0, 0, value);
    for (int s = 0; s < 8; s++)
      ring.read(1 + s, 0, value);
    drain(20000, "after a core reset in mid-traffic");
  endtask

  // --------------------------------------------------------------------------
  // Ring reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_ring_reset();
    logic [31:0] value;
    int          tiles_x[$];
    int          tiles_y[$];
    int          ticket;
    power_up();
    ring.post(ring.make_flit(1'b1, 0, 0, 32'hB), 1'b1, ticket);
    for (int s = 0; s < 8; s++)
      ring.post(ring.make_flit(1'b1, 1 + s, 0, 32'(s * 3)), 1'b1, ticket);
    ring.settle();
    core_reset(10);
    wait_credits(400, "ring reset setup");

    tiles_x = '{0, 6, 11, 3};
    tiles_y = '{0, 1, 2, 5};
    workload.mesh(0, 0, 16, 4, 2, 0, 5);
    workload.overlap(tiles_x, tiles_y, 500, 10, 2);
    cycles(300);
    ring.reset_ring(10, 1'b1);
    for (int node = 0; node < 9; node++)
      ring.read(node, 0, value);
    drain(20000, "after a ring reset in mid-traffic");

    // defaults take effect at the next core reset
    core_reset(10);
    wait_credits(400, "core reset after ring reset");
    workload.mesh(0, 0, 16, 2, 1, 0, 5);
    drain(20000, "defaults after both resets");
  endtask

  // --------------------------------------------------------------------------
  // Register access and a batch-size write in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_batch_write();
    logic [31:0] value;
    logic [31:0] data;
    int          tickets[$];
    int          ticket;
    power_up();
    cycles(40);

    // defaults
    read_status();
    for (int address = 0; address < 4; address++)
      if (top_status[address] !== ((address == 0) ? 32'h4 : 32'h0))
        spc_tb_report::error($sformatf("top register %0d reads %h after reset", address, top_status[address]));
    for (int s = 0; s < 8; s++)
      for (int address = 0; address < 4; address++)
        if (slice_status[s][address] !== ((address == 0) ? 32'h8 : 32'h0))
          spc_tb_report::error($sformatf("slice %0d register %0d reads %h after reset", s, address,
                                         slice_status[s][address]));

    // configuration registers, status writes ignored, unknown registers and nodes
    // Bit 5 of a slice's CONFIG is written as 0, so that the mode stays normal.
    for (int node = 0; node < 9; node++) begin
      data = random.next();
      if (node != 0)
        data[5] = 1'b0;
      ring.post(ring.make_flit(1'b1, node, 0, data), 1'b1, ticket);
      ring.post(ring.make_flit(1'b0, node, 0, 32'h0), 1'b1, ticket);
      for (int address = 1; address < 16; address++)
        ring.post(ring.make_flit(1'b1, node, address, random.next()), 1'b1, ticket);
      for (int address = 1; address < 16; address++) begin
        ring.post(ring.make_flit(1'b0, node, address, random.next()), 1'b1, ticket);
        tickets.push_back(ticket);
      end
    end
    foreach (tickets[i]) begin
      ring.collect(tickets[i], value);
      if ((i % 15) >= 3 && value !== 32'h0)
        spc_tb_report::error($sformatf("unknown register reads %h", value));
      if ((i % 15) < 3 && value !== 32'h0)
        spc_tb_report::error($sformatf("status register of node %0d was written: reads %h", i / 15, value));
    end
    for (int hop = 9; hop < 16; hop++) begin
      ring.post(ring.make_flit(1'b0, hop, hop & 3, random.next()), 1'b1, ticket);
      ring.post(ring.make_flit(1'b1, hop, 0, random.next()), 1'b1, ticket);
    end
    data = random.next();
    ring.post({1'b1, 1'b0, 4'd0, 4'd0, data}, 1'b1, ticket);
    ring.post({1'b1, 1'b1, 4'd3, 4'd0, data}, 1'b1, ticket);
    ring.settle();
    for (int node = 0; node < 9; node++)
      ring.post(ring.make_flit(1'b0, node, 0, 32'h0), 1'b1, ticket);
    for (int node = 0; node < 9; node++)
      ring.post(ring.make_flit(1'b1, node, 0, (node == 0) ? 32'h4 : 32'h8), 1'b1, ticket);
    ring.settle();

    // a credit per quiet record
    workload.empties(2);
    workload.mesh(0, 0, 1, 1, 1, 0, 0);
    quiet_records(6);
    drain(2000, "quiet records");
    release_timing();
    config_rewrite();
    for (int s = 0; s < 8; s++)
      ring.post(ring.make_flit(1'b1, 1 + s, 0, 32'h8), 1'b1, ticket);
    ring.settle();

    // new batch size while the engines go on with batches of 16
    workload.mesh(0, 0, 16, 2, 1, 0, 0);
    cycles(150);
    ring.write(0, 0, 32'h1);
    drain(20000, "batch size written in mid-traffic");

    core_reset(10);
    wait_credits(400, "batch size after core reset");
    if (model.batch_log2 != 1)
      spc_tb_report::error("bench: batch size 2 not in force");
    workload.mesh(0, 0, 16, 2, 1, 0, 5);
    drain(20000, "batches of 2");
  endtask

  // One record per slice on an idle design, each timed from its offer
  // until its last pixel has left
  task automatic release_latency(output longint latency[8]);
    longint sent;
    int     index;
    int     tile_x;
    int     tile_y;
    for (int s = 0; s < 8; s++) begin
      index = model.next_index();
      slice_tile(s, 5, tile_x, tile_y);
      workload.stamp(tile_x, tile_y, 1, 0, 16'h0020, workload.draw_code(s), 8'(random.next()));
      void'(workload.finish());
      set_limits(index + 1, index + 1, index + 1, index + 1);
      sent = cycle;
      while (model.pending_total != 0 && cycle - sent < 300)
        @(negedge clk);
      latency[s] = cycle - sent;
      cycles(10);
    end
  endtask

  // Release delay of every slice follows its CONFIG register: release_idle
  // more cycles with 31 than with 0, and no more
  task automatic release_timing();
    int     settings[2] = '{31, 0};
    longint latency[2][8];
    int     ticket;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 8; s++)
        ring.post(ring.make_flit(1'b1, 1 + s, 0, 32'(settings[round])), 1'b1, ticket);
      ring.settle();
      cycles(80);
      release_latency(latency[round]);
    end
    for (int s = 0; s < 8; s++) begin
      if (latency[0][s] < latency[1][s] + 28 || latency[0][s] > latency[1][s] + 34)
        spc_tb_report::error($sformatf("slice %0d: record left after %0d cycles with release_idle 31, %0d with 0",
                                       s, latency[0][s], latency[1][s]));
      if (latency[1][s] > RELEASE_LATENCY_MAX)
        spc_tb_report::error($sformatf("slice %0d: record left after %0d cycles with release_idle 0", s,
                                       latency[1][s]));
    end
    spc_tb_report::note($sformatf("release after %0d cycles with release_idle 31, %0d with 0 (slice 0)",
                                  latency[0][0], latency[1][0]));
  endtask

  // A CONFIG write that lands while the core loads an earlier one must still
  // reach the core. Each slice is written 31 and then 0, with zero to three
  // reads of its CONFIG between the two writes, so that the second write
  // falls in one of the ring cycles around the load that the first starts.
  task automatic config_rewrite();
    longint latency[8];
    int     ticket;
    for (int s = 0; s < 8; s++) begin
      ring.post(ring.make_flit(1'b1, 1 + s, 0, 32'd31), 1'b1, ticket);
      repeat (s % 4)
        ring.post(ring.make_flit(1'b0, 1 + s, 0, 32'h0), 1'b1, ticket);
      ring.post(ring.make_flit(1'b1, 1 + s, 0, 32'h0), 1'b1, ticket);
    end
    ring.settle();
    cycles(80);
    release_latency(latency);
    for (int s = 0; s < 8; s++)
      if (latency[s] > RELEASE_LATENCY_MAX)
        spc_tb_report::error($sformatf("slice %0d: record left after %0d cycles with release_idle 0 written %0d ring cycles after 31",
                                       s, latency[s], s % 4 + 1));
  endtask

  // --------------------------------------------------------------------------
  // Tags, reserved entries and the window
  // --------------------------------------------------------------------------
  // Younger records of engine 1 hold its tags while its oldest record waits,
  // and the slice input of that record is full.
  task automatic tags_held(int delay);
    int base;
    int tile_x[4];
    int tile_y[4];
    int slices[4] = '{1, 2, 3, 5};
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    for (int h = 0; h < 4; h++)
      slice_tile(slices[h], 2, tile_x[h], tile_y[h]);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset == 16) begin
        begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x[0], tile_y[0], 0, 0, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end else if (offset > 16 && offset < 32) begin
        for (int h = 1; h < 4; h++) begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x[h], tile_y[h], h & 1, offset & 1, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end else if (offset >= 32 && offset < 48) begin
        for (int h = 0; h < 2; h++)
          for (int s = 0; s < 4; s++) begin
            logic [15:0] drawn_coverage;
            logic [7:0]  drawn_state;
            drawn_coverage = random_coverage();
            drawn_state    = workload.draw_code(random.range(0, 1));
            workload.stamp(tile_x[h + 2 * (offset >= 40)], tile_y[h + 2 * (offset >= 40)], s & 1, s >> 1,
                           drawn_coverage, drawn_state, 8'(random.next()));
          end
      end else if (offset >= 48 && offset < 60) begin
        begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x[0], tile_y[0], offset & 1, 1, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end
      void'(workload.finish());
    end
    set_limits(base, base + 16, base + 64, base + 16);
    wait_quiet(40);
    set_limits(base, base + 16, base + 64, base + 64);
    wait_quiet(40);
    set_limits(base, base + 64, base + 64, base + 64);
    wait_quiet(60);
    expect_watermark(base, "tags held, primitive 0 held");
    cycles(delay);
    set_limits(base + 16, base + 64, base + 64, base + 64);
    drain(2500, $sformatf("tags held, delay %0d", delay));
  endtask

  // Engine 0 holds primitive 0, so every record 256 or more ahead must wait
  // and the one 255 ahead must not. Engine 0 then sends 15 empty primitives,
  // and engine 1's first held record, now 257 ahead, must still wait. An id
  // exactly 256 ahead of W belongs to the engine that holds W and cannot be
  // offered here. The records go to 16 tiles of each slice, so that bins,
  // slots and tags last.
  localparam int WINDOW_IDS = 256;

  task automatic window_hold();
    int          base;
    int          count;
    int          tile_x;
    int          tile_y;
    longint      records_before;
    longint      in_window;
    logic [31:0] holds;
    logic [31:0] holds_later;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    records_before = model.nonempty_sent;
    in_window = 0;
    count     = 0;
    for (int offset = 0; offset < WINDOW_IDS + 64; offset++) begin
      if (offset % 64 >= 16) begin
        slice_tile(count % 8, (count / 8) % 16, tile_x, tile_y);
        begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, drawn_state, 8'(random.next()));
        end
        count++;
        if (offset < WINDOW_IDS)
          in_window++;
      end
      void'(workload.finish());
    end
    set_limits(base, base + WINDOW_IDS + 64, base + WINDOW_IDS + 64, base + WINDOW_IDS + 64);
    wait_quiet(60);
    cycles(60);
    read_status();
    holds = top_status[1];
    if (top_status[3] !== 32'(records_before + in_window))
      spc_tb_report::error($sformatf("window: RECORDS reads %0d with W at %0d, expected %0d", top_status[3],
                                     base, records_before + in_window));
    cycles(100);
    ring.read(0, 1, holds_later);
    if (!(holds_later > holds && holds > 0))
      spc_tb_report::error($sformatf("window: WINDOW_HOLDS reads %0d then %0d while records wait", holds,
                                     holds_later));

    set_limits(base + 15, base + WINDOW_IDS + 64, base + WINDOW_IDS + 64, base + WINDOW_IDS + 64);
    wait_quiet(60);
    cycles(60);
    read_status();
    if (top_status[2] !== 32'(16'(base + 15)))
      spc_tb_report::error($sformatf("window: WATERMARK reads %0d, expected %0d", top_status[2], 16'(base + 15)));
    if (top_status[3] !== 32'(records_before + in_window))
      spc_tb_report::error($sformatf("window: RECORDS reads %0d with W at %0d, expected %0d", top_status[3],
                                     base + 15, records_before + in_window));
    drain(6000, "window");
  endtask

  // Younger records take every record slot of a slice while the bin of the
  // oldest primitive's tile still has room
  task automatic slots_taken_open_bin(int slice);
    int base;
    int tile_x;
    int tile_y;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset == 0) begin
        slice_tile(slice, 0, tile_x, tile_y);
        begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x, tile_y, 1, 1, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end else if (offset >= 16 && offset < 32) begin
        for (int t = 0; t < 16; t++) begin
          slice_tile(slice, t, tile_x, tile_y);
          begin
            int          drawn_x;
            int          drawn_y;
            logic [15:0] drawn_coverage;
            logic [7:0]  drawn_state;
            drawn_x        = random.range(0, 1);
            drawn_y        = random.range(0, 1);
            drawn_coverage = random_coverage();
            drawn_state    = workload.draw_code(random.range(0, 1));
            workload.stamp(tile_x, tile_y, drawn_x, drawn_y, drawn_coverage, drawn_state, 8'(random.next()));
          end
        end
      end
      void'(workload.finish());
    end
    set_limits(base, base + 32, base, base);
    wait_quiet(60);
    expect_watermark(base, "slots taken, primitive 0 held");
    set_limits(base + 1, base + 32, base, base);
    wait_quiet(60);
    expect_watermark(base + 1, "slots taken with room in the bin: primitive 0 did not go through");
    drain(6000, "slots taken with room in the bin");
  endtask

  // The record of W finds no slot, so older records of its tile are released
  // and read while waiting records of other tiles are written.
  task automatic bypass_during_writes(int slice, int delay);
    int base;
    int tile_x;
    int tile_y;
    int other_x;
    int other_y;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    slice_tile(slice, 0, tile_x, tile_y);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset >= 16 && offset < 24) begin
        begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x, tile_y, offset & 1, (offset >> 1) & 1, drawn_coverage, drawn_state,
                         8'(random.next()));
        end
      end else if (offset == 24) begin
        for (int s = 0; s < 4; s++) begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x, tile_y, s & 1, s >> 1, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end else if (offset == 32) begin
        begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, drawn_state, 8'(random.next()));
        end
      end else if (offset > 32) begin
        for (int t = 0; t < ((offset >= 56) ? 3 : 2); t++) begin
          slice_tile(slice, 1 + (offset - 33 + 13 * t) % 31, other_x, other_y);
          for (int s = 0; s < 4; s++) begin
            logic [15:0] drawn_coverage;
            logic [7:0]  drawn_state;
            drawn_coverage = random_coverage();
            drawn_state    = workload.draw_code(random.range(0, 1));
            workload.stamp(other_x, other_y, s & 1, s >> 1, drawn_coverage, drawn_state, 8'(random.next()));
          end
        end
      end
      void'(workload.finish());
    end
    set_limits(base, base + 24, base + 64, base + 64);
    wait_quiet(60);
    set_limits(base + 16, base + 24, base + 64, base + 64);
    cycles(delay);
    set_limits(base + 16, base + 25, base + 64, base + 64);
    drain(8000, $sformatf("bypass while records are written, delay %0d", delay));
  endtask

  // The quad port of the slice is held while primitives 0 to 15 release one
  // bin each, so the packer stalls and its job queue fills with picks. P
  // (48+16e, the engine before e) then finds the bin of tile T full of older
  // and younger records, and its partial release and bypass jobs must wait
  // for room in the queue. Engine e sends primitives 64+16e to 75+16e to T
  // behind it. They wait in the slice with a tag each, since the bypass
  // register is in use, and the first of them holds W until the port is
  // let go.
  localparam int HELD_TAGS = 12;

  task automatic tags_behind_bypass(int engine, int slice);
    int    base;
    int    held;
    int    first;
    int    younger;
    int    tile_x;
    int    tile_y;
    string label;

    workload.pad_to(64);
    base    = model.next_index();
    held    = 48 + 16 * engine;
    first   = 64 + 16 * engine;
    younger = 80 + 16 * engine;
    for (int offset = 0; offset < 192; offset++) begin
      if (offset < 16) begin
        slice_tile(slice, 1 + offset, tile_x, tile_y);
        workload.stamp(tile_x, tile_y, 0, 0, 16'hFFFF, workload.draw_code(0), 8'(random.next()));
      end else if ((offset >= 16 && offset < 32) || offset == held || (offset >= first && offset < first + HELD_TAGS)
                   || (offset >= younger && offset < younger + 16)) begin
        slice_tile(slice, 0, tile_x, tile_y);
        begin
          logic [15:0] drawn_coverage;
          logic [7:0]  drawn_state;
          drawn_coverage = random_coverage();
          drawn_state    = workload.draw_code(random.range(0, 1));
          workload.stamp(tile_x, tile_y, offset & 1, (offset >> 1) & 1, drawn_coverage, drawn_state,
                         8'(random.next()));
        end
      end
      void'(workload.finish());
    end

    label = $sformatf("ge%0d tags behind a queued bypass in slice %0d", engine, slice);
    monitors[slice % 4].ready_percent = 0;
    engines[(engine + 3) % 4].limit = base + held;
    engines[engine].limit           = base + first;
    engines[(engine + 1) % 4].limit = base + younger + 16;
    engines[(engine + 2) % 4].limit = base + younger + 16;
    wait_quiet(40);
    cycles(40);

    // P, then the records of engine e
    engines[(engine + 3) % 4].limit = base + held + 1;
    wait_quiet(20);
    engines[(engine + 3) % 4].limit = base + first;
    engines[engine].limit           = base + first + HELD_TAGS;
    wait_quiet(20);
    expect_watermark(base + first, {label, ", port held"});

    monitors[slice % 4].ready_percent = 100;
    drain(4000, label);
  endtask

  // Two batches of engine e send one record per primitive to three tiles
  // whose bins younger records of engine e+1 have filled. The 32 records
  // wait in the slice inputs and hold 31 of the engine's tags, while the
  // engine before holds W. Once it lets go, each waiting record becomes the
  // W record in turn and must bypass ahead of the younger records of its bin.
  task automatic tags_on_full_bins(int engine);
    int          base;
    int          held;
    int          first;
    int          second;
    int          filler;
    int          tile;
    int          tiles_x[3];
    int          tiles_y[3];
    int          drawn_code;
    logic [15:0] drawn_coverage;
    string       label;

    workload.pad_to(64);
    base   = model.next_index();
    held   = 48 + 16 * engine;
    first  = 64 + 16 * engine;
    second = 128 + 16 * engine;
    filler = 144 + 16 * engine;
    for (int t = 0; t < 3; t++)
      slice_tile((engine + 3 * t) % 8, 3, tiles_x[t], tiles_y[t]);
    tile = 0;
    for (int offset = 0; offset < 256; offset++) begin
      if ((offset >= first && offset < first + 16) || (offset >= second && offset < second + 16)) begin
        drawn_code = random.range(0, 1);
        workload.stamp(tiles_x[tile], tiles_y[tile], 0, 0, 16'hFFFF, workload.draw_code(drawn_code),
                       8'(random.next()));
        tile = (tile + 1) % 3;
      end else if (offset >= filler && offset < filler + 16) begin
        for (int t = 0; t < 3; t++)
          for (int r = 0; r < 2; r++) begin
            drawn_coverage = random_coverage();
            drawn_code     = random.range(0, 1);
            workload.stamp(tiles_x[t], tiles_y[t], r, 0, drawn_coverage, workload.draw_code(drawn_code),
                           8'(random.next()));
          end
      end
      void'(workload.finish());
    end

    label = $sformatf("ge%0d tags on records behind full bins", engine);
    engines[(engine + 3) % 4].limit = base + held;
    engines[engine].limit           = base + first;
    engines[(engine + 1) % 4].limit = base + filler + 16;
    engines[(engine + 2) % 4].limit = base + filler + 16;
    wait_quiet(40);
    engines[engine].limit = base + filler;
    wait_quiet(40);
    expect_watermark(base + held, {label, ", W held"});

    drain(3000, label);
  endtask

  // 255 records younger than W take all but one record slot of every slice.
  // The record of W then needs a new bin and must take the last slot, so no
  // slice may count a bypass for it.
  localparam int FILLED_SLOTS = 8 * (spc_pkg::RECORD_SLOTS - 1);

  task automatic last_record_slot();
    int          base;
    int          tile_x;
    int          tile_y;
    int          count;
    logic [31:0] bypass_before[8];
    int          drawn_code;
    logic [15:0] drawn_coverage;

    read_status();
    for (int s = 0; s < 8; s++)
      bypass_before[s] = slice_status[s][2];
    workload.pad_to(64);
    base  = model.next_index();
    count = 0;
    for (int offset = 0; offset < 64; offset++) begin
      if (offset == 0) begin
        for (int s = 0; s < 8; s++) begin
          slice_tile(s, 16, tile_x, tile_y);
          drawn_coverage = random_coverage();
          drawn_code     = random.range(0, 1);
          workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, workload.draw_code(drawn_code), 8'(random.next()));
        end
      end else if (offset >= 16) begin
        for (; count < (offset - 15) * FILLED_SLOTS / 48; count++) begin
          slice_tile(count % 8, (count / 8) % 16, tile_x, tile_y);
          drawn_coverage = random_coverage();
          drawn_code     = random.range(0, 1);
          workload.stamp(tile_x, tile_y, (count / 128) & 1, (count / 256) & 1, drawn_coverage,
                         workload.draw_code(drawn_code), 8'(random.next()));
        end
      end
      void'(workload.finish());
    end
    set_limits(base, base + 64, base + 64, base + 64);
    wait_quiet(60);
    expect_watermark(base, "last record slot, primitive 0 held");
    set_limits(base + 1, base + 64, base + 64, base + 64);
    wait_quiet(40);
    cycles(40);
    read_status();
    for (int s = 0; s < 8; s++)
      if (slice_status[s][2] !== bypass_before[s])
        spc_tb_report::error($sformatf("last record slot: slice %0d BYPASS went from %0d to %0d", s,
                                       bypass_before[s], slice_status[s][2]));
    drain(6000, "last record slot");
  endtask

  task automatic test_tags();
    power_up();
    window_hold();
    slots_taken_open_bin(4);
    bypass_during_writes(7, 0);
    bypass_during_writes(7, 6);
    tags_held(0);
    for (int engine = 0; engine < 4; engine++)
      tags_behind_bypass(engine, (5 + 3 * engine) % 8);
    for (int engine = 0; engine < 4; engine++)
      tags_on_full_bins(engine);
    last_record_slot();
    // On the RTL of release 1.0 the held-bin case ends the run, so
    // +no_held_bin_case leaves it out to let the missing-bin cases be judged.
    if (livelock_cases) begin
      if (!$test$plusargs("no_held_bin_case"))
        livelock_case();
      missing_bin_cases();
    end
  endtask

  // --------------------------------------------------------------------------
  // Records of W contesting the bypass register
  // --------------------------------------------------------------------------
  // Primitive 16 (engine 1) opens all 24 bins of slice 3, so no bin is free
  // and none is releasable while primitive 0 holds W. Primitive 0 (engine 0)
  // then sends one single-pixel record to each of W_BYPASS_RECORDS other
  // tiles of the slice. Every record must bypass, and only the first record
  // of W in the slice input may take the register, so the quads must leave
  // qd3 in the order in which the records were sent. Each record must leave
  // within RELEASE_LATENCY_MAX cycles of becoming the first record of W,
  // which is when its offer or the quad of the record ahead of it came.
  localparam int W_BYPASS_RECORDS = 600;

  task automatic w_records_bypass();
    int             base;
    int             tile_x;
    int             tile_y;
    int             sent_seen;
    int             offers;
    int             delivered;
    int             record;
    int             overtaken;
    int             wait_cycles;
    int             longest;
    int             longest_record;
    int             record_of_tile[int];
    longint         offered[W_BYPASS_RECORDS];
    longint         left[W_BYPASS_RECORDS];
    longint         start;
    spc_pkg::quad_t quad;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset == 0) begin
        for (int n = 0; n < W_BYPASS_RECORDS; n++) begin
          slice_tile(3, spc_pkg::BINS_PER_SLICE + n, tile_x, tile_y);
          record_of_tile[spc_ref_model::tile_key(tile_x, tile_y)] = n;
          workload.stamp(tile_x, tile_y, n & 1, 0, 16'h0001, workload.draw_code(0), 8'(n));
        end
      end else if (offset == 16) begin
        for (int n = 0; n < spc_pkg::BINS_PER_SLICE; n++) begin
          slice_tile(3, n, tile_x, tile_y);
          workload.stamp(tile_x, tile_y, 0, 0, 16'h0001, workload.draw_code(0), 8'(n));
        end
      end
      void'(workload.finish());
    end

    // every bin of slice 3 open on a younger primitive
    set_limits(base, base + 64, base + 64, base + 64);
    wait_quiet(40);
    expect_watermark(base, "records of W bypassing, primitive 0 held");

    // primitive 0, one record a cycle as credits allow
    sent_seen = int'(engines[0].sent_total);
    set_limits(base + 1, base + 64, base + 64, base + 64);
    offers    = 0;
    delivered = 0;
    overtaken = 0;
    start     = cycle;
    while (delivered < W_BYPASS_RECORDS && cycle - start < 8 * W_BYPASS_RECORDS + 2000) begin
      @(negedge clk);
      while (offers < W_BYPASS_RECORDS && offers < int'(engines[0].sent_total) - sent_seen) begin
        offered[offers] = cycle;
        offers++;
      end
      if (qd_valid[3] === 1'b1 && qd_ready[3] === 1'b1) begin
        quad   = qd_quad[3];
        record = -1;
        for (int p = 0; p < 4; p++)
          if (quad.coverage[p] && quad.pixel[p].prim_id == 16'(base))
            record = record_of_tile.exists(spc_ref_model::tile_key(quad.tile_x, quad.tile_y))
                   ? record_of_tile[spc_ref_model::tile_key(quad.tile_x, quad.tile_y)] : -2;
        if (record == -2)
          spc_tb_report::error($sformatf("records of W bypassing: primitive %0d left on tile (%0d,%0d), which it does not cover",
                                         16'(base), quad.tile_x, quad.tile_y));
        if (record >= 0) begin
          if (record != delivered) begin
            if (overtaken == 0)
              spc_tb_report::error($sformatf("records of W bypassing: record %0d of primitive %0d left ahead of record %0d",
                                             record, 16'(base), delivered));
            overtaken++;
          end
          left[record] = cycle;
          while (delivered < W_BYPASS_RECORDS && left[delivered] != 0)
            delivered++;
        end
      end
    end
    if (delivered < W_BYPASS_RECORDS)
      spc_tb_report::error($sformatf("records of W bypassing: record %0d of primitive %0d has not left", delivered,
                                     16'(base)));

    // wait of each record from the time it became the first record of W
    longest        = 0;
    longest_record = 0;
    for (int n = 0; n < delivered; n++) begin
      wait_cycles = int'(left[n] - ((n > 0 && left[n - 1] > offered[n]) ? left[n - 1] : offered[n]));
      if (wait_cycles > longest) begin
        longest        = wait_cycles;
        longest_record = n;
      end
    end
    if (longest > RELEASE_LATENCY_MAX)
      spc_tb_report::error($sformatf("records of W bypassing: record %0d of primitive %0d left %0d cycles after it became the first record of W, more than %0d",
                                     longest_record, 16'(base), longest, RELEASE_LATENCY_MAX));
    spc_tb_report::note($sformatf("records of W bypassing: %0d records left, %0d out of order, first record %0d cycles after its offer, longest wait as first record of W %0d cycles (record %0d)",
                                  delivered, overtaken, (delivered > 0) ? int'(left[0] - offered[0]) : -1, longest,
                                  longest_record));
    drain(6000, "records of W bypassing");
  endtask

  // --------------------------------------------------------------------------
  // Records of W contesting the bypass register in every slice
  // --------------------------------------------------------------------------
  // As above, with primitive 16 (engine 1) opening all 24 bins of every
  // slice, and primitive 0 (engine 0) sending W_SLICE_RECORDS single-pixel
  // records to other tiles of each slice. Its records come in runs of 1 to
  // W_RUN_MAX for one slice drawn at random, so a slice input fills while its
  // run arrives and drains to a varying depth while other slices take theirs.
  // Entries are refilled from the lowest free one, so the order in which the
  // entries hold records of W keeps changing, and every pair of entries,
  // the reserved one included, holds records of W in both orders while the
  // older one is the first record of W. In every slice the quads must leave
  // in the order in which its records were sent, each within
  // RELEASE_LATENCY_MAX cycles of becoming the first record of W in its
  // slice.
  localparam int W_SLICE_RECORDS = 160;
  localparam int W_RUN_MAX       = 48;

  task automatic w_records_every_slice();
    string          label;
    int             base;
    int             tile_x;
    int             tile_y;
    int             slice;
    int             run;
    int             sent_seen;
    int             offers;
    int             total;
    int             record;
    int             done_slices;
    int             wait_cycles;
    int             longest;
    int             longest_slice;
    int             longest_record;
    int             count[8];
    int             delivered[8];
    int             overtaken[8];
    int             record_slice[int];
    int             record_of_tile[int];
    int             sent_slice[$];
    longint         offered[8][W_SLICE_RECORDS];
    longint         left[8][W_SLICE_RECORDS];
    longint         start;
    spc_pkg::quad_t quad;
    label = "records of W bypassing in every slice";
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    foreach (count[s]) begin
      count[s]     = 0;
      delivered[s] = 0;
      overtaken[s] = 0;
      for (int n = 0; n < W_SLICE_RECORDS; n++) begin
        offered[s][n] = 0;
        left[s][n]    = 0;
      end
    end
    total = 0;
    for (int offset = 0; offset < 64; offset++) begin
      if (offset == 0) begin
        while (total < 8 * W_SLICE_RECORDS) begin
          slice = random.range(0, 7);
          run   = random.range(1, W_RUN_MAX);
          for (int k = 0; k < run && count[slice] < W_SLICE_RECORDS; k++) begin
            slice_tile(slice, spc_pkg::BINS_PER_SLICE + count[slice], tile_x, tile_y);
            record_slice[spc_ref_model::tile_key(tile_x, tile_y)]   = slice;
            record_of_tile[spc_ref_model::tile_key(tile_x, tile_y)] = count[slice];
            workload.stamp(tile_x, tile_y, count[slice] & 1, 0, 16'h0001, workload.draw_code(0), 8'(count[slice]));
            sent_slice.push_back(slice);
            count[slice]++;
            total++;
          end
        end
      end else if (offset == 16) begin
        for (int s = 0; s < 8; s++)
          for (int n = 0; n < spc_pkg::BINS_PER_SLICE; n++) begin
            slice_tile(s, n, tile_x, tile_y);
            workload.stamp(tile_x, tile_y, 0, 0, 16'h0001, workload.draw_code(0), 8'(n));
          end
      end
      void'(workload.finish());
    end

    // every bin of every slice open on a younger primitive
    set_limits(base, base + 64, base + 64, base + 64);
    wait_quiet(40);
    expect_watermark(base, $sformatf("%s, primitive 0 held", label));

    // primitive 0, one record a cycle as credits allow
    sent_seen   = int'(engines[0].sent_total);
    set_limits(base + 1, base + 64, base + 64, base + 64);
    offers      = 0;
    done_slices = 0;
    start       = cycle;
    while (done_slices < 8 && cycle - start < 8 * total + 2000) begin
      @(negedge clk);
      while (offers < total && offers < int'(engines[0].sent_total) - sent_seen) begin
        slice = sent_slice[offers];
        for (int n = 0; n < W_SLICE_RECORDS; n++)
          if (offered[slice][n] == 0) begin
            offered[slice][n] = cycle;
            break;
          end
        offers++;
      end
      for (int port = 0; port < 4; port++)
        if (qd_valid[port] === 1'b1 && qd_ready[port] === 1'b1) begin
          quad   = qd_quad[port];
          record = -1;
          slice  = -1;
          for (int p = 0; p < 4; p++)
            if (quad.coverage[p] && quad.pixel[p].prim_id == 16'(base)) begin
              if (record_of_tile.exists(spc_ref_model::tile_key(quad.tile_x, quad.tile_y))) begin
                record = record_of_tile[spc_ref_model::tile_key(quad.tile_x, quad.tile_y)];
                slice  = record_slice[spc_ref_model::tile_key(quad.tile_x, quad.tile_y)];
              end else begin
                record = -2;
              end
            end
          if (record == -2)
            spc_tb_report::error($sformatf("%s: primitive %0d left on tile (%0d,%0d), which it does not cover", label,
                                           16'(base), quad.tile_x, quad.tile_y));
          if (record >= 0) begin
            if (record != delivered[slice]) begin
              if (overtaken[slice] == 0)
                spc_tb_report::error($sformatf("%s: slice %0d, record %0d of primitive %0d left ahead of record %0d",
                                               label, slice, record, 16'(base), delivered[slice]));
              overtaken[slice]++;
            end
            left[slice][record] = cycle;
            while (delivered[slice] < W_SLICE_RECORDS && left[slice][delivered[slice]] != 0)
              delivered[slice]++;
            if (delivered[slice] == W_SLICE_RECORDS && record == W_SLICE_RECORDS - 1)
              done_slices++;
          end
        end
    end

    // wait of each record from the time it became the first record of W in its slice
    longest        = 0;
    longest_slice  = 0;
    longest_record = 0;
    for (int s = 0; s < 8; s++) begin
      if (delivered[s] < W_SLICE_RECORDS)
        spc_tb_report::error($sformatf("%s: slice %0d, record %0d of primitive %0d has not left", label, s,
                                       delivered[s], 16'(base)));
      for (int n = 0; n < delivered[s]; n++) begin
        wait_cycles = int'(left[s][n] - ((n > 0 && left[s][n - 1] > offered[s][n]) ? left[s][n - 1] : offered[s][n]));
        if (wait_cycles > longest) begin
          longest        = wait_cycles;
          longest_slice  = s;
          longest_record = n;
        end
      end
    end
    if (longest > RELEASE_LATENCY_MAX)
      spc_tb_report::error($sformatf("%s: slice %0d, record %0d of primitive %0d left %0d cycles after it became the first record of W, more than %0d",
                                     label, longest_slice, longest_record, 16'(base), longest, RELEASE_LATENCY_MAX));
    spc_tb_report::note($sformatf("%s: %0d records left in %0d cycles, %0d out of order, longest wait as first record of W %0d cycles (slice %0d, record %0d)",
                                  label, total, int'(cycle - start), overtaken.sum(), longest, longest_slice,
                                  longest_record));
    drain(6000, label);
  endtask

  // --------------------------------------------------------------------------
  // Wake at the end of a hold
  // --------------------------------------------------------------------------
  // Read by spc_counters.sv: a watched record that was sent back on a held
  // bin must be written within this many cycles of the end of the hold
  int hold_wake_limit = 0;

  // Primitive 63 (engine 3) and primitives 80 to 110 (engines 1 and 2) fill
  // the bin of one tile, and Z (111, engine 2) finds it full and waits.
  // Engine 0 then lets W reach 64, whose record R finds the bin full, so 63
  // is partially released and R bypasses while the bin is held. Z is
  // replayed on the held bin by the wake of 63's slot. After the hold ends
  // no slot or bin of the slice changes, and Z must be written within
  // SLOT_WAKE_CYCLES of the end of the hold.
  task automatic hold_end_wake(int slice);
    int base;
    int tile_x;
    int tile_y;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    slice_tile(slice, 7, tile_x, tile_y);
    for (int offset = 0; offset < 128; offset++) begin
      if (offset == 63 || offset == 64 || (offset >= 80 && offset <= 111)) begin
        logic [15:0] drawn_coverage;
        drawn_coverage = 16'h0001 | (16'(random.next()) & 16'h0032);
        workload.stamp(tile_x, tile_y, 0, 0, drawn_coverage, workload.draw_code(0), 8'(random.next()));
      end
      void'(workload.finish());
    end

    // the full bin, then Z
    hold_wake_limit = SLOT_WAKE_CYCLES;
    watch(slice, base + 111, 1, 1'b0, "wake at the end of a hold");
    set_limits(base, base + 96, base + 111, base + 64);
    wait_quiet(40);
    set_limits(base, base + 96, base + 112, base + 64);
    wait_quiet(40);
    expect_watermark(base, "wake at the end of a hold, primitive 0 held");

    // W reaches 64, then R
    set_limits(base + 64, base + 96, base + 112, base + 64);
    wait_quiet(40);
    set_limits(base + 65, base + 96, base + 112, base + 64);
    wait_quiet(40);
    cycles(SLOT_WAKE_CYCLES);
    expect_watermark(base + 65, "wake at the end of a hold, R accepted");
    open_engines();
    settle(3000, "wake at the end of a hold");
    unwatch();
    hold_wake_limit = 0;
  endtask

  // --------------------------------------------------------------------------
  // Entry freed as a record of its stream enters
  // --------------------------------------------------------------------------
  // Primitives 32 to 63 (engines 2 and 3) take 255 of the 256 record slots
  // of the slice while primitive 0 holds W, 30 of them in the bin of tile T.
  // X (16, engine 1) takes the last slot in that bin, and C (17) and D (18)
  // of the same engine and tile follow back to back after the given delay.
  // At one of the delays X's entry is freed in the cycle in which C enters,
  // and D then takes X's entry. C fails for a slot, and D, picked right
  // behind it, is sent back with it. Once engine 0 lets W reach C, C must
  // bypass. The bin keeps younger records, so W passing X releases nothing
  // and no wake comes. A note of C that still named X's entry would name
  // the waiting D, and neither record could then be picked again.
  task automatic stream_after_freed_entry(int slice, int delay);
    int    base;
    int    tile_x;
    int    tile_y;
    string label;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset == 0) begin
        slice_tile((slice + 1) % 8, 0, tile_x, tile_y);
        workload.stamp(tile_x, tile_y, 0, 0, random_coverage(), workload.draw_code(0), 8'(random.next()));
      end else if (offset >= 16 && offset <= 18) begin
        slice_tile(slice, 0, tile_x, tile_y);
        workload.stamp(tile_x, tile_y, 1, 1, 16'h0001 << (offset - 16), workload.draw_code(0), 8'(random.next()));
      end else if (offset >= 32) begin
        for (int t = (offset < 34) ? 1 : 0; t < ((offset == 34) ? 9 : 8); t++) begin
          slice_tile(slice, t, tile_x, tile_y);
          workload.stamp(tile_x, tile_y, t & 1, (t >> 2) & 1, 16'(1 << (offset % 16)), workload.draw_code(0),
                         8'(random.next()));
        end
      end
      void'(workload.finish());
    end

    label = $sformatf("entry freed as its stream enters, delay %0d", delay);
    watch(slice, base + 16, 3, 1'b1, label);
    set_limits(base, base + 16, base + 64, base + 64);
    wait_quiet(40);

    // X, then C and D
    set_limits(base, base + 17, base + 64, base + 64);
    cycles(delay);
    set_limits(base, base + 19, base + 64, base + 64);
    wait_quiet(20);
    expect_watermark(base, {label, ", primitive 0 held"});

    // W reaches C
    set_limits(base + 16, base + 19, base + 64, base + 64);
    wait_quiet(20);
    cycles(W_RECORD_CYCLES);
    if (primitive_pending(base + 17))
      spc_tb_report::error($sformatf("%s: primitive %0d has not left %0d cycles after W was let reach it", label,
                                     16'(base + 17), W_RECORD_CYCLES));
    open_engines();
    settle(3000, label);
    unwatch();
  endtask

  task automatic freed_as_stream_enters();
    for (int delay = 2; delay <= 4; delay++)
      stream_after_freed_entry(6, delay);
    drain(2000, "entry freed as its stream enters");
  endtask

  // --------------------------------------------------------------------------
  // Open bin joined across the id wrap
  // --------------------------------------------------------------------------
  // Bins of tiles A, D, E and F of slice 2 take 32 records each of
  // primitives 16 to 47, which cover stamp (0,0) whole. Bin B then takes
  // primitive 48 on pixel q, and primitives 80 to 98 open the other 19 bins
  // while primitive 0 holds W. With qd2 held not ready, W passes 48: A's
  // bin fills the lanes and the link credits, and D, E and F fill the job
  // queue, so the table picks no more bins and B stays open. The W record
  // R (64) for tile A finds no open bin and no free bin and bypasses. Culled
  // primitives then take W past 48 + 2^15, and primitive 48 + WRAP_DISTANCE
  // of engine 0 brings a record for tile B on pixel q. A compare that wraps
  // keeps B from being released until W comes round to 48 again, so once
  // qd2 is ready further culled primitives take W a whole turn past 48, and
  // the model checks the order of the two records on pixel q.
  localparam int WRAP_DISTANCE = 32784;
  localparam int WRAP_QUIET    = 2000;

  task automatic test_id_wrap();
    int     tile_x;
    int     tile_y;
    int     late;
    int     key;
    longint held_from;
    power_up();
    late = 48 + WRAP_DISTANCE;
    for (int index = 0; index < 48 + 65536 + 64; index++) begin
      if (index >= 16 && index < 48) begin
        for (int t = 0; t < 4; t++) begin
          slice_tile(2, t, tile_x, tile_y);
          workload.stamp(tile_x, tile_y, 0, 0, 16'hFFFF, workload.draw_code(0), 8'(index));
        end
      end else if (index == 48 || index == late) begin
        slice_tile(2, 4, tile_x, tile_y);
        workload.stamp(tile_x, tile_y, 0, 0, 16'h0001, workload.draw_code(0), 8'(index));
      end else if (index == 64) begin
        slice_tile(2, 0, tile_x, tile_y);
        workload.stamp(tile_x, tile_y, 0, 0, 16'h0001, workload.draw_code(0), 8'(index));
      end else if (index >= 80 && index < 99) begin
        slice_tile(2, index - 75, tile_x, tile_y);
        workload.stamp(tile_x, tile_y, 0, 0, 16'h0001, workload.draw_code(0), 8'(index));
      end
      void'(workload.finish());
    end
    slice_tile(2, 4, tile_x, tile_y);
    key = spc_ref_model::pixel_key(tile_x, tile_y, 0, 0);

    // every bin of slice 2 open, in the order A, D, E, F, B, then the rest
    set_limits(0, 32, 48, 0);
    wait_quiet(40);
    set_limits(0, 32, 48, 64);
    wait_quiet(40);
    set_limits(0, 96, 112, 64);
    wait_quiet(40);
    expect_watermark(0, "id wrap, primitive 0 held");

    // qd2 held while W passes 48 and R bypasses
    monitors[2].ready_percent = 0;
    held_from = cycle;
    set_limits(64, 96, 112, 64);
    wait_quiet(40);
    set_limits(65, 96, 112, 64);
    wait_quiet(40);
    expect_watermark(65, "id wrap, R accepted with qd2 held");

    // culled primitives up to the late record, then the late record
    set_limits(late, late, late, late);
    wait_quiet(40);
    expect_watermark(late, "id wrap, culled primitives with qd2 held");
    set_limits(late + 1, late, late, late);
    wait_quiet(40);
    monitors[2].ready_percent = 100;
    spc_tb_report::note($sformatf("id wrap: qd2 held for %0d cycles while W went from 0 to %0d", cycle - held_from,
                                  late + 1));
    cycles(WRAP_QUIET);
    if (model.pending.exists(key) && model.pending[key].size() == 2)
      spc_tb_report::note($sformatf("id wrap: pixel q still holds primitives 48 and %0d %0d cycles after qd2 became ready",
                                    late, WRAP_QUIET));

    // a whole turn of the ids past 48
    open_engines();
    drain(30000, "id wrap");
  endtask

  // ==========================================================================
  // Coarse-pixel mode
  // ==========================================================================

  // The core takes a CONFIG write within this many ring_clk cycles
  localparam int MODE_LOAD_RING_CYCLES = 16;

  // Ring cycles from posting the slices' writes to a core reset that falls
  // while their loads are acknowledged (13 to 15 hit that window)
  localparam int RESET_AFTER_POST = 14;

  localparam logic [31:0] CONFIG_NORMAL = 32'h08;
  localparam logic [31:0] CONFIG_COARSE = 32'h28;

  // Writes the mode of one slice, or of all with slice -1, and waits until
  // the core has taken it
  task automatic set_mode(bit coarse, int slice = -1);
    int ticket;
    for (int s = 0; s < 8; s++)
      if (slice < 0 || s == slice)
        ring.post(ring.make_flit(1'b1, 1 + s, 0, coarse ? CONFIG_COARSE : CONFIG_NORMAL), 1'b1, ticket);
    ring.settle();
    repeat (MODE_LOAD_RING_CYCLES)
      @(posedge ring_clk);
    @(negedge clk);
  endtask

  task automatic check_slice_modes(bit coarse, string label);
    int          tickets[8];
    logic [31:0] value;
    for (int s = 0; s < 8; s++)
      ring.post(ring.make_flit(1'b0, 1 + s, 0, 32'h0), 1'b1, tickets[s]);
    for (int s = 0; s < 8; s++) begin
      ring.collect(tickets[s], value);
      if (value[5] !== coarse)
        spc_tb_report::error($sformatf("%s: slice %0d CONFIG reads %h", label, s, value));
    end
  endtask

  function automatic void mark_tiles(int tiles_x[$], int tiles_y[$], int mode);
    foreach (tiles_x[n])
      model.mark_tile(tiles_x[n], tiles_y[n], mode);
  endfunction

  function automatic bit engines_busy();
    bit busy;
    busy = 1'b0;
    for (int e = 0; e < 4; e++)
      busy |= !engines[e].finished();
    return busy;
  endfunction

  // --------------------------------------------------------------------------
  // Workload mesh in coarse mode
  // --------------------------------------------------------------------------
  // The run's cycle figure stays that of the normal mesh, and the cycles of
  // the coarse mesh are given in a note.
  task automatic coarse_mesh();
    longint quads_before;
    longint pixels_before;
    set_mode(1'b1);
    model.default_mode = 1;
    quads_before  = model.quads_delivered;
    pixels_before = model.pixels_delivered;
    window_name   = "coarse";
    run_mesh_rate(0, 10, MESH_WARM, MESH_WINDOW, "quads_per_cycle_coarse");
    drain(30000, "coarse mesh", 1'b0);
    spc_tb_report::note($sformatf("coarse mesh: %0.3f quad words per cycle in the window, %0d coarse pixels in %0d quads",
                                  window_words, model.pixels_delivered - pixels_before,
                                  model.quads_delivered - quads_before));
    spc_tb_report::note($sformatf("coarse mesh: OVERFLOW %0d BYPASS %0d WINDOW_HOLDS %0d in total", slice_sum(1),
                                  slice_sum(2), top_status[1]));
    spc_tb_report::note($sformatf("coarse mesh: %0d cycles after the normal mesh", cycle - figure_cycles));
  endtask

  // --------------------------------------------------------------------------
  // Overlapping small primitives in coarse mode
  // --------------------------------------------------------------------------
  // A stamp cut into four rows a to d in id order packs into {a0, a1},
  // {b0, b1, c2, c3} and {d2, d3}. Primitive 0 holds W so that the rows
  // share one bin.
  task automatic coarse_rows(int slice);
    int     base;
    int     tile_x;
    int     tile_y;
    longint quads;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    slice_tile(slice, 20, tile_x, tile_y);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset >= 16 && offset < 20)
        workload.stamp(tile_x, tile_y, 1, 0, 16'h000F << (4 * (offset - 16)), workload.draw_code(0),
                       8'(random.next()));
      void'(workload.finish());
    end
    quads = model.slice_quads[slice];
    set_limits(base, base + 20, base, base);
    wait_quiet(20);
    drain(2000, "coarse rows");
    if (model.slice_quads[slice] != quads + 3)
      spc_tb_report::error($sformatf("coarse rows: four rows of one stamp left in %0d coarse quads, expected 3",
                                     model.slice_quads[slice] - quads));
  endtask

  task automatic coarse_overlap();
    int tiles_x[$];
    int tiles_y[$];
    set_mode(1'b1);
    model.default_mode = 1;
    check_slice_modes(1'b1, "coarse mode written");
    coarse_rows(5);
    tiles_x = '{0, 1, 8, 4};
    tiles_y = '{0, 0, 0, 1};
    for (int n = 0; n < 16; n++)
      workload.interleaved_quad(tiles_x[n % 4], tiles_y[n % 4], n & 1, (n >> 1) & 1, workload.draw_code(n));
    workload.overlap(tiles_x, tiles_y, 150, 10, 3);
    drain(6000, "coarse overlap");
  endtask

  // --------------------------------------------------------------------------
  // Changes of mode in mid-traffic
  // --------------------------------------------------------------------------
  // Traffic on eight busy tiles runs through both changes and may leave in
  // either mode. Fresh tiles, one per slice, are drawn only once the core
  // has taken each change, and must leave in the new mode alone. The
  // engines offer at a reduced rate, so that the traffic outlasts each
  // write with few primitives.
  task automatic mode_changes();
    int     busy_x[$];
    int     busy_y[$];
    int     fresh_x[2][$];
    int     fresh_y[2][$];
    int     mixed_x[$];
    int     mixed_y[$];
    int     tile_x;
    int     tile_y;
    int     left;
    int     first_index;
    int     changes;
    longint start;
    string  label;

    model.default_mode = -1;
    first_index = model.next_index();
    for (int s = 0; s < 8; s++) begin
      slice_tile(s, 30, tile_x, tile_y);
      busy_x.push_back(tile_x);
      busy_y.push_back(tile_y);
      for (int change = 0; change < 2; change++) begin
        slice_tile(s, 31 + change, tile_x, tile_y);
        fresh_x[change].push_back(tile_x);
        fresh_y[change].push_back(tile_y);
      end
    end
    for (int e = 0; e < 4; e++)
      engines[e].offer_percent = 40;
    workload.overlap(busy_x, busy_y, 400, 10, 2);
    cycles(20);

    for (int change = 0; change < 2; change++) begin
      label = change ? "change back to coarse mode" : "change to normal mode";
      set_mode(change == 1);
      if (!engines_busy())
        spc_tb_report::note({label, ": traffic had ended before the new mode was taken"});
      mark_tiles(fresh_x[change], fresh_y[change], change);
      mixed_x = busy_x;
      mixed_y = busy_y;
      foreach (fresh_x[change][n]) begin
        mixed_x.push_back(fresh_x[change][n]);
        mixed_y.push_back(fresh_y[change][n]);
      end
      workload.overlap(mixed_x, mixed_y, 120, 10, 2);
      workload.overlap(busy_x, busy_y, change ? 100 : 400, 10, 2);

      // the fresh tiles leave before the next change
      start = cycle;
      do begin
        @(negedge clk);
        left = 0;
        foreach (fresh_x[change][n])
          left += model.tile_pending(fresh_x[change][n], fresh_y[change][n]);
      end while (left != 0 && cycle - start < 6000);
      if (left != 0)
        spc_tb_report::error($sformatf("%s: %0d fragments of fresh tiles left after %0d cycles", label, left,
                                       cycle - start));
    end
    for (int e = 0; e < 4; e++)
      engines[e].offer_percent = 100;
    drain(10000, "changes of mode in mid-traffic");
    foreach (busy_x[n]) begin
      changes = model.tile_mode_changes(busy_x[n], busy_y[n], first_index, 1'b1);
      if (changes > 2)
        spc_tb_report::error($sformatf("changes of mode in mid-traffic: tile (%0d,%0d) changed mode %0d times in id order",
                                       busy_x[n], busy_y[n], changes));
    end
  endtask

  // A coarse bin is full of younger records while primitive 0, the W
  // record, is held. After the change to normal mode, its bypass and the
  // records that join the bin stay coarse, so the tile changes mode once in
  // id order.
  task automatic bypass_across_change(int slice);
    int base;
    int tile_x;
    int tile_y;
    int changes;
    set_mode(1'b1);
    model.default_mode = -1;
    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    slice_tile(slice, 50, tile_x, tile_y);
    for (int offset = 0; offset < 64; offset++) begin
      begin
        int          drawn_x;
        int          drawn_y;
        logic [15:0] drawn_coverage;
        logic [7:0]  drawn_state;
        drawn_x        = random.range(0, 1);
        drawn_y        = random.range(0, 1);
        drawn_coverage = workload.small_coverage(random.range(1, 8));
        drawn_state    = workload.draw_code(random.range(0, 1));
        workload.stamp(tile_x, tile_y, drawn_x, drawn_y, drawn_coverage, drawn_state, 8'(random.next()));
      end
      void'(workload.finish());
    end
    set_limits(base, base + 64, base + 64, base + 64);
    wait_quiet(60);
    set_mode(1'b0);
    open_engines();
    drain(6000, "bypass across a change of mode");
    changes = model.tile_mode_changes(tile_x, tile_y, base, 1'b1);
    if (changes > 1)
      spc_tb_report::error($sformatf("bypass across a change of mode: tile (%0d,%0d) changed mode %0d times in id order",
                                     tile_x, tile_y, changes));
  endtask

  // --------------------------------------------------------------------------
  // Quads held across a change of mode
  // --------------------------------------------------------------------------
  // Ten quads of tile F take every quad credit of the slice while its port is
  // held (eight in the top's buffer, the skid and port registers). In coarse
  // mode each record covers a whole stamp, so every record is one quad.
  task automatic take_quad_credits(int slice, bit coarse);
    int tile_x;
    int tile_y;
    slice_tile(slice, 41, tile_x, tile_y);
    if (coarse) begin
      for (int n = 0; n < 10; n++) begin
        workload.stamp(tile_x, tile_y, n & 1, (n >> 1) & 1, 16'hFFFF, workload.draw_code(0), 8'(random.next()));
        void'(workload.finish());
      end
    end else begin
      workload.stamp(tile_x, tile_y, 0, 0, 16'hFFFF, workload.draw_code(0), 8'(random.next()));
      workload.stamp(tile_x, tile_y, 1, 0, 16'hFFFF, workload.draw_code(0), 8'(random.next()));
      workload.stamp(tile_x, tile_y, 0, 1, 16'h00FF, workload.draw_code(0), 8'(random.next()));
      void'(workload.finish());
    end
    wait_quiet(40);
    cycles(60);
  endtask

  // P1 leaves one closed quad of tile T in the old mode, on the pixels of
  // lane l at stamp position p. After the change, P2 and P3 cover the same
  // pixels, so P3 closes P2's quad and makes it urgent. Without the wait at
  // the change, that quad would leave ahead of P1's quad when the port is
  // let go, and the model reports the pixels out of order.
  task automatic quad_held_across_change(int slice, bit old_coarse, int lane, int position);
    int          first;
    int          tile_x;
    int          tile_y;
    logic [15:0] pixels;
    pixels = 16'h0033 << (2 * (lane & 1) + 8 * (lane >> 1));
    slice_tile(slice, 40, tile_x, tile_y);
    monitors[slice % 4].ready_percent = 0;
    take_quad_credits(slice, old_coarse);

    workload.stamp(tile_x, tile_y, position & 1, position >> 1, pixels, workload.draw_code(0), 8'(random.next()));
    first = workload.finish();
    wait_quiet(40);
    cycles(60);

    set_mode(!old_coarse, slice);
    for (int n = 0; n < 2; n++) begin
      workload.stamp(tile_x, tile_y, position & 1, position >> 1, pixels, workload.draw_code(0), 8'(random.next()));
      void'(workload.finish());
    end
    wait_quiet(40);
    cycles(60);
    if (!primitive_pending(first))
      spc_tb_report::error($sformatf("%s quad on the pixels of lane %0d at position %0d: primitive %0d left while the port was held",
                                     old_coarse ? "coarse" : "normal", lane, position, 16'(first)));
    monitors[slice % 4].ready_percent = 100;
    drain(3000, "quad held across a change of mode");
  endtask

  // Every lane and stamp position, each change from normal to coarse mode
  // followed by the change back
  task automatic quads_held_across_changes(int slice);
    model.default_mode = -1;
    set_mode(1'b0, slice);
    for (int lane = 0; lane < 4; lane++)
      for (int position = 0; position < 4; position++)
        for (int old_coarse = 0; old_coarse < 2; old_coarse++)
          quad_held_across_change(slice, old_coarse, lane, position);
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone in coarse mode
  // --------------------------------------------------------------------------
  // The ring keeps the mode, so every bin after the reset is coarse. The
  // engines offer their first records in the first cycle that a credit
  // allows.
  task automatic coarse_core_reset(bit load_in_flight = 1'b0);
    int tiles_x[$];
    int tiles_y[$];
    int ticket;
    set_mode(1'b1);
    model.default_mode = -1;
    tiles_x = '{0, 1, 8, 5};
    tiles_y = '{0, 3, 0, 2};
    workload.overlap(tiles_x, tiles_y, 300, 10, 2);
    cycles(150);
    // The mode is written again to every slice, slice 7 first so that the
    // writes land on one ring edge. The reset then falls while their loads
    // are acknowledged, so each slice's own load ends about three ring cycles
    // after the top's and the slice must hold its picks until then.
    if (load_in_flight) begin
      @(negedge ring_clk);
      for (int s = 7; s >= 0; s--)
        ring.post(ring.make_flit(1'b1, 1 + s, 0, CONFIG_COARSE), 1'b1, ticket);
      repeat (RESET_AFTER_POST) @(posedge ring_clk);
    end
    core_reset(5);
    model.default_mode = 1;
    workload.overlap(tiles_x, tiles_y, 200, 10, 2);
    workload.mesh(0, 0, 16, 1, 1, 0, 10);
    drain(20000, "coarse mode after a core reset");
    check_slice_modes(1'b1, "coarse mode after a core reset");
  endtask

  // With a 40 ns ring clock a ring cycle spans 44 core cycles, so records
  // reach the tile match long before a delayed slice load ends. The nominal
  // period is restored afterwards.
  task automatic slow_ring_core_reset();
    @(negedge ring_clk);
    ring_half_ns = 20.0;
    coarse_core_reset(1'b1);
    @(negedge ring_clk);
    ring_half_ns = 2.0;
  endtask

  // --------------------------------------------------------------------------
  // Ring reset alone in coarse mode
  // --------------------------------------------------------------------------
  // Every slice's CONFIG is read from the first ring cycle allowed after the
  // reset. Traffic goes on, and fresh tiles drawn once the default has been
  // taken leave in the normal mode.
  task automatic coarse_ring_reset();
    logic [31:0] value;
    int          tiles_x[$];
    int          tiles_y[$];
    int          fresh_x[$];
    int          fresh_y[$];
    int          tile_x;
    int          tile_y;
    model.default_mode = -1;
    tiles_x = '{0, 6, 11, 3};
    tiles_y = '{0, 1, 2, 5};
    for (int s = 0; s < 8; s++) begin
      slice_tile(s, 45, tile_x, tile_y);
      fresh_x.push_back(tile_x);
      fresh_y.push_back(tile_y);
    end
    workload.mesh(0, 0, 16, 2, 1, 0, 5);
    workload.overlap(tiles_x, tiles_y, 300, 10, 2);
    cycles(100);
    ring.reset_ring(10, 1'b0, 1'b1);
    foreach (ring.probe_tickets[n]) begin
      ring.collect(ring.probe_tickets[n], value);
      if (value[5] !== 1'b0)
        spc_tb_report::error($sformatf("ring reset in coarse mode: slice %0d CONFIG reads %h", n, value));
    end
    repeat (MODE_LOAD_RING_CYCLES)
      @(posedge ring_clk);
    @(negedge clk);
    if (!engines_busy())
      spc_tb_report::note("ring reset in coarse mode: traffic had ended before the default was taken");
    mark_tiles(fresh_x, fresh_y, 0);
    workload.overlap(fresh_x, fresh_y, 150, 10, 2);
    drain(20000, "after a ring reset in coarse mode");
  endtask

  // --------------------------------------------------------------------------
  // Livelock of two W records
  // --------------------------------------------------------------------------
  // Primitives 16 to 23 (engine 1) fill the bin of one tile with 32 records
  // and primitives 32 to 54 (engines 2 and 3) open the 23 other bins of the
  // slice while primitive 0 holds W. Primitive 24 (engine 1) brings four
  // more records for the full bin, which wait. Engine 0 then lets W pass to
  // 24. The first record of 24 bypasses and holds the bin for its partial
  // release, and the bin is freed once it has been read. Primitive numbers
  // count from the first multiple of 64 at the start of the case, which
  // runs on a drained design with batches of 16.
  //
  // From then on every record of 24 must be written into the free bin. No
  // record of the slice waits for anything but a release, and the slice
  // reads at most 59 records at one a cycle, so the drain bound below is
  // about four times what the release needs. With +no_livelock_bound the
  // case waits without it, so that the progress check alone judges it.
  localparam int LIVELOCK_DRAIN_CYCLES = 256;

  task automatic livelock_case();
    int          base;
    int          tile_x;
    int          tile_y;
    int          other_x;
    int          other_y;
    longint      start;
    int          left;
    string       label;
    logic [31:0] bypass_before;
    logic [31:0] bypass_after;

    workload.pad_to(64);
    base = model.next_index();
    slice_tile(1, 0, tile_x, tile_y);
    for (int offset = 0; offset < 64; offset++) begin
      if (offset >= 16 && offset <= 24) begin
        for (int s = 0; s < 4; s++)
          workload.stamp(tile_x, tile_y, s & 1, s >> 1, 16'h0001 << (offset % 16), workload.draw_code(0), 8'(offset));
      end else if (offset >= 32 && offset < 32 + spc_pkg::BINS_PER_SLICE - 1) begin
        slice_tile(1, offset - 31, other_x, other_y);
        workload.stamp(other_x, other_y, 0, 0, 16'h0001, workload.draw_code(0), 8'(offset));
      end
      void'(workload.finish());
    end

    label = "livelock of two W records";
    set_limits(base, base + 25, base + 64, base + 64);
    wait_quiet(40);
    ring.read(2, 2, bypass_before);

    // engine 0 lets W pass to 24
    open_engines();
    if ($test$plusargs("no_livelock_bound")) begin
      drain(3 * PROGRESS_CYCLES, label, 1'b0);
      return;
    end
    start = cycle;
    while (model.pending_total != 0 && cycle - start < LIVELOCK_DRAIN_CYCLES)
      @(negedge clk);
    if (model.pending_total != 0) begin
      left = model.pending_total;
      ring.read(2, 2, bypass_after);
      spc_tb_report::error($sformatf("%s: livelock, %0d fragments left %0d cycles after engine 0 let W pass to primitive %0d (slice 1 BYPASS +%0d)",
                                     label, left, LIVELOCK_DRAIN_CYCLES, 16'(base + 24), bypass_after - bypass_before));
      model.report_pending(label);
      finish_run();
    end
    drain(2000, label, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Records of W behind a record that found no bin
  // --------------------------------------------------------------------------
  // Primitives 32 to 63 (engines 2 and 3) open 23 bins of slice 1, tile B
  // among them, and take all but 28 record slots while primitive 0 holds W.
  // qd1 is held not ready. Primitives 0 to 6 (engine 0) then open the last
  // bin, for tile A, with 28 records that each cover pixel 0 of a stamp, and
  // primitive 0 also joins the bin of B. Engine 0 stops at 15, so the bin of
  // A is picked and its read stalls on the held port. Record 1 (primitive
  // 16, engine 1) finds that bin closed and no free bin, and waits, with the
  // two stamps 2a and 2b of primitive 17 behind it. Engine 0 then lets W
  // reach 16. Record 1 bypasses behind the closed bin, W moves to 17, and 2a
  // fails while the bypass register is busy. qd1 takes a quad in every
  // second cycle from the given delay on, until record 1 has left, so the
  // read of A frees a slot in every second cycle. Under the send-back rule
  // of release 1.0 one of the delays lets 2b be picked while 2a fails, the
  // two records then send each other back, and the bin of A, once freed, is
  // the only free bin and keeps waking them (design review T13).
  //
  // Record 1 leaves the bypass register before its quad leaves qd1. From
  // then on nothing older holds 2a, and 2a and then 2b must each be written
  // or bypassed within 3 cycles (Sevan-SPC specification, section 5.7).
  // Their bin is then the only releasable one while engine 1 holds W at 18,
  // so its quads must leave within RELEASE_LATENCY_MAX cycles after that.
  localparam int MISSING_BIN_YOUNG  = spc_pkg::RECORD_SLOTS - 7 * 4 - 1;
  localparam int MISSING_BIN_PACED  = 400;
  localparam int MISSING_BIN_CYCLES = 2 * 3 + RELEASE_LATENCY_MAX;

  // Cycles in which qd1 takes a quad of record 1 and of 2a or 2b
  function automatic void note_missing_bin_quad(int base, ref longint record_out, ref longint stamps_out);
    spc_pkg::quad_t quad;
    if (qd_valid[1] === 1'b1 && qd_ready[1] === 1'b1) begin
      quad = qd_quad[1];
      for (int p = 0; p < 4; p++) begin
        if (quad.coverage[p] && quad.pixel[p].prim_id == 16'(base + 16))
          record_out = cycle;
        if (quad.coverage[p] && quad.pixel[p].prim_id == 16'(base + 17))
          stamps_out = cycle;
      end
    end
  endfunction

  task automatic missing_bin_case(int delay);
    int     base;
    int     tile_a_x;
    int     tile_a_y;
    int     tile_b_x;
    int     tile_b_y;
    int     tile_x;
    int     tile_y;
    int     count;
    int     paced;
    longint record_out;
    longint stamps_out;
    longint start;
    string  label;

    workload.pad_to(64);
    base = model.next_index();
    set_limits(base, base, base, base);
    slice_tile(1, 30, tile_a_x, tile_a_y);
    slice_tile(1, 31, tile_b_x, tile_b_y);
    count = 0;
    for (int offset = 0; offset < 64; offset++) begin
      if (offset < 7) begin
        for (int s = 0; s < 4; s++)
          workload.stamp(tile_a_x, tile_a_y, s & 1, s >> 1, 16'h0001, workload.draw_code(0), 8'(offset));
        if (offset == 0)
          workload.stamp(tile_b_x, tile_b_y, 1, 1, 16'h8000, workload.draw_code(0), 8'(offset));
      end else if (offset == 16) begin
        workload.stamp(tile_a_x, tile_a_y, 0, 0, 16'h0001, workload.draw_code(0), 8'(offset));
      end else if (offset == 17) begin
        workload.stamp(tile_a_x, tile_a_y, 0, 0, 16'h0003, workload.draw_code(0), 8'(offset));
        workload.stamp(tile_a_x, tile_a_y, 1, 0, 16'h0003, workload.draw_code(0), 8'(offset));
      end else if (offset >= 32) begin
        for (int t = 0; t < spc_pkg::BINS_PER_SLICE - 1; t++) begin
          if (count < MISSING_BIN_YOUNG) begin
            slice_tile(1, 31 + t, tile_x, tile_y);
            workload.stamp(tile_x, tile_y, offset & 1, (offset >> 1) & 1, 16'h0001 << (offset % 16),
                           workload.draw_code(0), 8'(offset));
          end
          count++;
        end
      end
      void'(workload.finish());
    end

    label = $sformatf("records of W behind a missing bin, delay %0d", delay);

    // younger records, then the bin of A picked behind the held port
    monitors[1].ready_percent = 0;
    set_limits(base, base + 16, base + 64, base + 64);
    wait_quiet(40);
    set_limits(base + 15, base + 16, base + 64, base + 64);
    wait_quiet(40);

    // record 1, 2a and 2b
    set_limits(base + 15, base + 18, base + 64, base + 64);
    wait_quiet(20);
    expect_watermark(base + 15, {label, ", primitive 15 held"});

    // W reaches record 1, and qd1 takes a quad every second cycle
    set_limits(base + 16, base + 18, base + 64, base + 64);
    cycles(delay);
    record_out = -1;
    stamps_out = -1;
    start      = cycle;
    paced      = 0;
    while (record_out < 0 && cycle - start < MISSING_BIN_PACED) begin
      monitors[1].ready_percent = (paced % 2 == 0) ? 100 : 0;
      paced++;
      @(negedge clk);
      note_missing_bin_quad(base, record_out, stamps_out);
    end
    monitors[1].ready_percent = 100;
    if (record_out < 0) begin
      spc_tb_report::error($sformatf("%s: record 1 (primitive %0d) has not left qd1 %0d cycles after W was let reach it",
                                     label, 16'(base + 16), MISSING_BIN_PACED));
      model.report_pending(label);
      finish_run();
    end

    if ($test$plusargs("no_livelock_bound")) begin
      drain(3 * PROGRESS_CYCLES, label);
      return;
    end
    while (primitive_pending(base + 17) && cycle - record_out <= MISSING_BIN_CYCLES) begin
      @(negedge clk);
      note_missing_bin_quad(base, record_out, stamps_out);
    end
    if (primitive_pending(base + 17)) begin
      spc_tb_report::error($sformatf("%s: livelock, primitive %0d has fragments left %0d cycles after record 1 left qd1",
                                     label, 16'(base + 17), MISSING_BIN_CYCLES));
      model.report_pending(label);
      finish_run();
    end
    spc_tb_report::note($sformatf("%s: 2a and 2b left qd1 %0d cycles after record 1 (bound %0d)", label,
                                  stamps_out - record_out, MISSING_BIN_CYCLES));
    open_engines();
    drain(3000, label);
  endtask

  // The delays put the quads of the paced port on either phase of the
  // retries of 2a
  task automatic missing_bin_cases();
    for (int delay = 0; delay < 4; delay++)
      missing_bin_case(delay);
  endtask

  task automatic test_livelock();
    power_up();
    livelock_case();
  endtask

  // --------------------------------------------------------------------------
  // Held bins across the id wrap, release 1.2
  // --------------------------------------------------------------------------
  // One run of culled primitives takes W more than 2^16 ids past bins that
  // are kept open behind held quad ports, and each case below watches its
  // own slice on the way. Ids count from the first primitive after a core
  // reset, and the engine of an id is (id >> 4) & 3. Pixel q is pixel (0,0)
  // of a tile, and tile n of a slice is the one that slice_tile gives.
  //
  // Every slice but 6 first gets four full bins (tiles 0 to 3,
  // primitives 16 to 47 on stamp (0,0)) and five bins of one record (tiles
  // 4 to 8). Once W passes 47 with every port held, the full bins stall the
  // packer and the small ones fill its job queue, so the slice picks no
  // further bin. The case bins start at tile 9 and are allocated after the
  // others, because the pick takes the oldest bin by allocation.
  //
  // x5     slices 2 and 6, qd2. Slice 2 has all 24 bins allocated, and the
  //        records of primitive 64 for tiles 0 and 1 must both bypass, so
  //        the second waits for the bypass register and W stands at 64.
  //        Bin T of slice 6 holds 164 on q. Engine 1 is then let run to
  //        65,680, whose record for q of T would pass the window as W + 80
  //        once aliased. Dispatch must hold engine 1's culled records at the
  //        window, so that 65,680 is sent only after 164 has left.
  // x2     slice 0, qd0. Bin B holds 48 on q, and 16,560 joins on q at
  //        W = 16,320. W then reaches 16,390, which marks B, and 16,420 of
  //        engine 2 arrives for q. It must leave between 48 and 16,560.
  // x1     slice 1, qd1. Bin B holds 48 on q, 16,496 of the same engine
  //        joins on another pixel at W = 16,320, just under the mark, and
  //        32,834 arrives for q at W = 32,832. A bin that took it would
  //        merge it ahead of 48.
  // x3     slice 1, qd1. Bin B is full (primitives 48 to 63, two records
  //        each), and the W record 32,832 finds it on q. A partial release
  //        would stop at once and let 32,832 bypass ahead of 48.
  // two15  slice 1, qd1. Bin B holds 64 on q, and qd1 comes ready when W
  //        stands at exactly 64 + 2^15. Record 32,952 for q follows.
  // x4     slice 5, qd1. The case of the id_wrap run: every bin allocated,
  //        record 64 bypasses behind tile 0, B holds 48 on q and the W
  //        record 32,832 finds it. Records 32,833, 32,864 and 32,880 of
  //        engines 0, 2 and 3 also wait on q of B and are retried while B
  //        is due for release. Primitive 32,832 must leave within
  //        WRAP_RELEASE_CYCLES of qd1 coming ready.
  // wraps  slice 3, qd3. Bin B is full as in x3, and the W record 98,400
  //        finds it after W has run 98,352 ids past it, one and a half
  //        turns.
  // twobin slice 7, qd3. Tile 0's full bin is closed and queued, and a
  //        second bin of the same tile fills with 80 to 111 (80 on q). The
  //        W record 98,400 then finds the second bin, behind the first.
  // y1     slice 4, qd0. Ten bins hold 48 on q. The last two take 16,367
  //        on another pixel, the W record that ends the last batch before
  //        W crosses 16,384 and marks every bin. Right behind it, 16,416 of
  //        engine 2 brings four records for new bins and then one for q of
  //        each of the first eight, which reach the tile match in the
  //        cycles around the mark and are either written or refused.
  //        Records 16,391 to 16,398 of engine 0, one per bin on q, follow
  //        once qd0 is ready and must leave between 48 and 16,416.
  // y3     slice 6, qd2, release_idle 31. A bin takes 31 records while W
  //        stands below them, then W passes them all. Record r+32 of engine
  //        2 fills the bin, and the W record r for the same pixel reaches
  //        the tile match 1, 2 or 3 cycles later, once for each r. It must
  //        find the bin full, release the 31 records alone and leave ahead
  //        of r+32, so OVERFLOW and BYPASS of slice 6 count exactly one each
  //        time. The first bin reuses the bin of x5, which has been free
  //        since W was near 200.
  // y2     slice 6, qd2. A bin fills with 32 records of r-16 to r-1 (engine
  //        3) while engine 2 holds W at r-32, and the W record r for pixel
  //        15 of its last record is offered to it. Engine 2 then lets W
  //        jump to r, so that the bin becomes releasable around the cycle
  //        in which r decides a whole release. r waits on the full bin in
  //        the first round and is offered 14 to 18 cycles after engine 2 is
  //        let go in the others, which brings it to the tile match from two
  //        cycles before the jump to after the pick. Every record must
  //        leave once, r after r-1.
  // v1     slice 2, qd2, held again once y2 is done. The slice gets its
  //        own four full and five small bins at 22,560 to 22,591, and bin
  //        B takes a = 22,640 on q. W then stands at a + 32,752, and L =
  //        a + 32,784 of engine 0 arrives for q of B, which release 1.1
  //        writes into B and reads as older than a. qd2 then comes ready:
  //        a must leave within WRAP_RELEASE_CYCLES, and L must still wait
  //        for W (the counterexample of the slice id model, scaled to 16
  //        bits).
  //
  // +idwrap_only=NAME keeps the records of one case and leaves the others'
  // culled. The journey then ends where that case has been judged.
  localparam int WRAP_STATION_JOIN   = 16320;
  localparam int WRAP_STATION_MARK   = 16390;
  localparam int WRAP_STATION_LATE   = 32832;
  localparam int WRAP_STATION_WRAPS  = 65536 + 32864;
  localparam int WRAP_X5_STAND       = 64;
  localparam int WRAP_X5_HELD        = 164;
  localparam int WRAP_X5_ALIASED     = 65536 + 144;
  localparam int WRAP_X2_JOIN        = 16560;
  localparam int WRAP_X2_BETWEEN     = 16420;
  localparam int WRAP_X1_JOIN        = 16496;
  localparam int WRAP_X1_LATE        = WRAP_STATION_LATE + 2;
  localparam int WRAP_HALF_LATE      = WRAP_STATION_LATE + 120;
  localparam int WRAP_RELEASE_CYCLES = 3000;
  localparam int WRAP_FULL_BINS      = 4;
  localparam int WRAP_SMALL_BINS     = 5;
  localparam int WRAP_B              = WRAP_FULL_BINS + WRAP_SMALL_BINS;
  localparam int WRAP_Y1_BINS        = 8;
  localparam int WRAP_Y1_PASSED_BINS = 2;
  localparam int WRAP_Y1_PASSED      = 16367;
  localparam int WRAP_Y1_LATE        = 16416;
  localparam int WRAP_Y1_LEAD        = 4;
  localparam int WRAP_Y1_BETWEEN     = WRAP_STATION_MARK + 1;
  localparam int WRAP_Y3_FIRST       = 20480;
  localparam int WRAP_ROUND_STEP     = 128;
  localparam int WRAP_Y3_CASES       = 3;
  localparam int WRAP_ROUND_SLICE    = 6;
  localparam int WRAP_Y3_SETTLE      = 50;
  localparam int WRAP_Y2_FIRST       = 21504;
  localparam int WRAP_Y2_CASES       = 6;
  localparam int WRAP_Y2_DELAY       = 14;
  localparam int WRAP_V1_SCAFFOLD    = 22528;
  localparam int WRAP_V1_A           = WRAP_V1_SCAFFOLD + 112;
  localparam int WRAP_V1_L           = WRAP_V1_A + 32784;
  localparam int WRAP_V1_STAND       = WRAP_V1_L - 32;

  string wrap_only = "";

  function automatic bit wrap_case(string name);
    return wrap_only == "" || wrap_only == name;
  endfunction

  function automatic int wrap_end();
    int last;
    last = WRAP_STATION_JOIN + 512;
    if (wrap_case("x1") || wrap_case("x3"))
      last = WRAP_STATION_LATE + 256;
    if (wrap_case("y3") || wrap_case("y2"))
      last = WRAP_Y2_FIRST + WRAP_Y2_CASES * WRAP_ROUND_STEP + 64;
    if (wrap_case("v1"))
      last = WRAP_V1_L + 256;
    if (wrap_case("x4") || wrap_case("two15") || wrap_case("x5"))
      last = 65536 + 512;
    if (wrap_case("wraps") || wrap_case("twobin"))
      last = WRAP_STATION_WRAPS + 256;
    return last;
  endfunction

  function automatic void wrap_stamp(int slice, int n, int stamp_x, int stamp_y, logic [15:0] coverage, int index);
    int tile_x;
    int tile_y;
    slice_tile(slice, n, tile_x, tile_y);
    workload.stamp(tile_x, tile_y, stamp_x, stamp_y, coverage, workload.draw_code(0), 8'(index));
  endfunction

  // Every primitive of the journey, culled unless a case names it
  function automatic void wrap_primitives(int last);
    int scaffold[$];
    scaffold = '{0, 1, 2, 3, 4, 5, 7};
    for (int index = 0; index < last; index++) begin
      if (index >= 16 && index < 48) begin
        foreach (scaffold[i])
          for (int n = 0; n < WRAP_FULL_BINS + WRAP_SMALL_BINS; n++)
            if (n < WRAP_FULL_BINS)
              wrap_stamp(scaffold[i], n, 0, 0, 16'hFFFF, index);
            else if (index == 16)
              wrap_stamp(scaffold[i], n, 0, 0, 16'h0001, index);
      end

      if (index >= 48 && index < 64) begin
        if (index == 48) begin
          wrap_stamp(0, WRAP_B, 0, 0, 16'h0001, index);
          wrap_stamp(1, WRAP_B, 0, 0, 16'h0001, index);
          wrap_stamp(5, WRAP_B, 0, 0, 16'h0001, index);
          for (int n = 0; n < WRAP_Y1_BINS + WRAP_Y1_PASSED_BINS; n++)
            wrap_stamp(4, WRAP_B + n, 0, 0, 16'h0001, index);
        end
        wrap_stamp(1, WRAP_B + 1, 0, 0, 16'h0001 << (index - 48), index);
        wrap_stamp(1, WRAP_B + 1, 1, 1, 16'h0001 << (index - 48), index);
        wrap_stamp(3, WRAP_B, 0, 0, 16'h0001 << (index - 48), index);
        wrap_stamp(3, WRAP_B, 1, 1, 16'h0001 << (index - 48), index);
      end

      if (index == WRAP_X5_STAND) begin
        wrap_stamp(2, 0, 1, 1, 16'h0001, index);
        wrap_stamp(2, 1, 1, 1, 16'h0001, index);
        wrap_stamp(5, 0, 0, 0, 16'h0001, index);
        wrap_stamp(1, WRAP_B + 2, 0, 0, 16'h0001, index);
      end
      if (index >= 80 && index < 80 + spc_pkg::BINS_PER_SLICE - WRAP_B)
        wrap_stamp(2, index - 80 + WRAP_B, 0, 0, 16'h0001, index);
      if (index >= 80 && index < 80 + spc_pkg::BINS_PER_SLICE - WRAP_B - 1)
        wrap_stamp(5, index - 80 + WRAP_B + 1, 0, 0, 16'h0001, index);
      if (index >= 80 && index < 112)
        wrap_stamp(7, 0, (index == 80) ? 0 : 1, (index == 80) ? 0 : 1, 16'h0001 << ((index - 80) % 16), index);
      if (index == WRAP_X5_HELD)
        wrap_stamp(6, 0, 0, 0, 16'h0001, index);
      if (index == WRAP_X5_ALIASED && wrap_case("x5"))
        wrap_stamp(6, 0, 0, 0, 16'h0001, index);

      if (index == WRAP_X2_JOIN && wrap_case("x2"))
        wrap_stamp(0, WRAP_B, 0, 0, 16'h0001, index);
      if (index == WRAP_X2_BETWEEN && wrap_case("x2"))
        wrap_stamp(0, WRAP_B, 0, 0, 16'h0001, index);
      if (index == WRAP_X1_JOIN && wrap_case("x1"))
        wrap_stamp(1, WRAP_B, 0, 0, 16'h0020, index);

      if (wrap_case("y1")) begin
        if (index == WRAP_Y1_PASSED)
          for (int n = WRAP_Y1_BINS; n < WRAP_Y1_BINS + WRAP_Y1_PASSED_BINS; n++)
            wrap_stamp(4, WRAP_B + n, 0, 0, 16'h0002, index);
        if (index == WRAP_Y1_LATE) begin
          for (int n = 0; n < WRAP_Y1_LEAD; n++)
            wrap_stamp(4, WRAP_B + WRAP_Y1_BINS + WRAP_Y1_PASSED_BINS + n, 1, 1, 16'h0001, index);
          for (int n = 0; n < WRAP_Y1_BINS; n++)
            wrap_stamp(4, WRAP_B + n, 0, 0, 16'h0001, index);
        end
        if (index >= WRAP_Y1_BETWEEN && index < WRAP_Y1_BETWEEN + WRAP_Y1_BINS)
          wrap_stamp(4, WRAP_B + index - WRAP_Y1_BETWEEN, 0, 0, 16'h0001, index);
      end

      // y3: 31 records on stamp (0,0), then r and r + 32 on stamp (1,0)
      if (wrap_case("y3") && index >= WRAP_Y3_FIRST - 31
          && index <= WRAP_Y3_FIRST + (WRAP_Y3_CASES - 1) * WRAP_ROUND_STEP + 32) begin
        int offset;
        int round;
        round  = (index - WRAP_Y3_FIRST + 31) / WRAP_ROUND_STEP;
        offset = index - WRAP_Y3_FIRST - round * WRAP_ROUND_STEP;
        if (offset >= -31 && offset < 0)
          wrap_stamp(WRAP_ROUND_SLICE, 2 + round, 0, 0, 16'h0001 << ((offset + 31) % 16), index);
        if (offset == 0 || offset == 32)
          wrap_stamp(WRAP_ROUND_SLICE, 2 + round, 1, 0, 16'h0001, index);
      end

      // v1: full bins of engines 2 and 3, small bins, then a and L on q
      if (wrap_case("v1")) begin
        if (index >= WRAP_V1_SCAFFOLD + 32 && index < WRAP_V1_SCAFFOLD + 64)
          for (int n = 0; n < WRAP_FULL_BINS; n++)
            wrap_stamp(2, n, 0, 0, 16'hFFFF, index);
        if (index == WRAP_V1_SCAFFOLD + 32)
          for (int n = WRAP_FULL_BINS; n < WRAP_B; n++)
            wrap_stamp(2, n, 0, 0, 16'h0001, index);
        if (index == WRAP_V1_A || index == WRAP_V1_L)
          wrap_stamp(2, WRAP_B, 0, 0, 16'h0001, index);
      end

      // y2: r-16 to r-1 on stamps (0,0) and (1,1), r on pixel 15 of (0,0)
      if (wrap_case("y2") && index >= WRAP_Y2_FIRST - 16
          && index <= WRAP_Y2_FIRST + (WRAP_Y2_CASES - 1) * WRAP_ROUND_STEP) begin
        int offset;
        int round;
        round  = (index - WRAP_Y2_FIRST + 16) / WRAP_ROUND_STEP;
        offset = index - WRAP_Y2_FIRST - round * WRAP_ROUND_STEP;
        if (offset >= -16 && offset < 0) begin
          wrap_stamp(WRAP_ROUND_SLICE, 8 + round, 0, 0, 16'h0001 << (offset + 16), index);
          wrap_stamp(WRAP_ROUND_SLICE, 8 + round, 1, 1, 16'h0001 << (offset + 16), index);
        end
        if (offset == 0)
          wrap_stamp(WRAP_ROUND_SLICE, 8 + round, 0, 0, 16'h8000, index);
      end

      if (index == WRAP_STATION_LATE) begin
        if (wrap_case("x3"))
          wrap_stamp(1, WRAP_B + 1, 0, 0, 16'h0001, index);
        if (wrap_case("x4"))
          wrap_stamp(5, WRAP_B, 0, 0, 16'h0001, index);
      end
      if ((index == WRAP_STATION_LATE + 1 || index == WRAP_STATION_LATE + 32 || index == WRAP_STATION_LATE + 48)
          && wrap_case("x4"))
        wrap_stamp(5, WRAP_B, 0, 0, 16'h0001, index);
      if (index == WRAP_X1_LATE && wrap_case("x1"))
        wrap_stamp(1, WRAP_B, 0, 0, 16'h0001, index);
      if (index == WRAP_HALF_LATE && wrap_case("two15"))
        wrap_stamp(1, WRAP_B + 2, 0, 0, 16'h0001, index);

      if (index == WRAP_STATION_WRAPS) begin
        if (wrap_case("wraps"))
          wrap_stamp(3, WRAP_B, 0, 0, 16'h0001, index);
        if (wrap_case("twobin"))
          wrap_stamp(7, 0, 0, 0, 16'h0001, index);
      end
      void'(workload.finish());
    end
  endfunction

  function automatic void hold_ports(bit held[4]);
    for (int p = 0; p < 4; p++)
      monitors[p].ready_percent = held[p] ? 0 : 100;
  endfunction

  // W stands at the given id. A slice whose port has just come ready may
  // drain for a thousand cycles before W moves on.
  task automatic wrap_stand(int index, string label);
    logic [31:0] value;
    longint      start;
    set_limits(index, index, index, index);
    start = cycle;
    do begin
      wait_quiet(40);
      ring.read(0, 2, value);
    end while (value != 32'(16'(index)) && cycle - start < WRAP_RELEASE_CYCLES);
    expect_watermark(index, label);
  endtask

  task automatic wrap_released(int index, longint from, string label);
    while (primitive_pending(index) && cycle - from < WRAP_RELEASE_CYCLES)
      @(negedge clk);
    if (primitive_pending(index))
      spc_tb_report::error($sformatf("%s: primitive %0d still held %0d cycles after its port came ready", label,
                                     index, WRAP_RELEASE_CYCLES));
    else
      spc_tb_report::note($sformatf("%s: primitive %0d left %0d cycles after its port came ready", label, index,
                                    cycle - from));
  endtask

  // y3: for each r, the 31 records and then r + 32 and r, with r offered
  // one cycle later in each round
  task automatic wrap_full_and_passed();
    int          first;
    logic [31:0] overflow[2];
    logic [31:0] bypass[2];
    ring.write(1 + WRAP_ROUND_SLICE, 0, 32'h1F);
    for (int round = 0; round < WRAP_Y3_CASES; round++) begin
      first = WRAP_Y3_FIRST + round * WRAP_ROUND_STEP;
      wrap_stand(first - 32, $sformatf("y3: W below the 31 records of round %0d", round));
      ring.read(1 + WRAP_ROUND_SLICE, 1, overflow[0]);
      ring.read(1 + WRAP_ROUND_SLICE, 2, bypass[0]);
      set_limits(first, first, first - 16, first);
      cycles(WRAP_Y3_SETTLE);
      set_limits(first, first, first + 33, first);
      cycles(1 + round);
      set_limits(first + 1, first, first + 33, first);
      wait_quiet(100);
      ring.read(1 + WRAP_ROUND_SLICE, 1, overflow[1]);
      ring.read(1 + WRAP_ROUND_SLICE, 2, bypass[1]);
      if (overflow[1] - overflow[0] != 1 || bypass[1] - bypass[0] != 1)
        spc_tb_report::error($sformatf("y3: W record %0d, %0d cycles behind %0d: slice %0d counted %0d overflows and %0d bypasses, expected one each",
                                       first, 1 + round, first + 32, WRAP_ROUND_SLICE, overflow[1] - overflow[0],
                                       bypass[1] - bypass[0]));
      else
        spc_tb_report::note($sformatf("y3: W record %0d, offered %0d cycles behind %0d, found the bin full", first,
                                      1 + round, first + 32));
    end
    ring.write(1 + WRAP_ROUND_SLICE, 0, CONFIG_NORMAL);
  endtask

  // y2: round 0 offers r before W jumps, the others one cycle later each
  task automatic wrap_passed_at_decision();
    int first;
    for (int round = 0; round < WRAP_Y2_CASES; round++) begin
      first = WRAP_Y2_FIRST + round * WRAP_ROUND_STEP;
      wrap_stand(first - 32, $sformatf("y2: W below the full bin of round %0d", round));
      set_limits(first - 32, first - 32, first - 32, first);
      wait_quiet(40);
      if (round == 0) begin
        set_limits(first + 1, first - 32, first - 32, first);
        wait_quiet(40);
      end
      set_limits((round == 0) ? first + 1 : first, first - 32, first - 16, first);
      if (round > 0) begin
        cycles(WRAP_Y2_DELAY + round - 1);
        set_limits(first + 1, first - 32, first - 16, first);
      end
      wait_quiet(100);
    end
  endtask

  task automatic wrap_journey();
    int     last;
    int     reach;
    bit     held[4];
    longint from;
    void'($value$plusargs("idwrap_only=%s", wrap_only));

    // clean start at id 0 with the default configuration, batches of 16
    ring.write(0, 0, 32'h4);
    for (int s = 0; s < 8; s++)
      ring.write(1 + s, 0, CONFIG_NORMAL);
    for (int e = 0; e < 4; e++)
      engines[e].offer_percent = 100;
    core_reset(10);
    wait_credits(400, "id wrap journey");
    last = wrap_end();
    wrap_primitives(last);
    spc_tb_report::note($sformatf("id wrap journey: cases %s, %0d primitives", (wrap_only == "") ? "all" : wrap_only,
                                  last));

    // full bins, then case bins, while primitive 0 holds W
    set_limits(0, 32, 48, 0);
    wait_quiet(40);
    set_limits(0, 32, 48, 64);
    wait_quiet(40);
    held = '{1, 1, 1, 1};
    hold_ports(held);
    set_limits(64, 32, 48, 64);
    wait_quiet(40);
    set_limits(64, 96, 112, 64);
    wait_quiet(40);
    set_limits(WRAP_X5_STAND + 1, 96, WRAP_X5_HELD + 1, 128);
    wait_quiet(40);
    expect_watermark(WRAP_X5_STAND, "x5: W held by the second bypass of slice 2");

    // x5: engine 1 alone while W stands
    if (wrap_case("x5")) begin
      spc_tb_report::note("x5: culled records of engine 1 while W stands at 64");
      set_limits(WRAP_X5_STAND + 1, WRAP_X5_ALIASED + 1, WRAP_X5_HELD + 1, 128);
      wait_quiet(200);

      // The engine may hold records up to the window, one round of batches
      // past it and its buffer's six entries beyond that.
      reach = engines[1].prim;
      if (reach > WRAP_X5_STAND + spc_pkg::WINDOW + 64 + spc_pkg::ENGINE_FIFO_DEPTH)
        spc_tb_report::error($sformatf("x5: engine 1 sent culled primitives up to %0d while W stood at %0d", reach - 1,
                                       WRAP_X5_STAND));
      else
        spc_tb_report::note($sformatf("x5: engine 1 stopped at %0d while W stood at %0d", reach, WRAP_X5_STAND));
    end
    held[2] = 1'b0;
    hold_ports(held);

    // x1 and x2: joins just under the mark, both from engine 3
    wrap_stand(WRAP_STATION_JOIN, "joins at W = 16,320");
    set_limits(WRAP_STATION_JOIN, WRAP_STATION_JOIN, WRAP_STATION_JOIN, WRAP_X2_JOIN + 1);
    wait_quiet(40);

    // x2: the mark, then a record between it and the youngest id. For y1,
    // engine 2 goes on to 16,416 right behind its last batch before the
    // mark.
    set_limits(WRAP_STATION_MARK, WRAP_STATION_MARK, wrap_case("y1") ? WRAP_Y1_LATE + 1 : WRAP_STATION_MARK,
               WRAP_STATION_MARK);
    wait_quiet(40);
    wrap_stand(WRAP_STATION_MARK, "x2: W past the mark");
    set_limits(WRAP_STATION_MARK, WRAP_STATION_MARK, WRAP_X2_BETWEEN + 1, WRAP_STATION_MARK);
    wait_quiet(40);
    spc_tb_report::note("x2: record 16,420 offered to the marked bin, qd0 ready");
    held[0] = 1'b0;
    hold_ports(held);

    if (wrap_case("y3"))
      wrap_full_and_passed();
    if (wrap_case("y2"))
      wrap_passed_at_decision();

    // v1: a new scaffold and bin B in slice 2 while qd2 is held
    if (wrap_case("v1")) begin
      held[2] = 1'b1;
      hold_ports(held);
      wrap_stand(WRAP_V1_A + 16, "v1: bin B open behind a held qd2");
    end

    // x1, x3, x4, two15: W 32,784 past the bins, late records, qd1 ready
    if (last > WRAP_STATION_LATE) begin
      wrap_stand(WRAP_STATION_LATE, "late records, W stands");
      set_limits(WRAP_STATION_LATE + 3, WRAP_STATION_LATE, WRAP_STATION_LATE + 33, WRAP_STATION_LATE + 49);
      wait_quiet(40);
      spc_tb_report::note("x1, x3, x4, two15: late records offered, qd1 ready at W = 64 + 2^15");
      held[1] = 1'b0;
      hold_ports(held);
      from = cycle;
      if (wrap_case("x3") || wrap_case("x4"))
        wrap_released(WRAP_STATION_LATE, from, "x3, x4: the W record of the held bins");
      set_limits(WRAP_HALF_LATE + 1, WRAP_HALF_LATE + 1, WRAP_HALF_LATE + 1, WRAP_HALF_LATE + 1);
      wait_quiet(40);
    end

    // v1: L arrives with W at a + 32,752, then qd2 comes ready
    if (wrap_case("v1")) begin
      wrap_stand(WRAP_V1_STAND, "v1: W 32,752 past a");
      set_limits(WRAP_V1_L + 1, WRAP_V1_STAND, WRAP_V1_STAND, WRAP_V1_STAND);
      wait_quiet(40);
      expect_watermark(WRAP_V1_STAND, "v1: L offered while W stands");
      held[2] = 1'b0;
      hold_ports(held);
      wrap_released(WRAP_V1_A, cycle, "v1: primitive a of bin B");
      if (!primitive_pending(WRAP_V1_L))
        spc_tb_report::error($sformatf("v1: primitive %0d left while W stood at %0d", WRAP_V1_L, WRAP_V1_STAND));
    end

    // wraps and twobin: one and a half turns past the bins
    if (last > WRAP_STATION_WRAPS) begin
      wrap_stand(WRAP_STATION_WRAPS, "W 98,352 past the bins");
      set_limits(WRAP_STATION_WRAPS, WRAP_STATION_WRAPS, WRAP_STATION_WRAPS + 1, WRAP_STATION_WRAPS);
      wait_quiet(40);
      spc_tb_report::note("wraps, twobin: W record offered, qd3 ready");
      held[3] = 1'b0;
      hold_ports(held);
      wrap_released(WRAP_STATION_WRAPS, cycle, "wraps, twobin: the W record of the held bins");
    end

    held = '{0, 0, 0, 0};
    hold_ports(held);
    drain(20000, "id wrap journey");
  endtask

  // --------------------------------------------------------------------------
  // Tiny triangles with culled primitives
  // --------------------------------------------------------------------------
  // The aligned mesh, in which each tile (one engine's batch) is culled
  // whole with CULLED_TILE_PERCENT and otherwise loses CULLED_PERCENT of its
  // primitives. Whole culled batches let their engine run ahead of W on
  // empty records, which the window then holds.
  localparam int CULLED_TILE_PERCENT = 50;
  localparam int CULLED_PERCENT      = 10;
  localparam int CULLED_PASSES       = 12;

  // The second window makes every quad port ready in a quarter of the
  // cycles, so that W lags the engines whose batches are culled.
  task automatic culled_window(string suffix, int ready_percent);
    longint      records_start;
    longint      records_end;
    logic [31:0] holds_start;
    logic [31:0] holds_end;
    window_name = {"culled", suffix};
    for (int p = 0; p < 4; p++)
      monitors[p].ready_percent = ready_percent;
    for (int pass = 0; pass < CULLED_PASSES; pass++)
      for (int ty = 0; ty < 4; ty++)
        for (int tx = 0; tx < 16; tx++)
          workload.mesh(tx, ty, 1, 1, 1, 0, random.chance(CULLED_TILE_PERCENT) ? 100 : CULLED_PERCENT);
    cycles(MESH_WARM);
    ring.read(0, 1, holds_start);
    records_start = 0;
    for (int e = 0; e < 4; e++)
      records_start += engines[e].sent_total;
    measure(0, MESH_WINDOW);
    records_end = 0;
    for (int e = 0; e < 4; e++)
      records_end += engines[e].sent_total;
    ring.read(0, 1, holds_end);
    $display("FIGURE quads_per_cycle_culled%s %0.3f", suffix, window_quads);
    $display("FIGURE records_per_cycle_culled%s %0.3f", suffix, real'(records_end - records_start) / real'(MESH_WINDOW));
    $display("FIGURE window_hold_share_culled%s %0.3f", suffix, real'(holds_end - holds_start) / real'(MESH_WINDOW));
    for (int p = 0; p < 4; p++)
      monitors[p].ready_percent = 100;
    drain(30000, {"culled", suffix}, 1'b0);
  endtask

  task automatic test_culled();
    power_up();
    culled_window("", 100);
    culled_window("_held", 25);
  endtask

  // --------------------------------------------------------------------------
  // Test selection
  // --------------------------------------------------------------------------
  initial begin
    #1;
    case (test_name)
      "workload":     begin watchdog_cycle = coarse_cases ? 60000 : 30000;  test_workload(); end
      "batch1":       begin watchdog_cycle = 30000;  test_batch1();       end
      "unaligned":    begin watchdog_cycle = 30000;  test_unaligned();    end
      "overlap":      begin watchdog_cycle = 90000;  test_overlap();      end
      "large":        begin watchdog_cycle = 30000;  test_large();        end
      "hot":          begin watchdog_cycle = coarse_cases ? 140000 : 80000;  test_hot(); end
      "pick":         begin watchdog_cycle = idwrap_cases ? 80000 : 40000;  test_pick(); end
      "backpressure": begin watchdog_cycle = 40000;  test_backpressure(); end
      "core_reset":   begin watchdog_cycle = 30000;  test_core_reset();   end
      "ring_reset":   begin watchdog_cycle = 30000;  test_ring_reset();   end
      "batch_write":  begin watchdog_cycle = 30000;  test_batch_write();  end
      "tags":         begin watchdog_cycle = 30000;  test_tags();         end
      "livelock":     begin watchdog_cycle = 20000;  test_livelock();     end
      "id_wrap":      begin watchdog_cycle = 60000;  test_id_wrap();      end
      "id_wrap_cases": begin watchdog_cycle = 80000;  power_up();  wrap_journey(); end
      "culled":       begin watchdog_cycle = 30000;  test_culled();       end
      default:        spc_tb_report::error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
