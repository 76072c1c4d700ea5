.. ===========================================================================
.. design_review.rst    Review findings against the plan and their cover
.. ===========================================================================

=========================
HOPSACK-RCE Design Review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. A second review of the plan added
the cases marked R2. Each finding is listed in the following table with
its severity, the fix now in the design and the test or run that covers
it. Section 2 states which of these were run and what they gave.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Operation with ranks 0 to 3 interleaved on two ports at full rate:
       a replay takes the park RAMs while a later rank is still being
       parked, so the index either misses the entry and the operation
       hangs, or replays words not yet written.
     - serious
     - Index entries carry a written-beat count and a complete flag.
       Replay starts when the expected rank moves to a complete entry or
       an entry completes at the expected rank. A waiting head is judged
       again every cycle.
     - Message and pipeline models; bench run with interleaved ranks on
       two ports.
   * - DR-2
     - A packet that has issued lines 0 and 1 sends line 3 with last.
       Following the descriptor loses a contribution silently, dropping
       the rest hangs the operation, a missing last holds the lock.
     - serious
     - Every beat is checked at issue and at park write. A broken packet
       is ended, its rank cleared, the operation marked failed, and the
       offending beat judged as a new head. Results carry the failed flag.
     - Bench error cases: skipped line, early last, missing last, foreign
       beat, issued and parked.
   * - DR-3
     - A rank parked twice is summed twice, or survives drain and re-arm
       and is replayed into the next operation.
     - serious
     - At the park decision the index and the contexts are searched for
       the same operation and rank, and a match is dropped. DISARM and ARM
       remove the operation's entries with an error each.
     - Bench cases for a duplicate parked rank and a re-arm with parked
       entries; message model.
   * - DR-4
     - rst_n falls while a handler beat is being transferred: beats are
       accepted into logic in reset, and credits reset at different edges
       leak at release.
     - serious
     - The synchronized core reset closes the ports on an edge before the
       partitions enter reset. All partitions leave reset on one edge and
       the ports open only afterwards, with full credits.
     - Bench runs with rst_n alone in mid-traffic and at its minimum
       length, and the first beat after release.
   * - DR-5
     - APB access to a core register while rst_n is held: the access
       waits for the whole reset, or a setup is acknowledged and lost.
     - serious
     - A core-in-reset flag in the APB domain ends such accesses at once
       with an error and drops a waiting request.
     - Bench run with APB reads and writes during rst_n and in the first
       cycle after it.
   * - DR-6
     - Reading results back from the register files takes accumulation
       slots and caps the workload at 3.88 beats per cycle.
     - serious
     - Final packets capture their S4 values into an 8-line result buffer
       in each slice. The sequencer pulls them into an 8-beat result
       queue. Nothing is read back.
     - FIGURE beats_per_cycle of the workload run; run with res_ready low
       under full traffic.
   * - DR-7
     - Two columns of four register files block M1 to M4 across the
       slice, leaving only M6 for the east-west bundles.
     - serious
     - Four columns of two along the north edge and a southern band of
       about 70 um with M2, M4 and M6 free.
     - Placement congestion of rce_slice and rce_sequencer, recorded in
       the run records.
   * - DR-8
     - The sequencer was sized as logic, but about 21,000 of its cells are
       flip-flops.
     - serious
     - The outline is derived from the synthesized area.
     - First synthesis counts and the utilization check.
   * - DR-9
     - Two synchronizer flops, a station and an output flop take more
       than 4 core cycles from alarm to pin.
     - moderate
     - The raw level runs to the west end under a one-period maximum
       delay, and two flops there synchronize it, the second driving the
       pin.
     - Bench measurement of the alarm latency at random phases; the
       maximum delay timed at SS.
   * - DR-10
     - With LANES = 8 and two-cycle stages the write lands at edge 14 and
       forwarding spans 6 cycles.
     - moderate
     - Single-cycle stages, a beat as two halves on consecutive cycles.
     - Latency and turnaround test at 8 and 16 lanes.
   * - DR-11
     - Partition port budgets of 0.45 ns leave 15 ps for the top's wire
       between the sequencer and slice 2.
     - moderate
     - Outside delays that add to at least 0.95 ns on every boundary
       (0.50 and 0.50, or 0.60 at the slice and 0.35 at the sequencer
       toward the sequencer), and partition clock taps balanced within
       20 ps.
     - Flat timing across the hierarchy at SS and FF.
   * - R2-1
     - A failed operation completes with lines of its broken final packet
       never captured, and the drain waits for them forever.
     - serious
     - The sequencer issues KEEP commands with capture for every line not
       captured, and drains only when all lines are captured.
     - Bench case of a broken final packet, issued and parked.
   * - R2-2
     - DISARM frees a park entry that a port is still writing, so a later
       packet shares its addresses; a packet being summed clears a bit of
       the re-armed row.
     - serious
     - DISARM first turns every context of the operation to dropping,
       then removes its entries and holds the operation disarming for 16
       cycles.
     - Bench case of DISARM while a port is parking and while a packet is
       summed, then re-arm.
   * - R2-3
     - An asynchronous assertion of rst_n changes hN_ready, res_valid or
       the core-in-reset flag within a cycle, so a cluster can see half a
       transfer.
     - serious
     - Assertion is synchronized too: every reset passes a two-flop
       synchronizer and the ports close on a clock edge.
     - Bench runs with rst_n falling at every phase of a transfer.
   * - R2-4
     - A duplicate of the expected rank issues while the original is
       still being parked, and the original then never replays.
     - serious
     - The park index and the contexts are searched for the expected rank
       too, and a match is dropped as a duplicate.
     - Bench case of a duplicate of a partly parked expected rank.
   * - R2-5
     - A missing last makes the drop that follows swallow the next good
       packet of another operation.
     - serious
     - Beats are checked during a drop as well. A drop ends after last or
       before a beat that does not continue it.
     - Bench case of a missing last followed by a good packet.

