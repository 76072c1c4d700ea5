.. ===========================================================================
.. r12_signoff_runs.rst  Gate-level runs, top sign-off, port buffers, grid
.. ===========================================================================

===============================================================
Gate-Level Runs, First Top Sign-Off, Port Buffers, Grid (R22)
===============================================================

Gate-level runs: assertions armed at the first reset
====================================================

Every gate-level run of both partitions stopped at time 0 on an RTL
assertion of the level around the netlist (R16, R20). From a random start
state a synchronized reset can read high before any reset, and the
assertions were armed. The bench now turns every assertion off at time 0
and on again when its first reset has ended; each assertion's own disable
covers the synchronizers' last cycles of reset. The RTL is unchanged. The
reset_min run now starts the design from a random state in every level's
bench list, as the specification's reset runs ask.

==============================  ==============  =================================
Run                             Result          Folder in build/
==============================  ==============  =================================
RTL bench, 12 runs              12 of 12 pass   bench_arm.log
rce_slice gatesim (R18 layout)  24 of 24 pass   signoff-try/rce_slice-gatesim
rce_sequencer gatesim (R20)     24 of 24 pass   signoff-try/rce_sequencer-gatesim
==============================  ==============  =================================

Both gate-level rows of the pending list are closed.

First whole run of the top (R20 layout, stopped)
================================================

The top's first whole run was started on the R20 layout and stopped after
35 minutes, once LVS showed that the GDS was wrong (below). The groups that
had ended:

===========  ======  =====================================================
Group        Result  Cause
===========  ======  =====================================================
lock, size,  pass
design,
equiv,
placement,
parasitics,
corners
structure    fail    apb_enable unread (the APB block starts a transfer in
                     the setup phase); listed with its reason
crossings    fail    205 crossings of the three handshakes unlisted; now
                     listed (synchronizer and qualified schemes), 9 of 9
                     pass in a run of that group alone
rtl          error   the check writes the sensor's black box with its pin
                     ``config`` unescaped, and ``config`` is a
                     SystemVerilog keyword, so the RTL read stops
                     (listed as a tool row)
slack        fail    res_ready -94.4 ps at SS, the sequencer's period
                     -146.9 ps, handler-input hold -12.7 ps at FF
electrical   fail    2,899 ports with no buffer; res_data slew 475 ps at
                     the sequencer's pins at SS
lvs          fail    the mirrored slices 2 and 3 lay one block width west
                     of their place in the GDS
===========  ======  =====================================================

A second whole run on the R23 layout was ended by the machine's
out-of-memory killer 38 minutes in, while the DRC group cut the die into
windows: the run's own process held 31 GB beside partition runs of
sign-off groups. A third whole run, alone on the machine, was ended the
same way 55 minutes in, its process holding 45 GB of the machine's 47 GB.
No whole run of the top can end on this machine, so the top's groups
were run alone (``--only``), listed below; its DRC, gate-level and power
groups have no verdict at the top. Bench, coverage and mutants run at
every level in the quick sign-off of ``make ci``.

GDS merge of mirrored blocks
----------------------------

The GDS merge handed the layout reader the partitions' LEFs by relative
path, which the reader takes from the DEF's folder. It found none, drew
empty stand-ins with a warning only, and placed the two mirrored slices
from a zero-width box: each landed 105.4 um west of its place, slice 2 over
the sequencer. The merge now passes absolute paths and stops on any DEF
macro that no given LEF declares (seen to fail with the partitions' LEFs
left out). The partitions' own GDS were not affected, since the kit's LEFs
have absolute paths.

Top port buffers
================

Sign-off wants a buffer or pad at every switching port. The top had wired
2,899 ports straight to partition pins since R08, because buffers that the
placer spread along the south channel had turned the handler bundles
sideways there. Each handler and result buffer is now placed by script at
its partition pin's x, in the channel rows nearest the middle and
staggered where neighbours meet, fixed and don't-touch. No handler or
result net then runs more than 1.8 um sideways. Handler data takes a delay
cell for hold into the slices at FF, res_ready a strong buffer.

