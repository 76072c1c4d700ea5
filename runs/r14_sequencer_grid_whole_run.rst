.. ===========================================================================
.. r14_sequencer_grid_whole_run.rst  Sequencer stubs, whole run, top buffers
.. ===========================================================================

=====================================================================
Sequencer Stubs and SLVT Swap, Sequencer Whole Run, Top Buffers (R25)
=====================================================================

Sequencer supply stubs
======================

The R24 sequencer dropped 0.525% on VSS at SS (limit 0.5%), at a clock leaf
buffer (BUFx12f) on the first site of a row beside the east RAM group. The
core's M5 straps stop at the macros' grid halos, so that row start lay
2.38 um from the nearest strap and was fed along its M1 and M2 rails only.
The other row ends beside the north macros were measured the same way:
eleven lie more than 2 um from a strap that reaches their rails, up to
4.6 um east of the tag RAM.

The sequencer's grid file now finds those ends by query and draws a short
M5 pair at each, from the macro's lowest rows to 0.4 um below the north
edge, so that the pin plan sees no supply shape in its pin band. The core
grid's connections add the vias to the rails and to every M6 pair the stub
crosses. It replaces the single pair of R24 in the middle channel, which
the rule draws again, now over the bitmap's whole height.

A comparison of every pin's layer and rectangle in the routed DEFs of R24
and R25 finds no pin moved in the sequencer or the top (6,048 and 3,002
pins). The same comparison reported res_valid after it was moved by 1 nm
in a copy of the DEF.

The following table gives sign-off's static drop at SS (ir group, run
alone on R25 with -j 4).

===========  ===============  ===============  ====================================
Rail         R24              R25              Worst spot on R25
===========  ===============  ===============  ====================================
VDD          0.496%           0.457%           remap56354 (177.66, 150.93)
VSS          0.525%           0.426%           load_slew73099 (177.55, 151.2)
===========  ===============  ===============  ====================================

The worst spots are now in the top row at the east end of the middle
channel, beside the tag RAM's pins, just above where the stub ends.

The stubs change the routing capacity that global placement sees, so the
placement of R25 differs from R24 throughout. Its timing groups moved by
up to 40 ps each, in both directions, which is the spread that any change
to the sequencer's placement has shown since R20.

Result pins gathered beside the bitmap (trial, not kept)
========================================================

The output multiplexers of the result port stand by the result queue in
the middle of the partition, up to 150 um from pins spread over the whole
north edge. A pin plan that put the 576 data and descriptor pins in the
two stretches of the north edge that no macro covers (114 to 154 um and
187 to 230 um), res_valid and res_ready beside them, was placed and routed
on the R24 netlist. The data registers of the two output banks then stood
between x 93 and 142 um but about 60 um south of the pins, and the flow's
timing at SS came out as follows.

==========================  ==========  ====================
Group at SS, flow           R24         Gathered result pins
==========================  ==========  ====================
Result outputs              -133.7 ps   -114.4 ps
West command outputs        -60.9 ps    -139.8 ps
East command outputs        -83.0 ps    -175.8 ps
Register to register        -103.8 ps   -197.9 ps
TNS                         -61.1 ns    -150.7 ns
==========================  ==========  ====================

The pin plan stays as it was. The outputs' cure still needs their
registers next to their pins, which the partition's crowding has so far
not allowed.

Top port buffers
================

On the first R25 top, sign-off's electrical group failed its port buffer
check at presetn. The placement stage had buffered it, and the clock
stage's setup repair removed the buffer (it removed 260), since the
reset synchronizer's input has most of the cycle to spare. On R24 a
repair buffer had stood there by chance. The top's placement script now
buffers the remaining inputs itself and marks those buffers don't-touch.
A first version that gave every port but the clocks a don't-touch buffer
of its own was not kept: the new cells beside the west edge moved the
top's clock tree, the sequencer's clock pin arrived 40 ps earlier, and
hold at the fast corner failed by 5.7 ps on h3_data[205], whose port
buffer is a fixed delay cell that repair may not touch.

SLVT swap on failing paths
==========================

With the stubs alone (first R25 layout), sign-off's setup at SS read
-113.0 ps at 737 endpoints. Its worst path, the configuration's mask count
(u_config.mask_q to count_q), is 15 cells of full adders and XORs in RVT
and LVT with under 4 fF on any net: no wire to buffer, and the repair on
extracted wires had ended its rounds without a change, since setup stood
too far from its target for new wires to pay.

