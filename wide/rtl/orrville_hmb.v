module orrville_hmb #(
    parameter READ_WINDOW = 34
) (
    input               clk,
    input               rst_n,
    input               cfg_clk,
    input               cfg_rst_n,

    output              m_axi_arvalid,
    input               m_axi_arready,
    output     [63:0]   m_axi_araddr,
    output     [5:0]    m_axi_arid,
    output     [7:0]    m_axi_arlen,
    input               m_axi_rvalid,
    output              m_axi_rready,
    input      [127:0]  m_axi_rdata,
    input      [5:0]    m_axi_rid,
    input      [1:0]    m_axi_rresp,
    input               m_axi_rlast,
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
    input      [1:0]    m_axi_bresp,

    input               lkup_req_valid,
    output              lkup_req_ready,
    input      [31:0]   lkup_req_lpn,
    input      [7:0]    lkup_req_tag,
    output              lkup_rsp_valid,
    input               lkup_rsp_ready,
    output     [31:0]   lkup_rsp_ppa,
    output     [7:0]    lkup_rsp_tag,
    output              lkup_rsp_err,

    input               upd_req_valid,
    output              upd_req_ready,
    input      [31:0]   upd_req_lpn,
    input      [31:0]   upd_req_ppa,

    input               s_axil_awvalid,
    output              s_axil_awready,
    input      [11:0]   s_axil_awaddr,
    input               s_axil_wvalid,
    output              s_axil_wready,
    input      [31:0]   s_axil_wdata,
    input      [3:0]    s_axil_wstrb,
    output              s_axil_bvalid,
    input               s_axil_bready,
    output     [1:0]    s_axil_bresp,
    input               s_axil_arvalid,
    output              s_axil_arready,
    input      [11:0]   s_axil_araddr,
    output              s_axil_rvalid,
    input               s_axil_rready,
    output     [31:0]   s_axil_rdata,
    output     [1:0]    s_axil_rresp,

    input               scan_en,
    input      [25:0]   scan_in,
    output     [25:0]   scan_out,

    output              bist_done,
    output     [9:0]    bist_fail
);

    // resets
    wire rst;
    wire cfg_rst;

    reset_pipe u_rst_core (.clk(clk), .rst_n_pin(rst_n), .rst(rst));
    reset_pipe u_rst_cfg (.clk(cfg_clk), .rst_n_pin(cfg_rst_n), .rst(cfg_rst));

    // configuration and commands
    wire [63:0]  cfg_map_base;
    wire [31:0]  cfg_map_size;
    wire [31:0]  cfg_claim_age;
    wire         cfg_drain;
    wire         cfg_no_prefetch;
    wire         cmd_enable;
    wire         cmd_disable;
    wire         cmd_bist_start;
    wire         cmd_clear;
    wire         cmd_release;
    wire [3:0]   cmd_release_slot;

    wire         enabled;
    wire         enabled_next;
    wire         clear;
    wire [51:0]  map_base_page;
    wire [29:0]  map_base_high_next;
    wire [31:0]  map_size;
    wire [24:0]  map_chunks;
    wire [31:0]  claim_age;
    wire         bist_start;
    wire         bist_allowed;
    wire         engine_idle;
    wire         enable_refused;
    wire         bist_refused;
    wire [31:0]  dropped_count;
    wire [31:0]  read_error_count;
    wire [31:0]  write_error_count;
    wire [15:0]  poison;
    wire         journal_empty;

    // BIST bus
    wire         bist_running;
    wire         bist_pass;
    wire [15:0]  bist_cycles;
    wire         bist_sel;
    wire         bist_ce;
    wire         bist_we;
    wire [7:0]   bist_addr;
    wire [127:0] bist_wdata;
    wire         bist_cmp;
    wire [127:0] bist_expect;
    wire         bist_clear;

    // stream table and lookup pipe
    wire [24:0]  query_chunk;
    wire [15:0]  query_slot;
    wire [3:0]   query_hit;
    wire         query_generation;
    wire [1:0]   query_state;
    wire         query_fail;
    wire [1:0]   watch_stream;
    wire [3:0]   watch_slot;
    wire [1:0]   watch_state;
    wire         hit_valid;
    wire [1:0]   hit_stream;
    wire         hit_generation;
    wire         miss_valid;
    wire [24:0]  miss_chunk;
    wire [24:0]  watch_chunk;
    wire         read_pending;
    wire [1:0]   read_stream;
    wire [3:0]   read_slot;
    wire         pf_valid;
    wire [1:0]   pf_stream;
    wire [24:0]  pf_chunk;
    wire         pf_take;

    // page table
    wire [21:0]  page_query;
    wire         page_query_lock;
    wire         page_has_slot;
    wire [3:0]   page_slot;
    wire         page_poisoned;
    wire         page_full;
    wire         page_free_valid;
    wire [3:0]   page_free_slot;
    wire         append_valid;
    wire [3:0]   append_slot;
    wire         append_open;
    wire [31:0]  append_lpn;
    wire [31:0]  append_ppa;
    wire         journal_write;
    wire [8:0]   journal_write_addr;
    wire [63:0]  journal_write_data;
    wire [15:0]  slot_valid;
    wire [351:0] slot_page;

    // read tracker
    wire         line_req_valid;
    wire [29:0]  line_req_line;
    wire         line_commit;
    wire         line_valid;
    wire         line_error;
    wire [127:0] line_data;
    wire         update_busy;
    wire [21:0]  update_page;
    wire         update_accept;
    wire         read_error;
    wire         tracker_idle;
    wire [3:0]   fill_valid;
    wire [3:0]   fill_slot;
    wire [4:0]   fill_line;
    wire [127:0] fill_data;
    wire         fill_last;
    wire         fill_error;
    wire [15:0]  fill_count;

    // rings
    wire [3:0]    ring_rd_valid;
    wire          ring_rd_bank;
    wire [7:0]    ring_rd_addr;
    wire [3:0]    ring_up_valid;
    wire          ring_up_bank;
    wire          ring_up_half;
    wire [7:0]    ring_up_addr;
    wire          ring_up_word;
    wire [31:0]   ring_up_ppa;
    wire [3:0]    ring_up_done;
    wire [1023:0] ring_rdata;
    wire [3:0]    done_valid;
    wire [15:0]   done_slot;
    wire [3:0]    done_error;

    // write-back and journal
    wire [15:0]  wb_eligible;
    wire [3:0]   wb_slot;
    wire [21:0]  wb_page;
    wire [4:0]   wb_index;
    wire         wb_page_busy;
    wire         wb_issue;
    wire         journal_read;
    wire [8:0]   journal_read_addr;
    wire         journal_grant;
    wire         journal_data_valid;
    wire [63:0]  journal_data;
    wire         retire_valid;
    wire [3:0]   retire_slot;
    wire         retire_error;
    wire         write_error;
    wire         writeback_idle;

    wire         pipe_idle;
    wire         dropped;

    cfg_regs u_cfg (
        .cfg_clk(cfg_clk),
        .cfg_rst(cfg_rst),
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .cfg_map_base(cfg_map_base),
        .cfg_map_size(cfg_map_size),
        .cfg_claim_age(cfg_claim_age),
        .cfg_drain(cfg_drain),
        .cfg_no_prefetch(cfg_no_prefetch),
        .cmd_enable(cmd_enable),
        .cmd_disable(cmd_disable),
        .cmd_bist_start(cmd_bist_start),
        .cmd_clear(cmd_clear),
        .cmd_release(cmd_release),
        .cmd_release_slot(cmd_release_slot),
        .st_enabled(enabled),
        .st_idle(engine_idle),
        .st_journal_empty(journal_empty),
        .st_bist_running(bist_running),
        .st_enable_refused(enable_refused),
        .st_bist_refused(bist_refused),
        .st_poison(poison),
        .st_dropped(dropped_count),
        .st_read_errors(read_error_count),
        .st_write_errors(write_error_count),
        .st_bist_done(bist_done),
        .st_bist_pass(bist_pass),
        .st_bist_fail(bist_fail),
        .st_bist_cycles(bist_cycles)
    );

    engine_ctrl u_ctrl (
        .clk(clk),
        .rst(rst),
        .cmd_enable(cmd_enable),
        .cmd_disable(cmd_disable),
        .cmd_bist_start(cmd_bist_start),
        .cmd_clear(cmd_clear),
        .cfg_map_base_page(cfg_map_base[63:12]),
        .cfg_map_size(cfg_map_size),
        .cfg_claim_age(cfg_claim_age),
        .pipe_idle(pipe_idle),
        .tracker_idle(tracker_idle),
        .fill_count(fill_count),
        .writeback_idle(writeback_idle),
        .journal_empty(journal_empty),
        .bist_running(bist_running),
        .dropped(dropped),
        .read_error(read_error),
        .write_error(write_error),
        .enabled(enabled),
        .enabled_next(enabled_next),
        .clear(clear),
        .map_base_page(map_base_page),
        .map_base_high_next(map_base_high_next),
        .map_size(map_size),
        .map_chunks(map_chunks),
        .claim_age(claim_age),
        .bist_start(bist_start),
        .bist_allowed(bist_allowed),
        .idle(engine_idle),
        .enable_refused(enable_refused),
        .bist_refused(bist_refused),
        .dropped_count(dropped_count),
        .read_error_count(read_error_count),
        .write_error_count(write_error_count)
    );

    mbist_ctrl u_mbist (
        .clk(clk),
        .rst(rst),
        .start(bist_start),
        .allowed(bist_allowed),
        .running(bist_running),
        .done(bist_done),
        .pass(bist_pass),
        .cycles(bist_cycles),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata),
        .bist_cmp(bist_cmp),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .fail(bist_fail)
    );

    lookup_pipe u_lookup (
        .clk(clk),
        .rst(rst),
        .enabled(enabled_next),
        .drain(cfg_drain),
        .map_size(map_size),
        .lkup_req_valid(lkup_req_valid),
        .lkup_req_ready(lkup_req_ready),
        .lkup_req_lpn(lkup_req_lpn),
        .lkup_req_tag(lkup_req_tag),
        .lkup_rsp_valid(lkup_rsp_valid),
        .lkup_rsp_ready(lkup_rsp_ready),
        .lkup_rsp_ppa(lkup_rsp_ppa),
        .lkup_rsp_tag(lkup_rsp_tag),
        .lkup_rsp_err(lkup_rsp_err),
        .upd_req_valid(upd_req_valid),
        .upd_req_ready(upd_req_ready),
        .upd_req_lpn(upd_req_lpn),
        .upd_req_ppa(upd_req_ppa),
        .query_chunk(query_chunk),
        .query_slot(query_slot),
        .query_hit(query_hit),
        .query_generation(query_generation),
        .query_state(query_state),
        .query_fail(query_fail),
        .watch_stream(watch_stream),
        .watch_slot(watch_slot),
        .watch_chunk(watch_chunk),
        .read_pending(read_pending),
        .read_stream(read_stream),
        .read_slot(read_slot),
        .watch_state(watch_state),
        .done_valid(done_valid),
        .done_slot(done_slot),
        .done_error(done_error),
        .hit_valid(hit_valid),
        .hit_stream(hit_stream),
        .hit_generation(hit_generation),
        .miss_valid(miss_valid),
        .miss_chunk(miss_chunk),
        .page_query(page_query),
        .page_query_lock(page_query_lock),
        .page_has_slot(page_has_slot),
        .page_slot(page_slot),
        .page_poisoned(page_poisoned),
        .page_full(page_full),
        .page_free_valid(page_free_valid),
        .page_free_slot(page_free_slot),
        .append_valid(append_valid),
        .append_slot(append_slot),
        .append_open(append_open),
        .append_lpn(append_lpn),
        .append_ppa(append_ppa),
        .line_req_valid(line_req_valid),
        .line_req_line(line_req_line),
        .line_commit(line_commit),
        .line_valid(line_valid),
        .line_error(line_error),
        .line_data(line_data),
        .update_busy(update_busy),
        .update_page(update_page),
        .update_accept(update_accept),
        .ring_rd_valid(ring_rd_valid),
        .ring_rd_bank(ring_rd_bank),
        .ring_rd_half(),
        .ring_rd_addr(ring_rd_addr),
        .ring_up_valid(ring_up_valid),
        .ring_up_bank(ring_up_bank),
        .ring_up_half(ring_up_half),
        .ring_up_addr(ring_up_addr),
        .ring_up_word(ring_up_word),
        .ring_up_ppa(ring_up_ppa),
        .ring_up_done(ring_up_done),
        .ring_rdata(ring_rdata),
        .dropped(dropped),
        .idle(pipe_idle)
    );

    // CONFIG.NO_PREFETCH (ECO 2) taken into clk by one register beside the stream table, so that the long
    // wire from the slave's corner has a whole clk period; the stream table's prefetch enable is held low
    // from the clk edge after the one that loads it. The register has no reset: it follows the
    // configuration register, which cfg_rst_n clears.
    reg          no_prefetch_q;

    always @(posedge clk)
        no_prefetch_q <= cfg_no_prefetch;

    stream_table u_streams (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .clear(clear),
        .prefetch_enable(enabled && !no_prefetch_q),
        .map_chunks(map_chunks),
        .claim_age(claim_age),
        .update_busy(update_busy),
        .read_pending(read_pending),
        .read_stream(read_stream),
        .read_slot(read_slot),
        .query_chunk(query_chunk),
        .query_slot(query_slot),
        .query_hit(query_hit),
        .query_generation(query_generation),
        .query_state(query_state),
        .query_fail(query_fail),
        .watch_stream(watch_stream),
        .watch_slot(watch_slot),
        .watch_state(watch_state),
        .watch_chunk(watch_chunk),
        .hit_valid(hit_valid),
        .hit_stream(hit_stream),
        .hit_generation(hit_generation),
        .miss_valid(miss_valid),
        .miss_chunk(miss_chunk),
        .done_valid(done_valid),
        .done_slot(done_slot),
        .done_error(done_error),
        .pf_valid(pf_valid),
        .pf_stream(pf_stream),
        .pf_chunk(pf_chunk),
        .pf_take(pf_take)
    );

    read_tracker #(.READ_WINDOW(READ_WINDOW)) u_tracker (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .map_base_page(map_base_page),
        .map_base_high_next(map_base_high_next),
        .line_req_valid(line_req_valid),
        .line_req_line(line_req_line),
        .line_commit(line_commit),
        .pf_valid(pf_valid),
        .pf_stream(pf_stream),
        .pf_chunk(pf_chunk),
        .pf_take(pf_take),
        .slot_valid(slot_valid),
        .slot_page(slot_page),
        .update_busy(update_busy),
        .update_page(update_page),
        .update_accept(update_accept),
        .update_accept_page(upd_req_lpn[31:10]),
        .wb_page(wb_page),
        .wb_page_busy(wb_page_busy),
        .m_axi_arvalid(m_axi_arvalid),
        .m_axi_arready(m_axi_arready),
        .m_axi_araddr(m_axi_araddr),
        .m_axi_arid(m_axi_arid),
        .m_axi_arlen(m_axi_arlen),
        .m_axi_rvalid(m_axi_rvalid),
        .m_axi_rready(m_axi_rready),
        .m_axi_rdata(m_axi_rdata),
        .m_axi_rid(m_axi_rid),
        .m_axi_rresp_error(m_axi_rresp[1]),
        .m_axi_rlast(m_axi_rlast),
        .fill_count(fill_count),
        .fill_valid(fill_valid),
        .fill_slot(fill_slot),
        .fill_line(fill_line),
        .fill_data(fill_data),
        .fill_last(fill_last),
        .fill_error(fill_error),
        .line_valid(line_valid),
        .line_error(line_error),
        .line_data(line_data),
        .read_error(read_error),
        .idle(tracker_idle)
    );

    ring_bank u_ring0 (
        .clk(clk), .rst(rst), .scan_en(scan_en),
        .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
        .bist_wdata(bist_wdata), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_clear(bist_clear),
        .bist_fail(bist_fail[1:0]),
        .rd_valid(ring_rd_valid[0]), .rd_bank(ring_rd_bank), .rd_addr(ring_rd_addr),
        .up_valid(ring_up_valid[0]), .up_bank(ring_up_bank), .up_half(ring_up_half), .up_addr(ring_up_addr),
        .up_word(ring_up_word), .up_ppa(ring_up_ppa), .up_done(ring_up_done[0]),
        .fill_valid(fill_valid[0]), .fill_slot(fill_slot), .fill_line(fill_line), .fill_data(fill_data),
        .fill_last(fill_last), .fill_error(fill_error), .fill_count(fill_count[3:0]),
        .done_valid(done_valid[0]), .done_slot(done_slot[3:0]), .done_error(done_error[0]),
        .rdata(ring_rdata[255:0])
    );

    ring_bank u_ring1 (
        .clk(clk), .rst(rst), .scan_en(scan_en),
        .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
        .bist_wdata(bist_wdata), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_clear(bist_clear),
        .bist_fail(bist_fail[3:2]),
        .rd_valid(ring_rd_valid[1]), .rd_bank(ring_rd_bank), .rd_addr(ring_rd_addr),
        .up_valid(ring_up_valid[1]), .up_bank(ring_up_bank), .up_half(ring_up_half), .up_addr(ring_up_addr),
        .up_word(ring_up_word), .up_ppa(ring_up_ppa), .up_done(ring_up_done[1]),
        .fill_valid(fill_valid[1]), .fill_slot(fill_slot), .fill_line(fill_line), .fill_data(fill_data),
        .fill_last(fill_last), .fill_error(fill_error), .fill_count(fill_count[7:4]),
        .done_valid(done_valid[1]), .done_slot(done_slot[7:4]), .done_error(done_error[1]),
        .rdata(ring_rdata[511:256])
    );

    ring_bank u_ring2 (
        .clk(clk), .rst(rst), .scan_en(scan_en),
        .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
        .bist_wdata(bist_wdata), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_clear(bist_clear),
        .bist_fail(bist_fail[5:4]),
        .rd_valid(ring_rd_valid[2]), .rd_bank(ring_rd_bank), .rd_addr(ring_rd_addr),
        .up_valid(ring_up_valid[2]), .up_bank(ring_up_bank), .up_half(ring_up_half), .up_addr(ring_up_addr),
        .up_word(ring_up_word), .up_ppa(ring_up_ppa), .up_done(ring_up_done[2]),
        .fill_valid(fill_valid[2]), .fill_slot(fill_slot), .fill_line(fill_line), .fill_data(fill_data),
        .fill_last(fill_last), .fill_error(fill_error), .fill_count(fill_count[11:8]),
        .done_valid(done_valid[2]), .done_slot(done_slot[11:8]), .done_error(done_error[2]),
        .rdata(ring_rdata[767:512])
    );

    ring_bank u_ring3 (
        .clk(clk), .rst(rst), .scan_en(scan_en),
        .bist_sel(bist_sel), .bist_ce(bist_ce), .bist_we(bist_we), .bist_addr(bist_addr),
        .bist_wdata(bist_wdata), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_clear(bist_clear),
        .bist_fail(bist_fail[7:6]),
        .rd_valid(ring_rd_valid[3]), .rd_bank(ring_rd_bank), .rd_addr(ring_rd_addr),
        .up_valid(ring_up_valid[3]), .up_bank(ring_up_bank), .up_half(ring_up_half), .up_addr(ring_up_addr),
        .up_word(ring_up_word), .up_ppa(ring_up_ppa), .up_done(ring_up_done[3]),
        .fill_valid(fill_valid[3]), .fill_slot(fill_slot), .fill_line(fill_line), .fill_data(fill_data),
        .fill_last(fill_last), .fill_error(fill_error), .fill_count(fill_count[15:12]),
        .done_valid(done_valid[3]), .done_slot(done_slot[15:12]), .done_error(done_error[3]),
        .rdata(ring_rdata[1023:768])
    );

    page_table u_pages (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .query_page(page_query),
        .query_lock(page_query_lock),
        .query_has_slot(page_has_slot),
        .query_slot(page_slot),
        .query_poisoned(page_poisoned),
        .query_full(page_full),
        .query_free_valid(page_free_valid),
        .query_free_slot(page_free_slot),
        .append_valid(append_valid),
        .append_slot(append_slot),
        .append_open(append_open),
        .append_lpn(append_lpn),
        .append_ppa(append_ppa),
        .journal_write(journal_write),
        .journal_addr(journal_write_addr),
        .journal_data(journal_write_data),
        .slot_valid(slot_valid),
        .slot_page(slot_page),
        .wb_eligible(wb_eligible),
        .wb_slot(wb_slot),
        .wb_page(wb_page),
        .wb_index(wb_index),
        .wb_issue(wb_issue),
        .retire_valid(retire_valid),
        .retire_slot(retire_slot),
        .retire_error(retire_error),
        .release_valid(cmd_release),
        .release_slot(cmd_release_slot),
        .update_busy(update_busy),
        .update_accept(update_accept),
        .poison(poison),
        .journal_empty(journal_empty)
    );

    delta_journal u_journal (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata[63:0]),
        .bist_cmp(bist_cmp),
        .bist_expect(bist_expect[63:0]),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[9:8]),
        .write_valid(journal_write),
        .write_addr(journal_write_addr),
        .write_data(journal_write_data),
        .read_valid(journal_read),
        .read_addr(journal_read_addr),
        .read_grant(journal_grant),
        .read_data_valid(journal_data_valid),
        .read_data(journal_data)
    );

    writeback u_writeback (
        .clk(clk),
        .rst(rst),
        .map_base_page(map_base_page),
        .map_base_high_next(map_base_high_next),
        .eligible(wb_eligible),
        .slot(wb_slot),
        .next_index(wb_index),
        .page_busy(wb_page_busy),
        .issue(wb_issue),
        .journal_read(journal_read),
        .journal_addr(journal_read_addr),
        .journal_grant(journal_grant),
        .journal_data_valid(journal_data_valid),
        .journal_data(journal_data),
        .m_axi_awvalid(m_axi_awvalid),
        .m_axi_awready(m_axi_awready),
        .m_axi_awaddr(m_axi_awaddr),
        .m_axi_awid(m_axi_awid),
        .m_axi_awlen(m_axi_awlen),
        .m_axi_wvalid(m_axi_wvalid),
        .m_axi_wready(m_axi_wready),
        .m_axi_wdata(m_axi_wdata),
        .m_axi_wstrb(m_axi_wstrb),
        .m_axi_wlast(m_axi_wlast),
        .m_axi_bvalid(m_axi_bvalid),
        .m_axi_bready(m_axi_bready),
        .m_axi_bid(m_axi_bid),
        .m_axi_bresp_error(m_axi_bresp[1]),
        .retire_valid(retire_valid),
        .retire_slot(retire_slot),
        .retire_error(retire_error),
        .write_error(write_error),
        .idle(writeback_idle)
    );

    // chains are stitched in the layout
    assign scan_out = 26'd0;

endmodule
