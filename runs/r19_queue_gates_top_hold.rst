.. ===========================================================================
.. r19_queue_gates_top_hold.rst  Run R31 and trials T1 to T7: the
..                               sequencer's timing after the race mends,
..                               the top's hold at the handler inputs
.. ===========================================================================

==============================================================
R31: the sequencer's timing after the race mends, the top's hold
==============================================================

Cause
=====

The RTL mends of the re-ARM and DISARM races and of the result port's
rate (R27) and the layouts that followed took the sequencer and the top
past figures that were stated before them. In sign-off's timing of R28
(sequencer) and R30 (top) they read as follows, against R26, the layout
before the mends.

==========================================  =====================  =====================
Item (sign-off timing, mode func)           R26                    R28 / R30
==========================================  =====================  =====================
Sequencer setup at SS                       -62.7 ps at 394,       -100.1 ps at 752,
                                            TNS -5.1 ns            TNS -28.5 ns
Sequencer output setup at SS                -7.5 ps at 4           -78.0 ps at 482
Sequencer slew at SS                        one pin, 324 ps        four pins, up to 405.5
Top, minimum period at u_seq/clk            -45.5 ps               -95.1 ps
Flat timing, setup at SS                    -50.3 ps               -95.1 ps
Top output setup at SS                      met                    -27.4 ps at 18
Top hold at FF                              +10.7 ps               -8.2 ps at 15
Top slew at u_seq/west_beat[401]            met                    185.9 ps against 160
==========================================  =====================  =====================

The sequencer's worst endpoints on R28 are the port queues' entry clock
gate enables from east_beat_valid and east_pass_valid (-100.1 ps, 176
endpoints), the rank judges (judge_onehot, -85.8 ps from west_beat and
-76.5 ps from the queues' counts), res_ready into the drain's bank reads
(-79.8 ps), the port contexts and the operation table (up to -77.7 ps)
and the park RAMs' write data (-60.3 ps). Its command outputs east_cmd and
east_cmd_pass miss by up to 78.0 ps at 414 outputs, from registers that
stand up to 160 um from their pins.

A queue entry's gate was enabled by the arriving beat's valid and the
write pointer. The valid comes from the far partition edge at the input
budget, 350 ps after the reference clock, and the gate copies take their
clock 110 ps before the reference register (224 ps against 336 ps at SS
on R28), so the enable had about 200 ps for a wire across the partition
and a fan-out to 56 gate copies per queue.

Sequencer trials
================

Two changes were made and laid out together, and a third was tried on
top of them (T8, T9); T10 took the RTL change alone.

* RTL: the entry under a queue's write pointer is free unless the queue
  is full, so its gate was enabled by the write pointer and the queue's
  not-full flag alone, and the free entry took the port's bus every cycle
  (commit 787bdd3). The testbench's 15 runs passed with it.
* Floorplan: the placer's density limit of 0.72 (R26) again, and a soft
  blockage 3 um tall under each RAM group, below the RAMs' halo (commit
  8f41b1c).

Each trial ran the sequencer's flow from the synthesis of that RTL
(111,136 cells, against 111,663 for R28), each in a folder of its own,
with 4, 6 or 8 threads; T5 ran with 6 threads and its clock-tree result
was met exactly by a run with 8. T1 to T4 kept every port buffer at its
pin by a setting of the router's own, as a cure for the slew at
u_seq/west_beat[401]. Global route is given as the gcell edges
short of free tracks (the flow stops at global route when there are
any), the share of the die over what detailed routing fills, the
overflow in tracks against the adjusted capacity and the wire length.

=====  ==================================  ==========  ===========  =================================  ==============
Trial  Settings                            Placement   Clock tree   Global route                       Outcome
=====  ==================================  ==========  ===========  =================================  ==============
T1     0.72, port buffers kept             +13.7 ps    -0.3 ps      8 short, 30.0%, 135,312, 3.22 m    stopped
T2     0.70, port buffers kept             +7.5 ps     +1.1 ps      20 short, 56.9%, 271,338, 3.34 m   stopped
T3     0.66, port buffers kept             +10.7 ps    +4.4 ps      10 short, 51.8%, 214,181, 3.30 m   stopped
T4     0.72, band, port buffers kept       -19.5 ps    -23.4 ps     4 short, 50%, 209,012, 3.30 m      stopped
T5     0.72, band                          +10.7 ps    +1.2 ps      0 short, 43%, 183,954, 3.28 m      routed
T6     T5, input buffers moved to pins     as T5       as T5        13 short after the repair          stopped
T7     0.66, band                          +4.7 ps     +1.8 ps      13 short, 53.0%, 227,077, 3.30 m   stopped
T8     0.66, output registers at pins      -28.0 ps    -41.9 ps     25 short, 69%, 334,130, 3.32 m     stopped
T9     0.72, band, output registers        +3.3 ps     +5.1 ps      0 short, 40%, 183,645, 3.30 m      stopped
T10    0.66, as R28                        +13.3 ps    +1.5 ps      13 short, 50%, 207,542, 3.25 m     stopped
=====  ==================================  ==========  ===========  =================================  ==============

