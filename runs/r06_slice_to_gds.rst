.. ===========================================================================
.. r06_slice_to_gds.rst  Slice clock tree, routing and GDS
.. ===========================================================================

=======================================
Slice Clock Tree, Routing and GDS (R11)
=======================================

The slice was taken from its placed database through the clock tree,
global and detailed routing, fill and the GDS merge
(``make gds-rce_slice``, 6 to 8 threads, 2.5 minutes from synthesis), on
the RTL of commit ``eb2882b``. Two runs from the same placed database gave
the same figures. The register-file clock pins leave the macro
tree before the tree is built. Each then gets its own BUFx8, driven from the
net above the nearest register leaf. Hanging them straight on a leaf net
had loaded that leaf to 98 fF (169 ps slew) and clocked the macros 70 ps
late. After the tree the constraints are read again, so that the port
budgets count from the tree's mean arrival, and setup and hold are repaired
with the slow and fast corners loaded.

The first detailed route left four shorts between M2 edge pins and cells
placed 0.1 um from the edge. A 0.4 um row blockage along the edges with M2
pins removed them.

The figures are given in the following table. The sign-off lines are from
``signoff run --only slack,electrical,clocks`` on the finished layout.

==============================  =========================  ==============
Figure                          Flow report                Sign-off
==============================  =========================  ==============
Setup slack, SS / FF            +8.8 / +126.2 ps           +8.4 / +130.5 ps
Hold slack, SS / FF             +13.8 / +9.0 ps            +14.3 / +7.9 ps
Router DRC                      0
Global route, capacity used     63%
Clock latency, skew at SS       240 to 245 ps, 5.6 ps      227 ps, 21 ps
Clock-pin slew at TT                                       32.9 ps (60)
Port registers from the mean                               11.5 ps (30)
Hold buffers                    7,075
Cells, utilization              51,680, 69.9%
Threshold share L / R / SL      42.7 / 38.8 / 18.5%
==============================  =========================  ==============

::

  PASS  electrical   13 of 13 items passed, 160 s
  PASS  slack        36 of 36 items passed, 161 s
  PASS  clocks       10 of 10 items passed, 1833 s

Most hold buffers sit on scan links and port inputs. The utilization grew
from 64.4% at placement to 69.9%, above the 62% target, mainly from the hold
buffers, so the slice outline is to be widened at RTL freeze. Routing,
antennas, power, drop, DRC and LVS were not run in sign-off yet. The kit
has one extraction rule set, so the three corners' parasitics are equal.
