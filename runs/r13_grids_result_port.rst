.. ===========================================================================
.. r13_grids_result_port.rst  Abstracts, grids, result port, slice sign-off
.. ===========================================================================

=====================================================================
Abstract Windows, Partition Grids, Result Port, Slice Sign-Off (R24)
=====================================================================

Top router markers at the slices' south pins
============================================

The top's router left 92 M5 spacing markers (R23), 23 at the handler pins
of each slice's south edge, where it had left 4 on the R20 partitions. The
router merges a layer's obstruction into one shape and carries the edges
of each window that the abstract writer cuts into the overhang past the
north edge across the whole block height. Since R22 the macro straps end
at the north edge as supply pins, and a window was cut at each of them, so
their edges stood 0.006 to 0.060 um from south pins and were held to the
0.072 um wide-metal spacing. A model that takes every north window edge
as such a shape predicts exactly the 23 pins of each slice.

The markers were measured on the merged R23 GDS at all 92 places with the
kit's M5 rule, by a klayout script that reported 309 errors once a strap
was planted at each marker's obstruction edge. None is a real spacing
error: no slice metal stands at those edges.

The abstract writer now cuts no window at supply pins, since the top joins
the supplies on M6, and cuts the same windows at both edges where a layer
has pins on both. A check of metal past the outline in each partition's
GDS against the new abstracts finds it all covered. Trial results:

================================  =======================
Abstract                          Router markers on R23
================================  =======================
R23 as written                    92
North M5 overhang removed         0
New windows                       0
================================  =======================

The R24 top routes with no marker, and sign-off's routing group passes.

Partition grids
===============

Both partitions had rows whose ends lay 3 to 5.3 um from the nearest M5
strap that reached their rails, because the macro halos clear the core
straps beside the macros. pdngen draws no strap of limited height, so each
partition's own grid file draws short M5 straps as supply wires ahead of
pdngen, which then adds their vias like those of the core straps. The
straps stop short of every edge, and a comparison of every pin's layer and
rectangle before and after (seen to fail on a DEF with one pin moved by
1 nm) found no pin moved in either partition.

==========  ==================================  ===============  ===============
Partition   Straps                              Drop before      Drop after
                                                VDD / VSS        VDD / VSS
==========  ==================================  ===============  ===============
Slice       Six, in the register-file           0.61 / 0.59%     0.33 / 0.45%
            channels, y 81.1 to 150.75 um       (R23)            (R24)
Sequencer   One pair at the west end of the     0.56 / 0.55%     0.496 / 0.525%
            middle channel rows, 4.9 um long    (R22)
==========  ==================================  ===============  ===============

The sequencer's pair removes under 0.1% of any layer's routing resource.
Its worst spots are now the pin channels beside RAM banks 0, 1, 6 and 7,
with the same cause, at 0.43 to 0.45% in a four-thread trial.

Thread count
============

The slice placed and routed with 4 and with 6 threads gives byte-identical
databases. The sequencer's global placement differs between 4 and 6
threads from its first iterations, so every figure of R24 comes from runs
at 6 threads, the flow's default, which CI uses too.

Result port: two output banks
=============================

res_ready reached the load enable of the 512 result data registers
through the head slot's state, 251 ps of inverters and buffers for about
600 enables and 79 ps of wire from its pin at the north-west corner
(-142.8 ps at SS in the R22 layout, -149.2 ps at the top). The drain now
fills whichever of two output banks its registered state shows free, and
res_ready steers only the bank pointers and the valid registers. The
outputs are selected from the presented bank by a copy of the read
pointer for each group of 64 pins. Two banks keep one beat a cycle (the
workload still takes 2,112 cycles). The top-level testbench (12 runs), the
sequencer's unit benches (12 tests) and sign-off's bench, coverage and
mutant groups of the sequencer pass on it.

===========================  ================  ================
Path at SS, routed           R22               R24
===========================  ================  ================
res_ready into the drain     -142.8 ps         -21.5 ps
Result outputs               -86.2 ps          -133.7 ps
East command outputs         -152.9 ps         -83.0 ps
Sequencer worst / TNS        -167.1 / -121 ns  -133.7 / -61 ns
===========================  ================  ================

The result pins spread over the whole north edge, mostly above the RAM
row, and the placer leaves the output multiplexers and bank registers by
the result queue in the middle, up to 150 um from their pins. Two trials
moved each output's cone under its pin before legalization (the second with
the bank registers' hold multiplexers and the scan chains stitched again).
Both failed global routing (overflow, 32% and 30% of the die over
capacity against 26.5%), and neither is kept. A pin plan that gathers the
result pins where rows reach the north edge is the remaining cure.

Port register clocks
====================

The drain's port registers had been read as clocked 58 to 73 ps before the
mean. That figure set an early-derated capture arrival against a
late-derated reference. Measured midway between early and late, as the
port budgets count, they lie within -16.5 and +10.4 ps of the mean at SS
(R22). A new step of the sequencer's clock stage measures every register
on a port path against the mean at SS and FF, moves early or late groups
between leaf levels, and stops the flow if one is left more than 25 ps off
(sign-off allows 40). On R24 the worst is 14.1 ps and it changes nothing.
It was seen to stop with its limit set to 5 ps. After routing, gated
branches of the queue entries came out up to 32.5 ps late on R22, because
their routed clock nets carry 50 to 70% more capacitance than the tree's
estimate. Sign-off's clocks group of the sequencer was started on R22 and
stopped after two hours in its SS audits, so its verdict is still unknown.

