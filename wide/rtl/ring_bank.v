module ring_bank (
    input               clk,
    input               rst,
    input               scan_en,

    input               bist_sel,
    input               bist_ce,
    input               bist_we,
    input      [7:0]    bist_addr,
    input      [127:0]  bist_wdata,
    input               bist_cmp,
    input      [127:0]  bist_expect,
    input               bist_clear,
    output     [1:0]    bist_fail,

    input               rd_valid,
    input               rd_bank,
    input      [7:0]    rd_addr,

    input               up_valid,
    input               up_bank,
    input               up_half,
    input      [7:0]    up_addr,
    input               up_word,
    input      [31:0]   up_ppa,
    output reg          up_done,

    input               fill_valid,
    input      [3:0]    fill_slot,
    input      [4:0]    fill_line,
    input      [127:0]  fill_data,
    input               fill_last,
    input               fill_error,
    output     [3:0]    fill_count,

    output reg          done_valid,
    output reg [3:0]    done_slot,
    output reg          done_error,

    output     [255:0]  rdata
);

    localparam RMW_IDLE  = 2'd0;
    localparam RMW_READ  = 2'd1;
    localparam RMW_MERGE = 2'd2;
    localparam RMW_WRITE = 2'd3;

    integer i;

    // macro port registers, one macro a bank
    reg  [1:0]   port_ce;
    reg  [1:0]   port_we;
    reg  [7:0]   port_addr [0:1];
    reg  [127:0] port_wdata [0:1];

    // write-through of one entry in a whole line
    reg  [1:0]   rmw_state;
    reg          rmw_bank;
    reg  [7:0]   rmw_addr;
    reg  [1:0]   rmw_entry;
    reg  [31:0]  rmw_ppa;

    // fill write buffer, each bank written on its own pointer
    reg  [127:0] f_data [0:7];
    reg  [3:0]   f_slot [0:7];
    reg  [4:0]   f_line [0:7];
    reg  [7:0]   f_last;
    reg  [7:0]   f_error;
    reg  [7:0]   f_written;
    reg  [3:0]   f_write;
    reg  [3:0]   f_pop;
    reg  [3:0]   f_bank [0:1];
    reg  [7:0]   bank_hot [0:1];

    wire [127:0] old_line = rdata[128*rmw_bank +: 128];
    reg  [127:0] merged;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1)
            merged[32*i +: 32] = (rmw_entry == i[1:0]) ? rmw_ppa : old_line[32*i +: 32];
    end

    // lookup and update take the port first, fill writes use the free cycles
    reg [1:0] busy;

    always @(*) begin
        for (i = 0; i < 2; i = i + 1)
            busy[i] = (rd_valid && (rd_bank == i[0])) || (up_valid && (up_bank == i[0]))
                      || ((rmw_state != RMW_IDLE) && (rmw_bank == i[0]));
    end

    // each bank pointer passes up to two entries a cycle and writes at most one
    // of them. entries of the other bank are passed over unwritten, so that a
    // bank held by lookups never stops the other bank's lines.
    wire [3:0] f_count = f_write - f_pop;
    wire [7:0] first_hot [0:1];
    wire [7:0] second_hot [0:1];
    wire [7:0] line_bank;
    wire [1:0] first_own;
    wire [1:0] second_own;
    wire [1:0] first_pass;
    wire [1:0] second_pass;
    wire [1:0] fill_offer;
    wire [1:0] fill_macro;

    genvar h;
    generate
        for (h = 0; h < 8; h = h + 1) begin : g_bank
            assign line_bank[h] = f_line[h][0];
        end

        for (h = 0; h < 2; h = h + 1) begin : g_pointer
            wire [3:0] pending = f_write - f_bank[h];
            wire       first_bank = |(line_bank & first_hot[h]);
            wire       second_bank = |(line_bank & second_hot[h]);
            wire       first_other = (pending != 4'd0) && (first_bank != h[0]);
            wire       second_other = (pending > 4'd1) && (second_bank != h[0]);

            assign first_hot[h] = bank_hot[h];
            assign second_hot[h] = {bank_hot[h][6:0], bank_hot[h][7]};
            assign first_own[h] = (pending != 4'd0) && (first_bank == h[0]);
            assign second_own[h] = (pending > 4'd1) && (second_bank == h[0]);

            // a line waiting for this macro, whether or not its port is free
            assign fill_offer[h] = first_own[h] || second_own[h];
            assign fill_macro[h] = fill_offer[h] && !busy[h];

            assign first_pass[h] = first_other || (first_own[h] && !busy[h]);
            assign second_pass[h] = first_pass[h] && (second_other || (second_own[h] && !first_own[h] && !busy[h]));
        end
    endgenerate

    // the entry offered to each macro does not depend on the port being free,
    // so that the wide data select starts from registers alone
    reg [7:0]   fill_entry [0:1];
    reg [127:0] fill_word [0:1];
    reg [7:0]   fill_address [0:1];
    integer     entry;

    always @(*) begin
        for (i = 0; i < 2; i = i + 1) begin
            fill_entry[i] = first_own[i] ? first_hot[i] : second_hot[i];
            fill_word[i] = 128'd0;
            fill_address[i] = 8'd0;
            for (entry = 0; entry < 8; entry = entry + 1) begin
                fill_word[i] = fill_word[i] | (f_data[entry] & {128{fill_entry[i][entry]}});
                fill_address[i] = fill_address[i] | ({f_slot[entry], f_line[entry][4:1]} & {8{fill_entry[i][entry]}});
            end
        end
    end

    // a line leaves in the cycle that its write is issued. a stride-1 stream
    // holds each bank for four cycles, and a line that left a cycle later would
    // keep enough lines behind it to drop m_axi_rready.
    wire       fill_push = fill_valid;
    wire [2:0] pop_index = f_pop[2:0];
    wire [7:0] writing = (fill_entry[0] & {8{fill_macro[0]}}) | (fill_entry[1] & {8{fill_macro[1]}});
    wire       fill_pop = (f_count != 4'd0) && (f_written[pop_index] || writing[pop_index]);

    always @(posedge clk) begin
        if (rst) begin
            port_ce <= 2'd0;
            port_we <= 2'd0;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (rd_valid && (rd_bank == i[0])) begin
                    port_ce[i] <= 1'b1;
                    port_we[i] <= 1'b0;
                end else if (up_valid && (up_bank == i[0])) begin
                    port_ce[i] <= 1'b1;
                    port_we[i] <= 1'b0;
                end else if ((rmw_state == RMW_MERGE) && (rmw_bank == i[0])) begin
                    port_ce[i] <= 1'b1;
                    port_we[i] <= 1'b1;
                end else if (fill_macro[i]) begin
                    port_ce[i] <= 1'b1;
                    port_we[i] <= 1'b1;
                end else begin
                    port_ce[i] <= 1'b0;
                    port_we[i] <= 1'b0;
                end
            end
        end
    end

    // write data loads only when a write is offered to its macro, and the fill
    // offer ignores the port arbitration to keep it off the wide select and the
    // gate enable
    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_port
            wire port_merge = (rmw_state == RMW_MERGE) && (rmw_bank == m);
            wire port_load = rst || (rd_valid && (rd_bank == m)) || (up_valid && (up_bank == m))
                             || port_merge || fill_offer[m];
            wire port_clk;

            clock_gate #(.DRIVE(2)) u_cg_port (.clk(clk), .enable(port_load), .scan_en(scan_en), .gclk(port_clk));

            always @(posedge port_clk) begin
                if (rst) begin
                    port_addr[m] <= 8'd0;
                    port_wdata[m] <= 128'd0;
                end else begin
                    if (rd_valid && (rd_bank == m))
                        port_addr[m] <= rd_addr;
                    else if (up_valid && (up_bank == m))
                        port_addr[m] <= up_addr;
                    else if (port_merge)
                        port_addr[m] <= rmw_addr;
                    else if (fill_macro[m])
                        port_addr[m] <= fill_address[m];

                    if (port_merge)
                        port_wdata[m] <= merged;
                    else if (fill_offer[m])
                        port_wdata[m] <= fill_word[m];
                end
            end
        end
    endgenerate

    // write-through: read, merge, write
    always @(posedge clk) begin
        if (rst) begin
            rmw_state <= RMW_IDLE;
            rmw_bank <= 1'b0;
            up_done <= 1'b0;
        end else begin
            up_done <= (rmw_state == RMW_WRITE);
            case (rmw_state)
                RMW_IDLE:
                    if (up_valid) begin
                        rmw_state <= RMW_READ;
                        rmw_bank <= up_bank;
                    end
                RMW_READ:
                    rmw_state <= RMW_MERGE;
                RMW_MERGE:
                    rmw_state <= RMW_WRITE;
                default:
                    rmw_state <= RMW_IDLE;
            endcase
        end
    end

    // write-through request
    wire rmw_take = (rmw_state == RMW_IDLE) && up_valid;
    wire rmw_load = rst || rmw_take;
    wire rmw_clk;

    clock_gate #(.DRIVE(2)) u_cg_rmw (.clk(clk), .enable(rmw_load), .scan_en(scan_en), .gclk(rmw_clk));

    always @(posedge rmw_clk) begin
        if (rst) begin
            rmw_addr <= 8'd0;
            rmw_entry <= 2'd0;
            rmw_ppa <= 32'd0;
        end else if (rmw_take) begin
            rmw_addr <= up_addr;
            rmw_entry <= {up_half, up_word};
            rmw_ppa <= up_ppa;
        end
    end

    // fill buffer
    always @(posedge clk) begin
        if (rst) begin
            f_write <= 4'd0;
            f_pop <= 4'd0;
            f_bank[0] <= 4'd0;
            f_bank[1] <= 4'd0;
            bank_hot[0] <= 8'd1;
            bank_hot[1] <= 8'd1;
            f_written <= 8'd0;
            f_last <= 8'd0;
            f_error <= 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                f_slot[i] <= 4'd0;
                f_line[i] <= 5'd0;
            end
        end else begin
            if (fill_push) begin
                f_slot[f_write[2:0]] <= fill_slot;
                f_line[f_write[2:0]] <= fill_line;
                f_last[f_write[2:0]] <= fill_last;
                f_error[f_write[2:0]] <= fill_error;
                f_written[f_write[2:0]] <= 1'b0;
                f_write <= f_write + 4'd1;
            end

            for (i = 0; i < 8; i = i + 1) begin
                if (writing[i])
                    f_written[i] <= 1'b1;
            end

            for (i = 0; i < 2; i = i + 1) begin
                f_bank[i] <= f_bank[i] + {3'd0, first_pass[i]} + {3'd0, second_pass[i]};
                if (second_pass[i])
                    bank_hot[i] <= {bank_hot[i][5:0], bank_hot[i][7:6]};
                else if (first_pass[i])
                    bank_hot[i] <= {bank_hot[i][6:0], bank_hot[i][7]};
            end

            if (fill_pop)
                f_pop <= f_pop + 4'd1;
        end
    end

    // line data needs no reset, it is written before it is read
    generate
        for (h = 0; h < 8; h = h + 1) begin : g_line
            wire line_load = fill_push && (f_write[2:0] == h);
            wire line_clk;

            clock_gate #(.DRIVE(2)) u_cg_line (.clk(clk), .enable(line_load), .scan_en(scan_en), .gclk(line_clk));

            always @(posedge line_clk) begin
                if (fill_push && (f_write[2:0] == h))
                    f_data[h] <= fill_data;
            end
        end
    endgenerate

    assign fill_count = f_count;

    always @(posedge clk) begin
        if (rst) begin
            done_valid <= 1'b0;
            done_slot <= 4'd0;
            done_error <= 1'b0;
        end else begin
            done_valid <= fill_pop && f_last[pop_index];
            done_slot <= f_slot[pop_index];
            done_error <= f_error[pop_index];
        end
    end

    // collars
    mbist_collar_wide u_collar_b0 (
        .clk(clk), .rst(rst), .scan_en(scan_en), .bist_sel(bist_sel),
        .func_ce(port_ce[0]), .func_we(port_we[0]), .func_addr(port_addr[0]), .func_wdata(port_wdata[0]),
        .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_wdata(bist_wdata),
        .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_clear(bist_clear),
        .rdata(rdata[127:0]), .fail(bist_fail[0])
    );

    mbist_collar_wide u_collar_b1 (
        .clk(clk), .rst(rst), .scan_en(scan_en), .bist_sel(bist_sel),
        .func_ce(port_ce[1]), .func_we(port_we[1]), .func_addr(port_addr[1]), .func_wdata(port_wdata[1]),
        .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_wdata(bist_wdata),
        .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_clear(bist_clear),
        .rdata(rdata[255:128]), .fail(bist_fail[1])
    );

endmodule
