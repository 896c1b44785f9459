module engine_ctrl (
    input               clk,
    input               rst,

    input               cmd_enable,
    input               cmd_disable,
    input               cmd_bist_start,
    input               cmd_clear,
    input      [51:0]   cfg_map_base_page,
    input      [31:0]   cfg_map_size,
    input      [31:0]   cfg_claim_age,

    input               pipe_idle,
    input               tracker_idle,
    input      [15:0]   fill_count,
    input               writeback_idle,
    input               journal_empty,
    input               bist_running,

    input               dropped,
    input               read_error,
    input               write_error,

    output reg          enabled,
    output              enabled_next,
    output reg          clear,
    output reg [51:0]   map_base_page,
    output reg [29:0]   map_base_high_next,
    output reg [31:0]   map_size,
    output     [24:0]   map_chunks,
    output reg [31:0]   claim_age,

    output              bist_start,
    output              bist_allowed,

    output reg          idle,
    output reg          enable_refused,
    output reg          bist_refused,
    output     [31:0]   dropped_count,
    output     [31:0]   read_error_count,
    output     [31:0]   write_error_count
);

    wire ready_for_start = !enabled && idle && journal_empty && !bist_running;

    // ENABLE written together with BIST_START is refused, since BIST takes the macros in that edge
    wire enable_taken = cmd_enable && !cmd_bist_start && ready_for_start;

    // the ports follow the enable state from the edge that takes the command
    assign enabled_next = enable_taken || (enabled && !cmd_disable);

    assign bist_start = cmd_bist_start;
    assign bist_allowed = ready_for_start;

    // only whole chunks inside the map are prefetched
    assign map_chunks = map_size[31:7];

    always @(posedge clk) begin
        if (rst) begin
            enabled <= 1'b0;
            clear <= 1'b0;
            map_base_page <= 52'd0;
            map_size <= 32'd0;
            claim_age <= 32'd0;
            idle <= 1'b1;
            enable_refused <= 1'b0;
            bist_refused <= 1'b0;
        end else begin
            idle <= pipe_idle && tracker_idle && (fill_count == 16'd0) && writeback_idle;

            clear <= enable_taken || (cmd_bist_start && ready_for_start);

            if (enable_taken) begin
                enabled <= 1'b1;
                map_base_page <= cfg_map_base_page;
                map_size <= cfg_map_size;
                claim_age <= cfg_claim_age;
            end else if (cmd_disable) begin
                enabled <= 1'b0;
            end

            if (cmd_clear) begin
                enable_refused <= 1'b0;
                bist_refused <= 1'b0;
            end else begin
                if (cmd_enable && !enable_taken)
                    enable_refused <= 1'b1;
                if (cmd_bist_start && !ready_for_start)
                    bist_refused <= 1'b1;
            end
        end
    end

    // upper address bits with the carry of a page offset taken, valid one
    // cycle after enable, in 10-bit parts whose carries come from and-trees
    wire [9:0] base_part_low = map_base_page[31:22] + 10'd1;
    wire [9:0] base_part_middle = map_base_page[41:32] + {9'd0, &map_base_page[31:22]};
    wire [9:0] base_part_high = map_base_page[51:42] + {9'd0, &map_base_page[41:22]};

    always @(posedge clk) begin
        if (rst)
            map_base_high_next <= 30'd1;
        else
            map_base_high_next <= {base_part_high, base_part_middle, base_part_low};
    end

    // status counters, wrapping
    // each counts in two halves, and a registered flag tells that the lower
    // half is all ones, which keeps the 32-bit increment out of one cycle
    reg  [15:0] dropped_low;
    reg  [15:0] dropped_high;
    reg         dropped_full;
    reg  [15:0] read_error_low;
    reg  [15:0] read_error_high;
    reg         read_error_full;
    reg  [15:0] write_error_low;
    reg  [15:0] write_error_high;
    reg         write_error_full;

    always @(posedge clk) begin
        if (rst) begin
            dropped_low <= 16'd0;
            dropped_high <= 16'd0;
            dropped_full <= 1'b0;
            read_error_low <= 16'd0;
            read_error_high <= 16'd0;
            read_error_full <= 1'b0;
            write_error_low <= 16'd0;
            write_error_high <= 16'd0;
            write_error_full <= 1'b0;
        end else begin
            if (dropped) begin
                dropped_low <= dropped_low + 16'd1;
                dropped_full <= (dropped_low == 16'hfffe);
                if (dropped_full)
                    dropped_high <= dropped_high + 16'd1;
            end

            if (read_error) begin
                read_error_low <= read_error_low + 16'd1;
                read_error_full <= (read_error_low == 16'hfffe);
                if (read_error_full)
                    read_error_high <= read_error_high + 16'd1;
            end

            if (write_error) begin
                write_error_low <= write_error_low + 16'd1;
                write_error_full <= (write_error_low == 16'hfffe);
                if (write_error_full)
                    write_error_high <= write_error_high + 16'd1;
            end
        end
    end

    assign dropped_count = {dropped_high, dropped_low};
    assign read_error_count = {read_error_high, read_error_low};
    assign write_error_count = {write_error_high, write_error_low};

endmodule
