.. ===========================================================================
.. r16_races_result_rate_views.rst  Run R27: re-ARM and DISARM races, the
..                                  result port's rate, the top's views
.. ===========================================================================

=================================================================
R27: re-ARM and DISARM races, result rate, top views, sensor band
=================================================================

Cause
=====

Five faults were found in the design of R26, each with a stimulus at the
ports.

1. A packet accepted before its operation was armed again was summed into
   the new arming. DISARM marked the port contexts, the park entries and
   the drain job of the operation, but not beats that still waited in a
   port queue behind a blocked head (a head waiting for the full park
   buffer, or a final head waiting for a result buffer). The order check
   later judged them against the operation table, which held nothing that
   told two armings apart.
2. A DISARM that met the completion of its operation was taken with no
   result and no error, or with SEQUENCE recorded and FAILED left at 0. In
   the operation table both the completing clear and the failed flag were
   masked by the DISARM of the same cycle, and a port context whose last
   beat had issued, but whose end waited for the row, recorded nothing
   when the DISARM cut it.
3. The top's own abstract LEF and timing views were never built, because
   the flow gave a view source only to the partitions.
4. The sensor's abstract left M5 open in a band 0.752 um tall along its
   north edge, where the sensor sheet blocks M1 to M5.
5. The result port left holes of one or two cycles about every fourth beat
   while results waited: the drain pulled lines in line order, but a line
   came back 4 cycles after its pull from slices 1 and 2 and 6 cycles
   after it from slices 0 and 3, with one return per cycle, so a pull
   whose return cycle was taken waited.

Fixes
=====

* Port queues: every ARM sets a stale flag on each queued beat of its
  operation, and a head with the flag set is judged as if the operation
  were not armed, so it is dropped with NOT_ARMED from its port.
* Operation table: a DISARM applied in the cycle of the completing clear
  loses to it and is refused; the failed flag of a break is set in that
  cycle too; a context cut while its end waits records REMOVED.
* Crossbar and drain: the pulls of slices 1 and 2 wait two cycles in one
  shared delay, so every line returns six cycles after its pull, and the
  drain pulls one line per cycle in line order with no return check.
* Flow: the top's abstract and its Liberty views at SS, TT and FF are
  written from its final database, one session per corner, after the
  partitions' views, and ``make handoff`` gathers every level's views.
* Sensor abstract: M5 is blocked up to the north edge, with windows at the
  M4 signal pins only as large as the via access needs.
* Testbench: ``stale_arm``, ``disarm_race`` and ``result_rate``. Each
  failed on the design of R26 (commit messages of the testbench commits)
  and passes now. Sign-off takes twelve runs at most, so they run behind
  the ``backpressure`` and ``commands`` runs at 16 lanes, and alone in a
  second build at 8 lanes (``make bench``).

Trials
======

The new RTL gave the sequencer 111,663 cells after synthesis, against
109,692 for the RTL of R26, and a wire estimate about 5% longer. Each
trial below ran the sequencer's flow from synthesis to global route with
the density limit of its placer changed alone. Global route is given as
the share of the die above what detailed routing can fill and the gcell
edges short of free tracks.

=====  ================  =================================  ==================
Run    Density limit     Global route                       Outcome
=====  ================  =================================  ==================
T1     0.72 (R26)        50.6% above 100%, 12 edges short   stopped by the flow
T2     0.69              35.1% above 100%, 4 edges short    stopped by the flow
T3     0.66              36.3% above 100%, no edge short    routed as R27
=====  ================  =================================  ==================

At 0.72 the tightest spots lay beside the east port queues and the
operation table, with 9,265 nets across the east part of the park RAM
row. The flow routes a level in detail only when no gcell edge is short
of free tracks, so 0.66 was kept.

Results
=======

R27 is the flow of every level from synthesis at commit 31a337f, run in
one pass: the slice, then the sequencer, then the top with both
partitions' views and the sensor's new abstract. The slice's RTL and flow
did not change, and its figures are those of R24. The flow's figures after
the repair on extracted routes are given in the following table.

==========================================  =====================  =====================
Item                                        R26                    R27
==========================================  =====================  =====================
Sequencer, flow, setup / hold at SS (ps)    -63.2 / +10.8          -121.8 / +13.7
Sequencer, flow, TNS at SS (ns)             -16.0                  -73.6
Sequencer, flow, setup / hold at FF (ps)    +35.7 / +8.6           +35.4 / +8.2
Sequencer, utilization, SLVT share          59.2%, 18.9%           59.4%, 21.1%
Sequencer, router violations                0                      0
Top, flow, setup / hold at SS (ps)          -67.1 / +30.3          -144.7 / +23.9
Top, flow, setup / hold at FF (ps)          +126.7 / +10.7         +46.9 / +10.8
Top, router violations, overflow            0, 0                   0, 0
Slice, flow, setup / hold at SS (ps)        +2.3 / +12.1           +2.3 / +12.1
==========================================  =====================  =====================

The sequencer came out about 58 ps worse than R26 in the flow's setup.
Its detailed routing needed 25 rounds to end with no violation and left
long detours around the crowded area that global route put at (244.0,
124.3) um, 140% of what detailed routing fills with ease. The worst is the net from the output buffer
of res_data[418] at x = 249.5 um to its pin at x = 241.8 um on the north
edge: 145 um of wire for 8 um of distance, running down to y = 96 um and
back, which gives it 126 ps of wire delay at SS in the flow's timing.
Fourteen more res_data nets between bits 414 and 506 run 55 to 97 um; the
median over the 2,713 output nets is 1.7 um. The repair on extracted
routes kept no round, and the SLVT swap took the TNS from -121.2 ns to
-71.9 ns in eight rounds without moving the worst path.

