module dakara_sq
  import sq_pkg::*;
#(
  parameter int QUEUES = 12
) (
  input  logic               clk,
  input  logic               rst_n,

  // ingress
  input  logic               in_valid,
  input  logic [4:0]         in_qid,
  input  logic [255:0]       in_data,
  output logic               in_ready,

  // egress
  output logic               out_valid,
  output logic [4:0]         out_qid,
  output logic [255:0]       out_data,
  input  logic               out_ready,
  input  logic [QUEUES-1:0]  out_qready,

  // axi manager
  output logic [3:0]         axi_awid,
  output logic [39:0]        axi_awaddr,
  output logic [7:0]         axi_awlen,
  output logic [2:0]         axi_awsize,
  output logic [1:0]         axi_awburst,
  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [255:0]       axi_wdata,
  output logic [31:0]        axi_wstrb,
  output logic               axi_wlast,
  output logic               axi_wvalid,
  input  logic               axi_wready,
  input  logic [3:0]         axi_bid,
  input  logic [1:0]         axi_bresp,
  input  logic               axi_bvalid,
  output logic               axi_bready,
  output logic [3:0]         axi_arid,
  output logic [39:0]        axi_araddr,
  output logic [7:0]         axi_arlen,
  output logic [2:0]         axi_arsize,
  output logic [1:0]         axi_arburst,
  output logic               axi_arvalid,
  input  logic               axi_arready,
  input  logic [3:0]         axi_rid,
  input  logic [255:0]       axi_rdata,
  input  logic [1:0]         axi_rresp,
  input  logic               axi_rlast,
  input  logic               axi_rvalid,
  output logic               axi_rready,

  // power handshake
  input  logic               pwr_req,
  output logic               pwr_ack,

  // pass-through
  input  logic [511:0]       pt_in,
  output logic [511:0]       pt_out,

  // jtag
  input  logic               jtag_tck,
  input  logic               jtag_tms,
  input  logic               jtag_tdi,
  input  logic               jtag_trst_n,
  output logic               jtag_tdo,

  // test
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out
);

  logic                              rst_n_sync;
  logic                              ingress_rst_n;
  logic                              egress_rst_n;
  logic                              axi_rst_n;

  // ingress to queue table, frames, config and page buffer
  logic                              ingress_ready;
  logic [4:0]                        lookup_queue;
  logic [POSITION_BITS-1:0]          ingress_tail;
  logic [FRAME_BITS-1:0]             ingress_tail_frame;
  logic [QUEUES-1:0]                 tail_start;
  logic [QUEUES-1:0]                 queue_enable;
  logic [4*QUEUES-1:0]               queue_lookahead;
  logic                              append_valid;
  logic                              append_new_segment;
  logic [FRAME_BITS-1:0]             append_frame;
  logic                              written_valid;
  logic [4:0]                        written_queue;
  logic                              ingress_frame_valid;
  logic [FRAME_BITS-1:0]             ingress_frame;
  logic                              ingress_take;
  logic [SEGMENT_BITS-1:0]           ingress_take_segment;
  logic                              config_valid;
  logic [1:0]                        config_kind;
  logic [4:0]                        config_qid;
  logic [3:0]                        config_op;
  logic [7:0]                        config_tag;
  logic [15:0]                       config_address;
  logic [39:0]                       config_value;
  logic                              config_ready;
  logic                              write_valid;
  logic [1:0]                        write_bank;
  logic [ROW_BITS-1:0]               write_row;
  logic [BEAT_WIDTH-1:0]             write_data;

  // egress
  logic                              egress_valid;
  logic [QUEUES-1:0]                 ready_one;
  logic [QUEUES-1:0]                 ready_two;
  logic [POSITION_BITS*QUEUES-1:0]   head_positions;
  logic [FRAME_BITS*QUEUES-1:0]      head_frames;
  logic [QUEUES-1:0]                 pick_grant;
  logic                              transfer_valid;
  logic [4:0]                        transfer_queue;
  logic                              egress_free;
  logic [FRAME_BITS-1:0]             egress_free_frame;
  logic                              egress_read;
  logic [1:0]                        egress_bank;
  logic [ROW_BITS-1:0]               egress_row;
  logic [BANKS*BEAT_WIDTH-1:0]       bank_rdata;
  logic                              reply_valid;
  logic [127:0]                      reply_data;
  logic                              reply_pop;

  // links
  logic [2:0]                        link_write;
  logic [3*FRAME_BITS-1:0]           link_frame;
  logic [2:0]                        link_valid;
  logic [3*FRAME_BITS-1:0]           link_next;
  logic [FRAME_BITS-1:0]             link_read_frame;
  logic                              link_read_valid;
  logic [FRAME_BITS-1:0]             link_read_next;

  // scheduler
  logic                              sched_idle;
  logic [4:0]                        sched_queue;
  logic                              sched_read_ready;
  logic [QUEUES-1:0]                 queue_hint;
  logic                              window_write;
  logic [4:0]                        window_queue;
  logic [SEGMENT_BITS-1:0]           window_lo;
  logic [SEGMENT_BITS-1:0]           window_hi;
  logic [SEGMENT_BITS-1:0]           window_cursor;
  logic                              window_page_write;
  logic                              window_page_valid;
  logic [DRAM_PAGE_BITS-1:0]         window_page;
  logic                              cut_valid;
  logic [FRAME_BITS-1:0]             cut_frame;
  logic                              install_valid;
  logic [4:0]                        install_queue;
  logic [SEGMENT_BITS-1:0]           install_segment;
  logic [FRAME_BITS-1:0]             install_frame;
  logic                              install_previous_valid;
  logic [FRAME_BITS-1:0]             install_previous_frame;
  logic                              install_next_valid;
  logic [FRAME_BITS-1:0]             install_next_frame;
  logic                              frames_short;
  logic [6:0]                        free_count;
  logic                              refill_ahead_room;
  logic [FRAMES-1:0]                 frame_resident;
  logic                              refill_frame_valid;
  logic [FRAME_BITS-1:0]             refill_frame;
  logic                              refill_take;
  logic [4:0]                        refill_take_queue;
  logic [SEGMENT_BITS-1:0]           refill_take_segment;
  logic                              refill_resident;
  logic [FRAME_BITS-1:0]             refill_resident_frame;
  logic                              spill_mark;
  logic [FRAME_BITS-1:0]             spill_mark_frame;
  logic                              spill_free;
  logic [FRAME_BITS-1:0]             spill_free_frame;
  logic                              search_valid;
  logic [4:0]                        search_queue;
  logic [SEGMENT_BITS-1:0]           search_segment;
  logic                              search_done;
  logic                              search_found;
  logic [FRAME_BITS-1:0]             search_frame;
  logic [BANKS-1:0]                  refill_request;
  logic [BANKS*ROW_BITS-1:0]         refill_row;
  logic [BANKS*BEAT_WIDTH-1:0]       refill_data;
  logic [BANKS-1:0]                  refill_grant;
  logic                              spill_grant;
  logic                              spill_read;
  logic [1:0]                        spill_bank;
  logic [ROW_BITS-1:0]               spill_row;

  // shared descriptor read port
  logic                              queue_read;
  logic [4:0]                        queue_read_queue;
  logic [POSITION_BITS-1:0]          read_head;
  logic [POSITION_BITS-1:0]          read_written_tail;
  logic [SEGMENT_BITS-1:0]           read_spill_lo;
  logic [SEGMENT_BITS-1:0]           read_spill_hi;
  logic [SEGMENT_BITS-1:0]           read_cursor;
  logic                              read_spill_page_valid;
  logic [DRAM_PAGE_BITS-1:0]         read_spill_page;
  logic [31:0]                       read_count_in;
  logic [31:0]                       read_count_out;

  // configuration
  logic                              dram_enable;
  logic [39:5]                       pt_base;
  logic [39:5]                       ring_base;
  logic [19:0]                       ring_size;
  logic                              ring_head_write;
  logic                              ring_tail_write;
  logic [31:0]                       ring_wdata;
  logic [31:0]                       ring_head;
  logic [31:0]                       ring_tail;
  logic                              qconfig_write;
  logic [4:0]                        qconfig_queue;
  logic                              qconfig_enable;
  logic [3:0]                        qconfig_lookahead;

  // map, pool and order tracker
  logic                              map_req_valid;
  logic                              map_req_ready;
  logic [1:0]                        map_req_op;
  logic [4:0]                        map_req_queue;
  logic [PAGE_BITS-1:0]              map_req_page;
  logic [DRAM_PAGE_BITS-1:0]         map_req_dram;
  logic                              map_rsp_valid;
  logic [4:0]                        map_rsp_queue;
  logic [PAGE_BITS-1:0]              map_rsp_page;
  logic [DRAM_PAGE_BITS-1:0]         map_rsp_dram;
  logic                              pt_req_valid;
  logic                              pt_req_ready;
  logic                              pt_req_write;
  logic [39:0]                       pt_req_addr;
  logic [31:0]                       pt_req_data;
  logic                              pt_rsp_valid;
  logic [31:0]                       pt_rsp_data;
  logic                              map_cleared;
  logic                              miss_pulse;
  logic                              writeback_pulse;
  logic                              pool_page_valid;
  logic [DRAM_PAGE_BITS-1:0]         pool_page;
  logic                              pool_page_take;
  logic                              pool_free_valid;
  logic                              pool_free_ready;
  logic [DRAM_PAGE_BITS-1:0]         pool_free_page;
  logic                              ring_req_valid;
  logic                              ring_req_ready;
  logic                              ring_req_write;
  logic [39:0]                       ring_req_addr;
  logic [255:0]                      ring_req_data;
  logic                              ring_rsp_valid;
  logic [255:0]                      ring_rsp_data;
  logic                              seg_req_valid;
  logic                              seg_req_ready;
  logic                              seg_req_write;
  logic [DRAM_PAGE_BITS-1:0]         seg_req_page;
  logic [1:0]                        seg_req_seg;
  logic [1:0]                        seg_req_slot;
  logic                              seg_cpl_valid;
  logic                              seg_cpl_write;
  logic [1:0]                        seg_cpl_slot;
  logic                              stage_release_valid;
  logic [1:0]                        stage_release_slot;
  logic                              free_req_valid;
  logic                              free_req_ready;
  logic [DRAM_PAGE_BITS-1:0]         free_req_page;
  logic                              order_idle;
  logic                              axi_error_pulse;
  logic [31:0]                       first_error;

  // region command, data and completion channels
  logic                              cmd_valid;
  logic                              cmd_ready;
  logic [1:0]                        cmd_op;
  logic [39:0]                       cmd_addr;
  logic [1:0]                        cmd_slot;
  logic [3:0]                        cmd_tag;
  logic [255:0]                      cmd_wdata;
  logic [31:0]                       cmd_wstrb;
  logic                              stage_valid;
  logic                              stage_ready;
  logic [1:0]                        stage_slot;
  logic [3:0]                        stage_beat;
  logic [BEAT_WIDTH-1:0]             stage_data;
  logic                              rf_valid;
  logic                              rf_ready;
  logic [1:0]                        rf_slot;
  logic [3:0]                        rf_beat;
  logic [BEAT_WIDTH-1:0]             rf_data;
  logic                              cpl_valid;
  logic [1:0]                        cpl_op;
  logic [3:0]                        cpl_tag;
  logic [1:0]                        cpl_slot;
  logic                              cpl_error;
  logic [255:0]                      cpl_data;
  logic                              region_busy;

  // region side of the clamps
  logic                              region_clk;
  logic                              sw_cmd_ready;
  logic                              sw_stage_ready;
  logic                              sw_rf_valid;
  logic [1:0]                        sw_rf_slot;
  logic [3:0]                        sw_rf_beat;
  logic [255:0]                      sw_rf_data;
  logic                              sw_cpl_valid;
  logic [1:0]                        sw_cpl_op;
  logic [3:0]                        sw_cpl_tag;
  logic [1:0]                        sw_cpl_slot;
  logic                              sw_cpl_error;
  logic [255:0]                      sw_cpl_data;
  logic                              sw_busy;
  logic [1:0]                        sw_bist_fail;
  logic                              sw_awvalid;
  logic                              sw_awready;
  logic [3:0]                        sw_awid;
  logic [39:0]                       sw_awaddr;
  logic [7:0]                        sw_awlen;
  logic                              sw_wvalid;
  logic                              sw_wready;
  logic [255:0]                      sw_wdata;
  logic [31:0]                       sw_wstrb;
  logic                              sw_wlast;
  logic                              sw_arvalid;
  logic                              sw_arready;
  logic [3:0]                        sw_arid;
  logic [39:0]                       sw_araddr;
  logic [7:0]                        sw_arlen;
  logic                              sw_bvalid;
  logic [3:0]                        sw_bid;
  logic [1:0]                        sw_bresp;
  logic                              sw_rvalid;
  logic [3:0]                        sw_rid;
  logic [255:0]                      sw_rdata;
  logic [1:0]                        sw_rresp;
  logic                              sw_rlast;

  // power
  logic                              drain;
  logic                              iso_en;
  logic                              region_clk_en;
  logic                              region_rst_n;
  logic                              region_powered;
  logic                              power_settled;
  logic                              region_cmd_valid;
  logic                              region_stage_valid;

  // memory bist
  logic                              mbist_run;
  logic [15:0]                       mbist_status_clk;
  logic                              bist_en;
  logic                              bist_req;
  logic                              bist_we;
  logic [7:0]                        bist_addr;
  logic                              bist_data;
  logic                              bist_check;
  logic                              bist_clear;
  logic [12:0]                       bist_fail;
  logic                              map_clear_start;
  logic [2*BANKS-1:0]                bank_bist_fail;
  logic [1:0]                        map_bist_fail;
  logic                              pool_bist_fail;
  logic [1:0]                        region_bist_fail;

  // reset
  sq_reset_sync u_rst (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rst_n_sync    (rst_n_sync),
    .ingress_rst_n (ingress_rst_n),
    .egress_rst_n  (egress_rst_n),
    .axi_rst_n     (axi_rst_n)
  );

  // no port takes a transfer while the logic behind it is in reset
  assign in_ready = ingress_ready & ingress_rst_n;
  assign out_valid = egress_valid & egress_rst_n;

  sq_ingress #(
    .QUEUES (QUEUES)
  ) u_ingress (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .in_valid           (in_valid),
    .in_qid             (in_qid),
    .in_data            (in_data),
    .in_ready           (ingress_ready),
    .lookup_queue       (lookup_queue),
    .tail               (ingress_tail),
    .tail_frame         (ingress_tail_frame),
    .tail_start         (tail_start),
    .queue_enable       (queue_enable),
    .append_valid       (append_valid),
    .append_new_segment (append_new_segment),
    .append_frame       (append_frame),
    .written_valid      (written_valid),
    .written_queue      (written_queue),
    .frame_valid        (ingress_frame_valid),
    .frame              (ingress_frame),
    .frame_take         (ingress_take),
    .frame_take_segment (ingress_take_segment),
    .config_valid       (config_valid),
    .config_kind        (config_kind),
    .config_qid         (config_qid),
    .config_op          (config_op),
    .config_tag         (config_tag),
    .config_address     (config_address),
    .config_value       (config_value),
    .config_ready       (config_ready),
    .egress_read        (egress_read),
    .egress_bank        (egress_bank),
    .refill_request     (refill_request),
    .spill_read         (spill_read),
    .spill_bank         (spill_bank),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_row          (write_row),
    .write_data         (write_data)
  );

  sq_egress #(
    .QUEUES (QUEUES)
  ) u_egress (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .out_qready     (out_qready),
    .out_ready      (out_ready),
    .out_valid      (egress_valid),
    .out_qid        (out_qid),
    .out_data       (out_data),
    .ready_one      (ready_one),
    .ready_two      (ready_two),
    .head_positions (head_positions),
    .head_frames    (head_frames),
    .pick_grant     (pick_grant),
    .transfer_valid (transfer_valid),
    .transfer_queue (transfer_queue),
    .free_valid     (egress_free),
    .free_frame     (egress_free_frame),
    .read_valid     (egress_read),
    .read_bank      (egress_bank),
    .read_row       (egress_row),
    .bank_rdata     (bank_rdata),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data),
    .reply_pop      (reply_pop)
  );

  sq_queue_table #(
    .QUEUES (QUEUES)
  ) u_queues (
    .clk                   (clk),
    .rst_n_sync            (rst_n_sync),
    .qconfig_write         (qconfig_write),
    .qconfig_queue         (qconfig_queue),
    .qconfig_enable        (qconfig_enable),
    .qconfig_lookahead     (qconfig_lookahead),
    .queue_enable          (queue_enable),
    .queue_lookahead       (queue_lookahead),
    .ingress_queue         (lookup_queue),
    .ingress_tail          (ingress_tail),
    .ingress_tail_frame    (ingress_tail_frame),
    .tail_start            (tail_start),
    .append_valid          (append_valid),
    .append_new_segment    (append_new_segment),
    .append_frame          (append_frame),
    .written_valid         (written_valid),
    .written_queue         (written_queue),
    .ready_one             (ready_one),
    .ready_two             (ready_two),
    .head_positions        (head_positions),
    .head_frames           (head_frames),
    .pick_grant            (pick_grant),
    .transfer_valid        (transfer_valid),
    .transfer_queue        (transfer_queue),
    .link_write            (link_write),
    .link_frame            (link_frame),
    .link_valid            (link_valid),
    .link_next             (link_next),
    .link_read_frame       (link_read_frame),
    .link_read_valid       (link_read_valid),
    .link_read_next        (link_read_next),
    .sched_queue           (sched_queue),
    .sched_read_ready      (sched_read_ready),
    .sched_hint            (queue_hint),
    .window_write          (window_write),
    .window_queue          (window_queue),
    .window_lo             (window_lo),
    .window_hi             (window_hi),
    .window_cursor         (window_cursor),
    .window_page_write     (window_page_write),
    .window_page_valid     (window_page_valid),
    .window_page           (window_page),
    .chain_remove          (spill_mark),
    .cut_valid             (cut_valid),
    .cut_frame             (cut_frame),
    .install_valid         (install_valid),
    .install_queue         (install_queue),
    .install_segment       (install_segment),
    .install_frame         (install_frame),
    .install_previous_valid    (install_previous_valid),
    .install_previous_frame    (install_previous_frame),
    .install_next_valid    (install_next_valid),
    .install_next_frame    (install_next_frame),
    .config_read           (queue_read),
    .config_queue          (queue_read_queue),
    .read_head             (read_head),
    .read_written_tail     (read_written_tail),
    .read_spill_lo         (read_spill_lo),
    .read_spill_hi         (read_spill_hi),
    .read_cursor           (read_cursor),
    .read_spill_page_valid (read_spill_page_valid),
    .read_spill_page       (read_spill_page),
    .read_count_in         (read_count_in),
    .read_count_out        (read_count_out)
  );

  sq_frame_table #(
    .QUEUES (QUEUES)
  ) u_frames (
    .clk                   (clk),
    .rst_n_sync            (rst_n_sync),
    .ingress_frame_valid   (ingress_frame_valid),
    .ingress_frame         (ingress_frame),
    .ingress_take          (ingress_take),
    .ingress_take_queue    (lookup_queue),
    .ingress_take_segment  (ingress_take_segment),
    .refill_frame_valid    (refill_frame_valid),
    .refill_frame          (refill_frame),
    .refill_take           (refill_take),
    .refill_take_queue     (refill_take_queue),
    .refill_take_segment   (refill_take_segment),
    .refill_resident       (refill_resident),
    .refill_resident_frame (refill_resident_frame),
    .spill_mark            (spill_mark),
    .spill_mark_frame      (spill_mark_frame),
    .spill_free            (spill_free),
    .spill_free_frame      (spill_free_frame),
    .egress_free           (egress_free),
    .egress_free_frame     (egress_free_frame),
    .link_write            (link_write),
    .link_frame            (link_frame),
    .link_valid            (link_valid),
    .link_next             (link_next),
    .link_read_frame       (link_read_frame),
    .link_read_valid       (link_read_valid),
    .link_read_next        (link_read_next),
    .search_valid          (search_valid),
    .search_queue          (search_queue),
    .search_segment        (search_segment),
    .search_done           (search_done),
    .search_found          (search_found),
    .search_frame          (search_frame),
    .free_count            (free_count),
    .frames_short          (frames_short),
    .refill_ahead_room     (refill_ahead_room),
    .frame_resident        (frame_resident)
  );

  sq_page_buffer u_pbuf (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .egress_read     (egress_read),
    .egress_bank     (egress_bank),
    .egress_row      (egress_row),
    .ingress_write   (write_valid),
    .ingress_bank    (write_bank),
    .ingress_row     (write_row),
    .ingress_data    (write_data),
    .refill_request  (refill_request),
    .refill_row      (refill_row),
    .refill_data     (refill_data),
    .refill_grant    (refill_grant),
    .spill_read      (spill_read),
    .spill_bank      (spill_bank),
    .spill_row       (spill_row),
    .spill_grant     (spill_grant),
    .bank_rdata      (bank_rdata),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear      (bist_clear),
    .bist_fail       (bank_bist_fail)
  );

  sq_spill_sched #(
    .QUEUES (QUEUES)
  ) u_sched (
    .clk                   (clk),
    .rst_n_sync            (rst_n_sync),
    .dram_enable           (dram_enable),
    .drain                 (drain),
    .sched_idle            (sched_idle),
    .sched_queue           (sched_queue),
    .sched_read_ready      (sched_read_ready),
    .read_head_segment     (read_head[POSITION_BITS-1:4]),
    .read_written_tail     (read_written_tail),
    .read_spill_lo         (read_spill_lo),
    .read_spill_hi         (read_spill_hi),
    .read_cursor           (read_cursor),
    .read_spill_page_valid (read_spill_page_valid),
    .read_spill_page       (read_spill_page),
    .queue_lookahead       (queue_lookahead),
    .queue_hint            (queue_hint),
    .window_write          (window_write),
    .window_queue          (window_queue),
    .window_lo             (window_lo),
    .window_hi             (window_hi),
    .window_cursor         (window_cursor),
    .window_page_write     (window_page_write),
    .window_page_valid     (window_page_valid),
    .window_page           (window_page),
    .cut_valid             (cut_valid),
    .cut_frame             (cut_frame),
    .install_valid         (install_valid),
    .install_queue         (install_queue),
    .install_segment       (install_segment),
    .install_frame         (install_frame),
    .install_previous_valid    (install_previous_valid),
    .install_previous_frame    (install_previous_frame),
    .install_next_valid    (install_next_valid),
    .install_next_frame    (install_next_frame),
    .frames_short          (frames_short),
    .free_count            (free_count),
    .refill_ahead_room     (refill_ahead_room),
    .refill_frame_valid    (refill_frame_valid),
    .refill_frame          (refill_frame),
    .refill_take           (refill_take),
    .refill_take_queue     (refill_take_queue),
    .refill_take_segment   (refill_take_segment),
    .refill_resident       (refill_resident),
    .refill_resident_frame (refill_resident_frame),
    .spill_mark            (spill_mark),
    .spill_mark_frame      (spill_mark_frame),
    .spill_free            (spill_free),
    .spill_free_frame      (spill_free_frame),
    .search_valid          (search_valid),
    .search_queue          (search_queue),
    .search_segment        (search_segment),
    .search_done           (search_done),
    .search_found          (search_found),
    .search_frame          (search_frame),
    .bank_rdata            (bank_rdata),
    .refill_request        (refill_request),
    .refill_row            (refill_row),
    .refill_data           (refill_data),
    .refill_grant          (refill_grant),
    .egress_read           (egress_read),
    .egress_bank           (egress_bank),
    .spill_read            (spill_read),
    .spill_bank            (spill_bank),
    .spill_row             (spill_row),
    .spill_grant           (spill_grant),
    .stage_valid           (stage_valid),
    .stage_ready           (stage_ready),
    .stage_slot            (stage_slot),
    .stage_beat            (stage_beat),
    .stage_data            (stage_data),
    .rf_valid              (rf_valid),
    .rf_ready              (rf_ready),
    .rf_slot               (rf_slot),
    .rf_beat               (rf_beat),
    .rf_data               (rf_data),
    .map_req_valid         (map_req_valid),
    .map_req_ready         (map_req_ready),
    .map_req_op            (map_req_op),
    .map_req_queue         (map_req_queue),
    .map_req_page          (map_req_page),
    .map_req_dram          (map_req_dram),
    .map_rsp_valid         (map_rsp_valid),
    .map_rsp_queue         (map_rsp_queue),
    .map_rsp_page          (map_rsp_page),
    .map_rsp_dram          (map_rsp_dram),
    .page_valid            (pool_page_valid),
    .page                  (pool_page),
    .page_take             (pool_page_take),
    .seg_req_valid         (seg_req_valid),
    .seg_req_ready         (seg_req_ready),
    .seg_req_write         (seg_req_write),
    .seg_req_page          (seg_req_page),
    .seg_req_seg           (seg_req_seg),
    .seg_req_slot          (seg_req_slot),
    .seg_cpl_valid         (seg_cpl_valid),
    .seg_cpl_write         (seg_cpl_write),
    .seg_cpl_slot          (seg_cpl_slot),
    .stage_release_valid   (stage_release_valid),
    .stage_release_slot    (stage_release_slot),
    .free_req_valid        (free_req_valid),
    .free_req_ready        (free_req_ready),
    .free_req_page         (free_req_page)
  );

  sq_config #(
    .QUEUES (QUEUES)
  ) u_config (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .config_valid      (config_valid),
    .config_kind       (config_kind),
    .config_qid        (config_qid),
    .config_op         (config_op),
    .config_tag        (config_tag),
    .config_address    (config_address),
    .config_value      (config_value),
    .config_ready      (config_ready),
    .reply_valid       (reply_valid),
    .reply_data        (reply_data),
    .reply_pop         (reply_pop),
    .dram_enable       (dram_enable),
    .pt_base           (pt_base),
    .ring_base         (ring_base),
    .ring_size         (ring_size),
    .ring_head_write   (ring_head_write),
    .ring_tail_write   (ring_tail_write),
    .ring_wdata        (ring_wdata),
    .ring_head         (ring_head),
    .ring_tail         (ring_tail),
    .map_cleared       (map_cleared),
    .region_powered    (region_powered),
    .pwr_ack           (pwr_ack),
    .free_count        (free_count),
    .qconfig_write     (qconfig_write),
    .qconfig_queue     (qconfig_queue),
    .qconfig_enable    (qconfig_enable),
    .qconfig_lookahead (qconfig_lookahead),
    .queue_enable      (queue_enable),
    .queue_lookahead   (queue_lookahead),
    .queue_read        (queue_read),
    .queue_read_queue  (queue_read_queue),
    .read_head         (read_head),
    .read_written_tail (read_written_tail),
    .read_spill_lo     (read_spill_lo),
    .read_spill_hi     (read_spill_hi),
    .read_count_in     (read_count_in),
    .read_count_out    (read_count_out),
    .append_pulse      (append_valid),
    .dequeue_pulse     (transfer_valid),
    .spill_pulse       (seg_cpl_valid && seg_cpl_write),
    .refill_pulse      (seg_cpl_valid && !seg_cpl_write),
    .miss_pulse        (miss_pulse),
    .writeback_pulse   (writeback_pulse),
    .axi_error_pulse   (axi_error_pulse),
    .first_error       (first_error)
  );

  sq_map_cache u_map (
    .clk                   (clk),
    .rst_n_sync            (rst_n_sync),
    .map_req_valid         (map_req_valid),
    .map_req_ready         (map_req_ready),
    .map_req_op            (map_req_op),
    .map_req_queue         (map_req_queue),
    .map_req_page          (map_req_page),
    .map_req_dram          (map_req_dram),
    .map_rsp_valid         (map_rsp_valid),
    .map_rsp_queue         (map_rsp_queue),
    .map_rsp_page          (map_rsp_page),
    .map_rsp_dram          (map_rsp_dram),
    .pt_req_valid          (pt_req_valid),
    .pt_req_ready          (pt_req_ready),
    .pt_req_write          (pt_req_write),
    .pt_req_addr           (pt_req_addr),
    .pt_req_data           (pt_req_data),
    .pt_rsp_valid          (pt_rsp_valid),
    .pt_rsp_data           (pt_rsp_data),
    .pt_base               (pt_base),
    .clear_start           (map_clear_start),
    .cleared               (map_cleared),
    .dram_enable           (dram_enable),
    .drain                 (drain),
    .miss_count_pulse      (miss_pulse),
    .writeback_count_pulse (writeback_pulse),
    .bist_en               (bist_en),
    .bist_req              (bist_req),
    .bist_we               (bist_we),
    .bist_addr             (bist_addr),
    .bist_data             (bist_data),
    .bist_check            (bist_check),
    .bist_clear            (bist_clear),
    .bist_fail             (map_bist_fail)
  );

  sq_free_pool u_pool (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .page_valid     (pool_page_valid),
    .page           (pool_page),
    .page_take      (pool_page_take),
    .free_valid     (pool_free_valid),
    .free_ready     (pool_free_ready),
    .free_page      (pool_free_page),
    .ring_req_valid (ring_req_valid),
    .ring_req_ready (ring_req_ready),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_data  (ring_req_data),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_data  (ring_rsp_data),
    .ring_base      (ring_base),
    .ring_size      (ring_size),
    .ring_head_wr   (ring_head_write),
    .ring_tail_wr   (ring_tail_write),
    .ring_wdata     (ring_wdata),
    .ring_head      (ring_head),
    .ring_tail      (ring_tail),
    .dram_enable    (dram_enable),
    .drain          (drain),
    .bist_en        (bist_en),
    .bist_req       (bist_req),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (pool_bist_fail)
  );

  sq_order_tracker u_order (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .seg_req_valid   (seg_req_valid),
    .seg_req_ready   (seg_req_ready),
    .seg_req_write   (seg_req_write),
    .seg_req_page    (seg_req_page),
    .seg_req_seg     (seg_req_seg),
    .seg_req_slot    (seg_req_slot),
    .seg_cpl_valid   (seg_cpl_valid),
    .seg_cpl_write   (seg_cpl_write),
    .seg_cpl_slot    (seg_cpl_slot),
    .stage_release_valid (stage_release_valid),
    .stage_release_slot  (stage_release_slot),
    .free_req_valid  (free_req_valid),
    .free_req_ready  (free_req_ready),
    .free_req_page   (free_req_page),
    .pool_free_valid (pool_free_valid),
    .pool_free_ready (pool_free_ready),
    .pool_free_page  (pool_free_page),
    .pt_req_valid    (pt_req_valid),
    .pt_req_ready    (pt_req_ready),
    .pt_req_write    (pt_req_write),
    .pt_req_addr     (pt_req_addr),
    .pt_req_data     (pt_req_data),
    .pt_rsp_valid    (pt_rsp_valid),
    .pt_rsp_data     (pt_rsp_data),
    .ring_req_valid  (ring_req_valid),
    .ring_req_ready  (ring_req_ready),
    .ring_req_write  (ring_req_write),
    .ring_req_addr   (ring_req_addr),
    .ring_req_data   (ring_req_data),
    .ring_rsp_valid  (ring_rsp_valid),
    .ring_rsp_data   (ring_rsp_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_addr        (cmd_addr),
    .cmd_slot        (cmd_slot),
    .cmd_tag         (cmd_tag),
    .cmd_wdata       (cmd_wdata),
    .cmd_wstrb       (cmd_wstrb),
    .w_burst_sent    (axi_wvalid & axi_wready & axi_wlast),
    .cpl_valid       (cpl_valid),
    .cpl_op          (cpl_op),
    .cpl_tag         (cpl_tag),
    .cpl_slot        (cpl_slot),
    .cpl_error       (cpl_error),
    .cpl_data        (cpl_data),
    .engine_idle     (order_idle),
    .axi_error_pulse (axi_error_pulse),
    .first_error     (first_error)
  );

  // switched region

  // The region leaves reset one edge before its clamps open. Commands and staged beats are held from it
  // while it is isolated, so that it takes none that the always-on side still sees as waiting.
  assign region_cmd_valid = cmd_valid & ~iso_en;
  assign region_stage_valid = stage_valid & ~iso_en;

  sq_clock_gate u_sw_clock_gate (
    .clk         (clk),
    .enable      (region_clk_en),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  sq_spill_refill u_spill_refill (
    .clk         (region_clk),
    .rst_n       (region_rst_n),
    .cmd_valid   (region_cmd_valid),
    .cmd_ready   (sw_cmd_ready),
    .cmd_op      (cmd_op),
    .cmd_addr    (cmd_addr),
    .cmd_slot    (cmd_slot),
    .cmd_tag     (cmd_tag),
    .cmd_wdata   (cmd_wdata),
    .cmd_wstrb   (cmd_wstrb),
    .stage_valid (region_stage_valid),
    .stage_ready (sw_stage_ready),
    .stage_slot  (stage_slot),
    .stage_beat  (stage_beat),
    .stage_data  (stage_data),
    .rf_valid    (sw_rf_valid),
    .rf_ready    (rf_ready),
    .rf_slot     (sw_rf_slot),
    .rf_beat     (sw_rf_beat),
    .rf_data     (sw_rf_data),
    .cpl_valid   (sw_cpl_valid),
    .cpl_op      (sw_cpl_op),
    .cpl_tag     (sw_cpl_tag),
    .cpl_slot    (sw_cpl_slot),
    .cpl_error   (sw_cpl_error),
    .cpl_data    (sw_cpl_data),
    .busy        (sw_busy),
    .awvalid     (sw_awvalid),
    .awready     (sw_awready),
    .awid        (sw_awid),
    .awaddr      (sw_awaddr),
    .awlen       (sw_awlen),
    .wvalid      (sw_wvalid),
    .wready      (sw_wready),
    .wdata       (sw_wdata),
    .wstrb       (sw_wstrb),
    .wlast       (sw_wlast),
    .arvalid     (sw_arvalid),
    .arready     (sw_arready),
    .arid        (sw_arid),
    .araddr      (sw_araddr),
    .arlen       (sw_arlen),
    .bvalid      (sw_bvalid),
    .bid         (sw_bid),
    .bresp       (sw_bresp),
    .rvalid      (sw_rvalid),
    .rid         (sw_rid),
    .rdata       (sw_rdata),
    .rresp       (sw_rresp),
    .rlast       (sw_rlast),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (sw_bist_fail)
  );

  sq_iso_clamps u_iso (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .axi_rst_n      (axi_rst_n),
    .iso_en         (iso_en),
    .sw_cmd_ready   (sw_cmd_ready),
    .sw_stage_ready (sw_stage_ready),
    .sw_rf_valid    (sw_rf_valid),
    .sw_rf_slot     (sw_rf_slot),
    .sw_rf_beat     (sw_rf_beat),
    .sw_rf_data     (sw_rf_data),
    .sw_cpl_valid   (sw_cpl_valid),
    .sw_cpl_op      (sw_cpl_op),
    .sw_cpl_tag     (sw_cpl_tag),
    .sw_cpl_slot    (sw_cpl_slot),
    .sw_cpl_error   (sw_cpl_error),
    .sw_cpl_data    (sw_cpl_data),
    .sw_busy        (sw_busy),
    .sw_bist_fail   (sw_bist_fail),
    .sw_awvalid     (sw_awvalid),
    .sw_awid        (sw_awid),
    .sw_awaddr      (sw_awaddr),
    .sw_awlen       (sw_awlen),
    .sw_wvalid      (sw_wvalid),
    .sw_wdata       (sw_wdata),
    .sw_wstrb       (sw_wstrb),
    .sw_wlast       (sw_wlast),
    .sw_arvalid     (sw_arvalid),
    .sw_arid        (sw_arid),
    .sw_araddr      (sw_araddr),
    .sw_arlen       (sw_arlen),
    .sw_awready     (sw_awready),
    .sw_wready      (sw_wready),
    .sw_arready     (sw_arready),
    .sw_bvalid      (sw_bvalid),
    .sw_bid         (sw_bid),
    .sw_bresp       (sw_bresp),
    .sw_rvalid      (sw_rvalid),
    .sw_rid         (sw_rid),
    .sw_rdata       (sw_rdata),
    .sw_rresp       (sw_rresp),
    .sw_rlast       (sw_rlast),
    .cmd_ready      (cmd_ready),
    .stage_ready    (stage_ready),
    .rf_valid       (rf_valid),
    .rf_slot        (rf_slot),
    .rf_beat        (rf_beat),
    .rf_data        (rf_data),
    .cpl_valid      (cpl_valid),
    .cpl_op         (cpl_op),
    .cpl_tag        (cpl_tag),
    .cpl_slot       (cpl_slot),
    .cpl_error      (cpl_error),
    .cpl_data       (cpl_data),
    .region_busy    (region_busy),
    .bist_fail      (region_bist_fail),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast)
  );

  // power handshake

  // a spill being copied out counts as work handed to the region
  sq_power_ctrl u_power (
    .clk                 (clk),
    .rst_n_sync          (rst_n_sync),
    .test_mode           (test_mode),
    .pwr_req_in          (pwr_req),
    .pwr_ack             (pwr_ack),
    .drain               (drain),
    .engine_idle         (order_idle & sched_idle),
    .region_busy_clamped (region_busy),
    .iso_en              (iso_en),
    .iso_state           (),
    .region_clk_en       (region_clk_en),
    .region_rst_n        (region_rst_n),
    .region_powered      (region_powered),
    .power_settled       (power_settled)
  );

  // test and pass-through
  sq_passthrough u_pt (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  sq_tap u_tap (
    .jtag_tck     (jtag_tck),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tdo     (jtag_tdo),
    .mbist_run    (mbist_run),
    .mbist_status (mbist_status_clk)
  );

  assign bist_fail = {region_bist_fail, pool_bist_fail, map_bist_fail, bank_bist_fail};

  sq_mbist u_mbist (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .run_async       (mbist_run),
    .bist_en         (bist_en),
    .bist_req        (bist_req),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .region_powered  (region_powered),
    .power_settled   (power_settled),
    .status          (mbist_status_clk),
    .map_clear_start (map_clear_start)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // page buffer accesses land only in frames of the right state
  assert property (@(posedge clk) disable iff (!rst_n_sync) write_valid |-> frame_resident[write_row[ROW_BITS-1:2]]);
  assert property (@(posedge clk) disable iff (!rst_n_sync) egress_read |-> frame_resident[egress_row[ROW_BITS-1:2]]);
  assert property (@(posedge clk) disable iff (!rst_n_sync) spill_grant |-> !frame_resident[spill_row[ROW_BITS-1:2]]);

endmodule
