.. ===========================================================================
.. r18_top_grid_bumps.rst  Runs R29 and R30: the top's grid for its bumps
.. ===========================================================================

==================================================
R29 and R30: the top's grid for its bumps
==================================================

Cause
=====

The top's static drop failed on R28 at 2.25% for VDD and VSS against its
1.5% share, at the centres of the slices (15.7 mV at u_slice2). The
analysis's current file put the largest currents, up to 6.0 mA, in the M8
pieces next to the M9 straps: an M8 pair every 20 um and a single M9 strap
of each net every 40 um left up to 20 um of 1.6 um M8 (0.25 ohm/um)
between an M9 strap and the M7 straps over a slice, which draws 81 mW on
16,600 um2. The analysis also fed VDD and VSS over the whole length of
every M9 strap, where the floorplan has bumps on a 40 um pitch for each
rail, each a 16 um feed on M9, and it drew no current in u_seq.

Fixes
=====

* Top grid (``flow/rce_top/power_grid.tcl``, commit d53e982): M8 carries a
  2 um VDD and VSS pair every 6 um, and M9 three 2 um straps of one net
  under each bump column, VDD at x = 16.45 + 40 n um and VSS 20 um east of
  it. M8 and M9 carry no signals at the top. pdngen dropped the middle strap of three separate calls at 1 um spacing,
  so the three straps of a column come from one call. The partitions' grid
  moved into its own file unchanged; their floorplan databases rebuild
  byte for byte.
* Drop analysis: VDD and VSS are fed at the bumps, by 1,260 and 1,200
  points on the M9 straps under the 16 um pads, which
  ``scripts/bump_sources.py`` writes from the routed DEF into
  ``signoff/rce_top.bumps.toml``. ``make bump-check`` fails when the routed
  grid no longer matches that file (seen failing on one edited point). The
  sequencer's own power on R28, 85.2 mW, is given to the analysis.

Results
=======

R29 is the top's flow from its floorplan with the new grid, on the slice
of R24 and the sequencer of R28. The flow took 2 min 28 s with 8 threads.

==========================================  =====================  =====================
Item                                        R28                    R29
==========================================  =====================  =====================
Top, flow, setup / hold at SS (ps)          -112.1 / +33.1         -101.7 / +32.7
Top, flow, setup / hold at FF (ps)          +88.8 / +11.4          +97.9 / +11.6
Top, router violations                      0                      0
Top, sign-off IR drop, VDD / VSS            2.25% / 2.25%          1.13% / 1.23%
Top, sign-off setup at SS (ps)              -123.6 at 4            -112.5 at 6
Top, sign-off output setup at SS (ps)       met                    -2.4 at 1
==========================================  =====================  =====================

With the bumps as feeds the worst VDD drop is 7.9 mV at u_slice2 and the
worst VSS drop 8.6 mV; u_seq drops 5.5 mV on VDD.

Sign-off's timing of R29 fails on res_ready into u_seq (-112.5 ps), as on
R28, and on five small misses new with R29's repair: res_data[502] out of
u_seq (-2.4 ps) and handler data bits into u_slice2 and u_slice0
(h2_data[480] -6.1 ps, h2_data[489] -5.6 ps, h0_data[480] -1.6 ps). The
handler bits pass port buffers that the flow's hold repair made HB4xp67
(84 ps). The flow's own timing reads these port paths differently from
sign-off: at SS it puts the clock of the port budgets' reference register
at 570.9 ps for inputs and at 501.6 ps (plus 24.3 ps of reconvergence
credit) for outputs, where sign-off puts it at 596.1 ps both ways. The
flow therefore reads inputs about 25 ps better and outputs about 70 ps
worse than sign-off (res_data[502]: -57.3 ps in the flow), and neither its
setup nor its hold repair works to sign-off's figures at the ports. A
session of the flow with the slow corner alone gave the same reference as
one with three corners, so the corners loaded together are not the cause. The flow's database carries the same via
resistances as sign-off's extraction, and both extract with the
platform's rules, yet each buffer of the tree to that register reads 1 to
8.5 ps slower in sign-off (clkbuf_1_0_0_clk: 48.5 ps in the flow, 57.0 ps
in sign-off). The cause was not found. Both slack rows of the top stay
open.

V6 cuts of the grid
===================

The first verdict of the top's DRC, on R29 (286 of its 1,428 windows, 57
minutes with 10 jobs), failed on one rule that stock blocks do not break:
V6.S.1-2-3, 23,608 markers of V6 cuts closer than 45 nm. They lie where
the core grid's via stack from the M1 and M2 rails reaches the M7 straps
(the channels, the control end and the sensor bay): pdngen drew that
stack's V6 arrays with cuts 34 nm apart, since only the connects from M6
to M7 had a cut pitch. The stack now has a cut pitch of 0.078 um, which
draws its V6 cuts 46 nm apart, as in the partitions' and the sensor's
connects. R28 had the same stack; its DRC never reached a verdict.

R30 is the top's flow again with that change (2 min 8 s). The new cuts
changed the top's routing and, through its repair, the timing of its
ports, so the top's port misses moved once more:

==========================================  =====================  =====================
Item                                        R29                    R30
==========================================  =====================  =====================
Top, flow, setup / hold at SS (ps)          -101.7 / +32.7         -86.1 / +30.1
Top, flow, setup / hold at FF (ps)          +97.9 / +11.6          +87.5 / -3.5
Top, sign-off setup at SS (ps)              -112.5 at 6            -86.4 at 1
Top, sign-off output setup at SS (ps)       -2.4 at 1              -27.4 at 18
Top, sign-off hold at FF (ps)               +11.4                  -8.2 at 15
Flat timing, setup / hold at SS (ps)        -95.1 / +13.7          -95.1 / +13.7
Flat timing, setup / hold at FF (ps)        +93.3 / +8.2           +98.3 / +8.2
==========================================  =====================  =====================

