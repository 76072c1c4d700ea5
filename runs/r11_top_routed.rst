.. ===========================================================================
.. r11_top_routed.rst   Park write register trials, top routed, flat timing
.. ===========================================================================

=====================================================
Park Write Register, Top Routed, Flat Timing (R19-R21)
=====================================================

Sequencer: a register on the park write path (R19)
===================================================

The sequencer missed setup at SS by 146.9 ps on extracted routes (R17), on
the path from a port queue's read select through the head multiplexer to
the write data pins of the park RAMs in the far group. A register between
the head multiplexer and the RAMs was tried: the payload is written in the
cycle after the write grant, the replay offers no beat in that cycle, and
no park write is granted while a beat is ready. All 12 bench runs passed
with it. Three placements of the 512-bit register were judged at the clock
tree and global route; the R17 layout is the reference.

==========================  =========  ========  ============  ============  ===============================
Register placement          Placement  Clock     Hold buffers  Global route  Detailed route
                            WNS (ps)   tree WNS  at the tree   over 100%
==========================  =========  ========  ============  ============  ===============================
none (R17 reference)        -31.6      n/a       4,202         29.4%         58,021, 675 after one round
left to the placer          -22.5      -48.0     n/a           27%, failed   not started
under each RAM pair's       +3.9       -67.2     8,351         40.6%         87,318, 1,545 after ten rounds,
pin channel                                                                  stopped
27 um south of the pairs    -35.3      -67.2     7,228         40.8%         stopped before
==========================  =========  ========  ============  ============  ===============================

Left to the placer, the register spread over the middle of the partition
(bits for the east RAMs from x = 77 to 267 um) and global routing failed
with 10 gcell edges short of tracks by the bitmap's south-west corner.
Placed in a region under each RAM pair's pin channel (a placement group;
the scan swap now keeps a flop's group), each bit reached its RAM in a
short hop, and the RAMs' 50 ps hold at every corner then took about five
buffers a bit: 424 of the 8,351 hold buffers drive RAM pins directly, and
2,866 stand in the RAM row's band. The partition went from 29% to 41% over
detailed capacity, and detailed routing stalled. Moved 27 um south, the
register still needed 7,228 hold buffers and the congestion stayed. The
register was taken out again, so the R17 RTL and layout stand for this
pass, with the setup miss listed. A register on this path needs the RAMs'
write pins given their hold margin by the clock (the RAMs earlier than the
register) or a floorplan with the park RAMs nearer the port queues.

Top: edge pins inside the abstracts' obstruction (R19 trials, R20)
=================================================================

Of the 3,965 violations of R18, 3,242 were shorts on M5 and M6 in a band
from 23 nm below to 0.3 um above the blocks' north and south edges, at the
handler and result pins. The partitions' abstracts block every layer over
the whole outline, grown by the shapes that reach past it: the M5 straps'
via pads stand 23 nm beyond the north and south edges. A top wire coming
up to a pin on M5 met the obstruction before it touched the pin. The
abstracts now have a window cut into that overhang at each edge pin,
widened by the pin plan's spacing from the straps.

Three trials on the R17 sequencer and R18 slice:

==============================================  ==========  ===================  =================
Trial                                           Router      Setup at SS (ps)     Hold SS / FF (ps)
                                                violations
==============================================  ==========  ===================  =================
rows taken out of both channels over every      3,981       -74.3 at the tree    2,831 ends missed
partition, no windows                                                            after the tree
windows, rows taken out under the slices and    4           -78.7 routed         -18.0 / -17.7
over the sequencer (but for its clock pin)
windows, rows as in R18 (R20)                   4           -70.3 routed         -14.0 / -19.1
==============================================  ==========  ===================  =================

The rows were not the cause: without the windows the violations stayed,
and without the north channel's rows the clock tree lost its trunk. R20
keeps the rows. The four violations left are M5 spacing at h_data[288] of
each slice, whose pin stands 0.096 um from a strap's via pad.

R20 is routed and written to GDS at the top (8,798 cells, 811 um2). Its
setup miss at SS is the res_ready input into the sequencer's drain (see
flat timing). Its hold misses are handler inputs into the slices' first
stage. The route stage's hold repair put 319 buffers on them and took them
back, because the worst setup, on res_ready, did not improve. A further
pass that let hold take setup slack (R21) added only 6 buffers and changed
nothing, so it is not kept. A buffer on each of the 2,308 handler inputs,
next to its pin, for the hold repair to pad, crowded the south channel:
global route after repair was 258 gcell edges short, up to 157% under
slice 3, and the stage stopped (trial, not kept).

The other way is to move the ports' reference. Two buffers ahead of the
registers on each of the 20 leaf nets of the top's own clk registers (a
trial hook after the clock tree) moved the mean clock arrival later: hold
came to -2.5 ps at SS and -14.8 ps at FF (total -475 ps, from -2,320), but
setup on res_ready fell to -127.7 ps at SS. It is not kept while res_ready
misses inside the sequencer.

The raw alarm's 800 ps maximum delay from the sensor to the first
synchronizer flop is met at SS with 433.2 ps to spare (R20).

Flat timing (R20)
=================

``make flat-timing`` reads every level's final netlist and extracted
parasitics, the partitions by read_spef -path for each instance, one
corner a session. The slacks were printed in seconds before, and showed
-0.0; they are now in ps, and the worst path into each partition is
reported.

