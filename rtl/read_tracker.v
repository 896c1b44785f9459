module read_tracker #(
    parameter READ_WINDOW = 34
) (
    input               clk,
    input               rst,
    input               scan_en,
    input      [51:0]   map_base_page,
    input      [29:0]   map_base_high_next,

    input               line_req_valid,
    input      [29:0]   line_req_line,
    output              line_commit,

    input               pf_valid,
    input      [1:0]    pf_stream,
    input      [24:0]   pf_chunk,
    output              pf_take,

    input      [15:0]   slot_valid,
    input      [351:0]  slot_page,
    input               update_busy,
    input      [21:0]   update_page,
    input               update_accept,
    input      [21:0]   update_accept_page,

    input      [21:0]   wb_page,
    output reg          wb_page_busy,

    output              m_axi_arvalid,
    input               m_axi_arready,
    output     [63:0]   m_axi_araddr,
    output     [5:0]    m_axi_arid,
    output     [7:0]    m_axi_arlen,
    input               m_axi_rvalid,
    output              m_axi_rready,
    input      [127:0]  m_axi_rdata,
    input      [5:0]    m_axi_rid,
    input               m_axi_rresp_error,
    input               m_axi_rlast,

    input      [15:0]   fill_count,
    output     [3:0]    fill_valid,
    output     [3:0]    fill_slot,
    output     [4:0]    fill_line,
    output     [127:0]  fill_data,
    output              fill_last,
    output              fill_error,

    output              line_valid,
    output              line_error,
    output     [127:0]  line_data,

    output reg          read_error,
    output              idle
);

    integer i;

    // entries
    wire [READ_WINDOW-1:0] e_valid;
    wire [READ_WINDOW-1:0] e_line;
    wire [READ_WINDOW-1:0] e_error;
    wire [1:0]  e_stream [0:READ_WINDOW-1];
    wire [3:0]  e_slot [0:READ_WINDOW-1];
    wire [21:0] e_page [0:READ_WINDOW-1];
    wire [4:0]  e_beat [0:READ_WINDOW-1];

    // free entry, registered from the entry table
    // commits are at least two cycles apart (a commit waits for an empty first
    // AR stage), so the entry taken by one commit is never offered to the next
    reg  [READ_WINDOW-1:0] free_select;
    reg  [5:0]  free_index;
    reg         free_any;
    reg  [READ_WINDOW-1:0] free_lowest;
    reg  [5:0]  free_lowest_index;

    always @(*) begin
        free_lowest = {READ_WINDOW{1'b0}};
        free_lowest_index = 6'd0;
        for (i = READ_WINDOW - 1; i >= 0; i = i - 1)
            if (!e_valid[i]) begin
                free_lowest = {READ_WINDOW{1'b0}};
                free_lowest[i] = 1'b1;
                free_lowest_index = i[5:0];
            end
    end

    always @(posedge clk) begin
        if (rst) begin
            free_select <= {READ_WINDOW{1'b0}};
            free_index <= 6'd0;
            free_any <= 1'b0;
        end else begin
            free_select <= free_lowest;
            free_index <= free_lowest_index;
            free_any <= !(&e_valid);
        end
    end

    // address request stages
    reg         a1_valid;
    reg  [5:0]  a1_id;
    reg         a1_chunk;
    reg  [11:0] a1_offset;
    reg         ar_valid_q;
    reg  [63:0] ar_addr_q;
    reg  [5:0]  ar_id_q;
    reg  [7:0]  ar_len_q;

    // only the page bits are added, and the upper base bits are taken with
    // or without the carry
    reg  [22:0] a1_page_sum;
    wire [29:0] a1_page_high = a1_page_sum[22] ? map_base_high_next : map_base_page[51:22];

    // a commit waits for an empty first stage, which keeps the handshake off the commit path
    // the AR register loads only while empty, so that m_axi_arready reaches
    // ar_valid_q alone, and reads leave at most every other cycle, as commits do
    wire a2_free = !ar_valid_q;
    wire a1_move = a1_valid && a2_free;
    wire a1_free = !a1_valid;

    // prefetch page check, taken one cycle ahead on a held candidate
    wire [21:0] pf_page = pf_chunk[24:3];

    // page sums of both requests, registered every cycle
    // a line request is committed only after a cycle at stage M and a
    // prefetch candidate only after a cycle held, so each sum is current
    reg  [22:0] line_page_sum;
    reg  [22:0] pf_page_sum;

    always @(posedge clk) begin
        if (rst) begin
            line_page_sum <= 23'd0;
            pf_page_sum <= 23'd0;
        end else begin
            line_page_sum <= {1'b0, map_base_page[21:0]} + {1'b0, line_req_line[29:8]};
            pf_page_sum <= {1'b0, map_base_page[21:0]} + {1'b0, pf_page};
        end
    end
    reg         pf_clear_q;
    reg         pf_blocked;

    always @(*) begin
        pf_blocked = (update_busy && (update_page == pf_page)) || (update_accept && (update_accept_page == pf_page));
        for (i = 0; i < 16; i = i + 1)
            if (slot_valid[i] && (slot_page[22*i +: 22] == pf_page))
                pf_blocked = 1'b1;
    end

    // commit, line reads first
    assign line_commit = line_req_valid && free_any && a1_free;
    assign pf_take = pf_valid && pf_clear_q && !line_req_valid && free_any && a1_free;
    wire   commit = line_commit || pf_take;

    // read beats
    reg          r_valid_q;
    reg  [READ_WINDOW-1:0] r_entry;
    reg  [127:0] r_data_q;
    reg          r_error_q;
    reg          r_last_q;
    reg          r_ready_q;

    // the beat's entry, one-hot from the ID so that the steering is a flat select
    wire [READ_WINDOW-1:0] r_hit = r_entry & e_valid;
    wire       r_known = r_valid_q && (|r_hit);
    wire       r_line = |(r_hit & e_line);
    wire       r_error_total = r_error_q || (|(r_hit & e_error));
    reg  [1:0] r_stream;
    reg  [3:0] r_slot;
    reg  [4:0] r_beat;

    always @(*) begin
        r_stream = 2'd0;
        r_slot = 4'd0;
        r_beat = 5'd0;
        for (i = 0; i < READ_WINDOW; i = i + 1) begin
            r_stream = r_stream | (e_stream[i] & {2{r_entry[i]}});
            r_slot = r_slot | (e_slot[i] & {4{r_entry[i]}});
            r_beat = r_beat | (e_beat[i] & {5{r_entry[i]}});
        end
    end

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_fill
            assign fill_valid[s] = r_known && !r_line && (r_stream == s);
        end
    endgenerate

    assign fill_slot = r_slot;
    assign fill_line = r_beat;
    assign fill_data = r_data_q;
    assign fill_last = r_last_q;
    assign fill_error = r_error_total;

    // the beat of the one line read outstanding is recognized from its ID as
    // it is registered, which keeps the entry table off the lookup pipeline
    reg        line_pending;
    reg  [5:0] line_id;
    reg        r_line_beat;

    assign line_valid = r_valid_q && r_line_beat;
    assign line_error = r_error_q;
    assign line_data = r_data_q;

    // ready stays high while every fill buffer has room for two more beats
    reg room;

    always @(*) begin
        room = 1'b1;
        for (i = 0; i < 4; i = i + 1)
            if ((fill_count[4*i +: 4] + {3'd0, fill_valid[i]}) > 4'd6)
                room = 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            r_valid_q <= 1'b0;
            r_ready_q <= 1'b0;
        end else begin
            r_ready_q <= room;
            r_valid_q <= m_axi_rvalid && r_ready_q;
        end
    end

    // the beat registers load whenever ready is high, which keeps
    // m_axi_rvalid off their enables, and r_valid_q qualifies them. ready is
    // high in nearly every cycle, so they stay on the plain clock
    always @(posedge clk) begin
        if (rst) begin
            r_entry <= {READ_WINDOW{1'b0}};
            r_data_q <= 128'd0;
            r_error_q <= 1'b0;
            r_last_q <= 1'b0;
            r_line_beat <= 1'b0;
        end else if (r_ready_q) begin
            for (i = 0; i < READ_WINDOW; i = i + 1)
                r_entry[i] <= (m_axi_rid == i[5:0]);
            r_line_beat <= line_pending && (m_axi_rid == line_id);
            r_data_q <= m_axi_rdata;
            r_error_q <= m_axi_rresp_error;
            r_last_q <= m_axi_rlast;
        end
    end

    assign m_axi_rready = r_ready_q;

    // entry table, one gated bank an entry
    // the gate opens on every beat of the entry and while the entry is offered
    genvar n;
    generate
        for (n = 0; n < READ_WINDOW; n = n + 1) begin : g_entry
            reg         valid_q;
            reg         line_q;
            reg         error_q;
            reg  [1:0]  stream_q;
            reg  [3:0]  slot_q;
            reg  [21:0] page_q;
            reg  [4:0]  beat_q;

            wire entry_load = rst || (r_valid_q && r_entry[n]) || free_select[n];
            wire entry_clk;

            clock_gate #(.DRIVE(2)) u_cg_entry (.clk(clk), .enable(entry_load), .scan_en(scan_en), .gclk(entry_clk));

            always @(posedge entry_clk) begin
                if (rst) begin
                    valid_q <= 1'b0;
                    line_q <= 1'b0;
                    error_q <= 1'b0;
                    stream_q <= 2'd0;
                    slot_q <= 4'd0;
                    page_q <= 22'd0;
                    beat_q <= 5'd0;
                end else begin
                    if (r_valid_q && r_hit[n]) begin
                        beat_q <= beat_q + 5'd1;
                        if (r_error_q)
                            error_q <= 1'b1;
                        if (r_last_q)
                            valid_q <= 1'b0;
                    end

                    // the offered free entry follows the request that a commit
                    // would take, so that the commit itself only sets valid
                    if (free_select[n] && !valid_q) begin
                        valid_q <= commit;
                        line_q <= line_req_valid;
                        error_q <= 1'b0;
                        stream_q <= pf_stream;
                        slot_q <= pf_chunk[3:0];
                        page_q <= line_req_valid ? line_req_line[29:8] : pf_page;
                        beat_q <= 5'd0;
                    end
                end
            end

            assign e_valid[n] = valid_q;
            assign e_line[n] = line_q;
            assign e_error[n] = error_q;
            assign e_stream[n] = stream_q;
            assign e_slot[n] = slot_q;
            assign e_page[n] = page_q;
            assign e_beat[n] = beat_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            read_error <= 1'b0;
        else
            read_error <= r_known && r_last_q && r_error_total;
    end

    always @(posedge clk) begin
        if (rst) begin
            line_pending <= 1'b0;
            line_id <= 6'd0;
        end else if (line_commit) begin
            line_pending <= 1'b1;
            line_id <= free_index;
        end else if (line_valid) begin
            line_pending <= 1'b0;
        end
    end

    // address requests
    always @(posedge clk) begin
        if (rst) begin
            a1_valid <= 1'b0;
            a1_id <= 6'd0;
            a1_chunk <= 1'b0;
            a1_offset <= 12'd0;
            a1_page_sum <= 23'd0;
            ar_valid_q <= 1'b0;
            pf_clear_q <= 1'b0;
        end else begin
            pf_clear_q <= !pf_blocked;

            // an empty first stage follows the request that a commit would take
            if (!a1_valid) begin
                a1_valid <= commit;
                a1_id <= free_index;
                a1_chunk <= !line_req_valid;
                a1_offset <= line_req_valid ? {line_req_line[7:0], 4'd0} : {pf_chunk[2:0], 9'd0};
                a1_page_sum <= line_req_valid ? line_page_sum : pf_page_sum;
            end else if (a1_move) begin
                a1_valid <= 1'b0;
            end

            if (a1_move)
                ar_valid_q <= 1'b1;
            else if (m_axi_arready)
                ar_valid_q <= 1'b0;
        end
    end

    // AR channel fields
    wire address_load = rst || a1_move;
    wire address_clk;

    clock_gate #(.DRIVE(2)) u_cg_address (.clk(clk), .enable(address_load), .scan_en(scan_en), .gclk(address_clk));

    always @(posedge address_clk) begin
        if (rst) begin
            ar_addr_q <= 64'd0;
            ar_id_q <= 6'd0;
            ar_len_q <= 8'd0;
        end else if (a1_move) begin
            ar_addr_q <= {a1_page_high, a1_page_sum[21:0], a1_offset[11:0]};
            ar_id_q <= a1_id;
            ar_len_q <= a1_chunk ? 8'd31 : 8'd0;
        end
    end

    assign m_axi_arvalid = ar_valid_q;
    assign m_axi_araddr = ar_addr_q;
    assign m_axi_arid = ar_id_q;
    assign m_axi_arlen = ar_len_q;

    // write-back asks whether its page has a read in flight
    // the question is registered before the compare with every entry
    reg [21:0] wb_page_q;
    reg        page_busy;

    always @(*) begin
        page_busy = 1'b0;
        for (i = 0; i < READ_WINDOW; i = i + 1)
            if (e_valid[i] && (e_page[i] == wb_page_q))
                page_busy = 1'b1;
    end

    always @(posedge clk) begin
        if (rst) begin
            wb_page_q <= 22'd0;
            wb_page_busy <= 1'b1;
        end else begin
            wb_page_q <= wb_page;
            wb_page_busy <= page_busy;
        end
    end

    assign idle = !(|e_valid) && !a1_valid && !ar_valid_q && !r_valid_q;

endmodule