Sign-off's timing of the sequencer (``--only slack,electrical``) is given
in the following table by group of failing endpoints at SS, mode func.

===============================================  ==========  ==========
Endpoints                                        Count       Worst (ps)
===============================================  ==========  ==========
Rank judges                                      256         -85.8
Queue entry clock gates, enable                  176         -100.2
Park RAM write data                              158         -60.7
Port contexts                                    47          -77.7
Operation table, park index, jobs                42          -75.4
Configuration registers                          29          -46.5
East drain inputs                                13          -48.1
Drain bank reads and result valid                10          -79.8
Queue entries' data and control, crossbar pulls  20          -26.5
Outputs east_cmd and east_cmd_pass               413         -78.0
Outputs res_data                                 36          -72.1
Outputs west_cmd and west_cmd_pass               37          -41.6
===============================================  ==========  ==========

In all, 751 of 68,678 endpoints miss setup by up to 100.2 ps (TNS -28.5
ns; R26: -62.7 ps at 394, TNS -5.1 ns) and 486 of 2,759 outputs by up to
78.0 ps (TNS -14.8 ns; R26: -7.5 ps at 4). Hold is met (+6.7 ps). The
electrical group fails on three pins at SS, all on the test enable of a
split clock gate of the drain (load_slew69463/A at 405.5 ps and two gate
enables at 400.6 and 350.9 ps, against 320), and on one of them at TT
(324.7 ps), in both modes.

At the top (``--only lock,size,structure,design,equiv,placement,
crossings,rtl,slack,electrical,routing``), lock, size, structure, design,
crossings, equiv, placement and routing pass. Slack fails on res_data[418]
through the sequencer's view (-86.3 ps, 18 of 618 outputs), on res_ready
into u_seq (-86.0 ps, 1 endpoint) and on the sequencer's minimum period
(-95.1 ps); hold is met (+11.1 ps). Electrical fails on the same detour
alone: the slew at u_seq/res_data[418] and the top's port buffer is 409.4
ps at SS, 363.1 ps at TT and 341.3 ps at FF. The RTL check stops as before
on the sensor's pin config, written unescaped by the check.

Flat timing of R27 misses setup at SS by 125.6 ps at res_data[418],
followed by the rank judges (-95.1 ps) and res_ready into the drain's bank
reads (-94.1 ps), all inside the sequencer or through its detour. Every
path from the registers of one partition into another meets (the least
is +98.6 ps, from u_slice2 into u_seq), hold is met at SS (+13.7 ps) and FF
(+8.2 ps), and the alarm's raw path meets its 800 ps by 332.8 ps.

The own checks pass on R27: the testbench's 15 runs (49.5 s of run time),
the unit benches, latency and turnaround at 16 and 8 lanes, the reset
check, the four-state reset checks of the RTL and the placed netlists,
scan shift at every level, the floorplan check, and equivalence (the
slice's and the top's routed netlists against their RTL, the sequencer's
RTL against its placed netlist and that against its routed netlist).

Sign-off runs
=============

Sign-off 1.6d was run on R27 at every level, each run into a folder of its
own. The runs and their outcome when this record was written are given
below; a group named as still running had no verdict then.

* Slice, whole run with ``--record``. The first attempt stopped its
  coverage group with a time-out: the coverage build of the testbench had
  not finished after 60 minutes beside the sequencer's runs (R24's whole
  coverage group took 43 minutes). With the time-outs made three times as
  long, the second attempt had passed 16 groups (lock, placement, size,
  structure, grid, design, crossings, LVS, equiv, macros, parasitics,
  electrical, slack, corners, routing and rtl) when it was stopped at
  landing, its coverage build still running 2 h 20 min into the run, with
  bench, mutants, gate-level, DRC, IR drop, power and the audit still to
  run. Its record step did not run, and ``runs/signoff.csv``
  keeps the slice's row of R24.
* Sequencer, slack and electrical alone: slack open and electrical failed,
  as given above.
* Sequencer, every other group but the clock and constraint audit: lock,
  size, design, structure and equiv passed; the bench, coverage, mutant, gate-level,
  LVS, DRC, IR drop, grid and other groups were still running at landing,
  3 h 40 min in, since the command builds the testbench's variants one
  after another and each build took about an hour.
* Sequencer, the clock and constraint audit (clocks, sdc, constrained and
  exceptions): still running at landing, 4 h 30 min in, with its audit of
  mode func at SS in its fourth hour.
* Top, lock, size, structure, design, equiv, placement, crossings, rtl,
  slack, electrical and routing: eight groups pass, slack and electrical
  fail as given above, and rtl stops on the sensor's pin config as on R23
  to R26 (a tool row).
* Top, grid, LVS, IR drop, macros, parasitics and corners: ended by the
  out-of-memory killer with its own process at 22.9 GB beside the
  partitions' runs. Macros, parasitics and corners then passed in a run of
  their own, and grid passed alone (11 of 11, 149 s). A run of grid, LVS
  and IR drop was ended by the killer again at 19.6 GB. A run of LVS and
  IR drop alone was still running at landing.
* Top, the clock and constraint audit and power: power passed (5 of 5);
  the audit was still running at landing.

The top's DRC, gate-level, bench, coverage and mutant groups were not run
on R27, and no whole run of the top was tried: group runs of its layout
groups held 19.6 and 22.9 GB in their own process beside the partitions'
runs, and a whole run held 45 GB alone on R23 (record r12).

The slice's layout is that of R24, whose whole run passed, but the
testbench changed, so its bench, coverage, mutant and gate-level groups
have to run again. Every run that was still going at landing ended with
the session, so those groups have no verdict on R27.