::

  flat timing slow: setup -146.9 ps, hold -15.3 ps
  flat timing fast: setup 99.1 ps, hold -20.8 ps
  interface u_seq    from any       setup slack -80.2 ps from res_ready
  interface u_slice1 from registers setup slack 53.8 ps from u_seq/u_crossbar.g_out[1].body_q[286]
  interface u_slice2 from registers setup slack 58.2 ps from u_seq/u_crossbar.g_out[3].body_q[429]
  interface u_slice2 from registers hold slack 54.2 ps from u_core_reset.port_open_q[3]   (FF)
  interface u_slice0 from any       hold slack -20.8 ps from h0_data[221]                  (FF)

Every path between two partitions, and from the top's registers into them,
meets setup at SS by 53.8 ps or more and hold at FF by 54.2 ps or more.
The misses are three:

* -146.9 ps at SS inside the sequencer, on the park write path (R17).
* -80.2 ps at SS from res_ready into the sequencer's drain slot counter:
  the input's budget counts from the top's mean clock arrival (603.9 ps),
  and the counter's flop is clocked at 508.4 ps, 95 ps earlier, behind a
  357 ps path through a chain of full adders. The RTL lets res_ready only
  pick one of two counts (count plus emit, or that less one), but synthesis
  folded the pick into the adders as a carry input, so res_ready now passes
  through four full adders. Within the sequencer alone, on its own
  extracted routes, this path misses its 400 ps budget by 88.4 ps, behind
  the park path's larger miss.
* -20.8 ps of hold at FF from the handler inputs into the slices' first
  stage: the slice's hold arc is 100 ps at its clock pin, which the top's
  tree reaches 87 ps before the mean arrival that the inputs' minimum delay
  counts from.

Gate-level runs
===============

The slice's gate-level group (R16) stopped in every run at time 0 on the
sequencer RTL's queue-room assertion. The RTL bench run with a random start
state (``+verilator+rand+reset+2``) stops the same way, on the slice's drain
assertion, so the netlist is not the cause: before any reset the
synchronized resets can read high, and the assertions judge a random state.
A flag register beside the assertions of each module, set by the first
reset and added to each ``disable iff``, made the slice's gate-level group
pass 24 of 24 runs (an ``--only gatesim`` run on a copy). The flag is code
that synthesis does not read, though, which the design group refuses
(``rtl/tool_switches``, 14 places), so it is not in. Arming the assertions
needs a flag that the design itself keeps, which changes the netlists, or
a bench that holds reset from time 0; both are left for the next pass, and
the gate-level rows stay open.

Sequencer whole sign-off (R20 layout, same as R17)
==================================================

``signoff run signoff/rce_sequencer.toml -j 3 --record`` on the R20 build
(the R17 layout with the unread inputs listed). Groups reported so far,
with the seconds since the start:

::

  PASS  lock, size, structure (26 unread inputs listed), design
  PASS  equiv        6 of 6, 1183 s
  PASS  placement    4 of 4, 1221 s
  PASS  lvs          7 of 7, 2891 s
  PASS  rtl          7 of 7, 2971 s
  PASS  bench        15 of 15, 6373 s
  PASS  grid         7 of 7, 6431 s
  PASS  parasitics   3 of 3, 9109 s
  FAIL  electrical   11 of 13, 9113 s
  FAIL  slack        33 of 36, 9119 s
  PASS  corners      11 of 11, 9119 s
  PASS  crossings    2 of 2, 9223 s
  PASS  macros       15 of 15, 9312 s
  FAIL  ir           0 of 2, 9483 s
  PASS  drc          3 of 3, 9882 s
  PASS  mutants      2 of 2, 10524 s

  fail setup/func/SS: -0.13479 ns, g_queue[1].u_queue.read_select_q[2] to
       u_park_ram.g_bank[6].u_payload.u_macro/wd_in[28]; 1794 of 67036 endpoints miss
  fail output_setup/func/SS: -0.089296 ns, u_crossbar.g_out[3].body_q[491] to
       east_cmd_pass[491]; 165 of 2759 endpoints miss
  fail output_setup/func/TT: -0.012674 ns, 1 of 2759 endpoints miss
  fail slew/func/SS, slew/shift/SS: 162 pins over; worst load_slew75541/A 0.3892 ns (at most 0.32)
  fail drop/VDD: 1.8507 % (at most 0.5), 13 mV at u_park_ram.u_header.u_macro (181.996, 145.392)
  fail drop/VSS: 1.9106 % (at most 0.5), 13.4 mV at u_park_ram.u_header.u_macro

Sign-off reads the park path 12 ps better than the flow (-134.8 against
-146.9 ps). It also finds what the flow's reports did not show behind
that path: the east command outputs miss their 500 ps outside delay by up
to 89.3 ps at SS (flat timing reads the same paths into slice 2 with +58.2
ps, so the budget is the tighter), 162 pins are over the slew limit, and
the static drop at the park header RAM by the north edge is 1.85% on VDD
and 1.91% on VSS against 0.5%. The gate-level runs stop at time 0 on the
slice RTL's drain assertion, as described above. Each of these is listed
in the pending list with its figure.

The run's clock and constraint audits were still going when this was
written; the verdict, the remaining groups and the record row are given
in the README once the run ends.

Next: arm the RTL assertions at the first reset in a way that the design
group accepts; denser straps over the RAMs and register files of both
partitions; the park path and res_ready's path inside the sequencer (RTL
or floorplan); the east command output paths and slews; the top's port
timing; then a whole run of the slice again and one of the top.
