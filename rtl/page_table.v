module page_table (
    input               clk,
    input               rst,
    input               scan_en,

    input      [21:0]   query_page,
    input               query_lock,
    output reg          query_has_slot,
    output reg [3:0]    query_slot,
    output reg          query_poisoned,
    output reg          query_full,
    output reg          query_free_valid,
    output reg [3:0]    query_free_slot,

    input               append_valid,
    input      [3:0]    append_slot,
    input               append_open,
    input      [31:0]   append_lpn,
    input      [31:0]   append_ppa,
    output reg          journal_write,
    output reg [8:0]    journal_addr,
    output reg [63:0]   journal_data,

    output     [15:0]   slot_valid,
    output     [351:0]  slot_page,

    output     [15:0]   wb_eligible,
    input      [3:0]    wb_slot,
    output     [21:0]   wb_page,
    output     [4:0]    wb_index,
    input               wb_issue,
    input               retire_valid,
    input      [3:0]    retire_slot,
    input               retire_error,

    input               release_valid,
    input      [3:0]    release_slot,

    input               update_busy,
    input               update_accept,

    output     [15:0]   poison,
    output reg          journal_empty
);

    integer i;

    wire [15:0] valid;
    wire [15:0] poisoned;
    wire [21:0] page [0:15];
    wire [4:0]  head [0:15];
    wire [5:0]  count [0:15];
    wire [5:0]  issued [0:15];

    // page match for the request at stage M
    // a released slot keeps its page while its writes await B, so that
    // lookups of the page wait for them, but an update never joins it
    reg  [15:0] retiring;
    reg  [15:0] match;
    reg  [15:0] match_read;
    reg  [15:0] full;
    reg  [15:0] eligible;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            retiring[i] = !valid[i] && (issued[i] != 6'd0);
            match[i] = valid[i] && (page[i] == query_page);
            match_read[i] = (valid[i] || retiring[i]) && (page[i] == query_page);
            full[i] = (count[i] == 6'd32);
            eligible[i] = valid[i] && !poisoned[i] && (count[i] > issued[i]);
        end
    end

    wire [15:0] match_any = query_lock ? match : match_read;

    reg [3:0]  match_slot;
    reg [3:0]  free_slot;
    reg        free_any;
    reg [15:0] free_lowest;
    reg [15:0] query_target;

    always @(*) begin
        match_slot = 4'd0;
        free_slot = 4'd0;
        free_any = 1'b0;
        free_lowest = 16'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (match[i])
                match_slot = i[3:0];
            if (!valid[i] && !retiring[i]) begin
                free_slot = i[3:0];
                free_any = 1'b1;
                free_lowest = 16'd1 << i;
            end
        end
    end

    // the answers of the cycle after a release still show the old slot, so
    // the request at M is held a cycle by a full, unpoisoned answer
    wire [15:0] release_now;

    always @(posedge clk) begin
        if (rst) begin
            query_has_slot <= 1'b0;
            query_slot <= 4'd0;
            query_poisoned <= 1'b0;
            query_full <= 1'b0;
            query_free_valid <= 1'b0;
            query_free_slot <= 4'd0;
            query_target <= 16'd0;
        end else begin
            query_has_slot <= (|match_any) || (|release_now);
            query_slot <= match_slot;
            query_poisoned <= (|(match_any & poisoned)) && !(|release_now);
            query_full <= (|(match & full)) || (|release_now);
            query_free_valid <= free_any;
            query_free_slot <= free_slot;
            query_target <= (|match) ? match : free_lowest;
        end
    end

    // the issue count steps a cycle after the journal read is granted, which
    // keeps the write-back slot select off this path
    // write-back reads the count again only after the delta has returned
    reg       issue_q;
    reg [3:0] issue_slot_q;

    always @(posedge clk) begin
        if (rst) begin
            issue_q <= 1'b0;
            issue_slot_q <= 4'd0;
        end else begin
            issue_q <= wb_issue;
            issue_slot_q <= wb_slot;
        end
    end

    // slot updates
    wire [15:0] append_here;
    wire [15:0] retire_here;
    wire [15:0] retire_ok;
    wire [15:0] issue_here;
    wire [15:0] release_here;
    wire [15:0] free_here;
    wire [5:0]  count_next [0:15];

    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_slot
            reg         valid_q;
            reg         poisoned_q;
            reg  [21:0] page_q;
            reg  [4:0]  head_q;
            reg  [5:0]  count_q;
            reg  [5:0]  issued_q;

            // the slot of an append is the registered one-hot target of the query
            assign append_here[s] = append_valid && query_target[s];
            assign retire_here[s] = retire_valid && (retire_slot == s);
            assign retire_ok[s] = retire_here[s] && valid[s] && !retire_error && !poisoned[s];
            assign issue_here[s] = issue_q && (issue_slot_q == s);
            assign release_here[s] = release_valid && (release_slot == s);
            assign release_now[s] = release_here[s] && valid[s] && poisoned[s];

            // an update that has matched the slot holds it until it appends
            wire free_ready = valid[s] && (issued[s] == 6'd0) && !poisoned[s] && (count[s] == 6'd0);
            assign free_here[s] = release_now[s]
                                  || (free_ready && !append_here[s] && !(query_lock && match[s]) && !retire_here[s]);

            assign count_next[s] = count[s] + {5'd0, append_here[s]} - {5'd0, retire_ok[s]};

            wire slot_load = rst || append_here[s] || free_ready || retire_here[s] || issue_here[s] || release_here[s];
            wire slot_clk;

            clock_gate #(.DRIVE(2)) u_cg_slot (.clk(clk), .enable(slot_load), .scan_en(scan_en), .gclk(slot_clk));

            always @(posedge slot_clk) begin
                if (rst) begin
                    valid_q <= 1'b0;
                    poisoned_q <= 1'b0;
                    page_q <= 22'd0;
                    head_q <= 5'd0;
                    count_q <= 6'd0;
                end else if (free_here[s]) begin
                    valid_q <= 1'b0;
                    poisoned_q <= 1'b0;
                    count_q <= 6'd0;
                    head_q <= 5'd0;
                end else if (append_here[s] && append_open) begin
                    valid_q <= 1'b1;
                    poisoned_q <= 1'b0;
                    page_q <= append_lpn[31:10];
                    head_q <= 5'd0;
                    count_q <= 6'd1;
                end else if (valid_q) begin
                    count_q <= count_next[s];
                    if (retire_ok[s])
                        head_q <= head_q + 5'd1;

                    if (retire_here[s] && retire_error)
                        poisoned_q <= 1'b1;
                end
            end

            // writes issued and not answered
            // a slot is opened only with none issued, and a released slot keeps
            // its count until the last B, so the count needs no clear of its own
            always @(posedge slot_clk) begin
                if (rst)
                    issued_q <= 6'd0;
                else if (issue_here[s] && !retire_here[s])
                    issued_q <= issued_q + 6'd1;
                else if (retire_here[s] && !issue_here[s])
                    issued_q <= issued_q - 6'd1;
            end

            assign valid[s] = valid_q;
            assign poisoned[s] = poisoned_q;
            assign page[s] = page_q;
            assign head[s] = head_q;
            assign count[s] = count_q;
            assign issued[s] = issued_q;
        end
    endgenerate

    // journal word of the append
    wire [4:0] append_index = append_open ? 5'd0 : head[append_slot] + count[append_slot][4:0];

    always @(posedge clk) begin
        if (rst) begin
            journal_write <= 1'b0;
            journal_addr <= 9'd0;
            journal_data <= 64'd0;
        end else begin
            journal_write <= append_valid;
            journal_addr <= {append_slot, append_index};
            journal_data <= {append_lpn, append_ppa};
        end
    end

    generate
        for (s = 0; s < 16; s = s + 1) begin : g_page
            assign slot_page[22*s +: 22] = page[s];
        end
    endgenerate

    assign slot_valid = valid | retiring;
    assign wb_eligible = eligible;
    assign wb_page = page[wb_slot];
    assign wb_index = head[wb_slot] + issued[wb_slot][4:0];
    assign poison = poisoned;
    // an accepted update holds the flag low until its slot is written back
    always @(posedge clk) begin
        if (rst)
            journal_empty <= 1'b1;
        else
            journal_empty <= !(|valid) && !(|retiring) && !update_busy && !update_accept;
    end

endmodule
