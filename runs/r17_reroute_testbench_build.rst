.. ===========================================================================
.. r17_reroute_testbench_build.rst  Run R28: the sequencer's detoured port
..                                  nets routed again, the testbench's build
.. ===========================================================================

=================================================================
R28: sequencer port nets routed again, testbench build in minutes
=================================================================

Cause
=====

Two things were left by R27 (record r16).

1. Detailed routing of the sequencer at the placer's density limit of
   0.66 left nets that run out and back round the crowded spot near
   (244, 124) um. The net from the output buffer of res_data[418] ran
   145 um to its pin 8 um away, which cost the sequencer's outputs 72 ps
   and broke the top's slew limit at u_seq/res_data[418] (409.4 ps against
   320 at SS) and its output setup (-86.3 ps).
2. The sign-off command builds the testbench for the bench, coverage,
   mutant, gate-level and activity groups one after another, and each build
   took about an hour. Every timed task of the testbench is inlined where it
   is called, and the one process that called every test compiled into a
   single coroutine of 381,000 lines of C++ (25.6 MB in one file), which
   the C++ compiler took about an hour to build. No whole sign-off run could
   end within a session, and the CI of R27 ran out of its three hours in
   those builds.

Fixes
=====

* Flow: a reroute stage (``flow/lib/stage_reroute.tcl``) after the ECO
  stage, for a level that has ``flow/LEVEL/reroute.tcl``. It takes the nets
  whose wire is longer than twice the half perimeter of their pins plus
  20 um, asks the router to keep each within 1.5 times that half perimeter
  plus 15 um, which it routes first, removes their wires, plans them again
  in an incremental global route and routes them in detail as the route
  stage does, in up to three rounds. The sequencer takes only nets with a
  port (see Trials). The netlist does not change.
* Testbench: the main process resets the design and waits for the test's
  end, and each test runs in an initial process of its own, so that no
  process's code holds every test. The combined runs chain their parts by
  flags, so no test's code is compiled twice. The largest coroutine is now
  107,000 lines, and the testbench's C++ builds in 4 min 47 s with three
  jobs at -O1. Every run gives the same clk cycle count as before.

Trials
======

Each trial ran the reroute stage on a copy of R27's ECO database of the
sequencer, with 6 threads.

=====  ===================================  ==============================================
Run    Nets taken                           Outcome
=====  ===================================  ==============================================
T1     all 249 over the bound, no length    47 nets left over the bound; 44 violations
       asked                                after the first detailed route; not taken on
T2     all 249 over the bound, length       M6 crowded at the north edge near x = 244 um;
       asked                                17 violations left after 50 minutes, stopped
T3     the 24 with a port, length asked     no violation after the first round; 4 nets
                                            left over the bound; flow setup at SS after
                                            extraction -101.5 ps
=====  ===================================  ==============================================

T3 was taken, with up to three rounds, for the sequencer's flow.

At the top, u_seq/west_beat[401] breaks the sequencer view's slew limit
(185.9 ps against 160 at SS, on R27 as on R28, where res_data[418] had
hidden it), on a 7 um net from u_slice1's output inner_beat[401]. A trial
put a buffer before each partition input over its slew limit in the top's
route stage: the channel between the partitions has no row, so the placer
put the buffers about 70 um away, on the south edge, and the slew rose to
193.1 ps. The trial was not kept; the fix lies in a partition's port cell.

Results
=======

R28 is R27 with the sequencer's reroute stage: its ECO stage ran again
with the same result as R27 (the same eight rounds of the SLVT swap), the
reroute took 24, 4 and 1 nets in three rounds with no violation, and
res_data[431] is left at 36.7 um for 2.9 um. The top then ran from its
floorplan with the sequencer's new views. The slice is that of R24.

