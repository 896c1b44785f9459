module delta_journal (
    input               clk,
    input               rst,
    input               scan_en,

    input               bist_sel,
    input               bist_ce,
    input               bist_we,
    input      [7:0]    bist_addr,
    input      [63:0]   bist_wdata,
    input               bist_cmp,
    input      [63:0]   bist_expect,
    input               bist_clear,
    output     [1:0]    bist_fail,

    input               write_valid,
    input      [8:0]    write_addr,
    input      [63:0]   write_data,

    input               read_valid,
    input      [8:0]    read_addr,
    output              read_grant,
    output reg          read_data_valid,
    output reg [63:0]   read_data
);

    // port registers shared by both macros, slot s in macro s/8
    reg  [1:0]  port_ce;
    reg         port_we;
    reg  [7:0]  port_addr;
    reg  [63:0] port_wdata;
    reg         read_issued;
    reg         read_sampled;
    reg         read_macro_issued;
    reg         read_macro_sampled;

    wire [63:0] rdata_0;
    wire [63:0] rdata_1;

    // appends win the port
    assign read_grant = read_valid && !write_valid;

    always @(posedge clk) begin
        if (rst) begin
            port_ce <= 2'b00;
            port_we <= 1'b0;
            read_issued <= 1'b0;
            read_sampled <= 1'b0;
            read_macro_issued <= 1'b0;
            read_macro_sampled <= 1'b0;
            read_data_valid <= 1'b0;
        end else begin
            if (write_valid) begin
                port_ce <= {write_addr[8], !write_addr[8]};
                port_we <= 1'b1;
            end else if (read_valid) begin
                port_ce <= {read_addr[8], !read_addr[8]};
                port_we <= 1'b0;
            end else begin
                port_ce <= 2'b00;
                port_we <= 1'b0;
            end

            read_issued <= read_grant;
            read_macro_issued <= read_addr[8];
            read_sampled <= read_issued;
            read_macro_sampled <= read_macro_issued;

            read_data_valid <= read_sampled;
        end
    end

    // port address and write data
    wire port_load = rst || write_valid || read_valid;
    wire port_clk;

    clock_gate #(.DRIVE(2)) u_cg_port (.clk(clk), .enable(port_load), .scan_en(scan_en), .gclk(port_clk));

    always @(posedge port_clk) begin
        if (rst) begin
            port_addr <= 8'd0;
            port_wdata <= 64'd0;
        end else if (write_valid) begin
            port_addr <= write_addr[7:0];
            port_wdata <= write_data;
        end else if (read_valid) begin
            port_addr <= read_addr[7:0];
        end
    end

    // read result
    wire read_load = rst || read_sampled;
    wire read_clk;

    clock_gate #(.DRIVE(2)) u_cg_read (.clk(clk), .enable(read_load), .scan_en(scan_en), .gclk(read_clk));

    always @(posedge read_clk) begin
        if (rst)
            read_data <= 64'd0;
        else if (read_sampled)
            read_data <= read_macro_sampled ? rdata_1 : rdata_0;
    end

    mbist_collar u_collar_0 (
        .clk(clk), .rst(rst), .scan_en(scan_en), .bist_sel(bist_sel),
        .func_ce(port_ce[0]), .func_we(port_we), .func_addr(port_addr), .func_wdata(port_wdata),
        .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_wdata(bist_wdata),
        .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_clear(bist_clear),
        .rdata(rdata_0), .fail(bist_fail[0])
    );

    mbist_collar u_collar_1 (
        .clk(clk), .rst(rst), .scan_en(scan_en), .bist_sel(bist_sel),
        .func_ce(port_ce[1]), .func_we(port_we), .func_addr(port_addr), .func_wdata(port_wdata),
        .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr), .bist_wdata(bist_wdata),
        .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_clear(bist_clear),
        .rdata(rdata_1), .fail(bist_fail[1])
    );

endmodule