The ECO stage now swaps cells to their SLVT flavour, which has the same
outline and pins, so no wire changes. Each round takes the worst path to
every failing endpoint at either corner and swaps its data cells and its
launching register, leaving the clock network alone. A cell is swapped
only if every pin of it on the path keeps 15 ps of hold slack, and a round
that takes hold below 5 ps (or below its start) is undone. Rounds stop
after eight, or at 30% SLVT. On the sequencer the flow's own timing read
as follows.

==============================  ==============  ==============
Flow at SS, extracted           Before swap     After 8 rounds
==============================  ==============  ==============
Worst setup                     -128.8 ps       -105.2 ps
TNS                             -57.5 ns        -21.9 ns
Failing endpoints               1,630           809
Hold, worst corner              +7.6 ps         +7.6 ps
SLVT share                      16.3%           18.9%
Cells swapped                                   3,844
==============================  ==============  ==============

The slice has no failing endpoint and its routed layout and GDS came out
byte-identical. The top's failing paths run through don't-touch port
buffers and the partitions' views, so it swapped nothing.

Sequencer whole sign-off run (R24)
==================================

The sequencer's first whole run was made on the R24 layout with
``--record`` and six groups at a time, from 00:47 to 03:27, beside the
trials above. It ended in SIGNOFF FAIL with 21 groups passed and 6 not
applicable (``runs/excerpts/rce_sequencer_r24_signoff.txt``).

==========================================  ====================================================
Groups                                      Result
==========================================  ====================================================
lock, size, structure, design, placement,   pass
equiv, crossings, bench, coverage, grid,
gatesim (24 of 24), lvs, rtl, power, drc,
macros, mutants, parasitics, electrical,
corners, routing
slack                                       open: setup SS -89.7 ps, output setup SS -86.3 ps
ir                                          open: VSS 0.525%
clocks, sdc, constrained, exceptions        error: the audit at SS had not ended after its
                                            one-hour time-out
record                                      fail on its pending row only; 13 figures written
                                            to runs/signoff.csv
==========================================  ====================================================

The DRC deck ran on 112 of the die's 560 windows, as the command draws
them. The mutant group caught 27 of 30 and 18 of 20 (control) with the
bench of R24 and left the five survivors listed in record r13. The slice's audit had taken 41 minutes; the sequencer's, single
threaded on 150,000 cells, wrote 13 MB of its 20 MB table in the hour.
The sequencer's configuration then set patience = 3, which triples every
time-out, and after the run on R25 (below) patience = 4.

The row of runs/signoff.csv that the run wrote holds the R24 figures
(setup -89.7 ps, hold +1.0 ps, 87.7 mW), so a whole run on R25 will be
compared against them.

Sign-off groups on R25
======================

