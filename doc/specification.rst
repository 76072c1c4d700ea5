.. ===========================================================================
.. specification.rst    Design specification: architecture, floorplan, clocks
.. ===========================================================================

================================
HOPSACK-RCE Design Specification
================================

1 Design
========

HOPSACK-RCE is the collective reduction combiner of a 1.6 Tb/s NIC. Four
handler ports deliver contribution packets, four bank slices accumulate them
into 64 vector slots, and a central sequencer keeps every line's sum in
source-rank order so that FP32 results are reproducible bit for bit.
Finished vectors leave on the result port. The behaviour at the ports and
registers is given in the HOPSACK-RCE Interface Specification. This document
describes how the design is built, for ASAP7 at 1.25 GHz (800 ps) at the SS
corner (0.63 V, 100 C).

The design is built as three levels, given in the following table. The cell
counts are those of the first synthesis (section 10).

=================  ==============  =====================  ===========================================
Level              Module          Instances              Macros
=================  ==============  =====================  ===========================================
``rce_slice``      rce_slice       u_slice0 to u_slice3   8 fakeregfile_128x64
``rce_sequencer``  rce_sequencer   u_seq                  8 fakeram_256x64, 1 fakeram_32x46,
                                                          1 fakeregfile_64x64
``rce_top``        rce_top         one                    td_sensor (black box) and the five partitions
=================  ==============  =====================  ===========================================

The 42 SRAM macros are 32 in the slices and 10 in the sequencer. The sizing
parameter ``LANES`` (16, or 8) sets the adder lanes of each slice.

2 Data flow
===========

2.1 Storage
-----------

Line ``l`` of slot ``o`` is held in slice ``(o + l) mod 4`` at word address
``2o + (l >> 2)``. Each slice therefore holds 128 words of 512 bits in eight
128x64 register files side by side, and register file ``k`` holds elements
``2k`` and ``2k+1``. Consecutive lines of a packet fall on consecutive
slices, so four ports that are at the same line of operations in one
residue class modulo 4 never meet on a slice.

2.2 Pipeline
------------

The path of a beat from port 0 to slice 3, the longest, is given in the
following table. Edges are counted from the edge that accepts the beat.

====  ============================================  =============
Edge  Register                                      Level
====  ============================================  =============
0     Port station                                  u_slice0
1     Feedthrough station                           u_slice1
2     Port queue                                    u_seq
3     Head verdict                                  u_seq
4     Issue register (crossbar grant)               u_seq
5     East output register                          u_seq
6     Feedthrough station                           u_slice2
7     S0 input register                             u_slice3
8     S1 register file read                         u_slice3
9     S2 operand select, forwarding, alignment      u_slice3
10    S3 mantissa add, leading-zero count           u_slice3
11    S4 normalize, round, write back               u_slice3
====  ============================================  =============

The write lands at edge 11, within the limit of 12. The plan's table had
the order check and the grant in one cycle. They did not fit in 800 ps, so
the verdict has a register of its own (section 3.8). A command for an inner
slice skips one feedthrough and writes at edge 10.

2.3 Accumulate loop
-------------------

A slice command is ADD (read, add, write back), FIRST (write without
reading, for the lowest rank of an operation) or KEEP (read and write back
unchanged, for the fillers of section 3.6). The sequencer keeps two
commands to one word of one slice at least 3 cycles apart. A command issued
3 cycles after another to the same word reads the register file on the edge
that writes the earlier result, so its S2 stage takes the operand from the
forwarding register, which holds the last S4 result and its address. A
later command reads the register file. The same-line turnaround is
therefore 3 cycles.

With ``LANES = 8`` every stage still takes one cycle, and a beat passes as
two halves of eight elements on consecutive cycles. Half ``h`` uses
register files ``4h`` to ``4h+3``. The second half writes at edge 12. The
sequencer sends a slice at most one command every two cycles and keeps
commands to one word 4 cycles apart, so the turnaround is 4 cycles.

3 Sequencer
===========

3.1 Port queues and credits
---------------------------

Each port has a queue of 8 beats in the sequencer. The port station in the
slice starts with 8 credits, spends one for each beat that it accepts and
gets one back for each beat that leaves the queue (summed, parked or
dropped). ``hN_ready`` is the station's register and is 1 while credits
remain and ``port_open`` is 1. The credit loop of port 0 is 7 cycles, so
the queue keeps a port at one beat per cycle.

