module stream_table_env (
    input        clk,
    input        rst,
    input        clear,
    input [24:0] map_chunks,
    input        pf_take,
    input        pf_valid,
    input [1:0]  state [0:63]
);

    localparam DRAINING = 2'd3;

    reg        started = 1'b0;
    reg [24:0] map_chunks_q = 25'd0;

    always @(posedge clk) begin
        started <= 1'b1;
        map_chunks_q <= map_chunks;
    end

    // reset in the first cycle only
    // every register of the unit resets synchronously, so a later reset
    // returns it to the state of the first one
    always @(*) begin
        if (!started)
            assume (rst);
        else
            assume (!rst);
    end

    // the tracker takes only an offered candidate (pf_take = pf_valid && ...)
    always @(*)
        if (pf_take)
            assume (pf_valid);

    // map_size is copied at enable, in the edge that also sets clear
    always @(*)
        if (started && (map_chunks != map_chunks_q))
            assume (clear);

    // no slot drains
    reg     draining;
    integer slot;

    always @(*) begin
        draining = 1'b0;
        for (slot = 0; slot < 64; slot = slot + 1)
            if (state[slot] == DRAINING)
                draining = 1'b1;
    end

`ifdef DRAIN_COVER
    always @(*)
        if (started)
            cover (draining);
`else
    always @(*)
        if (started)
            assert (!draining);
`endif

endmodule

bind stream_table stream_table_env env (.*);
