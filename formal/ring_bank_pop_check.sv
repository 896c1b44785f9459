module ring_bank_pop_check (
    input          clk,
    input          rst,
    input          scan_en,
    input          bist_sel,

    input          fill_valid,
    input  [3:0]   fill_slot,
    input  [4:0]   fill_line,
    input  [127:0] fill_data,
    input          fill_last,
    input          fill_error,
    input  [3:0]   fill_count,
    input          done_valid,
    input  [3:0]   done_slot,
    input          done_error,

    input  [1:0]   port_ce,
    input  [1:0]   port_we,
    input  [7:0]   port_addr [0:1],
    input  [127:0] port_wdata [0:1],
    input  [1:0]   macro_ce,
    input  [1:0]   macro_we,
    input  [7:0]   macro_addr [0:1],
    input  [127:0] macro_wdata [0:1],

    input  [7:0]   writing,
    input          fill_pop,
    input  [3:0]   f_write,
    input  [3:0]   f_pop,
    input  [3:0]   f_bank [0:1],
    input  [7:0]   bank_hot [0:1],
    input  [7:0]   f_written,
    input  [7:0]   f_last,
    input  [7:0]   f_error,
    input  [3:0]   f_slot [0:7],
    input  [4:0]   f_line [0:7],
    input  [127:0] f_data [0:7]
);

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // environment
    always @(*)
        if (!started)
            assume (rst);

    // the tracker's ready register and beat register put two edges between its
    // room test (count plus offer at most 6) and the offer, so it never offers
    // a beat to a full buffer
    always @(*)
        if (!rst && fill_valid)
            assume (fill_count <= 4'd7);

    // one pushed line, picked freely, is followed through the buffer
    (* anyseq *) wire pick;

    wire push = fill_valid && !rst;

    reg         chosen;
    reg         held;
    reg         gone;
    reg         issued;
    reg         issued_before;
    reg         left_before;
    reg [2:0]   index;
    reg [3:0]   ahead;
    reg         bank;
    reg [7:0]   address;
    reg [127:0] data;
    reg         last;
    reg         error;
    reg [3:0]   slot;

    // last lines pushed less done events seen in earlier cycles, and the done
    // events still due to last lines ahead of the picked one
    reg [3:0]   lasts;
    reg [3:0]   owed;

    wire issue = held && !rst && writing[index];
    wire leave = held && !rst && fill_pop && (ahead == 4'd0);

    always @(posedge clk) begin
        if (rst) begin
            chosen <= 1'b0;
            held <= 1'b0;
            gone <= 1'b0;
            issued <= 1'b0;
            issued_before <= 1'b0;
            left_before <= 1'b0;
            lasts <= 4'd0;
            owed <= 4'd0;
        end else begin
            lasts <= lasts + {3'd0, push && fill_last} - {3'd0, done_valid};
            issued_before <= issue;
            left_before <= leave;

            if (issue)
                issued <= 1'b1;

            if (held && fill_pop) begin
                if (ahead == 4'd0) begin
                    held <= 1'b0;
                    gone <= 1'b1;
                end else begin
                    ahead <= ahead - 4'd1;
                end
            end

            if (held && done_valid && (owed != 4'd0))
                owed <= owed - 4'd1;

            if (push && pick && !chosen) begin
                chosen <= 1'b1;
                held <= 1'b1;
                gone <= 1'b0;
                issued <= 1'b0;
                index <= f_write[2:0];
                ahead <= fill_count - {3'd0, fill_pop};
                owed <= lasts - {3'd0, done_valid};
                bank <= fill_line[0];
                address <= {fill_slot, fill_line[4:1]};
                data <= fill_data;
                last <= fill_last;
                error <= fill_error;
                slot <= fill_slot;
            end
        end
    end

    // properties
    always @(*) begin
        if (started) begin
            if (leave)
                pop_after_write: assert (issued || writing[index]);

            if (issued_before)
                port_write: assert (port_ce[bank] && port_we[bank] && (port_addr[bank] == address)
                                    && (port_wdata[bank] == data));

            if (issued_before && !scan_en && !bist_sel)
                macro_write: assert (macro_ce[bank] && macro_we[bank] && (macro_addr[bank] == address)
                                     && (macro_wdata[bank] == data));

            if (left_before)
                done_line: assert ((done_valid == last) && (!last || ((done_slot == slot) && (done_error == error))));

            if (chosen && done_valid && (owed == 4'd0))
                done_after_write: assert (issued);
        end
    end

    // invariants of the buffer
    wire [3:0] count = f_write - f_pop;
    wire [3:0] passed [0:1];
    reg  [2:0] position;
    reg  [3:0] lasts_held;
    reg  [3:0] lasts_ahead;
    integer    entry;

    assign passed[0] = f_bank[0] - f_pop;
    assign passed[1] = f_bank[1] - f_pop;

    always @(*) begin
        lasts_held = 4'd0;
        lasts_ahead = 4'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            position = entry[2:0] - f_pop[2:0];
            if ({1'b0, position} < count)
                lasts_held = lasts_held + {3'd0, f_last[entry]};
            if ({1'b0, position} < ahead)
                lasts_ahead = lasts_ahead + {3'd0, f_last[entry]};
        end
    end

    always @(*) begin
        if (started) begin
            buffer_count: assert ((count == fill_count) && (count <= 4'd8));
            pointer_range: assert ((passed[0] <= count) && (passed[1] <= count));
            pointer_hot: assert ((bank_hot[0] == (8'd1 << f_bank[0][2:0])) && (bank_hot[1] == (8'd1 << f_bank[1][2:0])));
            done_count: assert (lasts - {3'd0, done_valid} == lasts_held);
        end
    end

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire [2:0] place = e[2:0] - f_pop[2:0];
            wire       line_bank = f_line[e][0];

            always @(*)
                if (started && ({1'b0, place} < count))
                    written_passed: assert (f_written[e] == ({1'b0, place} < passed[line_bank]));
        end
    endgenerate

    always @(*) begin
        if (started) begin
            watch_state: assert ((chosen == (held || gone)) && !(held && gone));

            if (held) begin
                watch_place: assert ((ahead < count) && (index == f_pop[2:0] + ahead[2:0]));
                watch_line: assert ((f_data[index] == data) && (f_slot[index] == slot) && (f_line[index][4:1] == address[3:0])
                                    && (f_line[index][0] == bank) && (f_last[index] == last) && (f_error[index] == error)
                                    && (slot == address[7:4]));
                watch_written: assert (issued == f_written[index]);
                watch_owed: assert (owed == lasts_ahead + {3'd0, done_valid});
            end

            if (gone)
                watch_gone: assert (issued && (owed == 4'd0));

            if (issued_before)
                watch_issued: assert (issued);
        end
    end

    // reachable cases
    always @(*) begin
        if (started) begin
            pop_with_write: cover (leave && writing[index]);
            pop_after_wait: cover (leave && !writing[index] && !issued_before);
            done_with_write: cover (left_before && last && issued_before);
        end
    end

endmodule

bind ring_bank ring_bank_pop_check check (
    .macro_ce({u_collar_b1.macro_ce, u_collar_b0.macro_ce}),
    .macro_we({u_collar_b1.macro_we, u_collar_b0.macro_we}),
    .macro_addr('{u_collar_b0.macro_addr, u_collar_b1.macro_addr}),
    .macro_wdata('{u_collar_b0.macro_wdata, u_collar_b1.macro_wdata}),
    .*
);
