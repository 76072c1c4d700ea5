.. ===========================================================================
.. r04_top_placement.rst  Top placement on the partitions' views
.. ===========================================================================

================================
R04 Top Placement on Block Views
================================

The top was placed with the partitions as blocks, timed by the Liberty
views written from their placed databases (one session per corner, ideal
clocks). The first placement missed by 942 ps. Three causes were read from
the paths, and each was fixed before the next run.

* The scan chains return from slice 3 at the east end to ``scan_out`` at
  the west end, and were timed at 800 ps in mode func. They are now gated
  with ``test_mode`` at the west end.
* One register drove the reset and ``port_open`` of all five partitions
  across the 767 um strip (-283 ps). Each partition now has its own copy
  of the last stage.
* Placement repaired only slew and load, so long feeds were left with an
  INVx1 driving 400 um (459 ps in one stage). Placement now runs a setup
  repair with ideal clocks.

The results are given in the following table.

===========================  =========  =========  =========
Figure                       Run 1      Run 2      Run 3
===========================  =========  =========  =========
Worst setup slack            -942.4 ps  -393.3 ps  -131.4 ps
Scan gate, reset copies      no         yes        yes
Setup repair at placement    no         no         yes
===========================  =========  =========  =========

The paths that still fail run from one partition's ``scan_out`` to the next
partition's ``scan_in`` (-131 ps): the views give 362 ps from the clock to
``scan_out`` and 254 ps of setup at ``scan_in``. In mode func ``scan_en`` is
0 and these are not functional paths, but the views do not show that. The
fix (chains gated by ``scan_en`` at each partition edge, or views written
for each mode) belongs with the stitching of the partitions' chains, and the
item is listed in signoff/pending.
