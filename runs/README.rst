Runs
====

One row for each run that reached a stage worth recording, newest last. Slack is at the
slow corner (SS, 5% OCV, 27 ps setup uncertainty) with ideal clocks and placement
parasitics, so every figure before the clock tree is an estimate. Overflow and DRC come
from routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core (um), utilization
     - Record
   * - p1
     - b5fe3d5
     - ``ring_slice``
     - detailed placement
     - +12.7
     - 0
     - +18.8 (ideal clock)
     - not routed
     - not routed
     - 126.1 x 115.6, 52.0% start, 53.2% placed
     - r03
   * - p2
     - 26d9456
     - ``raster_crossbar`` (one response pool, superseded)
     - detailed placement
     - -0.5
     - -0.5
     - +18.3 (ideal clock)
     - not routed
     - not routed
     - 240.2 x 115.6, 50.0% start, 50.6% placed
     - r03
   * - p3
     - bb1b382
     - ``gunzburg_atr`` (on p1 and p2 views)
     - detailed placement
     - -390.2
     - -3,067
     - +21.3 (ideal clock)
     - not routed
     - not routed
     - 844.6 x 133.9, partitions as macros
     - r03
   * - p4
     - 792f5a8
     - ``ring_slice`` (2-bit export error event)
     - detailed placement
     - +12.7
     - 0
     - +18.9 (ideal clock)
     - not routed
     - not routed
     - 126.1 x 115.6, 52.0% start, 53.2% placed
     - r03
   * - p5
     - 792f5a8
     - ``raster_crossbar`` (two response pools)
     - detailed placement
     - +2.5
     - 0
     - +20.6 (ideal clock)
     - not routed
     - not routed
     - 200.0 x 115.6, 50.0% start, 51.0% placed
     - r03
   * - p6
     - 792f5a8
     - ``gunzburg_atr`` (on p4 and p5 views)
     - detailed placement
     - -51.2
     - -51.2
     - +19.5 (ideal clock)
     - not routed
     - not routed
     - 804.4 x 133.9 (die 808.7 x 138.2), partitions as macros
     - r03

Run records: r01 first synthesis and the choice of ``SLOTS``, r02 read rate and the read
queue depth, r03 first placement of every level.
