.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

==================
Calistoga-ATR Runs
==================

1. Runs
=======

Every run has its own folder, build/LEVEL/RUN, and a fixed thread count. The
table below gives one row for each run of the design. Timing is at the slow
corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% derates (10% on
the typical-only macros), 30 ps setup and 8 ps hold uncertainty and ideal
clocks, from ``make slice-report`` or ``make top-report``, for runs up to
placement. Clock-tree and global-route rows give the flow's own repair
figures on estimated parasitics (hold at FF). The row of slice run r7 gives
sign-off's figures on the extracted final database (hold at SS and FF, DRC
markers of the judged rules), and so does the row of top run r7. The row of
slice run r7e gives the ECO session's figures on sign-off's parasitics
before routing, which never finished. Figures resting on the typical-only
SRAM views are estimates.

=========== ====== ==================== ========= ========== ============ ========== ====== ========== ======== ===================
Level       Run    Stage reached        WNS (ps)  TNS (ns)   Hold (ps)    Overflow   DRC    Area (um2) Cells    Record
=========== ====== ==================== ========= ========== ============ ========== ====== ========== ======== ===================
atr_slice   r1     floorplan (failed)   n/a       n/a        n/a          n/a        n/a    17,655     60,358   atr_slice_r1.rst
atr_slice   r2     detailed placement   -36.3     -0.69      13.5 / -9.0  not run    n/a    9,209      63,004   atr_slice_r2.rst
atr_slice   r3     detailed placement   -100.8    -3.77      14.0 / -12.3 not run    n/a    n/a        63,350   atr_slice_r3.rst
atr_slice   r4     clock tree           -29.6     -0.057     17.6 / -11.9 not run    n/a    9,388      63,874   atr_slice_r4.rst
atr_slice   t1     resizing             -30.5     -0.075     14.6 / -12.0 not run    n/a    9,305      63,008   atr_slice_r5.rst
atr_slice   r5     detailed placement   -48.7     -0.049     12.6 / -12.1 not run    n/a    9,330      63,189   atr_slice_r5.rst
atr_slice   r6     detailed placement   8.0       0.0        13.2 / -12.9 not run    n/a    9,370      63,570   atr_slice_r5.rst
atr_top     s1     synthesis            n/a       n/a        n/a          n/a        n/a    6,967      56,844   atr_top_s1.rst
atr_top     r1     detailed placement   -156.7    n/a        n/a          not run    n/a    7,217      50,324   atr_top_r1.rst
atr_top     r2     detailed placement   -324.7    -0.87      11.5 / -44.9 not run    n/a    7,049      49,136   atr_top_r2.rst
atr_top     r3     detailed placement   -129.3    -1.85      11.6 / -46.9 not run    n/a    7,054      49,215   atr_top_r3.rst
atr_top     r4     detailed placement   -129.3    -0.28      11.6 / -45.4 not run    n/a    7,094      49,538   atr_top_r3.rst
atr_top     r5     detailed placement   -74.7     -0.12      11.5 / -44.6 not run    n/a    7,089      49,470   atr_top_r3.rst
atr_slice   c1     clock tree (trial)   n/a       n/a        -2.5 at FF   n/a        n/a    n/a        n/a      atr_slice_r7.rst
atr_slice   c2     clock tree (trial)   0.8       0.0        4.0 at FF    n/a        n/a    n/a        n/a      atr_slice_r7.rst
atr_slice   r7     final, GDS           5.6       0.0        -0.7 / -9.8  0          0      10,615     76,086   atr_slice_r7.rst
atr_top     c1     clock tree (trial)   -131.5    -1.06      -157.9       n/a        n/a    n/a        n/a      atr_top_r6.rst
atr_top     c2     clock tree (trial)   n/a       n/a        n/a          n/a        n/a    n/a        n/a      atr_top_r6.rst
atr_top     c3     clock tree (trial)   -233.2    -0.90      4.0 at FF    n/a        n/a    n/a        n/a      atr_top_r6.rst
atr_top     r6     global route         -90.8     -0.45      4.0 at FF    0          n/a    n/a        49,444   atr_top_r6.rst
atr_slice   r7e    ECO (not routed)     5.6       0.0        5.1 / 5.0    n/a        n/a    n/a        n/a      atr_slice_r7e.rst
atr_top     r7     final, GDS           -27.1     -0.17      -26.2/-26.8  0          n/a    7,862      57,655   atr_top_r6.rst
atr_top     r8     global route         -29.7     -1.61      4.0 at FF    0          n/a    8,059      59,387   atr_top_r8.rst
atr_slice   ci     detailed placement   not run   not run    not run      not run    n/a    n/a        n/a      ci.rst
atr_slice   r8     final, GDS           -107.8    -2.73      7.3 / 2.4    0          0      11,177     84,073   atr_slice_r8.rst
atr_top     r9     global route         -82.1     -22.69     4.0 at FF    0          n/a    8,399      62,088   atr_top_r9.rst
atr_slice   r8e    ECO (not routed)     11.2      0.0        7.9 / -1.1   n/a        n/a    n/a        n/a      atr_slice_r8e.rst
atr_top     r10    final, GDS           -30.2     -3.86      -7.4/-30.7   0          0      8,351      60,959   atr_top_r10.rst
atr_slice   n1     synthesis            n/a       n/a        n/a          n/a        n/a    8,346      63,377   atr_slice_r8.rst
atr_slice   r8f    ECO, stopped         11.2      0.0        7.9 / -1.1   n/a        ~200   n/a        n/a      atr_slice_r8f.rst
atr_slice   r8g    ECO, stopped         11.2      0.0        7.9 / -1.1   n/a        ~2,990 n/a        n/a      atr_slice_r8f.rst
atr_top     r10e   ECO, stopped         5.6       0.0        5.3 / -19.9  n/a        n/a    n/a        n/a      atr_top_r10e.rst
atr_slice   r9     global route         0.017     0.0        15.0 at FF   0          n/a    n/a        70,333   atr_slice_r9.rst
atr_slice   r10    final, GDS           7.9       0.0        27.9 / -5.1  0          0      10,046     68,731   atr_slice_r10.rst
atr_top     r11    global route         -4.4      n/a        4.1 at FF    0          n/a    n/a        55,910   atr_top_r11.rst
atr_slice   r11    global route, stop   -24.3     n/a        n/a          0          n/a    n/a        76,521   atr_slice_r11.rst
atr_slice   r12    final, GDS, PASS     2.6       0.0        19.1 / 1.6   0          0      10,007     68,349   atr_slice_r12.rst
atr_top     r12    final, GDS           -29.2     -0.06      -22.8/-26.6  0          15     n/a        56,365   atr_top_r12.rst
atr_slice   r12a1  A1 final, GDS        -146.7    -14.01     n/a / 1.4    0          15     10,007     68,003   atr_slice_r12a1.rst
atr_top     r13    final, GDS           -31.6     -0.82      -16.6/-6.8   0          0      8,504      59,739   atr_top_r13.rst
atr_top     r13e   ECO final, GDS       -27.8     -0.06      met          0          89     n/a        59,813   atr_top_r13e.rst
atr_top     r13f   ECO repair, stopped  11.9      n/a        -0.0/-9.4    n/a        n/a    n/a        n/a      atr_top_r13f.rst
atr_top     r13h   ECO final, GDS       -83.2     -0.80      -31.1/-18.0  0          0      8,512      n/a      atr_top_r13h.rst
atr_top     r13i   ECO final, GDS       met       0.0        6.7/-3.4     0          n/a    n/a        n/a      atr_top_r13i.rst
atr_top     r13j   ECO swaps, PASS      10.7      0.0        13.5/3.5     0          0      n/a        n/a      atr_top_r13j.rst
atr_slice   r12a1  A1 passes, sign-off  -141.8    -13.07     n/a / 1.4    0          0      10,007     n/a      atr_slice_r12a1.rst
atr_top     r13ja1 A1 final, GDS        -21.8     -0.02      met          0          0      8,515      n/a      atr_top_r13ja1.rst
atr_slice   rel1   final, GDS, PASS     2.6       0.0        19.1 / 1.6   0          0      10,007     68,349   release_rel1.rst
atr_slice   rel1a1 A1 passes, sign-off  -144.4    -13.38     n/a / 1.5    0          1      10,007     n/a      release_rel1.rst
atr_slice   rel2   final, GDS, PASS     2.6       0.0        19.1 / 1.6   0          0      10,007     68,349   release_rel2.rst
atr_slice   t2a1   A1 pass 1, sign-off  -152.0    -15.02     19.0 / 1.5   0          3      10,007     n/a      atr_slice_t2a1.rst
atr_slice   r14    final, GDS           -19.4     -0.02      15.3 / -2.4  0          0      10,182     68,878   atr_slice_r14.rst
atr_slice   r14e   ECO final, GDS       9.2       0.0        17.7 / 2.5   0          0      10,183     69,231   atr_slice_r14.rst
atr_slice   r15    final, GDS           -0.4      -0.0004    13.4 / 1.7   0          0      10,164     69,069   atr_slice_r15.rst
atr_slice   r15h   ECO final, GDS       4.0       0.0        11.2 / 2.7   0          0      10,166     69,084   atr_slice_r15.rst
atr_top     r14    global routing       -62.3     -0.30      n/a          0          n/a    n/a        n/a      atr_top_r14.rst
atr_slice   r16    final                -2.8      -0.005     20.4 / -6.2  0          0      10,216     69,259   atr_slice_r16.rst
atr_slice   r16e   ECO final, GDS       -67.0     -0.62      19.1 / 2.8   0          0      10,218     n/a      atr_slice_r16.rst
atr_slice   r17    final, GDS           -23.0     -0.03      12.8 / 3.6   0          0      10,870     73,368   atr_slice_r17.rst
atr_slice   r17e   ECO (stopped)        -6.7      n/a        15.7 / 5.8   n/a        14     n/a        n/a      atr_slice_r17.rst
atr_slice   r17f   ECO final, GDS       -6.5      -0.007     13.8 / 5.6   0          0      10,874     73,388   atr_slice_r17.rst
atr_top     r15    global routing       -74.5     -0.32      n/a          0          n/a    n/a        n/a      atr_top_r15.rst
atr_top     r16    global routing       -50.1     -0.26      n/a          0          n/a    n/a        n/a      atr_top_r16.rst
atr_top     r17    final, GDS           -28.5     -1.32      n/a / -12.7  0          0      n/a        n/a      atr_top_r17.rst
=========== ====== ==================== ========= ========== ============ ========== ====== ========== ======== ===================