Trial on the R20 partitions, sign-off's slack and electrical groups:

===================  ====================  ===================
Item                 Before (R20)          After
===================  ====================  ===================
port_buffers         2,899 ports           pass
slew SS              37 pins, 475 ps       7 pins, 417 ps
hold SS / TT / FF    -5.8 / -5.5 / -12.7   +28.8 / +17.0 / +9.8
setup SS             -94.4 (res_ready)     -74.1 (res_ready)
global route usage   10.56%                10.32%
router violations    4                     4
===================  ====================  ===================

The remaining slew misses at the top are the sequencer's own result
outputs: its timing view gives res_data[354] 372 ps at SS before any load
outside it.

Sequencer congestion (analysis, no change kept)
===============================================

The sequencer loses about 100 ps between placement and extraction (-46.8
ps after the clock tree, -231.6 ps at global route, -146.9 ps extracted,
R20). Global route uses M2, M4 and M6 at 92 to 101% and M3 and M5 at 65 to
75%, with a third of the die over capacity. Demand was split by connection
on the R20 routes:

* Horizontal overflow is four times the vertical (35,007 against 8,752
  tracks). 44% of it lies in the east corridor along the south edge (x 200
  to 320 um, y 0 to 60 um).
* The placer put all four port queues and the crossbar's issue registers
  in the west half (median x 85 to 115 um), while the east command
  registers stand at x 235 um and the op table fills the east quarter. The
  2,146 east-edge bits run 100 to 230 um west along the south edge, across
  the op table's own wiring.
* 87% of each side edge's 2,648 pins lie below y = 82.5 um, under the
  slices' register-file band, so the east-west traffic starts low.
* Cell density is only 35 to 50% in most bins, so a lower placement
  density has little to act on.

Three trials were judged at a trial global route of the placed database,
and none is kept:

===================================  =====================  ===========  ==========
Trial                                Usage M2/M3/M4/M5/M6    Die >100%    Slack (ps)
===================================  =====================  ===========  ==========
R20 placement                        91/73/97/60/99          33.9%        -199.7
A region for each side's queues,     109/69/116/62/123       64.8%        -284.9
issue and command registers
Density caps in the pin strips and   101/93/106/84/113       63.6%        -814.5
the east corridor
===================================  =====================  ===========  ==========

The regions filled up and lined the registers along their inner edges,
which moved the overflow there. The caps acted as full blockages in global
placement. A second region trial, released after the first placement, did
not legalize (end caps under the blockages). The router takes horizontal
segments only on M2, M4 and M6, so capacity on M3 and M5 can't take this
demand. What is left calls for cutting the east-west crossing in the
partition's structure, a pin plan with the side pins spread over the full
height, or a taller strip; none of these was tried here.

Partition grid: M5 straps over the macros (R22, R23)
====================================================

An SRAM's supply pins are horizontal M4 stripes, 0.096 um wide, fed only
where an M5 strap crosses them. At the core's 5.4 um pitch one M5 pair
crossed the sequencer's 6.08 um tag RAM and took its whole current through
two M5-M6 vias by the north edge. Each macro master now has a grid of its
own: M5 straps 0.12 um wide, 1.08 um apart (2.16 um over the park RAMs),
joined to the M4 stripes and to the core's M6 straps, kept 0.5 um inside
the macro's edges so the router still reaches its M4 pins, with the core
straps cleared 0.5 um around each macro.

Sign-off's static drop (ideal supplies on the M6 pins, limit 0.5%):

===============  ================  ====================  ======================
Partition        Before            Macro straps          Folder in build/
===============  ================  ====================  ======================
rce_slice        1.03% / 0.98%     0.61% / 0.59%         signoff-try/slice-r23
                 (R16)             (R23)
rce_sequencer    1.85% / 1.91%     0.56% / 0.55% (R22)   signoff-try/seq-r22
                 (R20)
===============  ================  ====================  ======================

