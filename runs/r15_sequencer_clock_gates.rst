.. ===========================================================================
.. r15_sequencer_clock_gates.rst  Run R26: clock gates split, repair on gains
.. ===========================================================================

==========================================================
R26: sequencer clock gates split by place, repair on gains
==========================================================

Cause
=====

Sign-off's timing of R25 failed the sequencer at SS by 110.4 ps. Its
worst paths ran from an edge bundle's valid bit into the clock gates of
the port queues' entries (32 endpoints), followed by the order check's
verdicts, the result outputs and the park write data. The router's report
of failing paths on the R25 layout gave the reason for the first group.

::

  g_queue[2]...g_entry[0].u_gate.u_icg/ENA  from east_beat_valid
    slack -97.9  skew -227.3  launch 350.0  logic 22.7  buffer 122.2  wire 69.5

Each entry's gate drives 531 flops through a subtree of three or four
buffer levels, so it takes its clock about 227 ps before the registers'
mean arrival, to which the bundle's 350 ps input budget refers. The
specification's budget had allowed 100 ps for that. The RVT gate also
wants 57 to 75 ps of enable setup at SS, against 34 to 49 ps on SLVT.

The repair on extracted routes had made no round on R25. The router keeps a
round only if it closes timing or gains 0.2% of the period, and it ended at
-128.8 ps with the message that setup was too far from its target for new
wires to pay.

Fixes
=====

* Clock gates split by place (``flow/lib/clock_gates.tcl``, in the clock
  stage ahead of the tree): every gate that drives more than 70 pins is
  split into copies over halves of its registers' spread, each with the
  same clock, enable and test enable, all on ``ICGx2_ASAP7_75t_SL``. The
  50 gates became 400 of at most 67 sinks. The copies of one gate share a
  buffer on the test enable, so that the scan enable tree's leaf keeps
  its fanout, and only the gates, copies and buffers are legalized.
* Repair on extracted routes keeps rounds for any gain in the sequencer
  (``eco_every_gain``), with further rounds.
* The ECO stage keeps every cell at a port as the earlier stages left it,
  because the views and the top's budgets count on them.
* The SLVT swap undoes only the swaps on hold paths that fall under its
  limit, and the whole round only if hold is still short.
* After the swap, drivers of nets within 30 ps of the 320 ps slew limit in
  the flow's timing go to SLVT (four nets on R26, three swapped).

Trials
======

Each trial started from the R25 placement, except T1, which started from
the R25 routes. Slack is sign-off's (``--only slack``) at SS, mode func.
The trials are given in the following table.

=====  ========================================  ===============  ==============  ========
Run    Change                                    Setup (ps)       Outputs (ps)    Hold
=====  ========================================  ===============  ==============  ========
R25    none                                      -110.4 at 373,   -57.9 at 88     +5.5
                                                 TNS -7.4 ns
T1     repair on any gain                        -67.3 at 360,    -10.7 at 21     +3.8
                                                 TNS -6.3 ns
T2     T1 and the router's high effort in        -121.6 in the    not run         n/a
       every stage                               flow, dropped
T3     T1 and gates split at 70 sinks on SLVT    -38.0 at 252,    -18.8 at 19     +4.9
                                                 TNS -3.2 ns
T4     T1 and gates split at 35 sinks            -51.8 at 546,    -8.6 at 25      +6.9
                                                 TNS -7.1 ns
=====  ========================================  ===============  ==============  ========

At 35 sinks the gates stood later but their enables fanned out to twice as
many pins, and 750 copies put 152 loads on one leaf of the scan enable
tree, which the flow's check stops at 128. T3 was kept.

Two faults of T3 came out at the top. Legalizing the copies among free
cells pushed the drivers of res_desc[2] and res_desc[3] 60 um from their
pins (x = 229.2 um, pin at 288.9 um), so the top's slew limit broke at
u_seq/res_desc[2] (0.387 ns against 0.32). The ECO had also cut input
cells at west_beat[414] and [387] down to INVx1, and the top broke its
slew limit there as well. Only the new cells are legalized now, and the
ECO keeps port cells.