The groups that a layout change can move were run alone on the final R25
layout (stubs, SLVT swap and the top's buffers), each with its own output
folder. The results are given in the following table.

===========  ==============================  ==================================================
Level        Groups                          Result
===========  ==============================  ==================================================
Sequencer    ir                              pass, 0.457% VDD / 0.426% VSS
Sequencer    slack                           open: setup SS -110.4 ps at 373 endpoints, TNS
                                             -7.4 ns (R24: -89.7 ps, 922, -29.0 ns); output
                                             setup SS -57.9 ps at 88 (R24: -86.3 ps at 124);
                                             hold +5.5 ps; TT pass
Sequencer    electrical, routing             pass
Sequencer    lock, size, structure, design,  pass; gatesim 24 of 24; the DRC deck on 112 of
             placement, equiv, grid, lvs,    560 windows; power 89.2 mW (R24: 87.7 mW)
             crossings, gatesim, power,
             macros, parasitics, corners,
             drc
Sequencer    clocks, sdc, constrained,       no verdict: stopped at the end of the pass; the
             exceptions                      functional audit at SS had been through 2,565
                                             of 6,018 ports in its second pass after 100
                                             minutes, and the shift mode's had not started
Top          slack                           open: output setup SS -73.3 ps at 36, minimum
                                             period at u_seq/clk -79.5 ps; setup SS and hold
                                             pass (hold +6.8 ps)
Top          electrical, routing             pass
===========  ==============================  ==================================================

The sequencer's worst path at SS is now east_beat_valid into the clock
gate of queue 2's entry 0. In the flow's timing the gate's clock arrives
about 235 ps before the partition's mean arrival, to which the bundle's
350 ps input budget refers, and its RVT cell wants 75 ps of setup. The
swap leaves clock gates alone.

Flat timing of the final R25 (make flat-timing) misses setup at SS by
85.6 ps on the result outputs, by 14.2 ps on res_ready into the sequencer
and by 0.5 ps from h1_data[489] into u_slice1, and hold at FF by 1.1 ps
on alarm, whose synchronizer is clocked 60 ps before the mean arrival that
the output's budget refers to. The top's own sign-off timing meets that
hold. Every path from one partition into another meets setup and hold.
Equivalence of the routed sequencer and top with the RTL: EQUIVALENT.

Testbench against the mutant survivors
======================================

Two additions to the top-level testbench target the survivors of record
r13. The workload run now ends with 461 FP32 corner pairs, one pair on
every element of a line so that every lane adds each: one-unit
cancellations at every exponent from 1 to 254, cancellations across
neighbouring exponents, and a sweep in which the smaller operand's lowest
set bit alone decides a tie, at every position, with both parities, signs
and operand orders. The order run gets a case in which a replay and a
port's head claim one job in the same cycle, with two results ahead of
the waiting final packet, so that the job is still held. All 12 runs pass
(20.7 s of run time together). Each addition was first seen to fail on a
hand-made copy of its mutant.

The mutant groups were run alone with the new testbench (-j 3). Their
results are given in the following table.

=========  ===============  ===============  =========================================
Level      All              Control          Survivors
=========  ===============  ===============  =========================================
Slice      30 of 30         17 of 20         rce_accumulator.sv:137 three times
                                             (register file read enables)
Sequencer  28 of 30         18 of 20         rce_fixup.sv:109, rce_op_table.sv:246,
                                             rce_fixup.sv:120, rce_port_context.sv:778
Top        27 of 30         18 of 20         rce_row_copy.sv:95, rce_apb_block.sv:254,
                                             rce_sensor_if.sv:64 and :53,
                                             rce_op_table.sv:260
=========  ===============  ===============  =========================================

The slice's three arithmetic survivors and the job table's are caught.
The following survivors were argued, from the RTL and from runs with the
mutant switched in, to change nothing that the ports show, so no test can
catch them. The argument is reasoning, not a proof.

* rce_accumulator.sv:137 (three): a register file read out of turn. Its
  data is used only in the cycle after a valid ADD or KEEP issue, which
  enables its own read, and a FIRST ignores the stored operand.
* rce_fixup.sv:109: an extra done two cycles after the real one for the
  same operation, which writes the same expected rank because the
  operation's heads and replays are still held.
* rce_op_table.sv:246: wrong expected ranks are written only while the
  fix-up works on operation 46, whose heads and replays are held, and the
  real done writes the right one after them.
* rce_port_context.sv:778: for a head of the same operation the port's own
  break already clears the verdict; a head of another operation reads
  nothing that the break changes. The mutant on all four ports left every
  verdict of the order, errors, commands and random runs unchanged.

Still wanting a test: rce_fixup.sv:120 (whether the mutant holds the
fix-up active or only lengthens it is not settled; only the form that
never clears was caught), and the five survivors of the top's draw,
which were not examined. Among them, rce_op_table.sv:260 on operation 55
(bit 3 of the remaining rank count) looks catchable with eight or more
ranks on that operation.

Continuous integration
======================

``.ci/run`` passed on commit a64f628 in a fresh clone, from an empty
build folder and home, in about 70 minutes at the lowest priority beside
the sequencer's groups above. Its flow rebuilt the slice, the sequencer
and the top byte for byte to the R25 layouts (final DEFs compared), and
its checks of flow slack and results passed with the pending rows.
Coverage from the new testbench: slice 100% of lines and branches,
sequencer 99.9% and 99.0%, top 99.3% and 98.3%.

Not run
=======

No whole run of R25 at any level: the sequencer's took 2 h 40 min on R24
without its audit, whose functional pass at SS alone looks to need about
two and a half hours, and the top's cannot end on this machine (memory).
The next try of the sequencer's audit wants the two modes side by side
and a patience of at least 4, which the configuration now sets. The top's RTL group was tried again with sign-off 1.6d on R24
and stops at the same unescaped ``config``. The slice's layout is
unchanged, so its whole run of R24 stands.
