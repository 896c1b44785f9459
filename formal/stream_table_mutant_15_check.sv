module stream_table_mutant_15_check (
    input         clk,
    input         rst,
    input         scan_en,
    input         clear,
    input         prefetch_enable,
    input  [24:0] map_chunks,
    input  [31:0] claim_age,
    input         update_busy,
    input         read_pending,
    input  [1:0]  read_stream,
    input  [3:0]  read_slot,
    input  [24:0] query_chunk,
    input  [15:0] query_slot,
    input  [1:0]  watch_stream,
    input  [3:0]  watch_slot,
    input  [24:0] watch_chunk,
    input         hit_valid,
    input  [1:0]  hit_stream,
    input         hit_generation,
    input         miss_valid,
    input  [24:0] miss_chunk,
    input  [3:0]  done_valid,
    input  [15:0] done_slot,
    input  [3:0]  done_error,
    input         pf_take
);

    // the miter's trigger covers every register but entry 0 of scan_offset, which
    // it brings out from each copy on its own port
    wire        trigger;
    wire        candidate_active;
    wire [4:0]  original_scan_offset;
    wire [4:0]  mutant_scan_offset;

    wire [3:0]  original_query_hit;
    wire        original_query_generation;
    wire [1:0]  original_query_state;
    wire        original_query_fail;
    wire [1:0]  original_watch_state;
    wire        original_pf_valid;
    wire [1:0]  original_pf_stream;
    wire [24:0] original_pf_chunk;

    wire [3:0]  mutant_query_hit;
    wire        mutant_query_generation;
    wire [1:0]  mutant_query_state;
    wire        mutant_query_fail;
    wire [1:0]  mutant_watch_state;
    wire        mutant_pf_valid;
    wire [1:0]  mutant_pf_stream;
    wire [24:0] mutant_pf_chunk;

    miter copies (
        .in_clk(clk),
        .in_rst(rst),
        .in_scan_en(scan_en),
        .in_clear(clear),
        .in_prefetch_enable(prefetch_enable),
        .in_map_chunks(map_chunks),
        .in_claim_age(claim_age),
        .in_update_busy(update_busy),
        .in_read_pending(read_pending),
        .in_read_stream(read_stream),
        .in_read_slot(read_slot),
        .in_query_chunk(query_chunk),
        .in_query_slot(query_slot),
        .in_watch_stream(watch_stream),
        .in_watch_slot(watch_slot),
        .in_watch_chunk(watch_chunk),
        .in_hit_valid(hit_valid),
        .in_hit_stream(hit_stream),
        .in_hit_generation(hit_generation),
        .in_miss_valid(miss_valid),
        .in_miss_chunk(miss_chunk),
        .in_done_valid(done_valid),
        .in_done_slot(done_slot),
        .in_done_error(done_error),
        .in_pf_take(pf_take),

        .gold_query_hit(original_query_hit),
        .gold_query_generation(original_query_generation),
        .gold_query_state(original_query_state),
        .gold_query_fail(original_query_fail),
        .gold_watch_state(original_watch_state),
        .gold_pf_valid(original_pf_valid),
        .gold_pf_stream(original_pf_stream),
        .gold_pf_chunk(original_pf_chunk),

        .gate_query_hit(mutant_query_hit),
        .gate_query_generation(mutant_query_generation),
        .gate_query_state(mutant_query_state),
        .gate_query_fail(mutant_query_fail),
        .gate_watch_state(mutant_watch_state),
        .gate_pf_valid(mutant_pf_valid),
        .gate_pf_stream(mutant_pf_stream),
        .gate_pf_chunk(mutant_pf_chunk),

        .gold_candidate_active(candidate_active),
        .original_scan_offset(original_scan_offset),
        .mutant_scan_offset(mutant_scan_offset),

        .trigger(trigger)
    );

    // outputs
    always @(*) begin
        assert (mutant_query_hit == original_query_hit);
        assert (mutant_query_generation == original_query_generation);
        assert (mutant_query_state == original_query_state);
        assert (mutant_query_fail == original_query_fail);
        assert (mutant_watch_state == original_watch_state);
        assert (mutant_pf_valid == original_pf_valid);
        assert (mutant_pf_stream == original_pf_stream);
        assert (mutant_pf_chunk == original_pf_chunk);
    end

    // registers, the reset entry of scan_offset allowed to differ only while no candidate is active
    wire offset_equal = (mutant_scan_offset == original_scan_offset);

    always @(*) begin
        if ($initstate) begin
            assume (!trigger);
            assume (offset_equal || !candidate_active);
        end
`ifndef OUTPUTS_ONLY
        else begin
            assert (!trigger);
            assert (offset_equal || !candidate_active);
        end
`endif
    end

endmodule
