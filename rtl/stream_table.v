module stream_table (
    input              clk,
    input              rst,
    input              scan_en,
    input              clear,
    input              prefetch_enable,
    input      [24:0]  map_chunks,
    input      [31:0]  claim_age,
    input              update_busy,
    input              read_pending,
    input      [1:0]   read_stream,
    input      [3:0]   read_slot,

    input      [24:0]  query_chunk,
    input      [15:0]  query_slot,
    output     [3:0]   query_hit,
    output             query_generation,
    output     [1:0]   query_state,
    output             query_fail,

    input      [1:0]   watch_stream,
    input      [3:0]   watch_slot,
    output     [1:0]   watch_state,
    input      [24:0]  watch_chunk,

    input              hit_valid,
    input      [1:0]   hit_stream,
    input              hit_generation,
    input              miss_valid,
    input      [24:0]  miss_chunk,

    input      [3:0]   done_valid,
    input      [15:0]  done_slot,
    input      [3:0]   done_error,

    output             pf_valid,
    output     [1:0]   pf_stream,
    output     [24:0]  pf_chunk,
    input              pf_take
);

    localparam EMPTY    = 2'd0;
    localparam INFLIGHT = 2'd1;
    localparam RESIDENT = 2'd2;
    localparam DRAINING = 2'd3;

    localparam CLAIM_IDLE    = 2'd0;
    localparam CLAIM_PENDING = 2'd1;
    localparam CLAIM_AFTER   = 2'd2;

    integer i;

    // query_base_low is a copy of base[4:0] for the window match at stage I

    // offset of a chunk from a window start, as {near, offset}
    // near covers offsets 0 to 31, found by comparing the upper bits with
    // the start and with the start plus one, so no wide subtract is needed
    function automatic [5:0] chunk_offset;
        input [24:0] chunk;
        input [24:0] start;
        input [19:0] start_high_plus;
        reg   [5:0]  low;
        begin
            low = {1'b0, chunk[4:0]} - {1'b0, start[4:0]};
            chunk_offset = {low[5] ? (chunk[24:5] == start_high_plus) : (chunk[24:5] == start[24:5]), low[4:0]};
        end
    endfunction

    // stream windows
    reg  [3:0]  valid;
    reg  [3:0]  generation;
    wire [24:0] base [0:3];
    wire [19:0] base_high_plus [0:3];
    wire [4:0]  query_base_low [0:3];
    reg  [4:0]  span [0:3];
    reg  [4:0]  head [0:3];
    wire [31:0] age [0:3];
    reg  [4:0]  work [0:3];
    reg  [3:0]  dirty;
    reg  [3:0]  changed;
    reg  [3:0]  want;
    reg  [3:0]  step;

    // chunk slots, index {stream, slot}
    reg  [1:0]  state [0:63];
    wire [3:0]  tag [0:63];

    // claim
    reg  [1:0]  claim_state;
    reg  [24:0] claim_chunk;
    reg  [1:0]  claim_victim;
    reg  [4:0]  claim_span;
    reg  [4:0]  claim_work;
    reg  [1:0]  claim_scans;
    reg  [2:0]  phase;
    reg         phase_start;
    reg         scan_saw_claim;

    // miss history
    reg         miss_seen;
    reg  [24:0] miss_seen_chunk;
    reg  [24:0] miss_previous;
    reg         miss_has_previous;
    reg  [7:0]  history_valid;
    reg  [24:0] history [0:7];
    reg         confirm_q;
    reg  [24:0] confirm_chunk;
    reg         start_q;
    reg  [24:0] start_chunk;
    reg         start_inside;
    reg  [1:0]  waiting;
    reg  [24:0] wait_chunk [0:2];

    // victim choice
    reg  [1:0]  pair_low;
    reg  [1:0]  pair_high;
    reg  [31:0] pair_low_age;
    reg  [31:0] pair_high_age;
    reg         pair_low_ok;
    reg         pair_high_ok;
    reg  [3:0]  stream_free;
    reg  [1:0]  victim;
    reg         victim_ok;

    // prefetch candidate
    reg         pf_hold;
    reg         pf_fresh;
    reg  [1:0]  pf_stream_q;
    reg  [24:0] pf_chunk_q;
    reg  [1:0]  round_robin;

    wire claim_pending = (claim_state == CLAIM_PENDING);
    wire claim_active = (claim_state != CLAIM_IDLE);

    // the start stage takes the oldest waiting confirmation once the claim
    // machine is idle, and a confirmation goes straight in when none waits
    wire        start_take = !start_q || !claim_active;
    wire        queue_any = (waiting != 2'd0);
    wire [24:0] next_chunk = queue_any ? wait_chunk[0] : confirm_chunk;
    wire        next_valid = queue_any || confirm_q;
    wire [24:0] clash_chunk = start_take ? next_chunk : start_chunk;

    // hit event
    // the offset of the hit chunk is taken at stage M, a cycle before the
    // event, and a window that changed at that edge ignores the event
    reg  [3:0]  hit_near;
    reg  [3:0]  hit_inside;
    reg  [4:0]  hit_offset [0:3];
    reg  [24:0] hit_chunk;
    reg  [3:0]  moved;
    wire [3:0]  hit_here;
    reg  [3:0]  hit_blocked;

    reg  [19:0] hit_high_plus;
    reg  [5:0]  watch_offset [0:3];

    always @(*) begin
        for (i = 0; i < 4; i = i + 1)
            watch_offset[i] = chunk_offset(watch_chunk, base[i], base_high_plus[i]);
    end

    always @(posedge clk) begin
        if (rst) begin
            hit_near <= 4'd0;
            hit_inside <= 4'd0;
            for (i = 0; i < 4; i = i + 1)
                hit_offset[i] <= 5'd0;
            hit_chunk <= 25'd0;
            hit_high_plus <= 20'd1;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                {hit_near[i], hit_offset[i]} <= watch_offset[i];
                hit_inside[i] <= (watch_offset[i][4:0] < span[i]);
            end
            hit_chunk <= watch_chunk;
            hit_high_plus <= watch_chunk[24:5] + 20'd1;
        end
    end


    // scan candidate, picked one cycle ahead of its phase
    reg  [3:0]  scan_near;
    reg  [4:0]  scan_offset [0:3];
    reg  [4:0]  moved_delta;
    reg         claim_near;
    reg  [4:0]  claim_offset;
    wire [2:0]  phase_next = (phase == 3'd6) ? 3'd0 : phase + 3'd1;
    reg  [24:0] candidate_next;
    reg         candidate_active_next;
    reg  [1:0]  candidate_stream_next;
    reg         candidate_is_base_next;
    reg         candidate_active;
    reg  [1:0]  candidate_stream;
    reg         candidate_is_base;

    always @(*) begin
        candidate_next = map_chunks;
        candidate_active_next = 1'b0;
        candidate_stream_next = 2'd0;
        candidate_is_base_next = 1'b0;
        case (phase_next)
            3'd1, 3'd2, 3'd3, 3'd4: begin
                candidate_stream_next = phase_next[1:0] - 2'd1;
                candidate_next = base[candidate_stream_next];
                candidate_active_next = valid[candidate_stream_next];
                candidate_is_base_next = 1'b1;
            end
            3'd5: begin
                candidate_next = claim_chunk;
                candidate_active_next = claim_active;
            end
            3'd6: begin
                candidate_active_next = 1'b1;
            end
            default: ;
        endcase
    end

    // apply a pending claim
    // a window may have grown over the missed chunk since the miss was seen,
    // so both the confirmed chunk and the pending claim are checked
    reg  [5:0]  start_difference [0:3];
    reg  [5:0]  pending_difference [0:3];
    reg         start_clash;
    reg         claim_clash;
    reg         chunk_busy;
    reg         start_clash_q;
    reg         claim_clash_q;
    reg         chunk_busy_q;
    reg         victim_busy;
    reg         victim_busy_q;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            start_difference[i] = chunk_offset(clash_chunk, base[i], base_high_plus[i]);
            pending_difference[i] = chunk_offset(claim_chunk, base[i], base_high_plus[i]);
        end
    end

    always @(*) begin
        start_clash = 1'b0;
        claim_clash = 1'b0;
        chunk_busy = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            if (valid[i] && start_difference[i][5] && (start_difference[i][4:0] < span[i]))
                start_clash = 1'b1;
            if (valid[i] && (i[1:0] != claim_victim) && pending_difference[i][5]
                && (pending_difference[i][4:0] < span[i]))
                claim_clash = 1'b1;
            if ((state[{i[1:0], claim_chunk[3:0]}] == DRAINING) && (tag[{i[1:0], claim_chunk[3:0]}] == claim_chunk[7:4]))
                chunk_busy = 1'b1;
        end
        victim_busy = 1'b0;
        for (i = 0; i < 16; i = i + 1)
            if (state[{claim_victim, i[3:0]}] == INFLIGHT || state[{claim_victim, i[3:0]}] == DRAINING)
                victim_busy = 1'b1;
    end

    wire victim_hit = hit_here[claim_victim];
    // victim_busy is registered, which is safe because no read of the victim
    // is taken while its claim is pending
    wire claim_ready = claim_pending && (claim_scans == 2'd2) && !victim_busy_q && !chunk_busy_q && !update_busy
                       && !(pf_hold && (pf_stream_q == claim_victim));
    // the apply is formed per stream from a one-hot victim, so that the hit
    // event reaches each stream without a select
    reg  [3:0] victim_hot;
    wire [3:0] apply_here = {4{claim_ready && !claim_clash_q && !clear}} & victim_hot & ~hit_here;
    wire       claim_apply = |apply_here;
    wire claim_abort = claim_pending && (victim_hit || (claim_ready && claim_clash_q));

    // head slot of each stream, a cycle old
    reg [3:0] head_slot_q [0:3];
    reg [3:0] step_seen;

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1)
            if (rst) begin
                head_slot_q[i] <= 4'd0;
                step_seen[i] <= 1'b0;
            end else begin
                head_slot_q[i] <= base[i][3:0] + head[i][3:0];
                step_seen[i] <= step[i];
            end
    end

    // query at stage I
    wire [3:0] held_inflight;
    wire [3:0] held_resident;
    wire [3:0] held_failed;
    wire [15:0] window_mask [0:3];
    wire [3:0] head_step;
    wire [3:0] head_want;
    wire [3:0] improve;
    wire [4:0] improve_offset [0:3];
    wire [3:0] improve_still;

    genvar s;
    genvar k;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_stream
            localparam [1:0] STREAM = s;

            wire [5:0]  offset = chunk_offset(query_chunk, {base[s][24:5], query_base_low[s]}, base_high_plus[s]);
            wire        in_window = valid[s] && offset[5] && (offset[4:0] < span[s]);
            // slot state and tag picked by the one-hot slot of the I chunk
            reg  [3:0]  slot_tag;
            reg  [1:0]  slot_state;
            integer     position;

            always @(*) begin
                slot_tag = 4'd0;
                slot_state = EMPTY;
                for (position = 0; position < 16; position = position + 1) begin
                    slot_tag = slot_tag | (tag[16*s + position] & {4{query_slot[position]}});
                    slot_state = slot_state | (state[16*s + position] & {2{query_slot[position]}});
                end
            end

            wire        tag_match = (slot_tag == query_chunk[7:4]);
            assign query_hit[s] = in_window;
            assign held_inflight[s] = in_window && tag_match && (slot_state == INFLIGHT);
            assign held_resident[s] = in_window && tag_match && (slot_state == RESIDENT);
            assign held_failed[s] = held_inflight[s] && done_valid[s] && done_error[s]
                                    && (done_slot[4*s +: 4] == query_chunk[3:0]);

            for (k = 0; k < 16; k = k + 1) begin : g_mask
                localparam [3:0] SLOT = k;
                wire [3:0] slot_offset = SLOT - base[s][3:0];
                assign window_mask[s][k] = ({1'b0, slot_offset} < span[s]);
            end

            // prefetch head, held while another ring drains the same slot, since
            // that ring released the chunk while its read was in flight
            // the head slot is registered, and is used only while neither base
            // nor head has moved since
            wire [3:0] head_slot = head_slot_q[s];
            wire       head_current = !step_seen[s] && !moved[s];
            wire [1:0] head_state = state[{STREAM, head_slot}];
            reg        head_elsewhere;
            integer    other;

            always @(*) begin
                head_elsewhere = 1'b0;
                for (other = 0; other < 4; other = other + 1)
                    if ((other != s) && (state[{other[1:0], head_slot}] == DRAINING))
                        head_elsewhere = 1'b1;
            end

            wire       head_eval = valid[s] && head_current && !changed[s] && !step[s] && prefetch_enable && (head[s] < span[s])
                                   && !(claim_pending && (claim_victim == STREAM))
                                   && !(pf_hold && (pf_stream_q == STREAM));
            assign head_step[s] = head_eval && (head_state == INFLIGHT || head_state == RESIDENT);
            assign head_want[s] = head_eval && (head_state == EMPTY) && !head_elsewhere;

            // limit scan
            wire [4:0] rebase = moved[s] ? moved_delta : 5'd0;
            wire [5:0] scan_rebased = {1'b0, scan_offset[s]} - {1'b0, rebase};
            assign improve[s] = candidate_active && !(candidate_is_base && (candidate_stream == STREAM))
                                && scan_near[s] && !scan_rebased[5]
                                && (scan_rebased[4:0] != 5'd0) && (scan_rebased[4:0] < work[s]);
            assign improve_offset[s] = scan_rebased[4:0];
            assign improve_still[s] = candidate_active && !(candidate_is_base && (candidate_stream == STREAM))
                                      && scan_near[s] && (scan_offset[s] != 5'd0) && (scan_offset[s] < work[s]);
        end
    endgenerate

    // in-flight slots between base and the chunk at stage M, registered for
    // the hit event of the next cycle
    // the held prefetch candidate counts as in flight, since it is held a
    // cycle before it can be taken
    reg [15:0] inflight [0:3];
    reg [15:0] between [0:3];
    integer    slot;

    wire [15:0] watch_above = 16'hffff << watch_chunk[3:0];

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            for (slot = 0; slot < 16; slot = slot + 1)
                inflight[i][slot] = (state[16*i + slot] == INFLIGHT)
                                    || (pf_hold && (pf_stream_q == i[1:0]) && (pf_chunk_q[3:0] == slot[3:0]));
            if (watch_chunk[3:0] >= query_base_low[i][3:0])
                between[i] = (16'hffff << query_base_low[i][3:0]) & ~watch_above;
            else
                between[i] = (16'hffff << query_base_low[i][3:0]) | ~watch_above;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1)
            if (rst || clear)
                hit_blocked[i] <= 1'b0;
            else
                hit_blocked[i] <= |(inflight[i] & between[i]);
    end

    assign query_generation = |(query_hit & generation);
    assign query_state = {|held_resident, |held_inflight};
    assign query_fail = |held_failed;

    wire [1:0] watched = state[{watch_stream, watch_slot}];
    assign watch_state = {watched == RESIDENT, watched == INFLIGHT};

    // claim scan
    wire        claim_improve = candidate_active && (phase != 3'd5)
                                && !(candidate_is_base && (candidate_stream == claim_victim))
                                && claim_near && (claim_offset != 5'd0) && (claim_offset < claim_work);

    // candidate choice, from the head evaluation of the cycle before
    reg  [1:0] pick;
    reg        pick_valid;
    wire [3:0] want_now = want & ~changed;

    always @(*) begin
        pick = round_robin;
        pick_valid = 1'b0;
        for (i = 3; i >= 0; i = i - 1)
            if (want_now[round_robin + i[1:0]]) begin
                pick = round_robin + i[1:0];
                pick_valid = 1'b1;
            end
    end

    wire pf_blocked = changed[pf_stream_q] || !prefetch_enable || (claim_pending && (claim_victim == pf_stream_q));
    // a slot is not taken while stage M holds a read of it, so that a fill can
    // never reach the word before that read, whatever the read latency
    wire pf_reading = read_pending && (read_stream == pf_stream_q) && (read_slot == pf_chunk_q[3:0]);
    assign pf_valid = pf_hold && !pf_fresh && !pf_blocked && !pf_reading;
    assign pf_stream = pf_stream_q;
    assign pf_chunk = pf_chunk_q;

    // scan offsets, taken with the candidate against the bases of the cycle
    // before and rebased by the advance of that edge where a base moved
    reg  [5:0]  scan_difference [0:3];
    reg  [19:0] claim_high_plus;
    wire [5:0]  claim_difference = chunk_offset(candidate_next, claim_chunk, claim_high_plus);

    always @(*) begin
        for (i = 0; i < 4; i = i + 1)
            scan_difference[i] = chunk_offset(candidate_next, base[i], base_high_plus[i]);
    end

    always @(posedge clk) begin
        if (rst) begin
            scan_near <= 4'd0;
            claim_near <= 1'b0;
            claim_offset <= 5'd0;
            moved_delta <= 5'd0;
            for (i = 0; i < 4; i = i + 1)
                scan_offset[i] <= 5'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                scan_near[i] <= scan_difference[i][5];
                scan_offset[i] <= scan_difference[i][4:0];
            end
            moved_delta <= hit_offset[hit_stream];
            claim_near <= claim_difference[5];
            claim_offset <= claim_difference[4:0];
        end
    end

    // scan phase
    // a scan that started before a claim must not widen a window over it
    always @(posedge clk) begin
        if (rst) begin
            phase <= 3'd0;
            phase_start <= 1'b1;
            scan_saw_claim <= 1'b0;
            candidate_active <= 1'b0;
            candidate_stream <= 2'd0;
            candidate_is_base <= 1'b0;
        end else begin
            phase <= phase_next;
            phase_start <= (phase_next == 3'd0);
            if (phase == 3'd5)
                scan_saw_claim <= candidate_active;
            candidate_active <= candidate_active_next;
            candidate_stream <= candidate_stream_next;
            candidate_is_base <= candidate_is_base_next;
        end
    end

    // window updates, the limit scan rebased when the window moves
    // every result is formed both with and without the hit's advance, and the
    // advance, which settles last, only selects between them
    wire [3:0] advance;
    wire [3:0] latch;
    wire [4:0] work_base [0:3];
    wire [4:0] work_moved [0:3];
    wire [4:0] span_still [0:3];
    wire [4:0] span_moved [0:3];
    wire [4:0] head_stepped [0:3];
    wire [4:0] head_rebased [0:3];
    wire [4:0] head_still [0:3];
    wire [4:0] head_moved [0:3];
    wire [3:0] dirty_moved;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_window
            localparam [1:0] STREAM = s;
            assign hit_here[s] = hit_valid && (hit_stream == STREAM) && valid[s] && (generation[s] == hit_generation);
            wire [4:0] delta = hit_offset[s];
            wire [4:0] work_less = work[s] - delta;
            wire [4:0] span_less = span[s] - delta;
            wire [4:0] offset_less = scan_offset[s] - delta;
            // the window checks of the hit are taken at stage M, and a window
            // that changed at the edge since ignores the hit
            assign advance[s] = hit_here[s] && hit_near[s] && hit_inside[s] && !changed[s]
                                && (delta != 5'd0) && !hit_blocked[s];

            // an advance never follows a moved base, so the moved results use
            // the scan offset as registered
            assign work_base[s] = improve[s] ? improve_offset[s] : work[s];
            assign work_moved[s] = improve_still[s] ? offset_less : work_less;
            assign dirty_moved[s] = improve_still[s] ? (scan_offset[s] <= delta) : (work[s] <= delta);

            assign latch[s] = phase_start && !dirty[s] && valid[s] && !(claim_active && !scan_saw_claim);
            assign span_still[s] = latch[s] ? work[s] : span[s];
            assign span_moved[s] = (latch[s] && (work[s] > delta)) ? work_less : span_less;

            // each clamp is formed against both spans and the latch selects
            wire [4:0] head_work = (head_stepped[s] > work[s]) ? work[s] : head_stepped[s];
            wire [4:0] head_span = (head_stepped[s] > span[s]) ? span[s] : head_stepped[s];
            wire [4:0] rebased_work = (head_rebased[s] > work_less) ? work_less : head_rebased[s];
            wire [4:0] rebased_span = (head_rebased[s] > span_less) ? span_less : head_rebased[s];

            assign head_stepped[s] = step[s] ? head[s] + 5'd1 : head[s];
            assign head_rebased[s] = (head_stepped[s] > delta) ? head_stepped[s] - delta : 5'd0;
            assign head_still[s] = latch[s] ? head_work : head_span;
            assign head_moved[s] = (latch[s] && (work[s] > delta)) ? rebased_work : rebased_span;

            // window base, moved only by a claim or an advance
            reg  [24:0] base_q;
            reg  [19:0] base_high_plus_q;
            reg  [4:0]  query_base_low_q;

            wire base_load = rst || (claim_pending && victim_hot[s]) || (hit_valid && (hit_stream == STREAM));
            wire base_clk;

            clock_gate #(.DRIVE(2)) u_cg_base (.clk(clk), .enable(base_load), .scan_en(scan_en), .gclk(base_clk));

            always @(posedge base_clk) begin
                if (rst) begin
                    base_q <= 25'd0;
                    base_high_plus_q <= 20'd1;
                    query_base_low_q <= 5'd0;
                end else if (apply_here[s]) begin
                    base_q <= claim_chunk;
                    base_high_plus_q <= claim_high_plus;
                    query_base_low_q <= claim_chunk[4:0];
                end else if (advance[s]) begin
                    base_q <= hit_chunk;
                    base_high_plus_q <= hit_high_plus;
                    query_base_low_q <= hit_chunk[4:0];
                end
            end

            assign base[s] = base_q;
            assign base_high_plus[s] = base_high_plus_q;
            assign query_base_low[s] = query_base_low_q;
        end
    endgenerate

    // valid, generation and the scan flags are cleared by enable, while the
    // window fields are loaded by the claim that makes a stream valid
    always @(posedge clk) begin
        if (rst || clear) begin
            valid <= 4'd0;
            generation <= 4'd0;
            dirty <= 4'd0;
            changed <= 4'd0;
            moved <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (apply_here[i]) begin
                    valid[i] <= 1'b1;
                    generation[i] <= ~generation[i];
                    dirty[i] <= 1'b1;
                    changed[i] <= 1'b1;
                    moved[i] <= 1'b1;
                end else begin
                    moved[i] <= advance[i];
                    if (phase_start)
                        dirty[i] <= 1'b0;
                    else if (advance[i] && dirty_moved[i])
                        dirty[i] <= 1'b1;
                    changed[i] <= advance[i] || (span_still[i] != span[i]);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            for (i = 0; i < 4; i = i + 1) begin
                span[i] <= 5'd1;
                head[i] <= 5'd0;
                work[i] <= 5'd16;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (apply_here[i]) begin
                    span[i] <= claim_span;
                    head[i] <= 5'd0;
                    work[i] <= 5'd16;
                end else begin
                    if (phase_start)
                        work[i] <= 5'd16;
                    else if (advance[i])
                        work[i] <= work_moved[i];
                    else
                        work[i] <= work_base[i];

                    span[i] <= advance[i] ? span_moved[i] : span_still[i];
                    head[i] <= advance[i] ? head_moved[i] : head_still[i];
                end
            end
        end
    end

    // cycles since the last hit, saturating
    // the count steps in two halves on registered all-ones flags, which keeps
    // the 32-bit increment out of one cycle
    reg [3:0]  age_low_full;
    reg [3:0]  age_high_full;
    reg [15:0] age_low [0:3];

    always @(posedge clk) begin
        if (rst) begin
            age_low_full <= 4'd0;
            age_high_full <= 4'd0;
            for (i = 0; i < 4; i = i + 1)
                age_low[i] <= 16'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (hit_here[i] || apply_here[i]) begin
                    age_low[i] <= 16'd0;
                    age_low_full[i] <= 1'b0;
                    age_high_full[i] <= 1'b0;
                end else if (!(age_low_full[i] && age_high_full[i])) begin
                    age_low[i] <= age_low[i] + 16'd1;
                    age_low_full[i] <= (age_low[i] == 16'hfffe);
                    if (age_low_full[i])
                        age_high_full[i] <= (age[i][31:16] == 16'hfffe);
                end
            end
        end
    end

    // upper half of the age, stepped once every 65,536 cycles
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_age
            localparam [1:0] STREAM = s;
            reg  [15:0] age_high;

            wire age_load = rst || (hit_valid && (hit_stream == STREAM)) || (claim_pending && victim_hot[s])
                            || age_low_full[s];
            wire age_clk;

            clock_gate #(.DRIVE(1)) u_cg_age (.clk(clk), .enable(age_load), .scan_en(scan_en), .gclk(age_clk));

            always @(posedge age_clk) begin
                if (rst)
                    age_high <= 16'd0;
                else if (hit_here[s] || apply_here[s])
                    age_high <= 16'd0;
                else if (!(age_low_full[s] && age_high_full[s]) && age_low_full[s])
                    age_high <= age_high + 16'd1;
            end

            assign age[s] = {age_high, age_low[s]};
        end
    endgenerate

    // chunk slots
    wire [1:0] state_next [0:63];

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot_stream
            for (k = 0; k < 16; k = k + 1) begin : g_slot
                localparam [3:0] SLOT = k;
                wire done_here = done_valid[s] && (done_slot[4*s +: 4] == SLOT);
                wire [1:0] current = state[16*s + k];
                assign state_next[16*s + k] =
                    (current == INFLIGHT) ? (done_here ? ((done_error[s] || !window_mask[s][k]) ? EMPTY : RESIDENT)
                                                       : (!window_mask[s][k] ? DRAINING : INFLIGHT)) :
                    (current == DRAINING) ? (done_here ? EMPTY : DRAINING) :
                    (current == RESIDENT) ? (!window_mask[s][k] ? EMPTY : RESIDENT) : EMPTY;
            end
        end
    endgenerate

    always @(posedge clk) begin
        for (i = 0; i < 64; i = i + 1) begin
            if (rst || clear || apply_here[i[5:4]])
                state[i] <= EMPTY;
            else if (pf_take && (pf_stream_q == i[5:4]) && (pf_chunk_q[3:0] == i[3:0]))
                state[i] <= INFLIGHT;
            else
                state[i] <= state_next[i];
        end
    end

    // slot tags, one bank a stream
    // the tracker takes only an offered candidate, so pf_take implies pf_hold
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_tag
            localparam [1:0] STREAM = s;
            reg  [3:0] tag_q [0:15];
            integer    position;

            wire tag_load = rst || clear || (claim_pending && victim_hot[s]) || (pf_hold && (pf_stream_q == STREAM));
            wire tag_clk;

            clock_gate #(.DRIVE(2)) u_cg_tag (.clk(clk), .enable(tag_load), .scan_en(scan_en), .gclk(tag_clk));

            always @(posedge tag_clk) begin
                for (position = 0; position < 16; position = position + 1) begin
                    if (rst || clear || apply_here[s])
                        tag_q[position] <= 4'd0;
                    else if (pf_take && (pf_stream_q == STREAM) && (pf_chunk_q[3:0] == position[3:0]))
                        tag_q[position] <= pf_chunk_q[7:4];
                end
            end

            for (k = 0; k < 16; k = k + 1) begin : g_slot
                assign tag[16*s + k] = tag_q[k];
            end
        end
    endgenerate

    // claim
    wire claim_start = (claim_state == CLAIM_IDLE) && start_q && victim_ok && prefetch_enable && start_inside
                       && !start_clash_q;

    always @(posedge clk) begin
        if (rst || clear) begin
            claim_state <= CLAIM_IDLE;
            claim_span <= 5'd1;
            claim_work <= 5'd16;
            claim_scans <= 2'd0;
            start_clash_q <= 1'b0;
            claim_clash_q <= 1'b0;
            chunk_busy_q <= 1'b0;
            victim_busy_q <= 1'b1;
        end else begin
            start_clash_q <= start_clash;
            claim_clash_q <= claim_clash;
            chunk_busy_q <= chunk_busy;
            victim_busy_q <= victim_busy;
            if (phase_start)
                claim_work <= 5'd16;
            else if (claim_improve)
                claim_work <= claim_offset;

            case (claim_state)
                CLAIM_IDLE:
                    if (claim_start) begin
                        claim_state <= CLAIM_PENDING;
                        claim_scans <= 2'd0;
                    end
                CLAIM_PENDING: begin
                    if (phase_start) begin
                        claim_span <= claim_work;
                        if (claim_scans != 2'd2)
                            claim_scans <= claim_scans + 2'd1;
                    end
                    if (claim_abort)
                        claim_state <= CLAIM_IDLE;
                    else if (claim_apply) begin
                        claim_state <= CLAIM_AFTER;
                        claim_scans <= 2'd0;
                    end
                end
                CLAIM_AFTER:
                    // keep the claimed chunk in the scans until every stream has seen the new base
                    if (phase_start) begin
                        if (claim_scans == 2'd2)
                            claim_state <= CLAIM_IDLE;
                        else
                            claim_scans <= claim_scans + 2'd1;
                    end
                default:
                    claim_state <= CLAIM_IDLE;
            endcase
        end
    end

    // claimed chunk and victim
    wire claim_load = rst || clear || (start_q && !claim_active);
    wire claim_clk;

    clock_gate #(.DRIVE(2)) u_cg_claim (.clk(clk), .enable(claim_load), .scan_en(scan_en), .gclk(claim_clk));

    always @(posedge claim_clk) begin
        if (rst || clear) begin
            claim_chunk <= 25'd0;
            claim_high_plus <= 20'd1;
            claim_victim <= 2'd0;
            victim_hot <= 4'd1;
        end else if (claim_start) begin
            claim_chunk <= start_chunk;
            claim_high_plus <= start_chunk[24:5] + 20'd1;
            claim_victim <= victim;
            victim_hot <= 4'd1 << victim;
        end
    end

    // miss history, a cycle behind the miss so that the chunk before it is
    // taken from a register
    reg         confirm;

    always @(posedge clk) begin
        if (rst || clear) begin
            miss_seen <= 1'b0;
            miss_seen_chunk <= 25'd0;
            miss_previous <= 25'd0;
            miss_has_previous <= 1'b0;
        end else begin
            miss_seen <= miss_valid;
            miss_seen_chunk <= miss_chunk;
            miss_previous <= miss_chunk - 25'd1;
            miss_has_previous <= (miss_chunk != 25'd0);
        end
    end

    always @(*) begin
        confirm = 1'b0;
        for (i = 0; i < 8; i = i + 1)
            if (history_valid[i] && (history[i] == miss_seen_chunk || (miss_has_previous && history[i] == miss_previous)))
                confirm = 1'b1;
    end

    // confirmations waiting behind the start stage
    reg duplicate;

    always @(*) begin
        duplicate = start_q && (start_chunk == confirm_chunk);
        for (i = 0; i < 3; i = i + 1)
            if ((i[1:0] < waiting) && (wait_chunk[i] == confirm_chunk))
                duplicate = 1'b1;
    end

    wire       queue_pop = start_take && queue_any;
    wire       queue_push = confirm_q && !duplicate && !(start_take && !queue_any)
                            && ((waiting != 2'd3) || queue_pop);
    wire [1:0] queue_tail = waiting - {1'b0, queue_pop};

    always @(posedge clk) begin
        if (rst || clear) begin
            waiting <= 2'd0;
            for (i = 0; i < 3; i = i + 1)
                wait_chunk[i] <= 25'd0;
        end else begin
            waiting <= waiting + {1'b0, queue_push} - {1'b0, queue_pop};
            if (queue_push && (queue_tail == 2'd0))
                wait_chunk[0] <= confirm_chunk;
            else if (queue_pop)
                wait_chunk[0] <= wait_chunk[1];
            if (queue_push && (queue_tail == 2'd1))
                wait_chunk[1] <= confirm_chunk;
            else if (queue_pop)
                wait_chunk[1] <= wait_chunk[2];
            if (queue_push && (queue_tail == 2'd2))
                wait_chunk[2] <= confirm_chunk;
        end
    end

    always @(posedge clk) begin
        if (rst || clear) begin
            confirm_q <= 1'b0;
            start_q <= 1'b0;
            start_chunk <= 25'd0;
            start_inside <= 1'b0;
        end else begin
            confirm_q <= miss_seen && confirm;
            if (start_take) begin
                start_q <= next_valid;
                start_chunk <= next_chunk;
                start_inside <= (next_chunk < map_chunks);
            end
        end
    end

    wire history_load = rst || clear || miss_seen;
    wire history_clk;

    clock_gate #(.DRIVE(2)) u_cg_history (.clk(clk), .enable(history_load), .scan_en(scan_en), .gclk(history_clk));

    always @(posedge history_clk) begin
        if (rst || clear) begin
            history_valid <= 8'd0;
            confirm_chunk <= 25'd0;
            for (i = 0; i < 8; i = i + 1)
                history[i] <= 25'd0;
        end else if (miss_seen) begin
            confirm_chunk <= miss_seen_chunk;
            history_valid <= {history_valid[6:0], 1'b1};
            history[0] <= miss_seen_chunk;
            for (i = 1; i < 8; i = i + 1)
                history[i] <= history[i-1];
        end
    end

    // victim is a free stream, else the least recently hit one old enough
    reg [3:0] old_enough;
    reg       older_low;
    reg       older_high;
    reg [1:0] upper_greater;
    reg [1:0] upper_equal;
    reg [1:0] lower_not_less;

    always @(posedge clk) begin
        if (rst) begin
            old_enough <= 4'd0;
            older_low <= 1'b0;
            older_high <= 1'b0;
            upper_greater <= 2'd0;
            upper_equal <= 2'd0;
            lower_not_less <= 2'd0;
            stream_free <= 4'd0;
            pair_low <= 2'd0;
            pair_high <= 2'd2;
            pair_low_age <= 32'd0;
            pair_high_age <= 32'd0;
            pair_low_ok <= 1'b0;
            pair_high_ok <= 1'b0;
            victim <= 2'd0;
            victim_ok <= 1'b0;
        end else begin
            stream_free <= ~valid;
            for (i = 0; i < 4; i = i + 1)
                old_enough[i] <= (age[i] >= claim_age);
            // the age order is taken in two halves over two cycles
            upper_greater[0] <= (age[0][31:16] > age[1][31:16]);
            upper_equal[0] <= (age[0][31:16] == age[1][31:16]);
            lower_not_less[0] <= (age[0][15:0] >= age[1][15:0]);
            upper_greater[1] <= (age[2][31:16] > age[3][31:16]);
            upper_equal[1] <= (age[2][31:16] == age[3][31:16]);
            lower_not_less[1] <= (age[2][15:0] >= age[3][15:0]);
            older_low <= upper_greater[0] || (upper_equal[0] && lower_not_less[0]);
            older_high <= upper_greater[1] || (upper_equal[1] && lower_not_less[1]);

            if (old_enough[0] && (!old_enough[1] || older_low)) begin
                pair_low <= 2'd0;
                pair_low_age <= age[0];
            end else begin
                pair_low <= 2'd1;
                pair_low_age <= age[1];
            end
            pair_low_ok <= old_enough[0] || old_enough[1];

            if (old_enough[2] && (!old_enough[3] || older_high)) begin
                pair_high <= 2'd2;
                pair_high_age <= age[2];
            end else begin
                pair_high <= 2'd3;
                pair_high_age <= age[3];
            end
            pair_high_ok <= old_enough[2] || old_enough[3];

            if (stream_free[0])
                victim <= 2'd0;
            else if (stream_free[1])
                victim <= 2'd1;
            else if (stream_free[2])
                victim <= 2'd2;
            else if (stream_free[3])
                victim <= 2'd3;
            else if (pair_low_ok && (!pair_high_ok || pair_low_age >= pair_high_age))
                victim <= pair_low;
            else
                victim <= pair_high;
            victim_ok <= (|stream_free) || pair_low_ok || pair_high_ok;
        end
    end

    // prefetch candidate
    always @(posedge clk) begin
        if (rst || clear) begin
            pf_hold <= 1'b0;
            pf_fresh <= 1'b0;
            want <= 4'd0;
            step <= 4'd0;
        end else begin
            want <= head_want;
            step <= head_step;
            pf_fresh <= 1'b0;
            if (pf_hold) begin
                if (pf_take || pf_blocked)
                    pf_hold <= 1'b0;
            end else if (pick_valid) begin
                pf_hold <= 1'b1;
                pf_fresh <= 1'b1;
            end
        end
    end

    // candidate fields, meaningful only while pf_hold is set
    // the head chunk is base plus head, with the carry out of the low five
    // bits taken from base_high_plus
    reg [5:0] head_low [0:3];

    always @(*) begin
        for (i = 0; i < 4; i = i + 1)
            head_low[i] = {1'b0, base[i][4:0]} + {1'b0, head[i]};
    end

    wire [5:0] pick_low = head_low[pick];

    wire prefetch_load = rst || (!pf_hold && pick_valid);
    wire prefetch_clk;

    clock_gate #(.DRIVE(1)) u_cg_prefetch (.clk(clk), .enable(prefetch_load), .scan_en(scan_en), .gclk(prefetch_clk));

    always @(posedge prefetch_clk) begin
        if (rst) begin
            pf_stream_q <= 2'd0;
            pf_chunk_q <= 25'd0;
            round_robin <= 2'd0;
        end else if (!pf_hold && pick_valid) begin
            pf_stream_q <= pick;
            pf_chunk_q <= {pick_low[5] ? base_high_plus[pick] : base[pick][24:5], pick_low[4:0]};
            round_robin <= pick + 2'd1;
        end
    end

endmodule
