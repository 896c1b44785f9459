module stream_table_schedule (
    input        clk,
    input        clear,
    input        prefetch_enable,
    input [24:0] map_chunks,
    input [31:0] claim_age,
    input        miss_valid,
    input [24:0] miss_chunk,
    input        hit_valid,
    input [1:0]  hit_stream,
    input        hit_generation,
    input [24:0] watch_chunk,
    input [3:0]  done_valid,
    input [15:0] done_slot,
    input [1:0]  state [0:63]
);

    localparam INFLIGHT = 2'd1;
    localparam DRAINING = 2'd3;

    reg [7:0] cycle = 8'd0;

    always @(posedge clk)
        if (cycle != 8'hff)
            cycle <= cycle + 8'd1;

    // engine enabled with a large map
    always @(*) begin
        assume (!clear);
        assume (prefetch_enable);
        assume (map_chunks == 25'd1024);
        assume (claim_age == 32'd0);
    end

    // a fill ends only on a slot with a read in flight
    integer stream;

    always @(*)
        for (stream = 0; stream < 4; stream = stream + 1)
            if (done_valid[stream])
                assume ((state[16*stream + done_slot[4*stream +: 4]] == INFLIGHT)
                        || (state[16*stream + done_slot[4*stream +: 4]] == DRAINING));

    // lookup events, cycle 1 is the first after reset
    // misses of chunks 16 and 17 claim stream 0 at chunk 17 (span 16), and hits
    // on chunks 31 and 32 leave it at base 32 with span 1
    // the miss of chunk 33 at cycle 34 is confirmed by the history, and its
    // claim starts at the edge after the scan load at cycle 36 has widened
    // stream 0 over chunk 33
    always @(*) begin
        case (cycle)
            8'd2:
                assume (miss_valid && (miss_chunk == 25'd16));
            8'd4:
                assume (miss_valid && (miss_chunk == 25'd17));
            8'd10, 8'd34:
                assume (miss_valid && (miss_chunk == 25'd33));
            default:
                assume (!miss_valid);
        endcase

        case (cycle)
            8'd26, 8'd30:
                assume (hit_valid && (hit_stream == 2'd0) && hit_generation);
            default:
                assume (!hit_valid);
        endcase

        case (cycle)
            8'd25:
                assume (watch_chunk == 25'd31);
            8'd29:
                assume (watch_chunk == 25'd32);
            default: ;
        endcase
    end

endmodule

bind stream_table stream_table_schedule schedule (.*);