With these fixes the first SLVT round took hold from 6.4 to under 5 ps,
since swaps in series add up on one hold path, and the whole round was
undone (-64.3 ps, TNS -47.2 ns in the flow's timing). Undoing the three
swaps on the failing hold paths kept the rest (-58.7 ps, TNS -17.2 ns
after eight rounds).

The router's own timing did not foretell sign-off's. On R25 it read the
command outputs about 50 ps worse than sign-off (-105.2 ps at worst
against -52.1 ps) and the clock gates about 12 ps better. Its own setting
that aims at sign-off's timing, at its defaults, read every path 100 to 450
ps worse and was not used.

Equivalence
===========

The RTL proof of the final netlist with split gates ended without an
answer after about 800 s, with the default job, with copies of clock gates
allowed and with clock gates read as enables. The sequencer is therefore
proved in two steps (``tools/README.rst``, section 5): the RTL against the
placed netlist (29 s) and the placed netlist against the final one,
register by register with copies of gates allowed. Its fault run finds the
inverted res_valid. A plain run of the second step on a netlist with an
output buffer turned into an inverter fails.

Results
=======

R26 is T3 with the later fixes above, rebuilt by the flow from synthesis
(the slice again byte for byte as on R24). Those fixes moved the copies
and left the port cells in place, and the repair and the swap then ended
24.7 ps short of T3 in sign-off's setup, though 11 ps better on the
outputs, which shows how far the outcome moves with small changes of the
placement. The figures of R26 are given in the following table, with R25
beside them.

==========================================  =====================  =====================
Item                                        R25                    R26
==========================================  =====================  =====================
Sequencer, flow, setup / hold at SS (ps)    -106.3 / +19.1         -63.2 / +10.8
Sequencer, flow, TNS at SS (ns)             -21.4                  -16.0
Sequencer, sign-off setup at SS             -110.4 ps at 373,      -62.7 ps at 394,
                                            TNS -7.4 ns            TNS -5.1 ns
Sequencer, sign-off output setup at SS      -57.9 ps at 88         -7.5 ps at 4
Sequencer, sign-off hold                    +5.5 ps                +7.8 ps
Sequencer, electrical                       pass                   one pin 324 ps (320)
Sequencer, IR drop VDD / VSS                0.457 / 0.426%         0.550 / 0.579%
Sequencer, utilization, SLVT share          58.3%, 18.9%           59.2%, 18.9%
Top, sign-off setup at SS                   met                    -89.6 ps at 29
                                                                   (res_ready into u_seq)
Top, output setup, minimum period           -73.3, -79.5 ps        met, -45.5 ps
Top, electrical, routing                    pass                   pass
Flat timing, setup at SS / hold at FF       -85.6 / -1.1 ps        -50.3 / +8.6 ps
Alarm raw path, slack at SS                 +333.6 ps              +399.1 ps
==========================================  =====================  =====================

The sequencer's failing endpoints at SS on R26 are given in the following
table by group.

===============================================  ==========  ==========
Endpoints                                        Count       Worst (ps)
===============================================  ==========  ==========
Queue entry clock gate copies, enable            78          -62.7
Queue entry clock gates, enable                  14          -40.2
Configuration registers (wdata, addr)            2           -46.6
Result valid and its copy, from res_ready        2           -42.5
Rank judges                                      164         -40.3
East drain inputs                                6           -39.9
Park write data                                  60          -39.0
Order check verdicts                             17          -26.9
===============================================  ==========  ==========

The one slew over its limit lies on the test enable of a split gate of
the crossbar (load_slew76119/A, 324 ps against 320 at SS, in both modes),
80 um from its driver. The flow's own timing reads 206 ps there, so the
ECO's swap of drivers within 30 ps of the limit did not see it.

The top's new miss comes from the sequencer's view. Its setup arc at
res_ready is 73 to 94 ps on R26 against 17 to 38 ps on R25, because the
sequencer's clock tree is about 33 ps shorter (its view's earliest clock
path 263 ps against 296 ps) and the path inside about 23 ps longer, while
the top's tree still reaches u_seq/clk at 246 ps (237 ps on R25). Flat
timing reads the same path at -50.3 ps.