The databases of every run up to slice r7e and top r8 were on an earlier
build machine and are gone; their rows and records stand as they were
written. Slice run r8 and top run r9 were built again from the committed
flow. The row of r8 gives sign-off's figures on its final database, and
that of r9 the flow's own figures at global routing (TNS over failing
endpoints); cells and area of both are counted in the globally routed
database. The row of slice r8e gives the ECO stage's figures on sign-off's
parasitics before routing (hold at SS and FF), whose routing was stopped.
The row of top r10 gives sign-off's figures on its final database (hold at
SS and FF, DRC markers of the judged rules). The rows of r8f, r8g and r10e give the ECO
stage's figures on sign-off's parasitics before routing; the DRC column of
r8f and r8g is the router's marker count where each was stopped. Run n1 is a synthesis of
the slice with array flops named by element, for the rtl check; its cell
count is Yosys's, macros included. The row of slice r10 gives sign-off's
figures on its final database, and that of top r11 the flow's own at
global routing. The row of slice r11 gives the flow's own figures at
global routing (stopped there), and that of slice r12 sign-off's on its
final database (SIGNOFF PASS, commit 622754c), as does that of top r12
(SIGNOFF FAIL). Slice r12 was built again from the checkout on a new
machine in a later session and repeated its sign-off figures. The row of
slice r12a1 gives sign-off's figures of its third A1 mapping (DRC: the
markers of judged rules; its second mapping read -114.2 ps), and that of
top r13 sign-off's on its final database (SIGNOFF FAIL, 26 checks pass;
cells are the core cells of its globally routed database, taps and
spares included). The row of top r13e gives sign-off's figures after the
ECO round on r13 (DRC: markers of judged rules between routed and held
wires; cells after the round). The row of r13f gives its ECO session's
figures before routing (stopped), and that of r13h sign-off's on its final
database (every net routed again, SIGNOFF OPEN, 27 checks pass; hold at SS
and FF), as does that of r13i (setup and hold from a fresh session on
sign-off's extraction, the same as sign-off's worst hold at FF), and that of r13j sign-off's on its
final database (SIGNOFF PASS atr_top). The second row of slice r12a1 gives
sign-off's figures after the routed-mode repair passes (26 checks pass),
and that of top r13ja1 sign-off's on its A1 database (27 checks pass).
The row of rel2 gives sign-off's figures of the second release run's
slice, equal to r12's, and that of t2a1 sign-off's figures of the slice's
A1 on rel2 routed on cut-back pins after one repair pass (DRC: the
markers of judged rules). The rows of rel1 and rel1a1 give sign-off's figures in the release run
(``make -j4 signoff RUN=rel1``): slice rel1 equals r12 byte for byte and
passes both its recorded and its release run, and rel1a1 is its A1 with
the count's reset at its next-state gates (25 checks pass). The row of
slice r14, the first build of the admission rule of commit 7ec8daf, gives
sign-off's figures on its final database (SIGNOFF FAIL, 21 checks pass;
cells from the plan check), and that of r14e sign-off's after an ECO round
that routed every net again (SIGNOFF FAIL on pin slew, timing met; cells
placed). The rows of slice r15 (commit 27b3362) and r15h give sign-off's
figures on their final databases (r15: SIGNOFF FAIL, 20 checks pass;
r15h, after an ECO round that routed every net again: SIGNOFF OPEN,
22 checks pass, open only on the workload run's rate miss and what
follows from it). The row of top r14 gives the flow's own figures at
global routing on slice r14e's views (TNS over failing endpoints). The
rows of slice r16 (commit 1e348e5, the follow-on admission) and r16e give
sign-off's figures on their final databases (r16: SIGNOFF FAIL, 21 checks
pass, drc and lvs not run for want of the GDS step; r16e, after an ECO
round that routed every net again: SIGNOFF FAIL on setup and pin slew, 26
checks pass, drc and lvs among them; cells from the plan check of r16).
The rows of top r15 and r16 give the flow's own figures at global routing,
r15 on slice r15h's views and the RTL of commit 27b3362, r16 on slice r16's
views and the RTL of commit 1e348e5. The rows of slice r17 and top r17
(commit 20b08df, pipelined flat reads) give sign-off's figures on their
final databases (slice: SIGNOFF FAIL on setup and pin slew, 26 checks
pass; top: sign-off without drc, before any ECO round, hold at FF). The
row of slice r17e gives the ECO session's figures on sign-off's extraction
of r17 and the markers at which its held routing was stopped, and the row
of r17f sign-off's figures after that round's repairs with every net routed
again (SIGNOFF FAIL on setup alone, 27 checks pass).

Area is the standard-cell area, except for atr_slice r1, whose figure is the
floorplan's design area with macros. Cells are standard cells, macros
excluded. Hold is given at the slow and the fast corner, before the clock
tree and hold repair. The figures of atr_slice r4 are those of its placed
database, and its record gives the clock tree's. The WNS of atr_top r1 is that of the top's own paths
(inputs and top registers), because its slice abstract had no clock tree.
