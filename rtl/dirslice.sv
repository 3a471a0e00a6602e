// Directory cache slice for one memory channel of the coherence controller.
module dirslice #(
  parameter int MB_ENTRIES = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // HOME AGENT
  input  logic         ha_req_valid,
  input  logic [63:0]  ha_req_data,
  output logic         ha_rsp_valid,
  output logic [23:0]  ha_rsp_data,
  output logic         ha_fill_valid,
  output logic [23:0]  ha_fill_data,

  // MEMORY CONTROLLER
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic         mc_req_write,
  output logic [45:0]  mc_req_addr,
  input  logic         mc_rdata_valid,
  output logic         mc_rdata_ready,
  input  logic [511:0] mc_rdata,
  output logic         mc_wdata_valid,
  input  logic         mc_wdata_ready,
  output logic [511:0] mc_wdata,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // MESH LINKS
  input  logic [575:0] mesh_we_in,
  output logic [575:0] mesh_we_out,
  input  logic [575:0] mesh_ew_in,
  output logic [575:0] mesh_ew_out,

  // TEST
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ENTRY_BITS = $clog2(MB_ENTRIES);

  // RESETS
  logic core_rst_sync;
  logic ring_rst_sync;
  logic core_rst;
  logic ring_rst;

  ds_sync u_core_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_rst_sync)
  );

  ds_sync u_ring_sync (
    .clk      (ring_clk),
    .data_in  (ring_rst_n),
    .data_out (ring_rst_sync)
  );

  assign core_rst = ~core_rst_sync;
  assign ring_rst = ~ring_rst_sync;

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // NETS
  logic                  cfg_enable;
  logic [3:0]            cfg_sockets;
  logic [1:0]            cfg_clusters;
  logic [15:0]           cfg_waydis;
  logic                  config_open;
  logic                  status_enabled;
  logic                  status_flush_busy;
  logic                  status_init_busy;
  logic                  serve;

  logic                  error_valid;
  logic [2:0]            error_cause;
  logic [14:0]           error_info;
  logic                  pipe_err_valid;
  logic [2:0]            pipe_err_cause;
  logic [14:0]           pipe_err_info;
  logic                  fill_err_valid;
  logic [2:0]            fill_err_cause;
  logic [14:0]           fill_err_info;

  logic                  pipe_busy;
  logic                  pipe_tag_read;
  logic [5:0]            pipe_tag_set;
  logic [28:0]           tag_lookup;
  logic [15:0]           tag_hit;
  logic [15:0]           tag_valid;
  logic [15:0]           tag_dirty;
  logic [15:0][28:0]     tag_value;
  logic [15:0][28:0]     tag_stored;
  logic                  pipe_tag_write;
  logic [5:0]            pipe_tag_write_set;
  logic [3:0]            pipe_tag_write_way;
  logic [15:0]           pipe_tag_write_select;
  logic                  pipe_tag_write_mark;
  logic [28:0]           pipe_tag_write_tag;
  logic                  fill_tag_write;
  logic [5:0]            fill_tag_write_set;
  logic [3:0]            fill_tag_write_way;
  logic                  fill_tag_write_dirty;
  logic [28:0]           fill_tag_write_tag;
  logic                  fill_tag_accept;
  logic                  init_tag_read;
  logic [5:0]            init_tag_set;
  logic                  clear_valid;
  logic [5:0]            clear_set;

  logic [5:0]            repl_set;
  logic [15:0]           repl_eligible;
  logic [3:0]            repl_way;
  logic                  repl_found;
  logic [3:0]            repl_second_way;
  logic                  repl_second_found;
  logic                  touch_valid;
  logic [5:0]            touch_set;
  logic [3:0]            touch_way;

  logic [34:0]           mb_t1_line;
  logic [34:0]           mb_t2_line;
  logic                  mb_t1_active;
  logic                  mb_match;
  logic [ENTRY_BITS-1:0] mb_match_index;
  logic                  mb_match_full;
  logic [15:0]           mb_t1_claimed;
  logic                  mb_prior_alloc;
  logic [3:0]            mb_prior_way;
  logic                  mb_free;
  logic [ENTRY_BITS-1:0] mb_free_index;
  logic                  mb_alloc;
  logic                  mb_merge;
  logic [3:0]            mb_alloc_way;
  logic                  mb_alloc_victim_dirty;
  logic [28:0]           mb_alloc_victim_tag;
  logic [18:0]           mb_update;
  logic                  mb_ripe_valid;
  logic [ENTRY_BITS-1:0] mb_ripe_index;
  logic                  mb_empty;

  logic                  issue_valid;
  logic [34:0]           issue_line;
  logic                  issue_blocked;
  logic                  issue_take;
  logic [ENTRY_BITS-1:0] return_index;
  logic [34:0]           return_line;
  logic [3:0]            return_way;
  logic                  return_take;
  logic                  retire_valid;
  logic [5:0]            retire_set;
  logic [3:0]            retire_way;
  logic [28:0]           retire_tag;
  logic                  retire_done;

  logic [ENTRY_BITS-1:0] fill_index;
  logic [2:0]            fill_count;
  logic [2:0]            fill_ripe;
  logic [MB_ENTRIES-1:0] fill_select;
  logic                  fill_t2_match;
  logic [1:0]            fill_slot;
  logic                  fill_advanced;
  logic [18:0]           fill_update;
  logic                  release_valid;
  logic                  fill_ready_next;
  logic                  fill_ready_after;
  logic                  fill_empty;

  logic [3:0]            data_read_valid;
  logic [3:0][1:0]       data_read_group;
  logic [3:0][7:0]       data_read_row;
  logic [127:0]          data_word;
  logic [7:0]            data_syndrome;
  logic [3:0]            drain_valid;
  logic [3:0][1:0]       drain_group;
  logic [3:0][7:0]       drain_row;
  logic [3:0][127:0]     drain_word;
  logic [3:0]            drain_grant;
  logic [3:0]            drain_first;
  logic [3:0]            fill_claim;
  logic [3:0]            fill_write;
  logic [1:0]            fill_group;
  logic [7:0]            fill_row;
  logic [3:0][127:0]     fill_word;
  logic [3:0]            victim_read;
  logic [1:0]            victim_group;
  logic [7:0]            victim_row;
  logic [3:0]            victim_grant;
  logic [3:0][127:0]     victim_word;

  logic                  t6_hit_valid;
  logic [11:0]           t6_location;
  logic                  t3_read_valid;
  logic [11:0]           t3_read_location;
  logic                  wq_space_ok;
  logic [11:0]           wq_lookup_location;
  logic                  wq_lookup_hit;
  logic [119:0]          wq_lookup_word;
  logic [119:0]          wq_write_data;
  logic [7:0]            wq_write_check;
  logic                  wq_empty;

  logic [14:0]           upd_entry_in;
  logic [2:0]            upd_opcode;
  logic [3:0]            upd_requester;
  logic [14:0]           upd_entry_out;

  logic [9:0]            victim_query;
  logic                  victim_in_flight;
  logic [3:0]            victim_queued;
  logic [3:0]            victim_claim;
  logic [3:0]            victim_claim_drain;
  logic [3:0]            bank_claim;

  logic                  flush_valid;
  logic [5:0]            flush_set;
  logic [3:0]            flush_way;
  logic [28:0]           flush_tag;
  logic                  flush_done;

  logic                  wbb_write_valid;
  logic [34:0]           wbb_write_line;
  logic [1:0]            wbb_write_slot;
  logic                  wbb_write_take;
  logic                  wbb_write_accept;
  logic [1:0]            wbb_accept_slot;
  logic                  wbb_data_valid;
  logic [511:0]          wbb_data;
  logic                  wbb_data_take;
  logic                  wbb_block;
  logic                  wbb_empty;
  logic                  mcif_idle;

  // REGISTER RING
  ds_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .cfg_enable        (cfg_enable),
    .cfg_sockets       (cfg_sockets),
    .cfg_clusters      (cfg_clusters),
    .cfg_waydis        (cfg_waydis),
    .config_open       (config_open),
    .status_enabled    (status_enabled),
    .status_flush_busy (status_flush_busy),
    .status_init_busy  (status_init_busy),
    .error_valid       (error_valid),
    .error_cause       (error_cause),
    .error_info        (error_info)
  );

  // The pipeline reports causes 0 to 4 and the fill path 5 and 6, so the
  // pipeline's report is the lower cause when both come in one cycle.
  assign error_valid = pipe_err_valid | fill_err_valid;
  assign error_cause = pipe_err_valid ? pipe_err_cause : fill_err_cause;
  assign error_info = pipe_err_valid ? pipe_err_info : fill_err_info;

  // INIT AND DISABLE
  ds_init u_init (
    .clk               (core_clk),
    .rst               (core_rst),
    .cfg_enable        (cfg_enable),
    .serve             (serve),
    .config_open       (config_open),
    .status_enabled    (status_enabled),
    .status_flush_busy (status_flush_busy),
    .status_init_busy  (status_init_busy),
    .pipe_busy         (pipe_busy),
    .wq_empty          (wq_empty),
    .mb_empty          (mb_empty),
    .fill_empty        (fill_empty),
    .wbb_empty         (wbb_empty),
    .mcif_idle         (mcif_idle),
    .tag_read          (init_tag_read),
    .tag_read_set      (init_tag_set),
    .tag_valid         (tag_valid),
    .tag_dirty         (tag_dirty),
    .tag_stored        (tag_stored),
    .clear_valid       (clear_valid),
    .clear_set         (clear_set),
    .flush_valid       (flush_valid),
    .flush_set         (flush_set),
    .flush_way         (flush_way),
    .flush_tag         (flush_tag),
    .flush_done        (flush_done)
  );

  // REQUEST PIPELINE
  ds_req_pipe #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_pipe (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .req_valid             (ha_req_valid),
    .req_data              (ha_req_data),
    .rsp_valid             (ha_rsp_valid),
    .rsp_data              (ha_rsp_data),
    .serve                 (serve),
    .cfg_sockets           (cfg_sockets),
    .cfg_clusters          (cfg_clusters),
    .cfg_waydis            (cfg_waydis),
    .busy                  (pipe_busy),
    .tag_read_valid        (pipe_tag_read),
    .tag_read_set          (pipe_tag_set),
    .tag_lookup            (tag_lookup),
    .tag_hit               (tag_hit),
    .tag_valid             (tag_valid),
    .tag_dirty             (tag_dirty),
    .tag_value             (tag_value),
    .tag_write_valid       (pipe_tag_write),
    .tag_write_set         (pipe_tag_write_set),
    .tag_write_way         (pipe_tag_write_way),
    .tag_write_select      (pipe_tag_write_select),
    .tag_write_mark        (pipe_tag_write_mark),
    .tag_write_tag         (pipe_tag_write_tag),
    .repl_set              (repl_set),
    .repl_eligible         (repl_eligible),
    .repl_way              (repl_way),
    .repl_found            (repl_found),
    .repl_second_way       (repl_second_way),
    .repl_second_found     (repl_second_found),
    .touch_valid           (touch_valid),
    .touch_set             (touch_set),
    .touch_way             (touch_way),
    .mb_t1_line            (mb_t1_line),
    .mb_t1_claimed         (mb_t1_claimed),
    .mb_t2_line            (mb_t2_line),
    .mb_t1_active          (mb_t1_active),
    .mb_match              (mb_match),
    .mb_match_index        (mb_match_index),
    .mb_match_full         (mb_match_full),
    .mb_prior_alloc        (mb_prior_alloc),
    .mb_prior_way          (mb_prior_way),
    .mb_free               (mb_free),
    .mb_free_index         (mb_free_index),
    .mb_alloc              (mb_alloc),
    .mb_merge              (mb_merge),
    .mb_alloc_way          (mb_alloc_way),
    .mb_alloc_victim_dirty (mb_alloc_victim_dirty),
    .mb_alloc_victim_tag   (mb_alloc_victim_tag),
    .mb_update             (mb_update),
    .mb_ripe_valid         (mb_ripe_valid),
    .mb_ripe_index         (mb_ripe_index),
    .data_read_valid       (data_read_valid),
    .data_read_group       (data_read_group),
    .data_read_row         (data_read_row),
    .data_word             (data_word),
    .data_syndrome         (data_syndrome),
    .bank_claim            (bank_claim),
    .t3_read_valid         (t3_read_valid),
    .t3_read_location      (t3_read_location),
    .t6_hit_valid          (t6_hit_valid),
    .t6_location           (t6_location),
    .wq_space_ok           (wq_space_ok),
    .wq_lookup_location    (wq_lookup_location),
    .wq_lookup_hit         (wq_lookup_hit),
    .wq_lookup_word        (wq_lookup_word),
    .wq_write_data         (wq_write_data),
    .upd_entry_in          (upd_entry_in),
    .upd_opcode            (upd_opcode),
    .upd_requester         (upd_requester),
    .upd_entry_out         (upd_entry_out),
    .victim_query          (victim_query),
    .victim_in_flight      (victim_in_flight),
    .err_valid             (pipe_err_valid),
    .err_cause             (pipe_err_cause),
    .err_info              (pipe_err_info)
  );

  // The pipeline's decoder works on the T4 word and its encoder on the T7 word.
  ds_ecc u_ecc (
    .decode_word     (data_word),
    .decode_syndrome (data_syndrome),
    .decode_data     (),
    .decode_single   (),
    .decode_double   (),
    .encode_data     (wq_write_data),
    .encode_check    (wq_write_check)
  );

  ds_updater u_updater (
    .entry_in  (upd_entry_in),
    .opcode    (upd_opcode),
    .requester (upd_requester),
    .entry_out (upd_entry_out)
  );

  ds_repl u_repl (
    .clk          (core_clk),
    .rst          (core_rst),
    .lookup_set   (repl_set),
    .eligible     (repl_eligible),
    .victim_way   (repl_way),
    .victim_found (repl_found),
    .second_way   (repl_second_way),
    .second_found (repl_second_found),
    .touch_valid  (touch_valid),
    .touch_set    (touch_set),
    .touch_way    (touch_way)
  );

  // TAG ARRAY
  ds_tag_array u_tag (
    .clk         (core_clk),
    .test_enable (scan_en),
    .read_valid  (pipe_tag_read),
    .read_set    (pipe_tag_set),
    .flush_read  (init_tag_read),
    .flush_set   (init_tag_set),
    .lookup_next (tag_lookup),
    .way_hit     (tag_hit),
    .way_valid   (tag_valid),
    .way_dirty   (tag_dirty),
    .way_tag     (tag_value),
    .way_stored_tag (tag_stored),
    .pipe_write  (pipe_tag_write),
    .pipe_set    (pipe_tag_write_set),
    .pipe_way    (pipe_tag_write_way),
    .pipe_select (pipe_tag_write_select),
    .pipe_mark   (pipe_tag_write_mark),
    .pipe_tag    (pipe_tag_write_tag),
    .fill_write  (fill_tag_write),
    .fill_set    (fill_tag_write_set),
    .fill_way    (fill_tag_write_way),
    .fill_dirty  (fill_tag_write_dirty),
    .fill_tag    (fill_tag_write_tag),
    .fill_open   (fill_tag_accept),
    .clear_write (clear_valid),
    .clear_set   (clear_set)
  );

  // DATA ARRAY
  ds_data_array u_data (
    .clk          (core_clk),
    .read_valid   (data_read_valid),
    .read_group   (data_read_group),
    .read_row     (data_read_row),
    .read_word    (data_word),
    .drain_valid  (drain_valid),
    .drain_group  (drain_group),
    .drain_row    (drain_row),
    .drain_word   (drain_word),
    .drain_grant  (drain_grant),
    .fill_valid   (fill_write),
    .fill_group   (fill_group),
    .fill_row     (fill_row),
    .fill_word    (fill_word),
    .fill_grant   (),
    .victim_valid (victim_read),
    .victim_group (victim_group),
    .victim_row   (victim_row),
    .victim_grant (victim_grant),
    .victim_word  (victim_word)
  );

  // WRITE QUEUE
  ds_wq u_wq (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .write_word      ({wq_write_check, wq_write_data}),
    .t3_valid        (t3_read_valid),
    .t3_location     (t3_read_location),
    .t6_valid        (t6_hit_valid),
    .t6_location     (t6_location),
    .space_ok        (wq_space_ok),
    .lookup_location (wq_lookup_location),
    .lookup_hit      (wq_lookup_hit),
    .lookup_word     (wq_lookup_word),
    .drain_valid     (drain_valid),
    .drain_group     (drain_group),
    .drain_row       (drain_row),
    .drain_word      (drain_word),
    .drain_grant     (drain_grant),
    .drain_first     (drain_first),
    .victim_query    (victim_query),
    .victim_busy     (victim_queued),
    .claim_drain     (victim_claim_drain),
    .empty           (wq_empty)
  );

  // MISS BUFFER
  ds_mb #(
    .ENTRIES    (MB_ENTRIES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_mb (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .test_enable         (scan_en),
    .t1_line             (mb_t1_line),
    .t1_claimed          (mb_t1_claimed),
    .t1_active           (mb_t1_active),
    .t2_line             (mb_t2_line),
    .t2_match            (mb_match),
    .t2_match_index      (mb_match_index),
    .t2_match_full       (mb_match_full),
    .t2_prior_alloc      (mb_prior_alloc),
    .t2_prior_way        (mb_prior_way),
    .t2_free             (mb_free),
    .t2_free_index       (mb_free_index),
    .alloc_valid         (mb_alloc),
    .alloc_way           (mb_alloc_way),
    .alloc_victim_dirty  (mb_alloc_victim_dirty),
    .alloc_victim_tag    (mb_alloc_victim_tag),
    .merge_valid         (mb_merge),
    .update              (mb_update),
    .ripe_valid          (mb_ripe_valid),
    .ripe_index          (mb_ripe_index),
    .issue_valid         (issue_valid),
    .issue_line          (issue_line),
    .issue_blocked       (issue_blocked),
    .issue_take          (issue_take),
    .return_index        (return_index),
    .return_line         (return_line),
    .return_way          (return_way),
    .return_take         (return_take),
    .retire_valid        (retire_valid),
    .retire_set          (retire_set),
    .retire_way          (retire_way),
    .retire_tag          (retire_tag),
    .retire_done         (retire_done),
    .fill_index          (fill_index),
    .fill_count          (fill_count),
    .fill_select         (fill_select),
    .fill_ripe           (fill_ripe),
    .fill_t2_match       (fill_t2_match),
    .fill_slot           (fill_slot),
    .fill_advanced       (fill_advanced),
    .fill_update         (fill_update),
    .release_valid       (release_valid),
    .empty               (mb_empty)
  );

  // FILL PATH
  ds_fill #(
    .ENTRIES    (MB_ENTRIES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_fill (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .load_ready_next  (fill_ready_next),
    .load_ready_after (fill_ready_after),
    .load_valid       (return_take),
    .load_data        (mc_rdata),
    .load_index       (return_index),
    .load_line        (return_line),
    .load_way         (return_way),
    .entry_index      (fill_index),
    .entry_select     (fill_select),
    .entry_count      (fill_count),
    .entry_ripe       (fill_ripe),
    .entry_t2_match   (fill_t2_match),
    .apply_slot       (fill_slot),
    .apply_advanced   (fill_advanced),
    .apply_update     (fill_update),
    .release_valid    (release_valid),
    .write_valid      (fill_write),
    .write_group      (fill_group),
    .write_row        (fill_row),
    .write_word       (fill_word),
    .bank_read_valid  (data_read_valid),
    .bank_read_group  (data_read_group),
    .bank_drain_first (drain_first),
    .bank_claim       (fill_claim),
    .tag_write_valid  (fill_tag_write),
    .tag_write_set    (fill_tag_write_set),
    .tag_write_way    (fill_tag_write_way),
    .tag_write_dirty  (fill_tag_write_dirty),
    .tag_write_tag    (fill_tag_write_tag),
    .tag_write_accept (fill_tag_accept),
    .notice_valid     (ha_fill_valid),
    .notice_data      (ha_fill_data),
    .err_valid        (fill_err_valid),
    .err_cause        (fill_err_cause),
    .err_info         (fill_err_info),
    .empty            (fill_empty)
  );

  // BANK CLAIMS
  // A fill word that has waited 16 cycles for a bank, or a victim that has
  // waited 64, claims the bank for one cycle, and the pipeline refuses a
  // hit at T2 to it.
  assign bank_claim = fill_claim | victim_claim;

  // WRITEBACK BUFFER
  ds_wbb u_wbb (
    .clk          (core_clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .retire_valid (retire_valid),
    .retire_set   (retire_set),
    .retire_way   (retire_way),
    .retire_tag   (retire_tag),
    .retire_done  (retire_done),
    .flush_valid  (flush_valid),
    .flush_set    (flush_set),
    .flush_way    (flush_way),
    .flush_tag    (flush_tag),
    .flush_done   (flush_done),
    .victim_query (victim_query),
    .stage_busy   (victim_in_flight),
    .queue_busy   (victim_queued),
    .bank_claim   (victim_claim),
    .claim_drain  (victim_claim_drain),
    .read_valid   (victim_read),
    .read_group   (victim_group),
    .read_row     (victim_row),
    .read_grant   (victim_grant),
    .read_word    (victim_word),
    .write_valid  (wbb_write_valid),
    .write_line   (wbb_write_line),
    .write_slot   (wbb_write_slot),
    .write_take   (wbb_write_take),
    .write_accept (wbb_write_accept),
    .accept_slot  (wbb_accept_slot),
    .data_valid   (wbb_data_valid),
    .data         (wbb_data),
    .data_take    (wbb_data_take),
    .block_line   (issue_line),
    .block        (wbb_block),
    .empty        (wbb_empty)
  );

  // MEMORY INTERFACE
  ds_mcif u_mcif (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .mc_req_valid    (mc_req_valid),
    .mc_req_ready    (mc_req_ready),
    .mc_req_write    (mc_req_write),
    .mc_req_addr     (mc_req_addr),
    .mc_rdata_valid  (mc_rdata_valid),
    .mc_rdata_ready  (mc_rdata_ready),
    .mc_wdata_valid  (mc_wdata_valid),
    .mc_wdata_ready  (mc_wdata_ready),
    .mc_wdata        (mc_wdata),
    .read_valid      (issue_valid),
    .read_line       (issue_line),
    .read_blocked    (issue_blocked | wbb_block),
    .read_take       (issue_take),
    .fill_ready_next  (fill_ready_next),
    .fill_ready_after (fill_ready_after),
    .return_take     (return_take),
    .write_valid     (wbb_write_valid),
    .write_line      (wbb_write_line),
    .write_slot      (wbb_write_slot),
    .write_take      (wbb_write_take),
    .write_accept    (wbb_write_accept),
    .accept_slot     (wbb_accept_slot),
    .data_valid      (wbb_data_valid),
    .data            (wbb_data),
    .data_take       (wbb_data_take),
    .idle            (mcif_idle)
  );

  // MESH LINKS
  ds_mesh u_mesh (
    .clk    (core_clk),
    .we_in  (mesh_we_in),
    .ew_in  (mesh_ew_in),
    .we_out (mesh_we_out),
    .ew_out (mesh_ew_out)
  );

endmodule
