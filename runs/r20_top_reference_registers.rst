.. ===========================================================================
.. r20_top_reference_registers.rst  Run R32, trials T1 and T2: the top's own
..                                  registers at the design's mean clock
..                                  arrival, buffers at slow partition pins
.. ===========================================================================

=====================================================================
R32: the top's own registers at the design's mean clock arrival
=====================================================================

Cause
=====

On R31 the hold buffers that the clock stage put at the handler inputs
made h3_valid and h2_valid miss setup at SS in flat timing by 2.1 and
0.5 ps, while sign-off's timing of the top gave them +22.5 ps. Record r19
put the difference down to the slices' views. That was wrong: the views
agree with the netlists. The two timings count the handler ports' budgets
from different registers.

The constraints put every port delay at the register nearest the mean
clock arrival of the registers that the session sees. In the top's own
timing and in sign-off's, the partitions are views, whose registers are
not seen, so that mean is taken over the top's 177 clk registers alone. In
flat timing it is taken over all 73,559 registers of the design. Flat
timing, with every level's netlist and parasitics, gave on R31 the mean
arrival at the registers, midway between early and late (``make flat-timing`` now
prints these means; it was run on R31's top with the slice of R24 and the
sequencer of R28):

==================================  ==========  ==========
Registers                           SS (ps)     FF (ps)
==================================  ==========  ==========
All 73,559                          513.4       326.1
The top's own 177                   490.8       310.7
u_seq (33,770)                      503.3       320.4
u_slice0 to u_slice3 (9,903 each)   520.4-524.0 322.3-338.8
==================================  ==========  ==========

The top's registers took the clock 22.6 ps (SS) and 15.4 ps (FF) before
the design's mean. The reference registers that the two timings chose on
R31 were 26.8 ps apart at SS (u_cfg_bridge.response_rdata[19] at 523.0
ps, u_seq/u_bitmap.pending_rank_q[90] at 549.8 ps, late arrival) and
13.5 ps apart at FF. The top's own timing and sign-off's therefore read
every input of the top about 27 ps better on setup at SS, and about 14 ps
worse on hold at FF, than flat timing; the hold buffers that they asked
for at the handler inputs cost setup that only flat timing showed.

The paths into the handler inputs were reported in two sessions of the
router's timer on R31, one with the partitions' netlists and parasitics
and one with their views (sessions not kept in the tree). The views were
compared with the netlist on the same path (h3_valid into u_slice3, hold
at FF). From the slice's netlist and parasitics, the
capture flop's clock arrives 135.8 ps after the slice's clk pin, the data
takes 74.2 ps from the h_valid pin to the flop and the flop needs 5.3 ps
of hold, so the pin needs 66.9 ps of hold after the clk pin; the view
gives 68.0 ps. The view is 1.1 ps pessimistic, and the rest of the 14.7
ps between the two timings' slack (+17.6 and +32.3 ps) is the reference.

Change
======

* Views: each level's abstract stage writes, beside each corner's Liberty
  view, the count of its rising-edge clk registers and their mean clock
  arrival behind its clk pin (``LEVEL.CORNER.clock``), measured in the same
  session as the view. ``make handoff`` gathers the files. The slice gives
  9,903 registers at 208.5 ps (SS) and 126.7 ps (FF), the sequencer 33,770
  at 300.4 and 186.9 ps.
* Top clock stage (``flow/rce_top/clock_balance.tcl``): one BUFx4 in
  front of the top's own registers on each leaf net (19 buffers), so that
  they take the clock at the design's mean, which the stage prints from
  the partitions' files and the arrival at each partition's clk pin. The
  nets from the handler input buffers to the slice pins stay closed to
  repair again (commit 3f1a8c5 had opened them), so no hold buffer stands
  there.
* Top clock stage: a BUFx6f before each partition input that another
  partition drives straight across an abutment gap, where the input's
  edge is slower than 120 ps (39 pins). The gaps hold no row, so the
  buffers of the 23 pins at the west edge of u_seq stand in the south
  channel, up to 77 um from their pins; the 14 at its east edge stand
  beside their pins.

