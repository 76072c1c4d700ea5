.. ===========================================================================
.. r02_slice_placement.rst  Placement and trial global route of the slice
.. ===========================================================================

=================================================
R02 Placement and Trial Global Route of the Slice
=================================================

The slice was floorplanned at 62% (100.2 x 140.4 um, four columns of two
register files along the north edge), placed with timing and routability
driven global placement, buffered at its ports and repaired for slew and
load. The trial global route (``make congestion-rce_slice``) holds back 30%
of each layer's tracks.

=============================  ==========  ============
Figure                         Placement   Global route
=============================  ==========  ============
Worst setup slack              +15.5 ps    +4.8 ps
Total negative slack           0           0
Utilization                    64.4%
SLVT share of cells            31.2%
Placed cells (taps included)   42,210
Overflow, adjusted capacity                16,821 tracks
Share of die over 100%                     11.4%
=============================  ==========  ============

The global route's own report reads as follows.

::

  M2   223373  124686  55.82%   3 / 0 / 4684
  M4   272011  201900  74.22%   3 / 0 / 6667
  M6   211584  162048  76.59%   2 / 0 / 5243
  Tightest area (80.9, 74.1) to (83.2, 76.4) um, at 116% of what
  detailed routing can fill; 11.4% of the die above 100%.

No gcell edge is short of raw tracks: the overflow is against the capacity
less the 30% reserve, and it sits on M2, M4 and M6, the layers of the
east-west bundles and the edge pins (DR-7). The columns of two keep the
south band free, as the review asked, but the edge pins over the full
height on M6 and below the register files on M2 and M4 crowd the lane
logic between the columns. The next step is a detailed route, which has
not been run; if it fails, the slice's utilization or the M6 pin pitch
moves first.