R28 had -51.0 ps after the clock tree and 0 edges short, 36.3% over,
156,912 tracks of overflow and 3.18 m of wire at global route. The
queue gate change took the clock-tree slack from -51.0 ps to about 0 in
every trial; the gate enables no longer appear among the failing paths.

T1 to T3 ended short of tracks just under the east RAM group (y = 106 to
108 um at 0.72), where wires that run east and west beside the RAMs'
lower edge crowd, since the RAMs block the lower layers; that led to the
band. A blockage that limits the density in the band instead stopped
placement, because the rows' fixed tap cells lie under it. With the band
and the port buffers kept (T4) the shortage moved to the bitmap register
file (157 um, 130 um).

T5 was taken through detailed routing (31 iterations to no violation),
the repair on extracted routes, the SLVT swap, the reroute stage and the
finish stage. Its flow slack at SS is -165.8 ps (TNS -76.8 ns; R28:
-109.8 ps) and hold +5.8 ps at FF. Before the repair on extracted routes
it read -258.0 ps, with 638 ps of slew at u_crossbar.out_pull_slot_q[10].
The router's list of failing paths names the cause, long detours:

===========================================================  ===========  ==================
Path (worst of its register or port)                         Slack (ps)   Wire for distance
===========================================================  ===========  ==================
park index valid_q[10] to the rank judges (judge_onehot)     -165.8       310 um for 75 um
drain bank_read_q[7] to res_data[493]                        -149.4       184 um for 146 um
port context 2 check_follows_q to park RAM 7 wd_in           -134.1
crossbar g_out[3].body_q[466] to east_cmd_pass[466]          -113.4       210 um for 208 um
park index valid_q[10] to port context 0 row_match_item_q    -111.2
res_ready to drain bank_read_q[1]                            -97.3        434 um for 37 um
===========================================================  ===========  ==================

T6 is T5 with a step after the repair on global routes that moved the
lone buffer or inverter of each input port that stood more than 20 um
from its pin back beside the pin (520 inputs; on R28, 96 inputs ran more
than 90 um to their first cell). The cells, sized for short wires, then
drove the long ones: 1,108 ps of slew at u_drain.east_drain_q[298], and
-89.4 ps against T5's -39.4 ps at global route, so it was stopped in
detailed routing.

T7 (0.66 with the band) ended short of tracks at the east end of the RAM
row (326 um, 109 um). At these densities the sequencer's global route
moves by tens of thousands of tracks of overflow between placements, more
than any of the settings changed it, and the lower density gave longer
wire, not less congestion.

T8 and T9 added a step to the sequencer's placement, after global
placement and the scan chains: every output that a register drives alone,
through at most two inverters or buffers, had that register and those
cells moved beside its pin (2,053 and 2,041 registers, 5,239 and 5,284
cells), so that the command bundles' long wires would lie on the paths
into their registers, which have the whole period, and not on the outputs'
0.30 ns. At 0.66 (T8) the placement then missed by 28.0 ps at res_data
and global route overflowed widely. At 0.72 with the band (T9) the first
global route closed, but the repair on global routes found 3,545 failing
endpoints and inserted 1,313 buffers for slew alone, mostly on the long
wires into the moved registers, and global routing after the repair
stopped on congestion (15 edges short, 50% of the die over). The step is
not in the tree.

T10 is the new RTL alone, on R28's floorplan and settings (0.66, no band,
no other step). Its global route ended short of tracks beside the bitmap
register file (157 um, 140 um), with 207,542 tracks of overflow and 3.25 m
of wire against R28's 156,912 and 3.18 m: the new RTL did not route where
the old one did.

Where the logic stands was compared between R28's final layout and T10
after the clock tree, by the mean x of each unit's cells (the partition
is 343.9 um wide, its middle at 171.9 um). The two agree within 10 um
for every unit: the entries of the west ports' queues stand at 50 to 60
um and those of the east ports' queues at 135 to 141 um, west of the
middle and about 200 um from their pins at the east edge; the crossbar
stands at 120 to 124 um and the drain at 106 to 110 um, while the
operation table stands at 297 um. So the east bundles cross most of the
partition before their first register, in both layouts; the gate change
did not move the logic, and the difference in global route lies in
detail, not in the arrangement.

Neither change is kept: the layout of T5 is worse than R28 in every group
but the gate enables, and a layout with the new RTL that routes as well
as R28 was not found. Commit 449675a takes both back, so the sequencer's
RTL, floorplan and layout are those of R28; commits 787bdd3 and 8f41b1c
hold them.

R31: the top's hold at the handler inputs
=========================================

