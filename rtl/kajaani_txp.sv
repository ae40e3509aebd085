// =============================================================================
// kajaani_txp.sv
// Transmit queue poller, top level
// =============================================================================

module kajaani_txp #(
  parameter int LANES = 16
) (
  // West: host read port
  output logic         host_req_valid,
  output logic [57:0]  host_req_addr,
  output logic [7:0]   host_req_tag,
  input  logic         host_req_ready,
  input  logic         host_cpl_valid,
  input  logic [7:0]   host_cpl_tag,
  input  logic [511:0] host_cpl_data,
  output logic         host_cpl_ready,
  input  logic         div_sync,

  // South: fetch port, clock, reset and test
  output logic         fch_valid,
  output logic [45:0]  fch_desc,
  input  logic         fch_ready,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  // Read only by the scan chains, which are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // North: doorbell hints
  input  logic         hint_valid,
  // Bits [63:30] are reserved and unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  hint_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // East: register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         clk_ring,
  input  logic         rst_ring_n
);

  // ===========================================================================
  // Wires
  // ===========================================================================

  // Clocks and resets
  logic                    clk_core_gated;
  logic                    clk_half;
  logic                    clk_quarter;
  logic                    core_reset_n;
  logic                    host_port_reset_n;
  logic                    fetch_port_reset_n;
  logic                    ring_reset_n;
  logic [1:0]              phase;
  logic                    div_sync_mismatch;
  logic                    mismatch_clear;

  // Sweep and settings
  logic                    sweep_busy;
  logic [7:0]              sweep_line;
  logic [1:0]              engine;
  logic [15:0]             tick_period;

  // Host requests and tag check
  logic                    request_push;
  logic [7:0]              request_line;
  logic [51:0]             request_address;
  logic                    request_space;
  logic                    check_valid;
  logic [7:0]              check_line;
  logic                    check_keep;
  logic                    check_drop;

  // Waiting beat
  logic                    beat_waiting;
  logic [7:0]              beat_line;
  logic [255:0]            beat_index;
  logic                    beat_high_half;
  logic                    beat_taken;
  logic                    slot_hold;

  // Hint buffer
  logic                    hint_waiting;
  logic                    hint_waiting_next;
  logic [7:0]              hint_line;
  logic [3:0]              hint_lane;
  logic [15:0]             hint_index;
  logic                    hint_taken;

  // Configuration commands
  logic                    config_valid;
  logic                    config_taken;
  logic [1:0]              config_kind;
  logic [7:0]              config_line;
  logic [3:0]              config_lane;
  logic [15:0]             config_index;
  logic [3:0]              config_size;
  logic                    config_done;

  // Poll scheduler commands and status
  logic                    swap_request;
  logic                    release_valid;
  logic [7:0]              release_line;
  logic                    stale_mark;
  logic [7:0]              stale_line;
  logic                    schedule_write;
  logic [7:0]              schedule_write_line;
  logic [63:0]             schedule_write_data;
  logic                    active_schedule;
  logic                    swap_done;
  logic                    release_line_lost;
  logic [15:0]             count_unexpected;
  logic [15:0]             count_stale;
  logic [15:0]             count_timeout;
  logic [15:0]             count_late;
  logic [7:0]              lost_line;

  // Ring handshake
  logic                    request;
  logic [24:0]             access_hold;
  logic                    acknowledge;
  logic [15:0]             read_hold;

  // Revisits
  logic                    revisit_due;
  logic [7:0]              revisit_line;
  logic                    revisit_taken;

  // Slot
  logic                    slot_read;
  logic [7:0]              slot_line;
  logic                    slot_half;
  logic [3:0]              slot_lane;
  logic                    slot_merge;
  logic                    slot_take;
  logic                    slot_activate;
  logic                    slot_deactivate;
  logic                    slot_resize;
  logic                    slot_final;
  logic [3:0]              slot_size;
  logic [LANES-1:0]        slot_mask;
  logic [16*LANES-1:0]     slot_value;

  // Slot write and hand-off record
  logic                    write_valid;
  logic                    line_pending;
  logic [LANES-1:0]        record_take;
  logic [16*LANES-1:0]     record_first;
  logic [16*LANES-1:0]     record_count;

  // Schedule macros
  logic                    sched0_enable;
  logic                    sched0_write;
  logic [7:0]              sched0_address;
  logic [63:0]             sched0_write_data;
  logic [63:0]             sched0_read_data;
  logic                    sched1_enable;
  logic                    sched1_write;
  logic [7:0]              sched1_address;
  logic [63:0]             sched1_write_data;
  logic [63:0]             sched1_read_data;

  // Index, ring-size and pending macros
  logic                    last_lo_enable;
  logic                    last_hi_enable;
  logic                    fetched_lo_enable;
  logic                    fetched_hi_enable;
  logic                    ring_size_enable;
  logic                    index_write;
  logic [7:0]              index_address;
  logic [127:0]            last_lo_write_data;
  logic [127:0]            last_hi_write_data;
  logic [127:0]            fetched_lo_write_data;
  logic [127:0]            fetched_hi_write_data;
  logic [127:0]            ring_size_write_data;
  logic [127:0]            last_lo_read_data;
  logic [127:0]            last_hi_read_data;
  logic [127:0]            fetched_lo_read_data;
  logic [127:0]            fetched_hi_read_data;
  logic [127:0]            ring_size_read_data;
  logic                    pend_act_enable;
  logic                    pend_act_write;
  logic [6:0]              pend_act_address;
  logic [63:0]             pend_act_write_data;
  logic [63:0]             pend_act_read_data;

  // ===========================================================================
  // Scan
  // ===========================================================================

  assign scan_out = '0;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  txp_clkrst u_clkrst (
    .clk_core           (clk_core),
    .clk_ring           (clk_ring),
    .rst_core_n         (rst_core_n),
    .rst_ring_n         (rst_ring_n),
    .test_mode          (test_mode),
    .div_sync           (div_sync),
    .mismatch_clear     (mismatch_clear),
    .clk_core_gated     (clk_core_gated),
    .clk_half           (clk_half),
    .clk_quarter        (clk_quarter),
    .core_reset_n       (core_reset_n),
    .host_port_reset_n  (host_port_reset_n),
    .fetch_port_reset_n (fetch_port_reset_n),
    .ring_reset_n       (ring_reset_n),
    .phase              (phase),
    .div_sync_mismatch  (div_sync_mismatch)
  );

  // ===========================================================================
  // Host port and poll scheduler
  // ===========================================================================

  txp_host_if #(
    .LANES (LANES)
  ) u_host_if (
    .clk               (clk_core_gated),
    .reset_n           (core_reset_n),
    .port_reset_n      (host_port_reset_n),
    .half_edge_next    (phase[0]),
    .sweep_busy        (sweep_busy),
    .host_req_valid    (host_req_valid),
    .host_req_addr     (host_req_addr),
    .host_req_tag      (host_req_tag),
    .host_req_ready    (host_req_ready),
    .host_cpl_valid    (host_cpl_valid),
    .host_cpl_tag      (host_cpl_tag),
    .host_cpl_data     (host_cpl_data),
    .host_cpl_ready    (host_cpl_ready),
    .request_push      (request_push),
    .request_line      (request_line),
    .request_address   (request_address),
    .request_space     (request_space),
    .check_valid       (check_valid),
    .check_line        (check_line),
    .check_keep        (check_keep),
    .check_drop        (check_drop),
    .beat_waiting      (beat_waiting),
    .beat_line         (beat_line),
    .beat_index        (beat_index),
    .beat_high_half    (beat_high_half),
    .beat_taken        (beat_taken),
    .slot_hold         (slot_hold),
    .hint_waiting_next (hint_waiting_next)
  );

  txp_poll_sched u_poll_sched (
    .clk                 (clk_core_gated),
    .reset_n             (core_reset_n),
    .sweep_busy          (sweep_busy),
    .sweep_line          (sweep_line),
    .sched0_enable       (sched0_enable),
    .sched0_write        (sched0_write),
    .sched0_address      (sched0_address),
    .sched0_write_data   (sched0_write_data),
    .sched0_read_data    (sched0_read_data),
    .sched1_enable       (sched1_enable),
    .sched1_write        (sched1_write),
    .sched1_address      (sched1_address),
    .sched1_write_data   (sched1_write_data),
    .sched1_read_data    (sched1_read_data),
    .request_push        (request_push),
    .request_line        (request_line),
    .request_address     (request_address),
    .request_space       (request_space),
    .check_valid         (check_valid),
    .check_line          (check_line),
    .check_keep          (check_keep),
    .check_drop          (check_drop),
    .tick_period         (tick_period),
    .swap_request        (swap_request),
    .release_valid       (release_valid),
    .release_line        (release_line),
    .stale_mark          (stale_mark),
    .stale_line          (stale_line),
    .schedule_write      (schedule_write),
    .schedule_write_line (schedule_write_line),
    .schedule_write_data (schedule_write_data),
    .active_schedule     (active_schedule),
    .swap_done           (swap_done),
    .release_line_lost   (release_line_lost),
    .count_unexpected    (count_unexpected),
    .count_stale         (count_stale),
    .count_timeout       (count_timeout),
    .count_late          (count_late),
    .lost_line           (lost_line)
  );

  txp_sram_256x64 u_sched0 (
    .clk        (clk_core_gated),
    .enable     (sched0_enable),
    .write      (sched0_write),
    .address    (sched0_address),
    .write_data (sched0_write_data),
    .read_data  (sched0_read_data)
  );

  txp_sram_256x64 u_sched1 (
    .clk        (clk_core_gated),
    .enable     (sched1_enable),
    .write      (sched1_write),
    .address    (sched1_address),
    .write_data (sched1_write_data),
    .read_data  (sched1_read_data)
  );

  // ===========================================================================
  // Hints
  // ===========================================================================

  txp_hint_if u_hint_if (
    .clk_quarter       (clk_quarter),
    .clk               (clk_core_gated),
    .reset_n           (core_reset_n),
    .phase             (phase),
    .sweep_busy        (sweep_busy),
    .engine            (engine),
    .hint_valid        (hint_valid),
    .hint_data         (hint_data[29:0]),
    .hint_waiting      (hint_waiting),
    .hint_waiting_next (hint_waiting_next),
    .hint_line         (hint_line),
    .hint_lane         (hint_lane),
    .hint_index        (hint_index),
    .hint_taken        (hint_taken)
  );

  // ===========================================================================
  // Update slots
  // ===========================================================================

  txp_slot_arb #(
    .LANES (LANES)
  ) u_slot_arb (
    .clk             (clk_core_gated),
    .reset_n         (core_reset_n),
    .half_edge_next  (phase[0]),
    .hint_waiting    (hint_waiting),
    .hint_line       (hint_line),
    .hint_lane       (hint_lane),
    .hint_index      (hint_index),
    .hint_taken      (hint_taken),
    .beat_waiting    (beat_waiting),
    .beat_line       (beat_line),
    .beat_index      (beat_index),
    .beat_high_half  (beat_high_half),
    .beat_taken      (beat_taken),
    .slot_hold       (slot_hold),
    .config_valid    (config_valid),
    .config_kind     (config_kind),
    .config_line     (config_line),
    .config_lane     (config_lane),
    .config_index    (config_index),
    .config_size     (config_size),
    .config_taken    (config_taken),
    .revisit_due     (revisit_due),
    .revisit_line    (revisit_line),
    .revisit_taken   (revisit_taken),
    .slot_read       (slot_read),
    .slot_line       (slot_line),
    .slot_half       (slot_half),
    .slot_lane       (slot_lane),
    .slot_merge      (slot_merge),
    .slot_take       (slot_take),
    .slot_activate   (slot_activate),
    .slot_deactivate (slot_deactivate),
    .slot_resize     (slot_resize),
    .slot_final      (slot_final),
    .slot_size       (slot_size),
    .slot_mask       (slot_mask),
    .slot_value      (slot_value)
  );

  txp_update #(
    .LANES (LANES)
  ) u_update (
    .clk                   (clk_core_gated),
    .reset_n               (core_reset_n),
    .sweep_busy            (sweep_busy),
    .sweep_word            (sweep_line[6:0]),
    .slot_read             (slot_read),
    .slot_line             (slot_line),
    .slot_half             (slot_half),
    .slot_merge            (slot_merge),
    .slot_take             (slot_take),
    .slot_activate         (slot_activate),
    .slot_deactivate       (slot_deactivate),
    .slot_resize           (slot_resize),
    .slot_size             (slot_size),
    .slot_mask             (slot_mask),
    .slot_value            (slot_value),
    .last_lo_enable        (last_lo_enable),
    .last_hi_enable        (last_hi_enable),
    .fetched_lo_enable     (fetched_lo_enable),
    .fetched_hi_enable     (fetched_hi_enable),
    .ring_size_enable      (ring_size_enable),
    .index_write           (index_write),
    .index_address         (index_address),
    .last_lo_write_data    (last_lo_write_data),
    .last_hi_write_data    (last_hi_write_data),
    .fetched_lo_write_data (fetched_lo_write_data),
    .fetched_hi_write_data (fetched_hi_write_data),
    .ring_size_write_data  (ring_size_write_data),
    .last_lo_read_data     (last_lo_read_data),
    .last_hi_read_data     (last_hi_read_data),
    .fetched_lo_read_data  (fetched_lo_read_data),
    .fetched_hi_read_data  (fetched_hi_read_data),
    .ring_size_read_data   (ring_size_read_data),
    .pend_act_enable       (pend_act_enable),
    .pend_act_write        (pend_act_write),
    .pend_act_address      (pend_act_address),
    .pend_act_write_data   (pend_act_write_data),
    .pend_act_read_data    (pend_act_read_data),
    .config_done           (config_done),
    .write_valid           (write_valid),
    .line_pending          (line_pending),
    .record_take           (record_take),
    .record_first          (record_first),
    .record_count          (record_count)
  );

  txp_sram_256x128 u_last_lo (
    .clk        (clk_core_gated),
    .enable     (last_lo_enable),
    .write      (index_write),
    .address    (index_address),
    .write_data (last_lo_write_data),
    .read_data  (last_lo_read_data)
  );

  txp_sram_256x128 u_last_hi (
    .clk        (clk_core_gated),
    .enable     (last_hi_enable),
    .write      (index_write),
    .address    (index_address),
    .write_data (last_hi_write_data),
    .read_data  (last_hi_read_data)
  );

  txp_sram_256x128 u_fetched_lo (
    .clk        (clk_core_gated),
    .enable     (fetched_lo_enable),
    .write      (index_write),
    .address    (index_address),
    .write_data (fetched_lo_write_data),
    .read_data  (fetched_lo_read_data)
  );

  txp_sram_256x128 u_fetched_hi (
    .clk        (clk_core_gated),
    .enable     (fetched_hi_enable),
    .write      (index_write),
    .address    (index_address),
    .write_data (fetched_hi_write_data),
    .read_data  (fetched_hi_read_data)
  );

  txp_sram_256x128 u_ring_size (
    .clk        (clk_core_gated),
    .enable     (ring_size_enable),
    .write      (index_write),
    .address    (index_address),
    .write_data (ring_size_write_data),
    .read_data  (ring_size_read_data)
  );

  txp_sram_128x64 u_pend_act (
    .clk        (clk_core_gated),
    .enable     (pend_act_enable),
    .write      (pend_act_write),
    .address    (pend_act_address),
    .write_data (pend_act_write_data),
    .read_data  (pend_act_read_data)
  );

  // ===========================================================================
  // Fetch arbiter
  // ===========================================================================

  txp_fetch_arb #(
    .LANES (LANES)
  ) u_fetch_arb (
    .clk_half        (clk_half),
    .reset_n         (core_reset_n),
    .port_reset_n    (fetch_port_reset_n),
    .engine          (engine),
    .write_valid     (write_valid),
    .slot_line       (slot_line),
    .slot_lane       (slot_lane),
    .slot_half       (slot_half),
    .slot_take       (slot_take),
    .slot_final      (slot_final),
    .slot_activate   (slot_activate),
    .slot_deactivate (slot_deactivate),
    .line_pending    (line_pending),
    .record_take     (record_take),
    .record_first    (record_first),
    .record_count    (record_count),
    .revisit_due     (revisit_due),
    .revisit_line    (revisit_line),
    .revisit_taken   (revisit_taken),
    .fch_valid       (fch_valid),
    .fch_desc        (fch_desc),
    .fch_ready       (fch_ready)
  );

  // ===========================================================================
  // Register ring and configuration
  // ===========================================================================

  txp_ring_node u_ring_node (
    .clk            (clk_ring),
    .reset_n        (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_reset_n   (core_reset_n),
    .acknowledge    (acknowledge),
    .read_hold      (read_hold),
    .request        (request),
    .access_hold    (access_hold)
  );

  txp_cfg u_cfg (
    .clk                 (clk_core_gated),
    .reset_n             (core_reset_n),
    .sweep_busy          (sweep_busy),
    .sweep_line          (sweep_line),
    .request             (request),
    .access_hold         (access_hold),
    .acknowledge         (acknowledge),
    .read_hold           (read_hold),
    .engine              (engine),
    .tick_period         (tick_period),
    .config_valid        (config_valid),
    .config_taken        (config_taken),
    .config_kind         (config_kind),
    .config_line         (config_line),
    .config_lane         (config_lane),
    .config_index        (config_index),
    .config_size         (config_size),
    .config_done         (config_done),
    .offer_valid         (fch_valid),
    .offer_queue         (fch_desc[11:0]),
    .swap_request        (swap_request),
    .release_valid       (release_valid),
    .release_line        (release_line),
    .stale_mark          (stale_mark),
    .stale_line          (stale_line),
    .schedule_write      (schedule_write),
    .schedule_write_line (schedule_write_line),
    .schedule_write_data (schedule_write_data),
    .active_schedule     (active_schedule),
    .swap_done           (swap_done),
    .release_line_lost   (release_line_lost),
    .count_unexpected    (count_unexpected),
    .count_stale         (count_stale),
    .count_timeout       (count_timeout),
    .count_late          (count_late),
    .lost_line           (lost_line),
    .div_sync_mismatch   (div_sync_mismatch),
    .mismatch_clear      (mismatch_clear)
  );

endmodule