3.2 Operation table
-------------------

The sequencer keeps in registers, for every operation, its state, line
count, data type, failed flag, expected rank, count of ranks still to be
summed, a lock that is held while one of its packets is being summed, and a
flag that marks the first packet to be summed. The contribution bitmap, one
64x64 register file with a row per operation and a bit per rank, holds the
set of ranks still to be summed. ARM writes the participant mask into the
row. Every end of a packet clears one bit through the write mask. Clears
can arrive from several ports in one cycle, so they pass through a short
queue that writes one per cycle, and every row read is bypassed with the
queued clears of its row and with a clear written on the edge of the read.
The count mirrors the row's population, so completion is seen without a
read.

3.3 Order check
---------------

Each port has a context that is in one of the states head, summing,
parking or dropping, and the park buffer has a replay context of the same
kind. A head is judged by the rules of the Interface Specification, section
5.2. The rules that send a packet to be summed need only registers, so a
head of the expected rank is judged without reading the bitmap. Parking and the rank rule need the row, which is read through a
port shared in turn by the waiting heads.

A context that starts to sum a packet reads the row of its operation and
keeps its copy up to date with every clear of that row. When the last beat
issues, the context clears its rank, sets the expected rank to the lowest
remaining bit of its copy and releases the lock in the same cycle. The next
packet of the operation can therefore issue on the next cycle, with no
bubble between packets on one port.

3.4 Park and replay
-------------------

The park buffer holds 32 packets. A 32-entry index in registers holds the
valid bit, operation, rank and complete flag of each entry. The payload is
stored in eight 256x64 single-port RAMs, one 512-bit word per beat at
address ``8 x entry + line``, and the header of each packet (operation,
rank, data type, line count and source port) in the 32x46 single-port RAM,
which a replay reads first. The RAMs take one park write or one replay read
per cycle, and a replay wins. A replay starts when a clear moves the
expected rank to the rank of a complete entry, or when an entry completes
whose rank is already expected, so a replay never reads a beat that has not
been written. A packet that breaks while it is parked frees its entry and
is never replayed.

3.5 Crossbar
------------

The sources are the four port contexts and the replay context. Each slice
takes one command per cycle, or one in two cycles with 8 lanes. The
sequencer keeps the word addresses of the last commands sent to each slice
and holds a beat that would reach the same word too early. Ports take turns
at a slice in rotating priority. The slice of each head and the spacing
check are computed a cycle ahead from the entry behind the head, so that
the grant path holds only the arbitration and the source select.

3.6 Result drain
----------------

A head is the operation's final packet when its rank is the only one left.
Each port has one drain job, and its final packet uses the result-buffer
entries ``{line[2], port}`` of the slices that hold its lines, so no
allocation stands in the issue path. A final packet issues only when the
job of its port is free. A replay of a final packet borrows the job of the
packet's source port. The beats carry a capture flag, so each slice copies
the S4 value into its result buffer as well as writing it back.

Completed operations wait in a completion queue in the order in which they
complete. The drain pulls the lines of the oldest one in order, one per
cycle, into an 8-slot result queue, each pull tagged with its slot. The
crossbar holds the pulls of slices 1 and 2 for two cycles, so a line
returns to the sequencer six cycles after its pull from every slice and two
lines never return together. A slot is held for 8 cycles, from the pull to
the move into an output bank, so the 8 slots keep up with one beat per
cycle. A pull is sent 8 cycles (9 with 8 lanes) after the last capture of
its job has issued, by which time the capture has landed. The result queue
feeds the result port through two output banks that take turns, and the
port's outputs are selected from the bank that is presented. A bank is
filled from the head slot when the registered state shows it free, so
``res_ready`` steers only the bank pointers and the valid registers, and
the two banks still carry one beat every cycle. A failed operation has no
defined data, so its ``L`` lines are sent with zero data and the failed
flag, without pulls, and the capture of a final packet that breaks is
simply abandoned. Nothing is read back from the register files, so
accumulation never loses a slot to the drain.

3.7 Configuration
-----------------