2 Status of the cover
=====================

The state of each cover is given in the following table. Bench runs are
the twelve runs of the top-level testbench, which passed at every level in
the sign-off command's bench group from commit ``810a2b2``. Model runs are
``make model``, which last passed with every injected fault found.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Run and result
     - Open
   * - DR-1
     - Bench runs order and random pass. The message and pipeline models
       pass.
     - none
   * - DR-2
     - Bench run errors passes, with every broken-packet kind issued and
       parked.
     - none
   * - DR-3
     - Bench runs errors and commands pass (parked duplicate, re-arm with
       parked entries).
     - none
   * - DR-4
     - Bench runs reset_core, reset_min and reset_sweep pass. The RTL
       four-state reset check passes.
     - none
   * - DR-5
     - Bench run reset_apb passes.
     - none
   * - DR-6
     - Bench workload gives 4.00 beats per cycle at 16 lanes. Bench run
       backpressure passes.
     - none
   * - DR-7
     - The slice and the sequencer route with no router violation (run
       R17). The sequencer's global route went from 64% of the partition
       over detailed capacity to 29% after the RAM groups, interleaved
       bundles and the outline (runs R15, R17).
     - The sequencer misses setup at SS by 109.8 ps on extracted routes
       and by 100.1 ps in sign-off (run R28; 100.2 ps on run R27, 62.7 ps
       on run R26, 110.4 ps on run R25, 157.0 ps on run R22). Its clock
       gates are split by place and its repair on extracted routes keeps
       rounds for any gain; with the RTL of run R27 global routing closed
       only at a placement density limit of 0.66, and detailed routing
       left detours in the crowded part, up to 145 um on one result
       output's net; a reroute stage routes the port nets among them
       again (run R28). A register on its park write
       path left 41% of it over routing capacity (run R19) and was taken
       out. The demand was split by connection (run R22): horizontal
       overflow is four times the vertical, most of it along the south
       edge, where the east-edge bundles run 100 to 230 um west to the
       queues; regions and density caps made it worse, and no layout
       change was kept. Ten layouts with the port queues' gate enables
       taken from registers, at density limits of 0.66 to 0.72, with a
       band under the RAM groups, port buffers kept at the pins or output
       registers moved to them, did not route better than run R28
       (record r19), and the change was taken back.
   * - DR-8
     - First synthesis counts in run R01. The outline follows
       the measured areas (specification, section on the strip). The
       sequencer's 111,663 cells pass the size check (runs R27 and R28).
     - none
   * - DR-9
     - Bench run sensor gives 2 edges from alarm to pin. On the routed top
       (run R20) the raw alarm's 800 ps maximum delay to the first
       synchronizer flop is met at SS with 433.2 ps to spare, and in flat
       timing with 485.6 ps (run R23), 542.8 ps (run R24), 333.6 ps
       (run R25), 399.1 ps (run R26) and 332.8 ps (run R27). In sign-off's
       timing of the top it is met by 788.3 ps at SS (run R28), by
       789.4 ps (run R30), by 778.3 ps (run R31) and, in the top's
       own timing with the views, by 778.5 ps (run R32).
     - none
   * - DR-10
     - ``make latency``: 11 edges at 16 lanes and 12 at 8, turnaround 3
       and 4 cycles.
     - none
   * - DR-11
     - The budgets were rederived for the sequencer's inputs (run R13).
       Flat timing of the routed top with every partition's netlist and
       parasitics (run R23): every path from one partition into another
       meets setup at SS by 51.6 ps or more and hold at FF by 39.1 ps or
       more. With a buffer at every top port, the handler inputs meet
       hold at FF by 28.7 ps (they missed by 20.8 ps in run R20). In run
       R24, after the result port got two output banks, hold is met
       everywhere and res_ready into the sequencer is at -22.9 ps (from
       -140.7 ps). In run R25 the crossbar into u_slice1 meets setup at
       SS (-94.4 ps in run R24). In run R26 every path from one partition
       into another and every handler input meets setup and hold, and hold
       is met at FF (+8.6 ps); so it is in runs R27 to R30, with hold at
       SS +13.7 ps and at FF +8.2 ps (run R30), and the least setup from
       one partition's registers into another +89.4 ps (run R30; +92.5 ps
       in run R31, +97.4 ps in run R32). In run R32 the top's own
       registers, from which the view-based timing counts the port
       budgets, stand at the design's mean clock arrival (8.9 ps after it
       at SS), and the handler inputs meet setup at SS (+16.9 ps) and hold
       at FF (+11.3 ps) in flat timing as in sign-off's.
     - Setup at SS misses by 95.1 ps, on paths inside the sequencer into
       its rank judges and from res_ready into its drain (runs R30 to R32,
       res_ready -92.0 ps on run R32; -95.5 ps on run R28, -125.6 ps on
       run R27 at res_data[418], whose net then took a detour, -50.3 ps
       on run R26, -14.2 ps on run R25).
   * - R2-1
     - Bench run errors passes (broken final packet, issued and parked).
     - none
   * - R2-2
     - Bench run commands passes (DISARM while parking and while summing,
       then re-arm).
     - none
   * - R2-3
     - Bench runs reset_sweep and reset_min pass with ``rst_n`` falling at
       every phase of a transfer.
     - none
   * - R2-4
     - Bench run errors passes (duplicate of a partly parked rank).
     - none
   * - R2-5
     - Bench run errors passes (missing last followed by a good packet of
       another operation).
     - none
