// ============================================================================
// atr_slice_monitor.sv : slice quad port rule, queue occupancy, A1 writes
// ============================================================================

// Bound into every atr_slice by tb/occupancy.sh only. The sign-off bench
// reaches the design through its ports alone, so this file is not one of
// its sources.

module atr_slice_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  quad_valid,
  input  logic [1:0]  quad_ready,
  input  logic [13:0] quad_slot,
  input  logic [23:0] quad_x,
  input  logic [23:0] quad_y,
  input  logic [7:0]  quad_coverage,
  input  logic [7:0]  quad_ni,
  input  logic [5:0]  quad_nf,
  input  logic        queue_count,
  input  logic        port_valid,
  input  logic        pop,
  input  logic        coef_write_valid,
  input  logic        write_grant,
  input  logic        read_request,
  input  logic        conflict
);

  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Quad port rule
  // --------------------------------------------------------------------------

  // A quad presented at a slice port stays until it is accepted, unchanged.
  // Port 1 never accepts at 8 lanes, so its quad moves to port 0 when the
  // quad there is taken, and it must then appear on port 0.
  logic [1:0]  waiting;
  logic        taken;
  logic [41:0] waiting_quad [2];
  logic [41:0] presented [2];
  int          withdrawn;

  initial withdrawn = 0;

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign presented[port] = {quad_slot[7*port +: 7], quad_x[12*port +: 12], quad_y[12*port +: 12],
                              quad_coverage[4*port +: 4], quad_ni[4*port +: 4], quad_nf[3*port +: 3]};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 2'b00;
      taken   <= 1'b0;
    end else if (reset_seen) begin
      if (waiting[0] && (!quad_valid[0] || presented[0] != waiting_quad[0])) begin
        withdrawn++;
        $error("%m: the quad waiting at port 0 was withdrawn or changed before it was accepted");
      end
      if (waiting[1] && !taken && (!quad_valid[1] || presented[1] != waiting_quad[1])) begin
        withdrawn++;
        $error("%m: the quad waiting at port 1 was withdrawn or changed before it was accepted");
      end
      if (waiting[1] && taken && (!quad_valid[0] || presented[0] != waiting_quad[1])) begin
        withdrawn++;
        $error("%m: the quad waiting at port 1 did not move to port 0");
      end
      if (quad_valid[1] && !quad_valid[0]) begin
        $error("%m: port 1 carries a quad while port 0 is empty");
      end
      // The slice takes a follower of one slot without reading its layout
      if (quad_valid == 2'b11 && quad_slot[13:7] == quad_slot[6:0]
          && (quad_ni[7:4] != quad_ni[3:0] || quad_nf[5:3] != quad_nf[2:0])) begin
        withdrawn++;
        $error("%m: two quads of one slot on the two ports have different layouts");
      end
      waiting         <= quad_valid & ~quad_ready;
      taken           <= quad_valid[0] && quad_ready[0];
      waiting_quad[0] <= presented[0];
      waiting_quad[1] <= presented[1];
    end
  end

  // --------------------------------------------------------------------------
  // A1 write rule
  // --------------------------------------------------------------------------

  // The arbiter's write_force input is tied low in A0 and is forced here.
  // With +a1=1 a coefficient write that has lost its bank to quad reads
  // three cycles running wins the next cycle, as stepping A1 will do. With
  // +a1=2 a write wins its next conflict once writes have waited through
  // three read cycles, lost or not, which withholds as many reads as the
  // admission rule allows for. A constant is forced at every clock edge,
  // because Verilator applies a continuous force of a changing value late
  // or not at all, and a release of this port late as well.
  int   a1_mode;
  int   lost_run;
  int   waited;
  int   losses;
  int   longest;
  int   forced;
  int   lost_next;
  int   waited_next;
  logic a1_force;
  logic a1_force_next;

  initial begin
    if (!$value$plusargs("a1=%d", a1_mode)) a1_mode = 0;
    a1_force = 1'b0;
    losses = 0;
    longest = 0;
    forced = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lost_run <= 0;
      waited   <= 0;
      a1_force <= 1'b0;
      if (a1_mode != 0) force u_arbiter.write_force = 1'b0;
    end else begin
      lost_next = (coef_write_valid && !write_grant) ? lost_run + 1 : 0;
      if (a1_force && coef_write_valid && conflict) begin
        waited_next = 0;
        forced <= forced + 1;
      end else if (coef_write_valid && read_request && waited < 3) begin
        waited_next = waited + 1;
      end else begin
        waited_next = waited;
      end
      if (lost_next != 0) losses <= losses + 1;
      if (lost_next > longest) longest <= lost_next;
      lost_run <= lost_next;
      waited   <= waited_next;

      a1_force_next = (a1_mode == 1 && lost_next >= 3) || (a1_mode == 2 && waited_next >= 3);
      a1_force <= a1_force_next;
      if (a1_force_next) force u_arbiter.write_force = 1'b1;
      else if (a1_mode != 0) force u_arbiter.write_force = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Quad queue occupancy
  // --------------------------------------------------------------------------

  // A quad that leaves the port register while the head stays would be a
  // second entry, which the one-entry queue cannot hold. It fails the run.
  int     most;
  int     held;
  int     overruns;
  longint cycles_at [2];

  initial begin
    most = 0;
    overruns = 0;
    cycles_at[0] = 0;
    cycles_at[1] = 0;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      held = int'(queue_count) + int'(port_valid && queue_count && !pop);
      if (held > most) most = held;
      cycles_at[queue_count]++;
      if (held > 1) begin
        overruns++;
        $error("%m: a quad entered the full one-entry quad queue");
      end
    end
  end

  final begin
    $display("MONITOR %m quad queue most %0d cycles %0d %0d overruns %0d a1 %0d forced %0d lost %0d longest %0d withdrawn %0d",
             most, cycles_at[0], cycles_at[1], overruns, a1_mode, forced, losses, longest, withdrawn);
  end

endmodule

bind atr_slice atr_slice_monitor u_monitor (
  .clk              (clk),
  .rst_n            (rst_n),
  .quad_valid       (quad_valid),
  .quad_ready       (quad_ready),
  .quad_slot        (quad_slot),
  .quad_x           (quad_x),
  .quad_y           (quad_y),
  .quad_coverage    (quad_coverage),
  .quad_ni          (quad_ni),
  .quad_nf          (quad_nf),
  .queue_count      (queue_count),
  .port_valid       (port_valid),
  .pop              (pop),
  .coef_write_valid (coef_write_valid),
  .write_grant      (write_grant),
  .read_request     (u_arbiter.read_request),
  .conflict         (u_arbiter.conflict)
);