The IR drop of R26 is over the 0.5% limit at one spot alone: eight VDD
pins and five VSS pins of the top row at x = 176.5 to 177.9 um, where a
clock buffer of the SRAMs and repair buffers of the split gates now stand
(3.85 mV and 4.05 mV). The grid was not changed for it in this run.

On the R26 layout the sequencer passes the lock, size, structure, design,
grid, equiv, placement, LVS, DRC, crossings, corners, parasitics, macros,
power, gate-level (24 of 24) and routing groups run alone, and the top
passes lock, size, structure, design, equiv and placement. Equivalence:
the sequencer's RTL against its placed netlist in 29 s and the placed
against the routed netlist in 4 s, the slice and the top as before, all
equivalent. ``.ci/run`` passed at commit 7961adb in 98 minutes and its
flow rebuilt all three R26 layouts byte for byte.

Testbench against the mutant survivors
======================================

Three checks were added to the top-level testbench for the survivors of
the top's draw in record r14. Each was first seen to fail on a hand-made
copy of its mutant, and all 12 runs pass (29.8 s of run time on a loaded
machine; the errors run grew from 28,712 to 60,149 cycles).

* No rise of apb_slverr in a wait state of an APB transfer
  (rce_apb_block.sv:254).
* Three clear bursts on operation 55 in which three or four ranks leave
  in one cycle, checked through OP_STATUS (rce_op_table.sv:260).
* In the errors run, on every port, break cases followed by a dropped
  one-beat duplicate of the expected rank with a one-line packet of
  another operation right behind it, whose result and OP_STATUS show a row
  read for the wrong operation (rce_row_copy.sv:95). The break cases must
  come first; in the other order no seed caught the mutant.

A trial draw of the top, run before the last of these checks, caught 28
of 30 and 19 of 20 and left 4, 27 and 93. In CI at commit 7961adb, with
the final testbench, the top's draw caught 29 of 30 and 19 of 20 and left
27 and 93; the slice's draw is unchanged (30 of 30, 17 of 20) and so is
the sequencer's (28 of 30, 18 of 20; survivors 14, 29, 92 and 95). The following survivors were argued, from the RTL and from
runs with the mutant switched in, to change nothing at the ports. The
argument is reasoning, not a proof.

* rce_sensor_if.sv:64 (27): bit 4 of the sensor's config pin reaches only
  the sensor, whose model ignores it, and SNS_CONFIG reads back the APB
  block's copy.
* rce_sensor_if.sv:53 (93): the settings word is taken at every sns_clk
  edge instead of on the strobe, so the sensor sees the same values a few
  sns_clk cycles sooner. The interface bounds that delay only from above.
* rce_fixup.sv:120 (92): the fix-up drops out of active after every active
  cycle and picks the lowest waiting operation again a cycle later. It
  writes the same expected ranks about a cycle later each time (the
  commands run moved by 88 cycles with the same outcome), and no rule
  bounds that recovery time.

Not run
=======

The sequencer's whole run of R25 (``--record``) passed 24 groups and was
then ended by the out-of-memory killer 2 h 47 min in, while the audit of
its clocks and constraints ran for both modes side by side
(``runs/excerpts/rce_sequencer_r25_signoff_ended.txt``). The trial runs of
this record and a testbench build beside it had taken the memory. The
audit's processes, left running without the command, had been through the
first pass over all 6,018 ports and about a third of the second 95
minutes after they started, when they were stopped, so a whole run alone
should end in about four hours.
Its record step did not run, and ``runs/signoff.csv`` keeps the R24 row.

The top's groups other than slack, electrical and routing were started on
R26 three times. The first was stopped once its own process held 12 GB,
to keep the machine's memory. The second passed crossings and was then
ended by the out-of-memory killer with its own process at 18.4 GB, beside
CI. The third, alone on the machine (LVS, IR drop, grid, macros,
parasitics and corners), passed grid (11 of 11) and was stopped at
landing after 27 minutes, so the other five groups of the R26 top have no
verdict here. No
whole run of either level was made on R26. The top's whole run was not
tried again (memory, record r12).
