.. ===========================================================================
.. r07_sequencer_congestion.rst  Sequencer global route at two outlines
.. ===========================================================================

==========================================
Sequencer Global Route, Two Outlines (R12)
==========================================

The sequencer of R09 was taken through the clock tree and global route.
Global route stops on overflow, so detailed routing was not
started. The figures are given in the following table, from the global
route run again with congestion allowed.

================================  ================  ================
Figure                            Outline at 62%    Outline at 48%
================================  ================  ================
Outline                           304.1 x 140.4 um  397.4 x 140.4 um
Placed worst slack                -90.6 ps          -297.3 ps
Capacity used (30% held back)     96.3%             86.0%
Share of the die over 100%        67.7%             46.3%
Tightest spot                     379%              167%
================================  ================  ================

::

  The router warned that 8,368 nets must cross the edge of the area from
  (140.8, 0.0) to (232.6, 140.4) um, where it counts 6,712 tracks at
  these settings, so that the route cannot finish.

At 62% the clock tree gave 322 to 337 ps of latency over 33,011 sinks,
and hold repair added 28,170 buffers (8% of the area).

The cause is the east-west traffic, not the cell density. Each side edge
carries about 2,650 signal pins (two slices' command buses, the passed
beats, the port beats and the drain), and nearly all of them cross the
partition to the other side or to the central park RAMs. The horizontal
layers of a 140.4 um tall partition give about 6,700 tracks with 30% held
back, and the crossing needs over 8,000. A wider outline lowers the
density but not the crossing, and it lengthens the paths, so the slack
fell by 200 ps. The fix has to cut the crossing (the crossbar's outputs
taken into the slices' feedthrough stations, or fewer beat bits carried
across) or give the strip more height. Both change the floorplan of the
specification, and neither was made in this run.
