// ============================================================================
// spc_seq_tracker.sv : record tags and primitive watermark
// ============================================================================

module spc_seq_tracker
  import spc_pkg::*;
(
  input  logic                                                       clk,
  input  logic                                                       rst_n,
  input  logic                                                       link_open,
  input  logic [ID_BITS-1:0]                                         batch_mask,
  input  logic [ID_BITS-1:0]                                         batch_round,

  input  logic [NUM_ENGINES-1:0][ENGINE_FIFO_DEPTH-1:0]              entry_occupied,
  input  logic [NUM_ENGINES-1:0][ENGINE_FIFO_DEPTH-1:0][ID_BITS-1:0] entry_id,
  input  logic [NUM_ENGINES-1:0]                                     write_valid,
  input  logic [NUM_ENGINES-1:0][ID_BITS-1:0]                        write_id,
  input  logic [NUM_ENGINES-1:0]                                     write_last,

  input  logic [NUM_ENGINES-1:0]                                     issue_valid,
  input  logic [NUM_ENGINES-1:0][TAG_BITS-1:0]                       issue_tag,
  input  logic [NUM_ENGINES-1:0][ID_BITS-1:0]                        issue_id,

  input  logic [NUM_SLICES-1:0]                                      accept_valid,
  input  logic [NUM_SLICES-1:0][1:0]                                 accept_engine,
  input  logic [NUM_SLICES-1:0][TAG_BITS-1:0]                        accept_tag,

  output logic [NUM_ENGINES-1:0][TAGS_PER_ENGINE-1:0]                tag_busy,
  output logic [ID_BITS-1:0]                                         watermark
);

  // A busy tag holds an id in [P, P + WINDOW) of its engine's oldest open
  // primitive P, so the low log2(WINDOW) bits tell the ids apart.
  localparam int TAG_ID_BITS = $clog2(WINDOW);

  // --------------------------------------------------------------------------
  // Acceptance reports
  // --------------------------------------------------------------------------
  logic [NUM_SLICES-1:0]               accepted;
  logic [NUM_SLICES-1:0][1:0]          accepted_engine;
  logic [NUM_SLICES-1:0][TAG_BITS-1:0] accepted_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
    end else begin
      accepted <= accept_valid;
    end
    accepted_engine <= accept_engine;
    accepted_tag    <= accept_tag;
  end

  // --------------------------------------------------------------------------
  // Id ownership
  // --------------------------------------------------------------------------
  // Next id owned by the same engine. A batch ends when the offset bits are
  // all ones, and the next batch of the engine starts a round later.
  function automatic logic [ID_BITS-1:0] next_owned(input logic [ID_BITS-1:0] id,
                                                    input logic [ID_BITS-1:0] mask,
                                                    input logic [ID_BITS-1:0] round);
    if ((id & mask) == mask) begin
      return (id & ~mask) + round;
    end
    return id + ID_BITS'(1);
  endfunction

  // Second id owned after this one, as a choice between parallel adders
  function automatic logic [ID_BITS-1:0] second_owned(input logic [ID_BITS-1:0] id,
                                                      input logic [ID_BITS-1:0] mask,
                                                      input logic [ID_BITS-1:0] round);
    if (mask == '0) begin
      return id + (round << 1);
    end
    if (((id | ID_BITS'(1)) & mask) == mask) begin
      return (id & ~mask) + round + ID_BITS'((id & mask) == mask);
    end
    return id + ID_BITS'(2);
  endfunction

  // --------------------------------------------------------------------------
  // Per engine: tags, latest record and oldest open primitive
  // --------------------------------------------------------------------------
  logic [NUM_ENGINES-1:0][ID_BITS-1:0] oldest_open;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    logic [TAGS_PER_ENGINE-1:0]                  busy;
    logic [TAGS_PER_ENGINE-1:0][TAG_ID_BITS-1:0] tag_id;
    logic [TAGS_PER_ENGINE-1:0]                  release_tag;
    logic [ID_BITS-1:0]                          latest_id;
    logic                                        latest_last;
    logic [ID_BITS-1:0]                          after_latest;
    logic [ID_BITS-1:0]                          open_id;
    logic [ID_BITS-1:0]                          open_next;
    logic [ID_BITS-1:0]                          first_id;

    assign first_id = ID_BITS'(engine) * (batch_mask + ID_BITS'(1));

    // Tag busy flags
    always_comb begin
      for (int tag = 0; tag < TAGS_PER_ENGINE; tag++) begin
        release_tag[tag] = 1'b0;
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
          release_tag[tag] = release_tag[tag] || (accepted[slice]
                                                  && (accepted_engine[slice] == 2'(engine))
                                                  && (accepted_tag[slice] == TAG_BITS'(tag)));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= '0;
      end else begin
        busy <= (busy & ~release_tag) | (issue_valid[engine] ? (TAGS_PER_ENGINE'(1) << issue_tag[engine]) : '0);
      end
    end

    always_ff @(posedge clk) begin
      for (int tag = 0; tag < TAGS_PER_ENGINE; tag++) begin
        if (issue_valid[engine] && (issue_tag[engine] == TAG_BITS'(tag))) begin
          tag_id[tag] <= issue_id[engine][TAG_ID_BITS-1:0];
        end
      end
    end

    assign tag_busy[engine] = busy;

    // Latest record received
    always_ff @(posedge clk) begin
      if (!rst_n || !link_open) begin
        latest_id    <= first_id - ID_BITS'(1);
        latest_last  <= 1'b1;
        after_latest <= first_id;
      end else if (write_valid[engine]) begin
        latest_id    <= write_id[engine];
        latest_last  <= write_last[engine];
        after_latest <= next_owned(write_id[engine], batch_mask, batch_round);
      end
    end

    // A primitive is closed once its last record has arrived and none of its
    // records is still in the buffer or holds a tag. The check runs on the
    // oldest open primitive and the next one, so two can close per cycle.
    logic open_complete;
    logic next_complete;
    logic open_pending;
    logic next_pending;
    logic advance_one;
    logic advance_two;

    logic [TAGS_PER_ENGINE-1:0]   open_tag_hit;
    logic [TAGS_PER_ENGINE-1:0]   next_tag_hit;
    logic [ENGINE_FIFO_DEPTH-1:0] open_entry_hit;
    logic [ENGINE_FIFO_DEPTH-1:0] next_entry_hit;

    always_comb begin
      for (int tag = 0; tag < TAGS_PER_ENGINE; tag++) begin
        open_tag_hit[tag] = busy[tag] && (tag_id[tag] == open_id[TAG_ID_BITS-1:0]);
        next_tag_hit[tag] = busy[tag] && (tag_id[tag] == open_next[TAG_ID_BITS-1:0]);
      end
      for (int entry = 0; entry < ENGINE_FIFO_DEPTH; entry++) begin
        open_entry_hit[entry] = entry_occupied[engine][entry] && (entry_id[engine][entry] == open_id);
        next_entry_hit[entry] = entry_occupied[engine][entry] && (entry_id[engine][entry] == open_next);
      end
    end

    assign open_complete = (latest_id == open_id) ? latest_last : (after_latest != open_id);
    assign next_complete = (latest_id == open_next) ? latest_last : (after_latest != open_next);
    assign open_pending  = (|open_tag_hit) || (|open_entry_hit);
    assign next_pending  = (|next_tag_hit) || (|next_entry_hit);
    assign advance_one   = open_complete && !open_pending;
    assign advance_two   = advance_one && next_complete && !next_pending;

    always_ff @(posedge clk) begin
      if (!rst_n || !link_open) begin
        open_id   <= first_id;
        open_next <= next_owned(first_id, batch_mask, batch_round);
      end else if (advance_two) begin
        open_id   <= next_owned(open_next, batch_mask, batch_round);
        open_next <= second_owned(open_next, batch_mask, batch_round);
      end else if (advance_one) begin
        open_id   <= open_next;
        open_next <= next_owned(open_next, batch_mask, batch_round);
      end
    end

    assign oldest_open[engine] = open_id;
  end

  // --------------------------------------------------------------------------
  // Watermark, oldest open primitive over the engines
  // --------------------------------------------------------------------------
  // Two stages: distances from the current watermark, then the minimum. A
  // stale watermark is older than the true one and every user of it is safe.
  logic [NUM_ENGINES-1:0][ID_BITS-1:0] distance;
  logic [NUM_ENGINES-1:0][ID_BITS-1:0] snapshot;
  logic [NUM_ENGINES-1:0]              smallest;

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (!rst_n) begin
        distance[engine] <= '0;
        snapshot[engine] <= '0;
      end else begin
        distance[engine] <= oldest_open[engine] - watermark;
        snapshot[engine] <= oldest_open[engine];
      end
    end
  end

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      smallest[engine] = 1'b1;
      for (int other = 0; other < NUM_ENGINES; other++) begin
        if (other < engine) begin
          smallest[engine] = smallest[engine] && (distance[engine] < distance[other]);
        end else if (other > engine) begin
          smallest[engine] = smallest[engine] && (distance[engine] <= distance[other]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark <= '0;
    end else begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (smallest[engine]) begin
          watermark <= snapshot[engine];
        end
      end
    end
  end

endmodule