The placement stage fixes a buffer in the channel under each handler pin
of a slice and keeps the buffer and both of its nets from every repair,
so hold at those pins rested on the buffer cell alone, and the flow's
hold repair left misses within its margin on R30. In sign-off's timing of R30
the east slices take their clock earlier against the port budgets'
reference register (u_alarm_sync.stage1_q at FF, 320.7 ps, against 261.2
ps at u_slice3/clk). The clock stage now opens the net from each handler
input buffer to its slice pin (2,308 nets) to the repairs, while the
buffer and the port's own net stay fixed (``flow/rce_top/clock_balance.tcl``,
commit 3f1a8c5).

R31 is the top's flow from the clock tree on, with the slice of R24 and
the sequencer of R28; it took under 3 minutes with 8 threads, and a run
with 3 threads gave the same figures. The clock stage inserted 32 hold
buffers.

==========================================  =====================  =====================
Item                                        R30                    R31
==========================================  =====================  =====================
Top, flow, setup / hold at SS (ps)          -86.1 / +30.1          -90.0 / +31.0
Top, flow, setup / hold at FF (ps)          +87.5 / -3.5           +85.2 / +10.9
Top, router violations                      0                      0
Top, cells                                  8,554                  8,842
Top, sign-off setup at SS (ps)              -86.4 at 1             -81.1 at 1
Top, sign-off output setup at SS (ps)       -27.4 at 18            -32.9 at 22
Top, sign-off hold at FF (ps)               -8.2 at 15             +10.8
Top, sign-off minimum period (ps)           -95.1                  -95.1
==========================================  =====================  =====================

In sign-off's timing of R31 the handler inputs meet hold at FF by 14.9 ps
(h3_data[228] into u_slice3) and setup at SS by 22.5 ps (h3_valid). The
worst hold at FF is +10.8 ps, on a scan path inside the APB block. The
alarm's raw path meets its 800 ps maximum delay at SS by 778.3 ps.

Flat timing of R31 (``make flat-timing``) misses setup at SS by 95.1 ps
inside the sequencer, as on R30, and meets hold at SS (+13.7 ps) and FF
(+8.2 ps) and setup at FF (+98.6 ps). Every path from one partition's
registers into another meets setup (the least +92.5 ps, from u_slice2
into u_seq). With the hold buffers, the handler inputs h3_valid and
h2_valid miss setup at SS by 2.1 and 0.5 ps in flat timing (R30: +14.0
ps), where the slices' views give them 22.5 ps; flat timing meets hold at
FF on the handler inputs by 31.9 ps or more. The slices' views read the
handler inputs about 18 ps short on hold and 24 ps long on setup against
their netlists.

Sign-off runs
=============

Sign-off 1.6d was run on R31 at the top, by group, each into a folder of
its own.

* slack and electrical: slack fails on res_ready into u_seq (-81.1 ps),
  on 22 res_data outputs of u_seq (up to -32.9 ps) and on the
  sequencer's minimum period (-95.1 ps); hold is met in both modes at
  every corner, so the two pending rows of the hold miss were removed.
  Electrical fails on u_seq/west_beat[401] (185.9 ps against 160), as on
  R30, in both modes.
* lock, size, structure, design, crossings, equiv, placement, routing,
  grid, macros, parasitics, corners, power (422.6 mW on the workload at
  TT), gate-level (24 of 24), IR drop (1.15% on VDD and 1.25% on VSS, 0.33%
  and 0.44% on the sensor's supplies), clocks, sdc, constrained and
  exceptions pass, in one run with 3 jobs (24 minutes).
* DRC passes on 286 of the die's 1,428 windows (100 minutes with 6 jobs,
  beside the run above and the sequencer trials).
* LVS passes (7 of 7, 69 minutes, beside the DRC run for its first 40
  minutes; the machine held at most 32 GB).
* rtl stops as on R23 to R30: the check writes the sensor's black box with
  its pin config unescaped (a tool row).
* slack and electrical, run again with the pending list of this record,
  are open: every failure is listed there. Antenna is not applicable (the
  kit has no antenna rules).

The command's output of these runs is excerpted in
``runs/excerpts/rce_top_r31_groups.txt``.

The own checks pass on R31: the routed top netlist is equivalent to the
RTL (``make equivalence-rce_top``) and the bump feed points match the
routed grid (``make bump-check``).

The top's bench, coverage and mutant groups were not run again: the RTL
is that of R30, whose groups passed. The sequencer's layout and RTL are
those of R28 and its sign-off runs of R28 and R30 stand. The slice's
RTL-dependent groups (lock, design, bench, coverage, mutants and
gate-level) were run with the queue gate change in place, and all passed
(mutants 30 of 30, control 17 of 20, coverage 100% and 100%); that RTL was
then taken back, so those runs describe RTL that is not in the tree, and
the slice's whole run of R30 on the current RTL stands.