The hold misses of R30 are handler inputs of u_slice3 (14) and u_slice2
(one), at FF in sign-off's timing with the slices' views. The flow's hold
repair reported that it could not mend them within its setup margin.
Flat timing of R30 meets hold on the same inputs (+9.5 ps at
h3_data[205]), so the slices' views read them about 18 ps short. The
least setup from one partition's registers into another is +89.4 ps in
flat timing (+118.1 ps on R29).

Testbench
=========

The mutant draws of R28 left ten survivors (record r17). Three got a
test that fails on the mutated RTL and passes on the design, each inside
an existing run, because the sign-off command takes at most twelve runs
(commit 0ad924f):

* ``stale_in_every_entry`` (runs commands and stale_arm), for an entry's
  valid in the port queue (rce_port_queue.sv:176): on the mutant, 28
  stale packets drop as the wrong kind (ERR_FLAGS 0x14 for 0x04).
* ``park_beside_fixup`` (run errors), for an expected-rank hit in the
  operation table (rce_op_table.sv:253): on the mutant, rank 63 of op 46
  leaves the park buffer before rank 1 has ended (PARK_USED 0 for 1) at
  delays of 24 to 26 cycles.
* ``sensor_reset_without_pclk`` (run sensor), for the settings strobe
  into the sensor's enable (rce_sensor_if.sv:53): on the mutant, a code
  set while pclk was stopped shows in SNS_CODE.

Seven stay listed without a test. The slice's three extra read enables of
the accumulator files (rce_accumulator.sv:137) are equivalent: a FIRST
result does not depend on the stored operand, and a k-induction proof of
each mutated accumulator against the design passed at 16 and 8 lanes (a
real fault as a control failed). Bit 4 of the sensor's settings
(rce_sensor_if.sv:64) reaches only the sensor, whose simulation model
ignores its settings, so no test at the ports can see it; the check that
SNS_CONFIG reaches the sensor needs a model that reports its pins. The
fixup's done and active flags (rce_fixup.sv:109 and :120) and a context's
clean end (rce_port_context.sv:788) only move cycles that the
specification does not fix: the mutated design passed every results,
errors and register check beside the design on the same inputs. The
proofs and the side-by-side runs were made once, outside the repository.

The APB driver now follows an access back to back when the next request
arrives on the edge that ends the last one. The twelve runs at 16 lanes
take 26.8 s in the sign-off command's bench group (32.5 s before), and
the workload's cycle count moves from 2100 to 2102.

Sign-off runs
=============

Sign-off 1.6d, each run into a folder of its own. Group lines are in
``runs/excerpts`` (``rce_top_r30_groups.txt``,
``rce_sequencer_r30_groups.txt``, ``rce_slice_r30_signoff.txt``).

* Slice, whole run with ``--record`` on R24's layout and the new
  testbench: **SIGNOFF PASS**, 27 groups, in 60 minutes with 4 jobs;
  mutants 30 of 30 and 17 of 20 in control logic, coverage 100%.
* Sequencer, DRC on R28: passes (112 of its 560 windows, 15 minutes with
  6 jobs).
* Sequencer, lock, design, bench, coverage, mutants, gate-level and power
  on the new testbench: all pass (bench 15 items, coverage 99.8% of lines
  and 98.6% of branches, mutants 29 of 30 with one set aside and 18 of 20
  in control logic, gate-level 24 of 24, power 88.4 mW).
* Top, R29: IR drop passes (above); LVS passes, the first verdict of the
  top's LVS (7 of 7, 61 minutes, 34.4 GB at its peak, alone on the
  machine); DRC fails on V6.S.1-2-3 (above); the clock and constraint
  audit passes; slack and electrical as given above. The RTL check stops
  as before on the sensor's pin config (a tool row).
* Top, R30: DRC passes (286 windows, 62 minutes with 10 jobs), the first
  DRC pass at the top; LVS passes (7 of 7, 57 minutes); IR drop passes, 1.15% for VDD
  and 1.25% for VSS (8.0 and 8.7 mV), with the slices' recorded 82.2 mW
  and the sequencer's 88.4 mW; lock, size, structure, design, equiv,
  placement, crossings, parasitics, corners, routing, grid, macros and the
  audit pass; bench, coverage (99.4% and
  98.3%), mutants (29 of 30 and 20 of 20), gate-level and power pass on
  the new testbench; slack and electrical are open as given above.

On R28 the top's drop analysis drew no current in u_seq: the command
takes each slice's power from the slice's recorded run, but the
sequencer's only from Liberty and the configuration (its note), which gave
none. The configuration now gives the sequencer's own figure: 85.2 mW
(R28's power group) in R29's analysis and in R30's power group, 88.4 mW
(its power group on the new testbench) in R30's drop analysis.

Other findings
==============

The electrical miss at u_seq/west_beat[401] (185.9 ps against 160) comes
from inside the sequencer: its view gives that pin 31.8 fF, because the
port's net runs 134.7 um to its first cell, rebuffer32473, 111.7 um in
from the pin (west_beat[363] and [265] are alike, 28 to 31 fF). Timing
repair in a stage before the ECO replaced those ports' buffers, and the
ECO stage keeps the port cells only from its start. The fix is to keep
each port's buffer from the placement stage on, at the next layout of
the sequencer.

Not run
=======

* No whole run of the top or the sequencer. The sequencer's clock and
  constraint audit was not run again (more than six hours for its first
  mode, record r17).
* The sequencer's layout, views and sign-off slack are those of R28; the
  main checkout's build folder still lacks its routed database (record
  r17), which the next make of the sequencer rebuilds.
* CI was not run at these commits.
