.. ===========================================================================
.. integration.rst      Notes for integrating the combiner into the NIC top
.. ===========================================================================

=============================
HOPSACK-RCE Integration Notes
=============================

1 Hand-off
==========

The combiner is delivered as one hard block, ``rce_top``, with its GDS, an
abstract LEF, Liberty views at SS, TT and FF, the netlist, extracted
parasitics and the SDC of each mode. The partitions' own views, the
sensor's views and the port budgets of each partition come with it, so that
flat timing across both levels can be repeated at the NIC top. In the
present state every level is routed and merged to GDS, but the block is not
signed off: the open items, with their figures, are listed in the
repository's pending list, among them a setup miss inside the sequencer and
the top's timing at its res_ready and handler ports. Each partition's
abstract blocks M1 to M6 over its whole outline; at each pin on its north
and south edges a window is cut into the 23 nm by which the obstruction
reaches past the edge (the M5 straps' via pads), so that wires from outside
can touch the pin.

The views of every level are written from its routed database, one corner
in each session, the partitions' first, because the top's views read them.
``make handoff`` builds every level and gathers the GDS, the abstract, the
Liberty views, the netlist, the parasitics of each corner and the
constraints of each mode of every level, with the sensor's views, in
``build/handoff``. Its constraints hold the port delays as numbers, measured
against each level's mean clock arrival at SS.

Beside each Liberty view, ``LEVEL.CORNER.clock`` gives the count of the
level's rising-edge clk registers and their mean clock arrival behind its
clk pin, midway between early and late, in ps. A view carries only the
earliest and latest arrival, and timing that reads a partition as a view
does not see its registers, so the mean clock arrival, from which the port
budgets count, is then taken over the registers outside the views alone.
The block's clock stage puts its top's own registers at the mean of the
whole design, so that the block's budgets stand where flat timing puts them
(8.9 ps after the design's mean at SS and 3.0 ps at FF, run R32); for the
top, the file gives those registers. A NIC top that reads the block as a
view and counts its own budgets from mean arrivals needs the same care.

The sensor's abstract blocks M1 to M5 over its whole outline. M4 and M5 are
open only over each signal pin on its north edge, by 48 nm on either side of
the pin and 80 nm down from the edge, which is what a via from M5 onto the
pin needs.

2 Placement in the NIC
======================

The block is a strip of 832.9 x 166.3 um, with aspect 5:1. It stands
between the packet buffer to the north and the four handler clusters to the
south. Handler port ``hN`` lies on the south edge under slice ``N``, and the
result port lies on the north edge over the sequencer. APB, the alarm, the
clocks, the resets and the scan ports lie on the west end. Each handler
cluster must abut its port, because the port budgets assume it (0.28 ns in
and out, 0.36 ns for the result port).

3 Supplies
==========

VDD and VSS are taken from bumps on a 40 um pitch for each rail, landing
on the block's M9 straps: VDD columns at x = 16.45 + 40 n um and VSS
columns 20 um east of them, in four rows 40 um apart centred on the
block's height. Each column carries three 2 um M9 straps, and the block's
pins are those straps. The bump plan is part of the drop analysis, so a
different plan at the NIC's top must be analysed again. VDD_SNS and
VSS_SNS belong to the sensor alone, at core voltage, and need a separate
bump over the sensor bay, between the sequencer and slice 2. The sensor
draws 2 mW. The static drop limit of 2% for each rail is shared out as
1.5% for the block's top and 0.5% for each partition. Fed at those bumps,
the block's top drops 1.15% on VDD and 1.25% on VSS (runs R30 and R31),
and each partition meets its share.

4 Clocks and resets
===================

``clk`` (1.25 GHz), ``pclk`` (100 MHz) and ``sns_clk`` (100 MHz) are
asynchronous to each other. Each reset is asserted asynchronously and
synchronized inside, on both edges, and each clock must run while its reset
is asserted, for the minimum lengths given in the Interface Specification,
section 9. ``alarm`` is a ``clk`` register output for the power manager.

5 Test
======

``scan_en`` and ``test_mode`` are 0 in functional operation. In mode shift
every clock runs at 100 MHz. Chains 0 to 7 run through slice 0, slice 1,
the sequencer, slice 2 and slice 3, and chains 8 and 9 hold the top's
``pclk`` and ``sns_clk`` flip-flops. Every chain is stitched, and a shift
simulation passes through each of them at every level.

6 Traffic rule
==============

The handler clusters and the software must keep the traffic rule of the
Interface Specification, section 4.2, including the rule on re-arming an
operation after DISARM. The combiner tells two armings of one operation
apart only by the time at which a packet is accepted at its port. A packet
accepted before the ARM write started on APB is dropped with error
NOT_ARMED, even when it waits in a port queue behind a blocked head, so a
late copy or a retried packet of an earlier arming never enters a new
result. A packet accepted after the ARM write has completed counts for the
new arming, and one accepted while the write is under way can be dropped
or summed.
