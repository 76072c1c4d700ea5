.. ===========================================================================
.. r10_routing.rst      Partitions routed, top on the freeze outline
.. ===========================================================================

==================================================
Partitions Routed, Top Outline (R16, R17, R18)
==================================================

The slice was taken to GDS again at 105.408 um. It routed with no router
violation, setup +3.3 ps and hold +14.6 ps at SS, setup +74.6 ps and hold
+3.9 ps at FF, at 61.6% utilization and 24.1% SLVT cells. The whole
sign-off run of this layout (about 2.5 hours, 3 jobs) ended SIGNOFF FAIL
with 23 groups passed, among them slack, clocks, crossings, equivalence,
LVS, DRC, routing, power, coverage and mutants. Five failed. The structure
group failed on 47 unread inputs (the descriptor's reserved bits 63 to 18
and test_mode, now listed with their reasons). The record group failed
because the run was made without --record. The IR group read a static drop
of 1.03% on VDD and 0.98% on VSS against 0.5%, at the upper register files
by the north edge. The gate-level group stopped in every test on the
sequencer RTL's queue-room assertion, with the slice netlist in place of
the slice RTL, which is not yet explained. The electrical group failed on
two pins over the 320 ps slew limit at SS:

::

  fail slew/func/SS: 2 pins over; worst hold22703/A 0.3456 ns (at most
  0.32), u_station.beat[187]$_DFF_P_/D 0.321 ns (at most 0.32)

Hold buffers go in after the last slew repair of the route stage, so the
slice now ends that stage with a slew repair at a 10% margin.

The sequencer's clock tree gave -6.5 ps of setup at SS. Its global route had
no gcell edge short of tracks, and detailed routing came down from 64,732
violations to 123 after 23 rounds, where the count stopped falling. The
violations sat in two corners along the west edge, where the cells stood
at 95 to 100% density, most of it hold buffers. The flow's route stage now
goes on from the router's wires where violations are left: three further
calls (123 to 15), marker repair (13) and calls with new seeds that let
wires leave the tracks (8, then 7). Ripping up the nets of each violation
and routing them again made it worse (15 to 38), and a band of 50% density
along the side edges or start places near each side's edge made global
route worse, so none of these are used. Extraction refuses a layout with
shorts.

The hold buffers were the cause. The clock tree and routing had added
45,926 of them (3,758 um2, 17% of the cells), nearly all on the scan path
from a flip-flop's QN to its neighbour's SI, which has no logic:

::

  Startpoint: u_crossbar.g_out[3].body_q[447]   clock network delay 315.5
  Endpoint:   g_queue[3].u_queue.g_entry[2].data_q[439]
                                                clock network delay 377.9
  -6.51   slack (VIOLATED)

Chains stitched by location alone stepped between flip-flops behind
different clock gates at almost every link, because the queue entries
stand interleaved bit by bit, and those see their clocks up to 60 ps
apart. The chains now keep the flip-flops of one clock gate together, in
gates taken from west to east (run R17). The sequencer then took 7,743
hold buffers, the slice 3,420, and both routed without a violation.

=====================================  ===============  ===============
Sequencer figure                       R16              R17
=====================================  ===============  ===============
Hold buffers, clock tree and route     45,926           7,743
Cell area                              n/a              24,180 um2
Setup after the tree (SS)              -6.5 ps          +5.0 ps
Router violations                      7 (shorts)       0
Setup, extracted (SS / FF)             n/a              -146.9 / +13.4 ps
Hold, extracted (SS / FF)              n/a              +16.0 / +3.5 ps
Utilization                            n/a              58.2%
=====================================  ===============  ===============

On the extracted routes the sequencer misses setup by 146.9 ps (TNS
-90 ns, 2,456 endpoints), where global route had read +10.5 ps. The worst
paths run from a queue's read select through the head multiplexer to the
write data of a park RAM in the other group, 300 um away, and the RAMs see
their clock 47 ps ahead of the queues. Reads from the far RAM group into a
slice output register keep only +11 ps, so the RAMs' clock cannot be
moved. A repair stage on the extracted routes (stage_eco.tcl) resized 47
cells and recovered nothing. The fixes open are a register on the park
write data, or RAM groups nearer the middle with the crossbar kept clear
(runs R12 and R15 show the limits of both ends). The slice on the same
flow gave -0.1 ps at SS and +9.9 ps of hold at FF.

The top was taken to global route on the partitions' new outline, with the
sequencer's views from its clock-tree database. Two faults were found.

* The outer slices' passed-command inputs were tied off by tie cells in
  the south channel, and their wires ran up the 6.9 um gaps between the
  slices (vertical overflow there). Their data bits now take the command
  bus whose pins stand beside them.
* The APB block was strung along the north channel over the sequencer,
  between the APB pins at the west end and the configuration pins at the
  sequencer's east end. Soft blockages keep global placement out of the
  channels over the partitions, and the block now sits in the sensor bay.

The control end was narrowed from 12.1 to 6.9 um, which the top's 672 um2
of cells leave room for, so that the 5:1 strip holds the blocks.

=====================================  ===============  ===============
Top figure at global route             Before           After
=====================================  ===============  ===============
Overflow (tracks)                      5,300            121
Share of the die over 100%             0.2%             0.0%
Setup / hold after the tree (SS)       +11.4 / -27.2    +6.4 / -8.4
=====================================  ===============  ===============

With both partitions routed, the top was taken through detailed routing
on their views from the routed databases (run R17). The router left 10,974
violations, nearly all on M6 and V6 just inside the slices' south edges,
where neighbouring handler nets jogged into each other. The slice's 578
handler pins stood on every M5 track of the west half of their range,
because the pin script stepped through the free tracks in whole steps. They
are now spread evenly over the middle half of the south edge (run R18).
The slice then routed with setup +7.7 ps and hold +7.8 ps at SS, and
+78.3 ps and +4.4 ps at FF, with no router violation.

The top's router still left 3,965 violations, mostly shorts on M6 against
the partitions' obstructions where the handler and result bundles enter
the blocks. The router named fixed shapes at the pins as the cause. The
likeliest are the supply via stacks from the channels' M2 rails up to the
M7 straps, which block M3 to M6 on the straight path of some bundle bits
and force them to jog. That was not tried, so the top has no GDS, and
flat timing was not run.