==========================================  =====================  =====================
Item                                        R27                    R28
==========================================  =====================  =====================
Sequencer, flow, setup / hold at SS (ps)    -121.8 / +13.7         -109.8 / +13.7
Sequencer, flow, TNS at SS (ns)             -73.6                  -73.2
Sequencer, flow, setup / hold at FF (ps)    +35.4 / +8.2           +42.8 / +8.2
Sequencer, router violations                0                      0
Top, flow, setup / hold at SS (ps)          -144.7 / +23.9         -112.1 / +33.1
Top, flow, setup / hold at FF (ps)          +46.9 / +10.8          +88.8 / +11.4
Top, router violations                      0                      0
Flat timing, setup / hold at SS (ps)        -125.6 / +13.7         -95.5 / +13.7
Flat timing, setup / hold at FF (ps)        +49.1 / +8.2           +97.4 / +8.2
==========================================  =====================  =====================

Flat timing of R28 misses setup at SS by 95.5 ps from res_ready into the
sequencer's drain bank reads, followed by the rank judges (-95.1 ps), all
paths inside the sequencer. Every path from the registers of one partition
into another meets (the least is +103.8 ps, from u_slice2 into u_seq), and
hold is met at SS (+13.7 ps) and FF (+8.2 ps).

Sign-off's timing of the sequencer (``--only slack,electrical``) on R28
misses setup at SS by 100.1 ps at 752 of 68,678 endpoints (TNS -28.5 ns;
R27: -100.2 ps at 751), the worst still the enables of the port queues'
clock gates from east_beat_valid, then the rank judges, the port contexts
and the operation table. Its outputs miss by up to 78.0 ps at 482 of 2,759
(TNS -14.6 ns; R27: 486): east_cmd and east_cmd_pass 414 by up to 78.0 ps,
res_data 31 by up to 49.1 ps (R27: 36 by up to 72.1 ps), west_cmd and
west_cmd_pass 37 by up to 41.6 ps. Setup is met at TT (+24.5 ps) and FF
(+86.0 ps), and hold at SS, TT and FF (+15.9, +13.8 and +6.7 ps). The
electrical group fails at SS on the three pins of the drain's slot 3 clock
gate's test enable net of R27 (up to 405.5 ps against 320) and on
u_crossbar.out_pull_slot_q[10]/D (328.2 ps), which is new with the reroute
stage, and at TT on load_slew69463/A (324.7 ps), in both modes. Both
groups are open: every miss is on the pending list.

