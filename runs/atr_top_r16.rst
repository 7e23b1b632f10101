.. ===========================================================================
.. atr_top_r16.rst : top build of the follow-on admission on slice r16
.. ===========================================================================

===============================================
Run atr_top r16: Top of the Follow-on Admission
===============================================

1. Run
======

Run r16 builds the top from commit 1e348e5, whose top quad queue holds
seven quads for each slice, on the views of slice run r16, from synthesis,
at seven threads. The slice's final views will come from a later ECO round
with the same pins; the top's own ECO round reads those.

.. code-block:: text

   make top-synth     RUN=r16 SLICE_RUN=r16 THREADS=7
   make top-floorplan RUN=r16 SLICE_RUN=r16 THREADS=7
   make top-place     RUN=r16 SLICE_RUN=r16 THREADS=7
   make top-step      RUN=r16 SLICE_RUN=r16 THREADS=7 STEP=cts
   make top-step      RUN=r16 SLICE_RUN=r16 THREADS=7 STEP=grt

2. Clock Tree and Global Routing
================================

.. code-block:: text

   [INFO FLW-0964] Block registers -29.5 ps behind the top's registers before the root delay.
   [INFO FLW-0966] 0 root delay buffers; block registers -29.5 ps from the top's registers.
   [INFO FLW-0975] 187 clock pins over 50 ps at SS, 26 leaf repeaters
   [INFO FLW-0990] Hold repair at 10 ps: 4926 cells added.

Global routing had no overflow (8.51% of the resources used, 1,087,089 um
of wire). Its setup repair ended at -50.1 ps on the flow's estimate (12
endpoints, the worst ``u_ingest.setup_ready``), the 100 ps margin of the
``setup_valid`` paths included, and its hold repair at the 25 ps margin
found 5,100 endpoints and inserted 2,320 buffers. The stage took 144
minutes beside two ECO rounds. Detailed routing has not been run.
