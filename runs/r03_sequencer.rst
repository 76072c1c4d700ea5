.. ===========================================================================
.. r03_sequencer.rst    Sequencer timing and size from synthesis to placement
.. ===========================================================================

=============================================
R03 Sequencer Timing and Size, First Two RTLs
=============================================

The first sequencer RTL placed at -240.9 ps (TNS -606.7 ns, 131,966 cells,
utilization 66.3%). Its paths ran through the head lookups (operation
table, expected rank) and the park-index duplicate search, then the
verdict, the slice arbitration, the grant and the updates of the operation
table, the queue and the clear queue, all in one cycle.

A scratch synthesis of the first RTL had reported -1.93 ns. That figure
was wrong: its constraints gave times in ns while the first Liberty file
sets ps, so the clock was 0.8 ps. The flow's own constraints are in ps, and
every figure below uses them.

The fix was to judge each head one cycle ahead, from the entry behind the
head, with a bypass for the port's own packet end, to register the spacing
check, the park-index lookups and the operation-table events, and to
register ``rst_n`` on entry. A beat now reaches the output register at edge
5, and the latency check gives 11 edges for every multi-beat case.

==========================  ============  ============
Figure                      First RTL     Pipelined
==========================  ============  ============
Synthesis, internal WNS     -347 ps       -88 ps
Synthesis, cells            106,536       112,763
Placement, WNS              -240.9 ps     -182.9 ps
Placement, cells            131,966       136,732
Utilization                 66.3%         65.8%
==========================  ============  ============

The synthesis figures are effort 2 for the first RTL and effort 3 for the
second, from the same script; the placement figures are from the flow.
After the change the worst placed paths start at inputs with the 500 ps
partition budget (``east_drain`` into the drain register, the port beat
valids into the one-hot head registers) and go through logic before their
flip-flops, against the rule that every partition port is registered
first. The size grew by 6%, mainly from the new pipeline registers, and
the trial routability check predicts that the sequencer will not route.

Open: the sequencer misses the placement target of -40 ps, exceeds its
planned size, and is congested. A single-beat packet of the expected rank
also waits for its bitmap row, which makes the latency 14 edges. All four
are listed in signoff/pending and are the next work on the RTL.