APB commands reach the sequencer as one request at a time. ARM waits while
clears of its own operation are still queued and removes any park entry
left for that operation. DISARM turns every context of the operation to
dropping, removes its park entries and its drain job, and holds the
operation in the disarming state for 16 cycles, so that beats already in
the slice pipelines land before a new ARM. A context whose packet has
issued its last beat but not yet applied its end records REMOVED when it
is turned to dropping.

Beats that are still queued behind a blocked head are not touched by
DISARM. Instead, every ARM sets a stale flag on each port-queue entry that
holds a beat of its operation, and a head with the flag set is judged as
if the operation were not armed. A beat that enters the queue in the ARM's
own cycle is left unmarked. It was accepted two cycles earlier, after the
ARM write had started on APB, so the traffic rule places it in the new
arming (Interface Specification, section 4.2).

The clear that completes an operation is applied to the table one cycle
after the end of its packet, and a DISARM applied in that cycle loses to
it. The operation goes to draining, the DISARM is refused and the drain
job is kept. A failed flag raised by a break is set whether or not a
DISARM is applied in the same cycle.

3.8 Pipeline of the order check
-------------------------------

Each head is judged one cycle before it reaches the front of its queue,
from registered copies of the operation table. A verdict is dropped and
taken again whenever something that it read changes in that cycle. The
port's own clean end of a packet is applied to the verdict directly, so
back-to-back packets of one operation on one port still issue with no
bubble. Operation-table events (packet starts and ends, breaks, clears and
expected-rank writes) are registered and applied one cycle later, and an
operation with an event pending counts as changing. A beat therefore
reaches the sequencer's output register at edge 5, one edge later than the
plan's table, and is written at edge 11 in the worst case.

4 Partition interfaces
======================

Every partition port is registered inside its partition. The bundles that
cross a slice's inner edge are given in the following table.

===================  ===============================================  =====
Direction            Bundle                                           Bits
===================  ===============================================  =====
To the sequencer     Own port beat, passed outer port beat            2 x 531
To the sequencer     Drain line, own or passed from the outer slice   516
From the sequencer   Command for this slice and for the outer slice   2 x 534
From the sequencer   Credits for both ports                           2
===================  ===============================================  =====

A beat holds the payload, operation, rank, line, last, FP32 flag and a
malformed flag. A command holds the payload, word address, FP32 flag, kind,
capture flag and entry, and a pull with its entry and result-queue slot.

A boundary between two slices, and the sequencer's outputs toward the
slices, give each side 0.50 ns of the 0.80 ns period as its input or
output delay. Toward the sequencer the split is 0.60 ns outside the slice
and 0.35 ns outside the sequencer. A slice drives those bundles straight
from registers, while the sequencer's queues gate their entry clocks with
the arriving beat's valid, and a clock gate takes its clock about 100 ps
ahead of the registers it feeds. A queue entry's gate feeds 531 flops, so
the flow splits it into copies of at most 70 flops on SLVT cells, which
take their clock 110 to 150 ps ahead of the mean arrival (run R26; 227 ps
with one gate), and these enables are still the sequencer's worst paths.
The budgets are given in the following table.

===================================  ===========  ===========  ===========================
Item                                 Even (ns)    To the       Note
                                                  sequencer
===================================  ===========  ===========  ===========================
Period                               0.800        0.800
Setup uncertainty                    0.025        0.025
Outside delay, launching side        0.500        0.600        output delay of the driver
Outside delay, capturing side        0.500        0.350        input delay of the receiver
Inside the launching partition       0.275        0.175        0.800 - output delay - 0.025
Inside the capturing partition       0.275        0.425        0.800 - input delay - 0.025
Top wire, repeater, OCV, tap skew    0.225        0.175        the rest of the period
Partition clock taps                 0.020        0.020        balanced by the top's tree
===================================  ===========  ===========  ===========================

