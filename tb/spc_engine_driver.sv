// ============================================================================
// spc_engine_driver.sv : geometry engine model on one record link
// ============================================================================

class spc_engine_driver;
  int               engine;
  spc_ref_model     model;
  spc_random        random;

  // --------------------------------------------------------------------------
  // Controls set by the tests
  // --------------------------------------------------------------------------
  int               limit;
  int               budget;
  int               offer_percent;
  bit               idle_noise;
  bit               quiet;

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  int               batch_log2;
  bit               in_reset;
  int               credits;
  int               grant_pending;
  int               prim;
  int               record_index;
  logic             valid;
  logic [127:0]     record;
  longint           arrivals[$];
  longint           latency_worst;
  longint           sent_total;
  longint           last_send_cycle;

  function new(int engine, spc_ref_model model, spc_random random);
    this.engine   = engine;
    this.model    = model;
    this.random   = random;
    limit         = 32'h7fff_ffff;
    budget        = -1;
    offer_percent = 100;
    idle_noise    = 1'b0;
    quiet         = 1'b0;
    in_reset      = 1'b1;
    latency_worst = 0;
    sent_total    = 0;
    last_send_cycle = 0;
    restart(4);
  endfunction

  function bit owns(int index);
    return ((index >> batch_log2) & 3) == engine;
  endfunction

  // Back to no credits and primitive 0 of engine 0, as after a core reset
  function void restart(int batch_log2_in);
    batch_log2    = (batch_log2_in > 4) ? 4 : batch_log2_in;
    credits       = 0;
    grant_pending = 6;
    arrivals.delete();
    prim          = 0;
    while (!owns(prim))
      prim++;
    record_index  = 0;
    valid         = 1'b0;
    record        = '0;
  endfunction

  function bit finished();
    return prim >= model.next_index();
  endfunction

  function bit blocked();
    return prim >= limit || budget == 0 || finished();
  endfunction

  // --------------------------------------------------------------------------
  // One clock edge: take the credit seen, then choose the next record
  // --------------------------------------------------------------------------
  function void clock(logic credit, longint cycle);
    longint latency;

    if (!in_reset) begin
      if ($isunknown(credit)) begin
        spc_tb_report::error($sformatf("ge%0d_credit is unknown", engine));
      end else if (credit) begin
        credits++;
        if (credits > 6)
          spc_tb_report::error($sformatf("ge%0d: %0d credits held, more than 6", engine, credits));
        if (grant_pending > 0) begin
          grant_pending--;
        end else if (arrivals.size() > 0) begin
          latency = cycle - arrivals.pop_front();
          if (latency > latency_worst)
            latency_worst = latency;
          // Seen at edge arrival+5 means the credit flop was set 4 cycles after capture.
          if (quiet && latency > 5)
            spc_tb_report::error($sformatf("ge%0d: credit %0d edges after the record's arrival", engine, latency));
        end
      end
    end

    valid = 1'b0;
    if (idle_noise)
      for (int word = 3; word >= 0; word--)
        record[32 * word +: 32] = random.next();
    if (!in_reset && credits > 0 && !blocked() && random.chance(offer_percent)) begin
      record = model.records[model.prim_first[prim] + record_index];
      valid  = 1'b1;
      credits--;
      if (budget > 0)
        budget--;
      model.record_sent(prim, record);
      arrivals.push_back(cycle + 1);
      sent_total++;
      last_send_cycle = cycle;
      record_index++;
      if (record_index == model.prim_count[prim]) begin
        record_index = 0;
        prim++;
        while (!owns(prim))
          prim++;
      end
    end
  endfunction
endclass