R24 results
===========

===================  ==================  ==================  ==================
Figure               Slice               Sequencer           Top
===================  ==================  ==================  ==================
Setup SS / FF (ps)   +2.3 / +77.6        -133.7 / +57.2      -123.0 / +86.1
Hold SS / FF (ps)    +12.1 / +4.7        +23.8 / +6.0        +28.8 / +10.3
Router violations    0                   0                   0
Cells                46,987              146,626             11,359
Utilization          59.3%               57.8%               n/a
SLVT share           24.8%               15.6%               6.7%
===================  ==================  ==================  ==================

The sequencer's global route uses M2 92.2%, M3 75.4%, M4 97.8%, M5 65.1%
and M6 99.8%, with 26.5% of the die over capacity. The top meets setup at
TT; its SS misses are the sequencer's result outputs, seen through its
view.

Flat timing (make flat-timing): setup -112.3 ps and hold +23.8 ps at SS,
setup +79.2 ps and hold +6.2 ps at FF. Partition to partition, setup at SS
misses only from the sequencer's crossbar into u_slice1 (-94.4 ps, the
west command bundle); res_ready into the sequencer is at -22.9 ps, and the
handler inputs at +0.6 ps or more. Hold is met everywhere. The routed
sequencer and top netlists are proved equal to the RTL (make equivalence).

Sign-off runs
=============

Slice, whole run on R24 with --record: every group passes except record,
whose one failure was the pending row that waited for the record
(SIGNOFF FAIL on that row alone). Among the groups: slack 36 of 36, IR
drop, DRC 3 of 3, LVS, gate-level 24 of 24, clocks, crossings and mutants.
The figures went into runs/signoff.csv, which the command writes, and the
row was removed.

A second whole run of the slice, with the file committed and the row
removed, ends in SIGNOFF PASS: 28 groups pass, 6 are not applicable
(frozen, antenna, rebuilt, levels, goals, faults), and record passes 18
of 18. Its DRC group ran the deck on 36 of the die's 176 windows, which
the command draws. Its mutant group passes (27 of 30, 17 of 20) with six
survivors, which still want a test that catches them: three in
rce_leading_zeros.sv line 29 and rce_lane_add.sv line 40 (all), and three
in rce_accumulator.sv line 137, the register files' read enables
(control). The lines are in ``runs/excerpts/rce_slice_r24_signoff.txt``.

Sequencer, slack, electrical and IR drop alone on R24:

========================  ======  =============================================
Item                      Result  Figure
========================  ======  =============================================
setup/func/SS             fail    -89.7 ps, 922 of 68,226 endpoints, TNS
                                  -29.0 ns (R22: -157.0 ps, 1,656, -82.7 ns);
                                  worst from a queue's read select into park
                                  RAM 7's write data
output_setup/func/SS      fail    -86.3 ps, res_data[500], 124 of 2,759
                                  endpoints
setup/func/TT             pass    the cfg_valid row is closed
output_setup/func/TT      pass    the east command row is closed
hold, all corners         pass    worst +1.0 ps
electrical                pass    13 of 13
IR drop VDD / VSS         pass /  0.496% / 0.525% at clkbuf_leaf_267_clk
                          fail    (323.9, 136.1 um)
========================  ======  =============================================

The new worst drop lies where rows start by the east edge of the east RAM
group, far from an M5 strap, and in the middle channel's east end; at four
threads the placement had put no clock buffer there (0.43 / 0.45%). The
same kind of short M5 pair at those row ends is the next fix; it was not
run.

Top, slack, electrical and routing alone on R24:

========================  ======  =============================================
Item                      Result  Figure
========================  ======  =============================================
setup/func/SS             fail    -86.7 ps, u_seq/west_cmd_pass[292] into
                                  u_slice1, 3 of 12,485 endpoints
output_setup/func/SS      fail    -56.6 ps, res_data[500], 16 of 618 endpoints
min_period/func/SS        fail    -103.9 ps, u_seq/clk (the sequencer's own
                                  paths, seen through its view)
setup/func/TT             pass    the res_ready row is closed
electrical                pass    13 of 13
routing                   pass    6 of 6
========================  ======  =============================================

Sign-off 1.6d still writes the sensor's black box with its pin
``config`` unescaped (the top's rtl group, tried again on R23), so that row
stays a tool row. The top's whole run was not tried again: the version is
the one that ran out of memory.

The sequencer's quick sign-off on the new RTL left these mutants alive,
which still want a test that catches them:

* rce_fixup.sv line 109, ``waiting[op_q]`` stuck at 1 (u_fixup.done_valid)
* rce_job_table.sv line 71, a constant bit inverted in
  ``claim_source_q == 2'(p)`` (u_jobs.offer_ok)
* rce_op_table.sv line 246, ``expected_valid_q[5]`` stuck at 1
* rce_fixup.sv line 120, ``active_q`` inverted on its clear (control)
* rce_port_context.sv line 778, ``clean_end`` stuck at 1 in ``!issue_end``
  (control)

Not run: whole runs of the sequencer (about five hours) and of the top
(memory), the sequencer's clocks group to its end, and the top's DRC,
gate-level and power groups.