A partition port is registered inside its partition, so 0.275 ns holds a
flip-flop's clock-to-output or setup and a buffer, and 0.175 ns holds a
clock-to-output and a buffer. The handler ports get 0.32 ns at the slice
(the top's 0.28 ns and 0.04 ns of top buffer and wire), and the result
port 0.40 ns at the sequencer.

5 Clocks, modes and resets
==========================

5.1 Clocks and modes
--------------------

The clocks are given in the following table. The three are asynchronous to
each other.

===========  ==========  ===========  ==================================
Clock        Mode func   Mode shift   Registers
===========  ==========  ===========  ==================================
``clk``      800 ps      10 ns        Partitions, top pipeline, alarm
``pclk``     10 ns       10 ns        APB block
``sns_clk``  10 ns       10 ns        Sensor interface (both edges)
===========  ==========  ===========  ==================================

Mode shift holds ``scan_en`` and ``test_mode`` at 1. Uncertainty is 25 ps
for setup and 8 ps for hold in both modes.

5.2 Resets
----------

Each reset is synchronized into its own clock by two flip-flops, so that
both assertion and release leave on a clock edge. The synchronized core
reset closes the ports one edge later through ``port_open`` and reaches
every partition through a pipeline of equal depth, so every partition
enters and leaves reset on the same edge, with the ports already closed.
``port_open`` rises again only after the partitions have left reset, and
credits are then full in every station. Partition flip-flops have no
asynchronous reset, so every one of them is a scan flip-flop.

The APB block's core-in-reset flag is the pclk-synchronized AND of
``rst_n`` and ``port_open``. While it is set, core accesses end at once with
an error, and a waiting access drops its request.

5.3 Clock-domain crossings
--------------------------

The crossings are listed in the following table.

=======================  ===========  ===========  =============================
Signal                   From         To           Scheme
=======================  ===========  ===========  =============================
APB core request         ``pclk``     ``clk``      Request and acknowledge
                                                   with held data
APB core response        ``clk``      ``pclk``     Held data, qualified by the
                                                   acknowledge
Sensor settings          ``pclk``     ``sns_clk``  Repeating handshake with
                                                   held data
Sensor code              ``sns_clk``  ``pclk``     Repeating handshake with
                                                   held data
Sensor alarm             sensor       ``clk``      Two-flop synchronizer
Core status for STATUS   ``clk``      ``pclk``     Two-flop synchronizer
Resets                   pins         each domain  Two-flop synchronizer
=======================  ===========  ===========  =============================

6 Floorplan
===========

6.1 Strip
---------

The die is a strip between the packet buffer to the north and the handler
clusters to the south, of aspect 5:1. From west to east it holds a control
end, u_slice0, u_slice1, u_seq, the sensor bay, u_slice2 and u_slice3.
Slices 2 and 3 are the slice master mirrored about the y axis, so that
every slice's inner edge faces the sequencer. The sensor bay holds
td_sensor at mid-height with its 6 um halo, the APB block, the sensor
interface and the alarm synchronizer. The south channel carries the handler
port buffers and the north channel the result port buffers, the clock trunk
and the raw alarm. The outline is given in the
following table. Every horizontal size is a whole number of 1.728 um steps,
the common pitch of the sites and of the vertical tracks, so that abutting
blocks stay on track.

==========================  ===============  =====================================
Item                        Width x height   Source
                            (um)
==========================  ===============  =====================================
Die                         832.9 x 166.3    5:1 strip, rounded up to a step
Slice                       105.4 x 151.2    Routed cells and macros under 62%
Sequencer                   343.9 x 151.2    Rest of the strip (58.3% routed)
Sensor bay                  36.3             Sensor, halo and APB block
Control end                 6.9              West-edge pins and synchronizers
East end                    3.5
Gap between partitions      6.9              One gcell column for the edge bundles
South channel               8.6              32 rows, on the partitions' tracks
North channel               6.5
==========================  ===============  =====================================

The outline is derived from the measured areas. The routed slice of run
R13 holds 7,400 um2 of cells, 2,247 um2 of register files and its taps,
9,700 um2 in all. The placed sequencer of run R15 holds 22,500 um2 of cells
and 5,920 um2 of macros. Its clock tree and hold repair add about 10% to the
cells (run R12), so it needs about 31,000 um2, or 49,800 um2 at 62%. With
the fixed widths of the ends, the bay and the gaps (86.4 um) and the
channels (15.1 um), a strip of height H and width 5(H + 15.1) holds the
four slices and the sequencer at 62% when

    5 (H + 15.1) = 81.2 + (4 x 15,650 + 49,800) / H

which gives H = 150.5 um, rounded up to 560 rows (151.2 um). The slice
then takes 15,650 / 151.2 = 103.5 um, rounded up to 103.68 um. Routed at
that width (run R15) it came out at 62.5%, so it has one more step,
105.408 um. The die is 5 x 166.32 = 831.6 um, rounded up to 832.9 um, and
the sequencer takes what is left of it, 343.9 um, which keeps it under 62%
and gives its crossbar room for wires (section 6.3). The partitions' placed utilization is checked against 62% in
CI, and the routed figure is reported by the flow. The routed slice
stands at 59.3% and the routed sequencer at 59.4% (run R28), so the
outline holds.

6.2 Slice
---------

The eight register files stand in four columns of two (67.2 um) along the
north edge, with their pin edges facing the lane logic between the
columns, flush with the north edge and inset 10.8 um from the east and west
edges. About 2,650 pins cross each edge. They do not fit in the southern
band alone, so pins on M2 and M4 sit below the register files, and every
second M6 track carries pins over the full height. The outer edge uses the
same y positions as the inner edge, so that slices abut. The handler port
pins lie on the south edge.

6.3 Sequencer
-------------

Nearly every bit of the edge bundles runs east or west through the middle
of the sequencer, where the crossbar meets the park data, so the middle is
kept free of macros. The eight park RAMs stand flush with the north edge in
a west group (RAMs 0 to 3) and an east group (RAMs 4 to 7), each of two
back-to-back pairs with a 10.8 um pin channel inside each pair, inset
21.6 um from the side edges. The bitmap register file and the header RAM
stand at the north edge on either side of the middle, under the clock pin.
The west and east edge pins use the slices' y positions, the result port
pins lie on the north edge and the configuration pins face the sensor bay.
Runs R12 and R15 led to this arrangement. A RAM row along the south edge
blocked M2 and M4 under the edge bundles and overflowed global routing on
two thirds of the partition, and a row in the middle crowded the crossbar.

6.4 Pin plan
------------

One script places the pins of all three levels from the same list of y
positions, so that a slice's inner edge, the next slice's outer edge and
the sequencer's west and east edges line up without jogs. The five bundles
of an edge are interleaved bit by bit: bit k of the beat, the passed beat,
the drain, the passed command and the command take neighbouring positions,
so that data bit k crosses the feedthrough stations and the crossbar at one
height. The mirrored slices are moved 24 nm east so that their pins fall on
the top's tracks.

7 Power
=======

Partitions route M1 to M6. Their grid has rails on M1 and M2, straps on M5
and M6 at a 5.4 um pitch, and supply pins on the M6 straps. The top routes
signals on M1 to M7, with M8 and M9 left to the supply. VDD and VSS are
fed from bumps on a 40 um pitch for each rail, VDD columns at x = 16.45 +
40 n um and VSS columns 20 um east of them, each bump a 16 um pad on M9.
The top's straps are given in the following table.

=====  =========  ==========  ===========================================
Layer  Width      Pitch       Placement
=====  =========  ==========  ===========================================
M7     0.544 um   10.8 um     a VDD and VSS pair, over the partitions' M6
                              pins
M8     2.0 um     6.0 um      a VDD and VSS pair
M9     2.0 um     40 um       three straps of one net under each bump
                              column, 1 um apart
=====  =========  ==========  ===========================================

VDD_SNS and VSS_SNS have straps of their own on M6 to M9 over the sensor,
down to its M5 supply pins, and are fed from their own bump.

The 2% static drop limit is shared out as 1.5% for the top and 0.5% for
each partition, because the drops of the two levels add. The macro powers
used for the drop are 1.2 mW for a 128x64 register file, 1.5 mW for a
256x64 RAM, 0.4 mW for the 32x46 RAM and the 64x64 register file, and 2 mW
for the sensor.

8 Scan
======

Every flip-flop of a partition is a scan flip-flop, because partitions have
no asynchronous reset. After the floorplan, each plain flip-flop is swapped
for the scan flip-flop of the same edge (DFFHQN to SDFH, DFFLQN to SDFL).
ASAP7's scan flip-flops have only an inverted output, so chains invert.
Each partition has 8 chains. At the top, chain ``k`` of every partition is
joined in series from west to east (slice 0, slice 1, sequencer, slice 2,
slice 3), and the end is gated with ``test_mode`` at the west end because it
crosses the whole strip. The top's own ``pclk`` and ``sns_clk`` flip-flops
form chains 8 and 9. Chains are stitched by location after a first global
placement, with the flip-flops behind one clock gate kept together, and
every clock gate of a partition takes its test enable from ``scan_en``.
Chains that stepped between clock gates at almost every link needed about
45,000 hold buffers in the sequencer, against 7,700 now (run R17). With
that order the sequencer holds 33,115 scan flip-flops (4,139 or 4,140 to a
chain) and the slice 9,895.

The chains traced from the placed netlists of commit ``9ae42c7`` are given
in the following table. Lengths are in flip-flops. A chain's parity is 1
when ``scan_out`` gives the complement of the bit shifted in.

======================  ======  =============================================  ======================  =========
Level                   Chains  Length                                         Parity 1 on             Flip-flops
======================  ======  =============================================  ======================  =========
rce_slice               8       1,236 (chains 0 and 4), 1,237 (others)         chains 1 to 3, 5 to 7   9,894
rce_sequencer           8       4,002 (chains 0, 1, 3, 4, 6), 4,003 (2, 5, 7)  chains 2, 5, 7          32,019
rce_top, chains 0 to 7  8       8,946 to 8,951, through all five partitions    chains 2, 5, 7          71,595
rce_top, chain 8        1       202 (``pclk``)                                 none                    202
rce_top, chain 9        1       67 (``sns_clk``, 22 on the falling edge)       chain 9                 67
======================  ======  =============================================  ======================  =========

Chain 9 starts with its falling-edge flip-flops, so a bit reaches
``scan_out[9]`` 66 cycles after it is shifted in. The top's own 177 ``clk``
flip-flops (reset pipeline, port gates, alarm synchronizer and the
``clk`` side of the crossings) are on no chain yet, which is an open item.

The scan shift check (``make scan-shift``) traces the chains from each
placed netlist, holds ``scan_en`` and ``test_mode`` at 1, shifts random
bits into every chain for longer than the longest chain, and compares each
``scan_out`` with the chain's parity. The top runs with the partitions'
placed netlists linked in, so chains 0 to 7 pass through every level. The
simulation has zero delay, so it covers connectivity, the scan enables and
the clock gates' test enables, not shift timing. Capture mode is not
simulated.

9 Verification
==============

The self-checking top-level testbench is written from the Interface
Specification and runs in both simulators. Its runs include the throughput
workload, parking and replay, every error kind, result back-pressure, each
reset alone in mid-traffic and the reset lengths. Two Murphi models check
the ordering protocol and the bitmap pipeline. Unit benches cover the
slice's lanes bit for bit against NumPy, the slice's ports cycle by cycle,
the sequencer's nine directed and random cases, and the APB block and
sensor crossings. Own checks measure the latency and turnaround at 16 and
8 lanes and hold every control output to known values after each reset in
four-state simulation, on the RTL (``make reset-check``) and on the placed
netlists of every level (``make x-reset``). The netlist check starts from
X, holds each reset for its minimum length and then checks the valid,
ready, credit, error and done outputs of the level for 200 cycles (400 at
the top). The results are in the README and the run table.

10 Sizes
========

The synthesis at SS gave the cell counts in the following table (the
sequencer from run R10, the other levels from run R01).

=================  ==========  ===========  ==========  ============================
Level              Estimate    Synthesized  Flip-flops  Placed (with taps, buffers)
=================  ==========  ===========  ==========  ============================
rce_slice          64,000      34,727       9,894       42,210
rce_sequencer      50,000      106,353      32,019      132,887
rce_top            28,000      1,385        436         9,739
Total              334,000     246,646                             
=================  ==========  ===========  ==========  ============================

The total counts the slice four times. ``LANES`` is at its largest value
(16), so it cannot bring the total nearer the 334,000 of the sheet: with 16
lanes the slice needs 34,700 cells, not 64,000, because each lane's FP32
adder is about 1,500 cells and the result buffer is gated by clock gates
instead of enable multiplexers. The sequencer is twice its estimate,
because its port queues, result queue and pipeline registers are about
32,000 flip-flops. The top holds only the APB block, the crossings and the
reset pipeline, because the stations live in the slices.
