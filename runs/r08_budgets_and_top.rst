.. ===========================================================================
.. r08_budgets_and_top.rst  Budgets toward the sequencer, top to global route
.. ===========================================================================

====================================================
Budgets Toward the Sequencer, Top Routing (R13, R14)
====================================================

After the sequencer's clock tree (R10's RTL) its worst setup slack was
-159.8 ps. The endpoints were the port queues' entry clock gates, whose
enable is the arriving beat's valid. A clock gate sits high in the tree
and sees its clock about 100 ps before the registers, while the input
budget of 0.50 ns counts from the registers' mean arrival. The slices
drive these bundles straight from registers, so the split toward the
sequencer became 0.60 ns at the slice and 0.35 ns at the sequencer
(specification, section on partition budgets). The other boundaries keep
0.50 ns on each side.

The top was taken through placement, the clock tree and global route on
the partitions' views. Three faults were found and fixed on the way.

* The top buffered every port, and the 577 buffers of each handler port,
  spread along the south channel, turned the bundles sideways there (a
  gcell at 506%). Ports wired straight to a partition pin now keep one
  wire.
* The placement stamp left out the top's own placement hook, so a change
  to it did not rerun placement.
* With 3.456 um between partitions, the router found 298 tracks where 535
  nets crossed the gap between slices 2 and 3, because the partitions'
  abstracts block every layer up to their edges. With congestion allowed,
  detailed routing diverged (14,838 violations before iteration 1 and
  66,535 before iteration 3) and was stopped. The gaps are now 6.912 um,
  so each holds a whole gcell column.

The figures are given in the following table (SS, 8 threads).

=================================  ===============  ===============
Figure                             Before           After
=================================  ===============  ===============
Sequencer setup after the tree     -159.8 ps        -45.7 ps
Sequencer placed setup             -24.2 ps         -40.3 ps
Slice setup / hold at SS, routed   +8.8 / +13.8 ps  +2.4 / +1.0 ps
Slice router violations            0                0
Top placed setup, ideal clocks     +14.5 ps         -114.6 ps
Top setup / hold after the tree    +33.9 / -13.8    +16.9 / -19.0 ps
Top share of die over 100%         1.9%             0.8%
=================================  ===============  ===============

The top's placed figure times the partitions' views, which carry their
clock insertion delay, against ideal top clocks, so the paths between
slice 1 and the sequencer read -114.6 ps there and pass once the top's
tree is built. Global route of the top still overflows (10,679 tracks in
total), in the south channel near the slice 0 and slice 1 gap and in the
north channel beside the sensor bay, where the top's own logic sits in
6.48 um of height. Detailed routing of the top was not run on this
floorplan. The sequencer's views come from its clock-tree database with
estimated wires, because it does not route (R12).
