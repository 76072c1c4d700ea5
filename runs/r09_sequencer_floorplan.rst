.. ===========================================================================
.. r09_sequencer_floorplan.rst  Sequencer floorplan and strip height
.. ===========================================================================

=========================================
Sequencer Floorplan, Strip Height (R15)
=========================================

Run R12 left the sequencer overflowing global route on two thirds of its
area. Its congestion report put the worst gcells on the top edge of the
park RAM row (y = 42 um), which blocked M2 and M4 under the edge bundles
over the whole width. A count of the placed nets across the middle of the
partition gave 4,440, close to what the crossbar, the park data and the
drain need, so the crossing alone did not explain the overflow. Vertical
demand was nearly as high as horizontal (M3 and M5 at 89%), because the
five bundles of an edge sat in five bands of height, and every data bit
climbed between them in the crossbar.

Five placements with a trial global route were compared. Each changed one
cause that the reports pointed to, and each was judged at global route.

===  ===============================================  ========  =========  ==========
Try  Change                                           Usage     Die over   Placed WNS
                                                                100%
===  ===============================================  ========  =========  ==========
R12  RAM row along the south edge                     95.3%     64.3%      -40.3 ps
x1   RAM row at the north edge, in the middle         93.6%     63.3%      n/a
x2   and edge bundles interleaved bit by bit          91.1%     66.5%      -11.0 ps
x3   and RAMs in a west and an east group             88.2%     53.9%      -24.5 ps
x4   and partitions 151.2 um tall                     89.1%     55.8%      +6.8 ps
x7   and fences for each side's queues                81.6%     59.8%      -12.2 ps
R15  x4 with the sequencer 343.9 um wide              79.9%     21.6%      +3.0 ps
===  ===============================================  ========  =========  ==========

Interleaving the bundles cut vertical overflow from 58,000 to 10,000 tracks
and the placed slack from -40 to -11 ps. With the RAMs in the middle, the
crossbar below them overflowed, so they moved to two groups over the
queues' side of the partition. A placement density of 0.64 instead of 0.72
changed little (x5, 55.5%). In every try the placer put all four port
queues and the slice output registers in the west 60% of the partition,
and the east held only control logic. Fences that keep each side's queues
near its edge (x7) moved the crowding to the fences' inner edges and made
it worse, so none are used.

The last change is the outline. The strip height and the slice width were
derived from the routed slice and the placed sequencer at 62%
(specification, section on the strip), which gives partitions 151.2 um
tall and leaves the sequencer 343.9 um of the 5:1 die. There, global
route has no gcell edge short of free tracks, and 21.6% of the partition
is over what detailed routing is expected to fill (the slice of R13, which
routed without violations, had 11.6%).

::

  22% of the die asks for more than detailed routing can fill, up to
  134% near (291.8, 123.1) um; 665 tracks are over 115%, and no gcell
  edge is short of free tracks.

The slice was taken to GDS on the new outline at 103.68 um with the
interleaved pins. Detailed routing first left 647 violations on M4 along
the pin edge of the second register file column, between the router's vias
on the pins and the register file's own M4 supply pins. That column's pin
edge stood 6 nm short of an M5 track, where the other columns stood 12 to
44 nm. West-facing columns now stand 30 nm short of the next M5 track,
and the slice routed without violations: setup +4.3 ps and hold +12.8 ps
at SS, hold +6.0 ps at FF, but 62.5% utilization, so the slice has one more
step of width (run R16).

The clock tree, detailed routing of the sequencer and the top on the new
outline follow in the next records.