In the stage's estimate, the partitions' registers take the clock at 533.9
ps on average at SS and the top's own at 528.9 ps before the buffers and
560.4 ps after (FF: 338.9, 332.9 and 351.1 ps); the estimate reads the
gap smaller than extraction does, so the stage inserts one stage of
buffers and reports the means, rather than aiming at a figure. The stage
stops when a partition's file is missing: run with the sequencer's files
taken away, it ended with "no register arrival file for rce_sequencer at
slow".

R32
===

R32 is the top's flow from its floorplan on (the views' new files changed
its stamps) with the slice of R24 and the sequencer of R28, 8 threads, in
under 3 minutes. The clock stage inserted 6 hold buffers (R31: 32).

In flat timing of R32, the top's own registers take the clock at 519.8 ps
(SS) and 327.5 ps (FF), 8.9 and 3.0 ps after the design's mean (510.9 and
324.5 ps). On h3_valid the two timings now agree within 4 ps: setup at SS
+37.6 ps flat and +33.9 ps with the views; hold at FF +16.7 and +19.3 ps.

==========================================  =====================  =====================
Item                                        R31                    R32
==========================================  =====================  =====================
Top, flow, setup / hold at SS (ps)          -90.0 / +31.0          -100.0 / +31.2
Top, flow, setup / hold at FF (ps)          +85.2 / +10.9          +97.7 / +11.1
Top, router violations                      0                      0
Top, cells                                  8,842                  8,672
Top, sign-off setup at SS (ps)              -81.1 at 1             -109.3 at 1
Top, sign-off output setup at SS (ps)       -32.9 at 22            -3.4 at 1
Top, sign-off hold at FF (ps)               +10.8                  +10.7
Top, sign-off minimum period (ps)           -95.1                  -95.1
Top, sign-off electrical                    fails (185.9 ps)       passes
Flat, setup / hold at SS (ps)               -95.1 / +13.7          -95.1 / +13.7
Flat, setup / hold at FF (ps)               +98.6 / +8.2           +99.2 / +8.2
Flat, handler inputs, setup at SS (ps)      -2.1 (h3_valid)        +16.9 (h3_data[489])
Flat, handler inputs, hold at FF (ps)       +31.9                  +11.3 (h3_data[205])
==========================================  =====================  =====================

Sign-off's hold at FF on the handler inputs is +11.4 ps (h3_data[205]),
and their setup at SS is met. Flat timing's worst setup at SS is still
inside the sequencer (-95.1 ps into its rank judges, -92.0 ps from
res_ready into its drain bank reads, R31: -92.4 ps). Every path from one
partition's registers into another meets setup at SS (the least +97.4
ps, u_slice2 into u_seq) and hold at FF (the least +55.1 ps).

Sign-off now reads res_ready 28.2 ps worse (-109.3 ps) and the result
outputs 29.5 ps better (-3.4 ps at res_data[502]) than on R31, because it
counts their budgets from registers 31 ps later at SS; neither path
changed (flat timing reads res_ready -92.0 ps against -92.4 ps on R31).
Both stay listed.

Trial T1: stronger drivers in the sequencer
===========================================

The sequencer's electrical group fails at SS on the test enable net of
the drain's slot 3 clock gate (405.5 ps against 320; the gate's copies
stand up to 170 um apart and one BUFx2 drives them) and at
u_crossbar.out_pull_slot_q[10] (328.2 ps). T1 ran the sequencer's ECO
and reroute stages on R28 with a first round that made 26 drivers
stronger (24 test enable buffers whose net runs over 80 um, and the two
drivers of pins over their slew limit at SS with the scan enables free)
by the next larger master, legalized them with every other cell held (2
moved) and routed their nets again with the 24 detoured port nets.

Detailed routing then lengthened nets that the change did not touch: the
net from u_crossbar.g_out[2].body_q[507] went from 34.7 um to 114.9 um
and two others from 134 to 192 and 197 um. The flow's setup at SS went
from -109.8 to -145.6 ps (east_cmd[507]), with six new pins over their
slew limit. The change was taken back and the sequencer's build restored
to R28; the stage is not in the tree.