Sign-off's timing of the top on R28 no longer misses on res_data[418]:
output setup is met, and the slews at u_seq/res_data[418] are gone at
every corner. Its slack group fails on res_ready into u_seq (-123.6 ps at
4 endpoints; R27: -86.0 ps at 1) and on the sequencer's minimum period
(-95.1 ps, as on R27). The budget of res_ready counts from the mean clock
arrival at the top's registers, which the top's new clock tree put 55 ps
later than on R27, against 18 ps later at u_seq/clk. Hold is met (+11.0 ps
at FF). Its electrical group fails on u_seq/west_beat[401] alone (185.9 ps
against 160 at SS, in both modes), which R27 had too, hidden behind
res_data[418]. The raw alarm's 800 ps maximum delay is met by 788.3 ps at
SS (776.0 ps to the APB block's synchronizer); the top's flow now places
the alarm synchronizer beside the sensor (R27: 324.2 ps).

Sign-off runs
=============

Sign-off 1.6d was run on R28, each run into a folder of its own. Group
lines of each run are in ``runs/excerpts``.

* Slice, whole run with ``--record`` (-j 6), on its R24 layout with the
  testbench of commit b82c3cc: **SIGNOFF PASS**, 27 groups, in 75 minutes
  (``rce_slice_r28_signoff.txt``). Mutants 30 of 30 and 17 of 20 in
  control logic, line and branch coverage 100%, gate-level 24 of 24, IR
  drop 0.32% and 0.45%.
* Sequencer, slack and electrical: open, as given above.
* Sequencer, every other group but LVS, DRC, IR drop and the clock and
  constraint audit: 18 groups pass, bench (15 runs), coverage (99.8% of
  lines, 98.8% of branches), mutants (27 of 30, one set aside, and 18 of
  20 in control logic), gate-level (24 of 24), power (85.2 mW at TT),
  grid, routing and the rest (``rce_sequencer_r28_groups.txt``).
* Sequencer, LVS and IR drop: LVS passes (7 of 7, in 8 minutes), and IR
  drop passes: 0.41% for VDD (2.85 mV at a clock buffer at (138.8, 72.6)
  um) and 0.40% for VSS, against 0.5% (R26: 0.550% and 0.579%, at clock and
  repair buffers of the split clock gates in the top row). The pending
  rows of R26's figures were removed.
* Sequencer, DRC: not run; its heavy groups went to the top's LVS first.
* Sequencer, the clock and constraint audit: run on R27's layout, whose
  netlist R28 keeps; after 2 h its audit of mode func at SS had traced
  1,852 of the 6,018 ports a second time, at about 42 ports a minute, with
  mode shift still to come, and it was stopped to give the top's LVS room.
  It has no verdict.
* Top, lock, size, structure, design, equiv, placement, crossings, rtl,
  slack, electrical, routing, macros, parasitics, corners and grid: twelve
  pass, slack and electrical fail as given above, and rtl stops as before
  on the sensor's pin config (a tool row). Run again with the pending list
  of this record, slack and electrical are open.
* Top, bench, coverage, mutants, gate-level and power: all pass (17 bench
  items; coverage 99.2% of lines and 98.1% of branches; mutants 29 of 30
  and 19 of 20; gate-level 24 of 24), in 46 minutes. The bench's runs take
  44 s together, over the 40 s that the command advises for its
  gate-level and mutant groups.
* Top, the clock and constraint audit (clocks, sdc, constrained,
  exceptions): all pass, in 20 minutes.
* Top, LVS and IR drop: a first run beside the sequencer's groups was
  ended by the out-of-memory killer at 17.2 GB. The second, with fewer
  runs beside it, fails IR drop: 2.25% for VDD and VSS against 1.5%, at
  u_slice2 and u_slice1 (15.7 and 15.8 mV), the first verdict of the
  top's IR drop. Its LVS then ran on, in the command's own
  process, until the out-of-memory killer ended it at 40.5 GB with only
  the sequencer's LVS and IR run beside it, so LVS has no verdict at the
  top (a tool row in the pending list).
* Top, DRC: it checks a fifth of the top's 10 um windows (286 of them),
  each a run of the deck over the merged layout; with two jobs 11 windows
  had been checked after 50 minutes, and it was stopped. It has no
  verdict.

Survivors of the mutant draws (each group passes its bars): at the slice
three in control logic (rtl/slice/rce_accumulator.sv:137, the read enables
of the accumulator files); at the sequencer rce_port_queue.sv:176 (an
entry's valid), rce_fixup.sv:109 and :120 (the fixup's done and active
flags), rce_op_table.sv:253 (an expected-rank hit) and
rce_port_context.sv:788 (a context's clean end); at the top
rce_sensor_if.sv:64 (bit 4 of the sensor's settings) and :53 (the settings
strobe into the sensor's enable). No test was added for them in this run.

Build folder
============

The route stage's call of the router's marker repair went into the
router's hook file (commit 57c3d9a). The slice's and the top's route
stages, run again on their clock-tree databases with R28's thread counts,
wrote routed databases equal byte for byte to R28's, and the slice's was
put back in place. In the main checkout's build folder an interrupted make
then removed the sequencer's routed database; R28's later databases,
views and reports of the sequencer stand, but its route, ECO and reroute
stages run again at the next make, from its clock-tree database.

A fresh clone at commit d9b8da4 with an empty build folder took the slice
from synthesis to GDS with 4 threads in 3 min 46 s; its routed database and
final DEF are equal byte for byte to those of the main checkout.
