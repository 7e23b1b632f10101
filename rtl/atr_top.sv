// ============================================================================
// atr_top.sv : Calistoga-ATR router top level
// ============================================================================

module atr_top
  import atr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  input  logic                   setup_valid,
  output logic                   setup_ready,
  input  logic                   setup_last,
  input  logic [SETUP_W-1:0]     setup_data,

  output logic                   stat_valid,
  output logic [STATUS_W-1:0]    stat_data,

  input  logic [7:0]             quad_valid,
  output logic [7:0]             quad_ready,
  input  logic [8*SLOT_W-1:0]    quad_slot,
  input  logic [8*OFFSET_W-1:0]  quad_x,
  input  logic [8*OFFSET_W-1:0]  quad_y,
  input  logic [8*COVERAGE_W-1:0] quad_coverage,
  input  logic [7:0]             quad_last,

  output logic [3:0]             shd_valid,
  input  logic [3:0]             shd_ready,
  output logic [3:0]             shd_first,
  output logic [3:0]             shd_last,
  output logic [4*BEAT_W-1:0]    shd_data,
  output logic [4*MASK_W-1:0]    shd_mask,
  output logic [4*LAYOUT_W-1:0]  shd_layout
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Port ready and valid registers take rst_n itself. Everything else, the
  // slices included, takes this registered copy. The assertions of every
  // unit are checked only while both are high, because the copy holds a
  // random value until the first edge in a simulation from random state.
  logic                   reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // ==========================================================================
  // Ingest
  // ==========================================================================

  logic [SLOTS-1:0]       slot_free;
  logic [SLOT_W:0]        held_count;
  logic                   slot_exhausted;
  logic                   alloc_valid;
  logic [SLOT_W-1:0]      alloc_slot;
  logic [NI_W-1:0]        alloc_ni;
  logic [NF_W-1:0]        alloc_nf;
  logic                   stage_write;
  logic [6:0]             stage_address;
  logic [COEF_W-1:0]      stage_data;
  logic                   stage_read;
  logic                   flat_write;
  logic [SLOT_W-1:0]      flat_slot;
  logic [2*FLAT_W-1:0]    flat_data;

  atr_top_ingest u_ingest (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n_q),
    .scan_en        (scan_en),
    .setup_valid    (setup_valid),
    .setup_ready    (setup_ready),
    .setup_last     (setup_last),
    .setup_data     (setup_data),
    .stat_valid     (stat_valid),
    .stat_data      (stat_data),
    .slot_free      (slot_free),
    .held_count     (held_count),
    .slot_exhausted (slot_exhausted),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_ni       (alloc_ni),
    .alloc_nf       (alloc_nf),
    .stage_write    (stage_write),
    .stage_address  (stage_address),
    .stage_data     (stage_data),
    .stage_read     (stage_read),
    .flat_write     (flat_write),
    .flat_slot      (flat_slot),
    .flat_data      (flat_data)
  );

  // ==========================================================================
  // Slot table
  // ==========================================================================

  logic                   ready_event;
  logic [4*8-1:0]         accept_upper;
  logic [4*16-1:0]        accept_lower;
  logic [3:0]             accept_last;
  logic [4*SLOT_W-1:0]    lookup_slot;
  logic [4*NI_W-1:0]      lookup_ni;
  logic [4*NF_W-1:0]      lookup_nf;
  logic [3:0]             retire_valid;
  logic [4*SLOT_W-1:0]    retire_slot;
  logic [SLOT_W-1:0]      broadcast_next_slot;
  logic [NI_W-1:0]        broadcast_next_ni;
  logic [SLOT_W-1:0]      ready_pointer;
  logic [SLOT_W:0]        loading_count;

  atr_top_slot_table u_slot_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_n             (reset_n_q),
    .alloc_valid         (alloc_valid),
    .alloc_slot          (alloc_slot),
    .alloc_ni            (alloc_ni),
    .alloc_nf            (alloc_nf),
    .ready_event         (ready_event),
    .accept_upper        (accept_upper),
    .accept_lower        (accept_lower),
    .accept_last         (accept_last),
    .lookup_slot         (lookup_slot),
    .lookup_ni           (lookup_ni),
    .lookup_nf           (lookup_nf),
    .retire_valid        (retire_valid),
    .retire_slot         (retire_slot),
    .broadcast_next_slot (broadcast_next_slot),
    .broadcast_next_ni   (broadcast_next_ni),
    .slot_free           (slot_free),
    .ready_pointer       (ready_pointer),
    .loading_count       (loading_count),
    .held_count          (held_count),
    .slot_exhausted      (slot_exhausted)
  );

  // ==========================================================================
  // Coefficient staging and broadcast
  // ==========================================================================

  logic                   coef_valid;
  logic                   coef_commit;
  logic [SLOT_W-1:0]      coef_slot;
  logic [2:0]             coef_comp;
  logic [COEF_W-1:0]      coef_data;
  logic [3:0]             coef_credit;
  logic [3:0]             coef_done;

  atr_top_broadcast u_broadcast (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset_n             (reset_n_q),
    .scan_en             (scan_en),
    .stage_write         (stage_write),
    .stage_address       (stage_address),
    .stage_data          (stage_data),
    .stage_read          (stage_read),
    .alloc_valid         (alloc_valid),
    .alloc_slot          (alloc_slot),
    .alloc_ni            (alloc_ni),
    .broadcast_next_slot (broadcast_next_slot),
    .broadcast_next_ni   (broadcast_next_ni),
    .ready_event         (ready_event),
    .coef_valid          (coef_valid),
    .coef_commit         (coef_commit),
    .coef_slot           (coef_slot),
    .coef_comp           (coef_comp),
    .coef_data           (coef_data),
    .coef_credit         (coef_credit),
    .coef_done           (coef_done)
  );

  // ==========================================================================
  // Flat store
  // ==========================================================================

  logic [3:0]             flat_req_valid;
  logic [4*SLOT_W-1:0]    flat_req_slot;
  logic [3:0]             flat_req_word;
  logic [3:0]             flat_rsp_valid;
  logic [4*FLAT_W-1:0]    flat_rsp_data;

  atr_top_flat_store u_flat_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n_q),
    .scan_en        (scan_en),
    .flat_write     (flat_write),
    .flat_slot      (flat_slot),
    .flat_data      (flat_data),
    .flat_req_valid (flat_req_valid),
    .flat_req_slot  (flat_req_slot),
    .flat_req_word  (flat_req_word),
    .flat_rsp_valid (flat_rsp_valid),
    .flat_rsp_data  (flat_rsp_data)
  );

  // ==========================================================================
  // Quad queues and shader outputs, one each a slice
  // ==========================================================================

  logic [1:0]             slice_quad_valid [4];
  logic [1:0]             slice_quad_ready [4];
  logic [2*SLOT_W-1:0]    slice_quad_slot [4];
  logic [2*OFFSET_W-1:0]  slice_quad_x [4];
  logic [2*OFFSET_W-1:0]  slice_quad_y [4];
  logic [2*COVERAGE_W-1:0] slice_quad_coverage [4];
  logic [2*NI_W-1:0]      slice_quad_ni [4];
  logic [2*NF_W-1:0]      slice_quad_nf [4];

  logic [3:0]             slice_shd_valid;
  logic [3:0]             slice_shd_ready;
  logic [3:0]             slice_shd_first;
  logic [3:0]             slice_shd_last;
  logic [BEAT_W-1:0]      slice_shd_data [4];
  logic [MASK_W-1:0]      slice_shd_mask [4];
  logic [LAYOUT_W-1:0]    slice_shd_layout [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_path

    atr_top_quad_queue u_quad_queue (
      .clk                 (clk),
      .rst_n               (rst_n),
      .reset_n             (reset_n_q),
      .scan_en             (scan_en),
      .quad_valid          (quad_valid[2*slice +: 2]),
      .quad_ready          (quad_ready[2*slice +: 2]),
      .quad_slot           (quad_slot[2*slice*SLOT_W +: 2*SLOT_W]),
      .quad_x              (quad_x[2*slice*OFFSET_W +: 2*OFFSET_W]),
      .quad_y              (quad_y[2*slice*OFFSET_W +: 2*OFFSET_W]),
      .quad_coverage       (quad_coverage[2*slice*COVERAGE_W +: 2*COVERAGE_W]),
      .quad_last           (quad_last[2*slice +: 2]),
      .accept_upper        (accept_upper[8*slice +: 8]),
      .accept_lower        (accept_lower[16*slice +: 16]),
      .accept_last         (accept_last[slice]),
      .lookup_slot         (lookup_slot[slice*SLOT_W +: SLOT_W]),
      .lookup_ni           (lookup_ni[slice*NI_W +: NI_W]),
      .lookup_nf           (lookup_nf[slice*NF_W +: NF_W]),
      .ready_pointer       (ready_pointer),
      .loading_count       (loading_count),
      .slice_quad_valid    (slice_quad_valid[slice]),
      .slice_quad_ready    (slice_quad_ready[slice]),
      .slice_quad_slot     (slice_quad_slot[slice]),
      .slice_quad_x        (slice_quad_x[slice]),
      .slice_quad_y        (slice_quad_y[slice]),
      .slice_quad_coverage (slice_quad_coverage[slice]),
      .slice_quad_ni       (slice_quad_ni[slice]),
      .slice_quad_nf       (slice_quad_nf[slice])
    );

    atr_top_shd_buffer u_shd_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .reset_n       (reset_n_q),
      .scan_en       (scan_en),
      .slice_valid   (slice_shd_valid[slice]),
      .slice_ready   (slice_shd_ready[slice]),
      .slice_first   (slice_shd_first[slice]),
      .slice_last    (slice_shd_last[slice]),
      .slice_data    (slice_shd_data[slice]),
      .slice_mask    (slice_shd_mask[slice]),
      .slice_layout  (slice_shd_layout[slice]),
      .shd_valid     (shd_valid[slice]),
      .shd_ready     (shd_ready[slice]),
      .shd_first     (shd_first[slice]),
      .shd_last      (shd_last[slice]),
      .shd_data      (shd_data[slice*BEAT_W +: BEAT_W]),
      .shd_mask      (shd_mask[slice*MASK_W +: MASK_W]),
      .shd_layout    (shd_layout[slice*LAYOUT_W +: LAYOUT_W])
    );

  end

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Top chain i passes through chain i of every slice in order. The top's
  // own segment is stitched in front of u_slice0 at scan insertion.
  logic [3:0]             chain [5];

  assign chain[0]  = scan_in;
  assign scan_out  = chain[4];

  atr_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (reset_n_q),
    .scan_en             (scan_en),
    .scan_in             (chain[0]),
    .scan_out            (chain[1]),
    .quad_valid          (slice_quad_valid[0]),
    .quad_ready          (slice_quad_ready[0]),
    .quad_slot           (slice_quad_slot[0]),
    .quad_x              (slice_quad_x[0]),
    .quad_y              (slice_quad_y[0]),
    .quad_coverage       (slice_quad_coverage[0]),
    .quad_ni             (slice_quad_ni[0]),
    .quad_nf             (slice_quad_nf[0]),
    .coef_valid          (coef_valid),
    .coef_commit         (coef_commit),
    .coef_slot           (coef_slot),
    .coef_comp           (coef_comp),
    .coef_data           (coef_data),
    .coef_credit         (coef_credit[0]),
    .coef_done           (coef_done[0]),
    .flat_req_valid      (flat_req_valid[0]),
    .flat_req_slot       (flat_req_slot[0*SLOT_W +: SLOT_W]),
    .flat_req_word       (flat_req_word[0]),
    .flat_rsp_valid      (flat_rsp_valid[0]),
    .flat_rsp_data       (flat_rsp_data[0*FLAT_W +: FLAT_W]),
    .retire_valid        (retire_valid[0]),
    .retire_slot         (retire_slot[0*SLOT_W +: SLOT_W]),
    .shd_valid           (slice_shd_valid[0]),
    .shd_ready           (slice_shd_ready[0]),
    .shd_first           (slice_shd_first[0]),
    .shd_last            (slice_shd_last[0]),
    .shd_data            (slice_shd_data[0]),
    .shd_mask            (slice_shd_mask[0]),
    .shd_layout          (slice_shd_layout[0])
  );

  atr_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (reset_n_q),
    .scan_en             (scan_en),
    .scan_in             (chain[1]),
    .scan_out            (chain[2]),
    .quad_valid          (slice_quad_valid[1]),
    .quad_ready          (slice_quad_ready[1]),
    .quad_slot           (slice_quad_slot[1]),
    .quad_x              (slice_quad_x[1]),
    .quad_y              (slice_quad_y[1]),
    .quad_coverage       (slice_quad_coverage[1]),
    .quad_ni             (slice_quad_ni[1]),
    .quad_nf             (slice_quad_nf[1]),
    .coef_valid          (coef_valid),
    .coef_commit         (coef_commit),
    .coef_slot           (coef_slot),
    .coef_comp           (coef_comp),
    .coef_data           (coef_data),
    .coef_credit         (coef_credit[1]),
    .coef_done           (coef_done[1]),
    .flat_req_valid      (flat_req_valid[1]),
    .flat_req_slot       (flat_req_slot[1*SLOT_W +: SLOT_W]),
    .flat_req_word       (flat_req_word[1]),
    .flat_rsp_valid      (flat_rsp_valid[1]),
    .flat_rsp_data       (flat_rsp_data[1*FLAT_W +: FLAT_W]),
    .retire_valid        (retire_valid[1]),
    .retire_slot         (retire_slot[1*SLOT_W +: SLOT_W]),
    .shd_valid           (slice_shd_valid[1]),
    .shd_ready           (slice_shd_ready[1]),
    .shd_first           (slice_shd_first[1]),
    .shd_last            (slice_shd_last[1]),
    .shd_data            (slice_shd_data[1]),
    .shd_mask            (slice_shd_mask[1]),
    .shd_layout          (slice_shd_layout[1])
  );

  atr_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (reset_n_q),
    .scan_en             (scan_en),
    .scan_in             (chain[2]),
    .scan_out            (chain[3]),
    .quad_valid          (slice_quad_valid[2]),
    .quad_ready          (slice_quad_ready[2]),
    .quad_slot           (slice_quad_slot[2]),
    .quad_x              (slice_quad_x[2]),
    .quad_y              (slice_quad_y[2]),
    .quad_coverage       (slice_quad_coverage[2]),
    .quad_ni             (slice_quad_ni[2]),
    .quad_nf             (slice_quad_nf[2]),
    .coef_valid          (coef_valid),
    .coef_commit         (coef_commit),
    .coef_slot           (coef_slot),
    .coef_comp           (coef_comp),
    .coef_data           (coef_data),
    .coef_credit         (coef_credit[2]),
    .coef_done           (coef_done[2]),
    .flat_req_valid      (flat_req_valid[2]),
    .flat_req_slot       (flat_req_slot[2*SLOT_W +: SLOT_W]),
    .flat_req_word       (flat_req_word[2]),
    .flat_rsp_valid      (flat_rsp_valid[2]),
    .flat_rsp_data       (flat_rsp_data[2*FLAT_W +: FLAT_W]),
    .retire_valid        (retire_valid[2]),
    .retire_slot         (retire_slot[2*SLOT_W +: SLOT_W]),
    .shd_valid           (slice_shd_valid[2]),
    .shd_ready           (slice_shd_ready[2]),
    .shd_first           (slice_shd_first[2]),
    .shd_last            (slice_shd_last[2]),
    .shd_data            (slice_shd_data[2]),
    .shd_mask            (slice_shd_mask[2]),
    .shd_layout          (slice_shd_layout[2])
  );

  atr_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (reset_n_q),
    .scan_en             (scan_en),
    .scan_in             (chain[3]),
    .scan_out            (chain[4]),
    .quad_valid          (slice_quad_valid[3]),
    .quad_ready          (slice_quad_ready[3]),
    .quad_slot           (slice_quad_slot[3]),
    .quad_x              (slice_quad_x[3]),
    .quad_y              (slice_quad_y[3]),
    .quad_coverage       (slice_quad_coverage[3]),
    .quad_ni             (slice_quad_ni[3]),
    .quad_nf             (slice_quad_nf[3]),
    .coef_valid          (coef_valid),
    .coef_commit         (coef_commit),
    .coef_slot           (coef_slot),
    .coef_comp           (coef_comp),
    .coef_data           (coef_data),
    .coef_credit         (coef_credit[3]),
    .coef_done           (coef_done[3]),
    .flat_req_valid      (flat_req_valid[3]),
    .flat_req_slot       (flat_req_slot[3*SLOT_W +: SLOT_W]),
    .flat_req_word       (flat_req_word[3]),
    .flat_rsp_valid      (flat_rsp_valid[3]),
    .flat_rsp_data       (flat_rsp_data[3*FLAT_W +: FLAT_W]),
    .retire_valid        (retire_valid[3]),
    .retire_slot         (retire_slot[3*SLOT_W +: SLOT_W]),
    .shd_valid           (slice_shd_valid[3]),
    .shd_ready           (slice_shd_ready[3]),
    .shd_first           (slice_shd_first[3]),
    .shd_last            (slice_shd_last[3]),
    .shd_data            (slice_shd_data[3]),
    .shd_mask            (slice_shd_mask[3]),
    .shd_layout          (slice_shd_layout[3])
  );

endmodule