Trial T2: failing paths' nets kept short in detailed routing
============================================================

T2 ran the sequencer from its route stage on R28's clock-tree database,
in a clone of the tree with its own build folder, with one step added
after the repair on global routes: the 10,224 nets of the paths that
missed by more than 20 ps on global routes were asked to stay within 1.5
times their pins' half perimeter plus 15 um, which the detailed router
routes first. Global route was as on R28 (156,912 tracks of overflow);
detailed routing took 30 minutes to no violation. After the ECO, reroute
and finish stages the flow's setup at SS is -110.5 ps (R28: -109.8 ps, on
east_cmd[509] from the crossbar's command registers), TNS -60.0 ns (R28:
-73.2 ns), hold at FF +4.5 ps (R28: +8.2 ps), with two pins over their
slew limit (up to 429.6 ps at an output buffer). The worst paths did not
get shorter, so the step is not in the tree.

Sequencer: room for a later or earlier clock
============================================

The sequencer's worst groups were read on R28's final database with its
extracted parasitics at SS, in a session of the router's timer (not kept
in the tree): the worst slack into each group of registers, and out of it.

========================================  ==============  ==============
Registers                                 Into (ps)       Out of (ps)
========================================  ==============  ==============
Queue entry gate copies (enable)          -98.0           (entries)
Queue entries (16,960 flops)              -37.3           +42.2
Crossbar command registers (2,104)        +0.1            -110.6
Rank judges (256)                         -95.1           -49.2
Drain bank reads (9)                      -79.5           -89.6
Port contexts' row matches (38)           -69.9           -92.8
========================================  ==============  ==============

Only the gate copies and the judges have time on the far side. A later
clock at the gate copies (about 40 ps) would take their enables to about
-58 ps, and at the judges (about 22 ps) would leave them at about -73 ps
either side, but the entries and the judges take port inputs, so they
are port registers that the clock stage holds within 25 ps of the mean
arrival (sign-off allows 30 ps or 5% of the period), and delaying the
entries, half of all registers, would move the mean that the budgets
count from by about 15 ps, at the cost of res_ready into the drain. The
command registers and the drain have no time on either side: their paths
need shorter wires. No such change was made.

Sign-off runs
=============

Sign-off 1.6d was run on R32 at the top, by group, each into a folder of
its own (with 3, 6 and 2 jobs side by side; LVS again alone, see below).

* slack and electrical (alone first, then with the rest): see the table
  above. Electrical passes, and its two pending rows were removed.
* lock, size, structure, design, crossings, equiv, placement, routing,
  grid, macros, parasitics, corners, power (422.7 mW on the workload at
  TT), gate-level (24 of 24), IR drop (1.15% on VDD and 1.25% on VSS, 0.33%
  and 0.44% on the sensor's supplies), clocks, sdc, constrained and
  exceptions pass, with slack and electrical, in one run with 3 jobs (31
  minutes).
* DRC passes on 286 of the die's 1,428 windows (113 minutes with 6 jobs,
  beside the other runs and CI).
* LVS passes (7 of 7, 85 minutes, alone but for trial T2 with a raised
  out-of-memory score); its first try, beside DRC and CI, was ended by
  the out-of-memory killer at 34 GB.
* rtl stops as on R23 to R31 (tried again on R32): the check writes the
  sensor's black box with its pin config unescaped (a tool row).

The command's output is excerpted in ``runs/excerpts/rce_top_r32_groups.txt``.

The top's bench, coverage and mutant groups were not run again: the RTL is
that of R30, whose groups passed. The slice's layout is that of R24 and the
sequencer's that of R28 (its build was restored after T1, and its final
DEF is the same file as R28's); their sign-off runs of R28 to R30 stand.
The top's whole run was not tried again: its LVS alone was ended by the
out-of-memory killer at 34 GB on the first try of R32, with DRC and the
continuous integration run beside it.
