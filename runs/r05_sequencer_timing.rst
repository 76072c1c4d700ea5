.. ===========================================================================
.. r05_sequencer_timing.rst  Sequencer inputs and verdicts brought to time
.. ===========================================================================

================================================
Sequencer Inputs and Verdicts in Time (R09, R10)
================================================

The sequencer of commit ``0eba48a`` placed at -103.4 ps. The worst paths began at the
partition's inputs. ``east_pass_valid`` was buffered to eight queue clock
gates and then ran through the queue's count adder (150 ps) to
``next_valid``, and ``res_ready`` ran through the drain's done signal into
the operation table and the head verdicts.

Four RTL rounds followed, each judged at placement
(``make place-rce_sequencer``, 4 threads). The figures are given in the
following table.

=====  ==========================================================  ========  ========  =======  ===========
Run    Change                                                      WNS (ps)  TNS (ns)  Placed   Synthesized
=====  ==========================================================  ========  ========  =======  ===========
start  Judged-ahead heads, registered lookups                      -103.4    -77.3     136,505  110,074
R09    Beat valid and ``res_ready`` select precomputed counts,     -90.6     -67.8     135,156  108,182
       drain done registered
R10a   Decode from the queue's next head at the pins, row matches  -103.1    -20.2     133,795  107,769
       a cycle early, drain input registered on each side
R10b   Late clears matched against the next row operation, rank    -48.0     -4.6      136,365  108,594
       one-hots as two halves, park entry fields, count trees
R10    Ending rank from registered halves, park count trees,       -24.2     -1.3      132,887  106,353
       bit-wise input match
=====  ==========================================================  ========  ========  =======  ===========

After R09 the worst paths were internal: the compare of a context's row
operation with the judged operation, then the judge function and the
verdict select, about 20 gate levels. Each compare whose operands are
known a cycle ahead is now made from their next values and registered. The
RTL carries assertions that hold every such early match equal to the
original expression, and they held in every unit bench.

In R10a the worst path moved to the row copy's late-clear compare, which
R10b took out. Run R10 leaves 195 failing endpoints. The worst are the
verdict registers (-24.2 ps, through the next-expected priority encoder),
``judge_onehot`` from the port pins (-15.6 ps, mainly wire from the edge to
the middle), and the slice command outputs (-11 to -2 ps).

The unit benches at 16 and 8 lanes, the top-level bench, the latency check
(11 and 12 edges, unchanged) and the equivalence check of the placed
netlist passed on R10's RTL. The placed slack is within the -40 ps target.
The partition is still above its 100,000-cell limit.