The sequencer's worst point moved to SRAM clock buffers in the channel by
the north edge, above the last M6 pair. A 2.7 um core M5 pitch in the slice
(R22) took its drop to 0.42%, but moved the slice's edge pins and was taken
back (next section). Global-route usage rose by 0.3 points in the sequencer
and 4 points in the slice; the router closed with no violation in both.

Sequencer on the new grid (R22)
-------------------------------

The flow's setup at SS after extraction came out at -167.1 ps (R20: -146.9
ps), TNS -121.2 ns. The last repair of the route stage now lifts the case
analysis of scan_en for one pass, because repair skipped the scan enable
tree, which sign-off had found up to 61 ps over the slew limit at 162 pins.
Sign-off on the R22 layout, groups run alone:

===========  ======  =====================================================
Group        Result  Figures
===========  ======  =====================================================
electrical   pass    (162 slew pins before)
slack        fail    setup SS -157.0 ps, 1,656 endpoints, TNS -82.7 ns;
                     output setup SS -110.8 ps (east command bundles,
                     175 endpoints); setup TT -14.7 ps (cfg_valid into the
                     configuration register, 5 endpoints); output TT
                     -8.1 ps
ir           fail    0.56% / 0.55%
clocks,      not     stopped unfinished after an hour, to leave the
routing      ended   memory to the top's whole run
===========  ======  =====================================================

Inside the sequencer, res_ready reaches the drain's output registers and
slot counter 84 ps late at SS. Those registers are clocked 58 to 73 ps
before the partition's mean arrival, which the port budget refers to
(327 to 342 ps against 400 ps).

Top on the new partitions (R23)
===============================

The top was routed on the R23 slice and the R22 sequencer, with its port
buffers. Hold is met at every corner (+33.2 ps SS, +11.6 ps FF), setup at
SS misses by 137.9 ps from res_ready into the sequencer, and the router
leaves 92 M5 spacing violations, 23 at the south-edge handler pins of each
slice. The same top flow gave 4 on the R20 partitions. Two trials narrowed
it down: with 4 threads in place of 8 the count stayed 92, and with the
stage scripts from before the hook change it stayed 92. The slice's
abstract differs from the R20 one only in M5 obstruction shapes at its
north edge, where the macros' new straps end; the markers lie at the
south-edge pins, at the x positions of those north-edge shapes' edges. The
cause is not found, and the violations are listed.

Flat timing (R23)
=================

=====================================  ==========  ==========
Item                                   SS          FF
=====================================  ==========  ==========
Worst setup                            -167.1 ps   +76.7 ps
Worst hold                             +18.2 ps    +5.9 ps
Partition to partition, setup          +51.6 ps
Partition to partition, hold                       +39.1 ps
Handler inputs into the slices, setup  +12.9 ps
Handler inputs, hold                               +28.7 ps
res_ready into the sequencer, setup    -140.7 ps
Alarm raw path, 800 ps maximum delay   +485.6 ps
=====================================  ==========  ==========

Top groups run alone (R23)
==========================

The grid group found VDD_SNS and VSS_SNS with neither block pins nor feed
points. The sensor's own supply is now fed at its own bumps, one on each of
its M9 straps in the sensor bay, given as the sign-off configuration's
power sources; the grid group then passes (11 of 11).

The top's groups on R23, each from a run of its own or of a few groups
(folders in build/):

=============================  ======  ===================================
Groups                         Result  Run
=============================  ======  ===================================
lock, size, structure, equiv,  pass    third whole run, before it ended
design, placement, crossings           (signoff/rce_top)
rtl                            open    tool row (the sensor's pin config)
slack                          fail    setup -149.2 ps SS, -6.4 ps TT on
                                       res_ready; hold met (second run)
electrical, corners,           pass    second run, before it ended
parasitics
grid                           pass    signoff-try/top-grid
macros, routing, clocks, sdc,  pass    signoff-try/top-r23-layout
constrained, exceptions
lvs, ir                        pass    signoff-try/top-r23-layout (lvs)
                                       and signoff-try/top-ir
drc, gatesim, power            none    only whole runs reached them
=============================  ======  ===================================

Sign-off's own router check (routing) finds none of the 92 markers that
the flow's router reports at the slices' handler pins.
