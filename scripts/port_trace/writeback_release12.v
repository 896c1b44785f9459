// release 1.2's rtl/writeback.v, from git show 0425cfc:rtl/writeback.v (make port-trace checks it against that commit)
module writeback (
    input               clk,
    input               rst,
    input      [51:0]   map_base_page,
    input      [29:0]   map_base_high_next,

    input      [15:0]   eligible,
    output     [3:0]    slot,
    input      [4:0]    next_index,
    input               page_busy,
    output              issue,

    output              journal_read,
    output     [8:0]    journal_addr,
    input               journal_grant,
    input               journal_data_valid,
    input      [63:0]   journal_data,

    output              m_axi_awvalid,
    input               m_axi_awready,
    output     [63:0]   m_axi_awaddr,
    output     [5:0]    m_axi_awid,
    output     [7:0]    m_axi_awlen,
    output              m_axi_wvalid,
    input               m_axi_wready,
    output     [127:0]  m_axi_wdata,
    output     [15:0]   m_axi_wstrb,
    output              m_axi_wlast,
    input               m_axi_bvalid,
    output              m_axi_bready,
    input      [5:0]    m_axi_bid,
    input               m_axi_bresp_error,

    output reg          retire_valid,
    output reg [3:0]    retire_slot,
    output reg          retire_error,
    output reg          write_error,
    output              idle
);

    localparam PICK  = 3'd0;
    localparam CHECK = 3'd1;
    localparam ASK   = 3'd6;
    localparam TEST  = 3'd2;
    localparam ISSUE = 3'd3;
    localparam WAIT  = 3'd4;
    localparam LOAD  = 3'd5;

    localparam MAX_OUTSTANDING = 4'd8;

    integer i;

    reg  [2:0]   state;
    reg  [3:0]   current;
    reg  [3:0]   round_robin;
    reg  [41:0]  delta;
    reg  [22:0]  page_sum;

    reg          aw_valid_q;
    reg  [63:0]  aw_addr_q;
    reg          w_valid_q;
    reg  [127:0] w_data_q;
    reg  [15:0]  w_strb_q;
    reg          b_ready_q;

    // slots of the writes awaiting B, oldest at b_read
    reg  [3:0]   b_slot [0:7];
    reg  [2:0]   b_write;
    reg  [2:0]   b_read;
    reg  [3:0]   outstanding;

    // next eligible slot at or after the round-robin pointer, else the lowest
    reg  [15:0] upper;
    reg  [3:0]  pick;
    reg  [3:0]  pick_upper;
    reg  [3:0]  pick_any;
    wire        pick_valid = |eligible;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1)
            upper[i] = eligible[i] && (i[3:0] >= round_robin);
        pick_upper = 4'd0;
        pick_any = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (upper[i])
                pick_upper = i[3:0];
            if (eligible[i])
                pick_any = i[3:0];
        end
        pick = (|upper) ? pick_upper : pick_any;
    end

    wire b_take = m_axi_bvalid && b_ready_q && (m_axi_bid == 6'd0) && (outstanding != 4'd0);
    wire load = (state == LOAD) && !aw_valid_q && !w_valid_q;

    assign slot = current;
    assign journal_read = (state == ISSUE) && eligible[current] && (outstanding < MAX_OUTSTANDING);
    assign journal_addr = {current, next_index};
    assign issue = journal_read && journal_grant;

    always @(posedge clk) begin
        if (rst) begin
            state <= PICK;
            current <= 4'd0;
            round_robin <= 4'd0;
            delta <= 42'd0;
            page_sum <= 23'd0;
        end else begin
            case (state)
                PICK:
                    if (pick_valid) begin
                        current <= pick;
                        round_robin <= pick + 4'd1;
                        state <= CHECK;
                    end
                CHECK:
                    state <= ASK;
                ASK:
                    state <= TEST;
                TEST:
                    state <= page_busy ? PICK : ISSUE;
                ISSUE:
                    if (!eligible[current])
                        state <= PICK;
                    else if (issue)
                        state <= WAIT;
                WAIT:
                    if (journal_data_valid) begin
                        delta <= journal_data[41:0];
                        page_sum <= {1'b0, map_base_page[21:0]} + {1'b0, journal_data[63:42]};
                        state <= LOAD;
                    end
                LOAD:
                    if (load)
                        state <= ISSUE;
                default:
                    state <= PICK;
            endcase
        end
    end

    // one masked write per delta, the PPA in lane L[1:0]
    wire [9:0]  delta_line = delta[41:32];
    wire [31:0] delta_ppa = delta[31:0];
    wire [1:0]  lane = delta_line[1:0];

    // only the page bits are added to the base, as the delta is loaded
    wire [29:0] page_high = page_sum[22] ? map_base_high_next : map_base_page[51:22];

    always @(posedge clk) begin
        if (rst) begin
            aw_valid_q <= 1'b0;
            aw_addr_q <= 64'd0;
            w_valid_q <= 1'b0;
            w_data_q <= 128'd0;
            w_strb_q <= 16'd0;
            b_ready_q <= 1'b0;
        end else begin
            b_ready_q <= 1'b1;

            if (load) begin
                aw_valid_q <= 1'b1;
                aw_addr_q <= {page_high, page_sum[21:0], delta_line[9:2], 4'd0};
            end else if (m_axi_awready) begin
                aw_valid_q <= 1'b0;
            end

            if (load) begin
                w_valid_q <= 1'b1;
                w_data_q <= {96'd0, delta_ppa} << (32 * lane);
                w_strb_q <= 16'h000f << (4 * lane);
            end else if (m_axi_wready) begin
                w_valid_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            b_write <= 3'd0;
            b_read <= 3'd0;
            outstanding <= 4'd0;
            retire_valid <= 1'b0;
            retire_slot <= 4'd0;
            retire_error <= 1'b0;
            write_error <= 1'b0;
            for (i = 0; i < 8; i = i + 1)
                b_slot[i] <= 4'd0;
        end else begin
            outstanding <= outstanding + {3'd0, load} - {3'd0, b_take};
            if (load) begin
                b_slot[b_write] <= current;
                b_write <= b_write + 3'd1;
            end
            if (b_take)
                b_read <= b_read + 3'd1;
            retire_valid <= b_take;
            retire_slot <= b_slot[b_read];
            retire_error <= m_axi_bresp_error;
            write_error <= b_take && m_axi_bresp_error;
        end
    end

    assign m_axi_awvalid = aw_valid_q;
    assign m_axi_awaddr = aw_addr_q;
    assign m_axi_awid = 6'd0;
    assign m_axi_awlen = 8'd0;
    assign m_axi_wvalid = w_valid_q;
    assign m_axi_wdata = w_data_q;
    assign m_axi_wstrb = w_strb_q;
    assign m_axi_wlast = 1'b1;
    assign m_axi_bready = b_ready_q;

    assign idle = (outstanding == 4'd0) && !aw_valid_q && !w_valid_q && (state != WAIT) && (state != LOAD);

endmodule
