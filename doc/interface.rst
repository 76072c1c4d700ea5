.. ===========================================================================
.. interface.rst        Ports, registers and behaviour seen from outside
.. ===========================================================================

===================================
HOPSACK-RCE Interface Specification
===================================

1 Overview
==========

HOPSACK-RCE sums contribution packets from four handler ports into 64
vector slots and sends each finished vector on the result port. Every vector
line is summed in increasing source rank, one addition at a time, so FP32
results are reproducible bit for bit whatever the arrival order. Operations
are set up over APB. This document states what is seen at the ports and
registers. The partitions, pipeline and floorplan are described in the
design specification.

2 Ports
=======

The ports of ``rce_top`` are listed in the following table. Every signal is
active high unless its name ends in ``_n``.

============================  ====  =====  ====================================
Port                          Dir   Width  Function
============================  ====  =====  ====================================
``clk``                       in    1      Core clock, 1.25 GHz
``rst_n``                     in    1      Core reset, asynchronous assertion
``pclk``                      in    1      APB clock, 100 MHz
``presetn``                   in    1      APB reset, asynchronous assertion
``sns_clk``                   in    1      Sensor reference clock, 100 MHz
``sns_rst_n``                 in    1      Sensor interface reset
``hN_valid`` (N = 0 to 3)     in    1      Handler beat valid
``hN_ready``                  out   1      Handler beat ready
``hN_data``                   in    512    Handler beat payload
``hN_desc``                   in    64     Handler beat descriptor
``res_valid``                 out   1      Result beat valid
``res_ready``                 in    1      Result beat ready
``res_data``                  out   512    Result beat payload
``res_desc``                  out   64     Result beat descriptor
``apb_addr``                  in    12     APB byte address
``apb_sel``                   in    1      APB select
``apb_enable``                in    1      APB enable
``apb_write``                 in    1      APB write
``apb_wdata``                 in    32     APB write data
``apb_rdata``                 out   32     APB read data
``apb_ready``                 out   1      APB ready
``apb_slverr``                out   1      APB error response
``alarm``                     out   1      Sensor alarm for the power manager
``scan_en``                   in    1      Scan shift enable
``test_mode``                 in    1      Test mode
``scan_in``                   in    10     Scan chain inputs
``scan_out``                  out   10     Scan chain outputs
============================  ====  =====  ====================================

The handler ports and the result port are clocked by ``clk``, the APB port by
``pclk``. ``alarm`` is driven by a ``clk`` register. ``scan_en`` and
``test_mode`` must be 0 in functional operation.

3 Data formats
==============

3.1 Beats, lines and operations
-------------------------------

A beat carries one line of 512 bits, which holds 16 elements of 32 bits.
Element ``e`` occupies bits ``32e+31`` to ``32e``. A vector slot holds 8
lines. Operation ``o`` (0 to 63) always uses slot ``o``. A packet is the
contribution of one source rank to one operation. It carries the
operation's ``L`` lines (1 to 8) on consecutive beats of one port, line 0
first, with ``last`` set on line ``L-1`` alone.

3.2 Handler descriptor
----------------------

The fields of ``hN_desc`` are given in the following table.

========  ===========  =====================================================
Bits      Field        Meaning
========  ===========  =====================================================
5:0       operation    Operation number
11:6      rank         Source rank, 0 to 63
14:12     line         Line number within the packet
15        last         Set on the last line of the packet
17:16     dtype        0 is INT32, 1 is FP32, 2 and 3 are malformed
63:18     reserved     Ignored
========  ===========  =====================================================

3.3 Result descriptor
---------------------

The fields of ``res_desc`` are given in the following table. Bits that are
not listed are 0.

========  ===========  =====================================================
Bits      Field        Meaning
========  ===========  =====================================================
5:0       operation    Operation number
14:12     line         Line number
15        last         Set on line ``L-1``
17:16     dtype        The operation's data type
18        failed       The operation failed (section 5.4)
========  ===========  =====================================================

3.4 Arithmetic
--------------

Each element of a line is summed as ``(((c0 + c1) + c2) + ...)``, where
``ci`` is the contribution of the i-th participant in increasing rank
order. The first contribution is stored unchanged.

FP32 uses IEEE 754 binary32 addition with round to nearest, ties to even,
after each addition. Subnormal operands and results are kept. A NaN result,
from a NaN operand or from the sum of opposite infinities, is the quiet NaN
``0x7FC00000``. An exact zero sum of operands of opposite sign is ``+0``.
Overflow gives an infinity of the sum's sign.

INT32 adds modulo 2^32.

4 Handler ports
===============

4.1 Transfers
-------------

A beat is transferred on a rising edge of ``clk`` at which ``hN_valid`` and
``hN_ready`` are both 1. ``hN_ready`` is a register output that depends on
the port's free credits and never on ``hN_valid``. ``hN_ready`` may fall
while ``hN_valid`` is 1, and the cluster then holds the beat or withdraws it
as it wishes. Every port takes one beat per cycle while credits last.

4.2 Traffic rule
----------------

The handler clusters must keep the following rule, which guarantees that
the combiner cannot deadlock when the park buffer is full.

* The beats of a packet follow each other on one port, with no beat of
  another packet between them.
* On each port, the packets of one operation arrive in increasing rank
  order.
* On each port, all packets of an operation arrive before any packet of an
  operation that is armed after it.
* A packet is sent only after the write that arms its operation has
  completed on APB.
* After a DISARM, no packet of the operation is started until it has been
  armed again, and software arms it again only after every packet sent
  for the earlier arming has been accepted at its port.

Packets that break the rule are handled as section 5.4 states, but the
combiner can then wait for a packet that never comes.

5 Operations
============

5.1 States
----------

An operation is idle, armed, draining or disarming. Its state is read in
``OP_STATUS``. The transitions are given in the following table.

===========  ===========================================  ===========
From         Event                                        To
===========  ===========================================  ===========
idle         ``OP_COMMAND`` ARM accepted                  armed
armed        Every participant summed or ended            draining
armed        ``OP_COMMAND`` DISARM                        disarming
disarming    16 cycles later                              idle
draining     Line ``L-1`` transferred on the result port  idle
===========  ===========================================  ===========

ARM is refused with ``apb_slverr``, and changes nothing, when the operation
is not idle, when its participant mask is zero or when its data type is 2
or 3. DISARM of an idle operation does nothing. DISARM of a draining or
disarming operation is refused with ``apb_slverr``. A DISARM that meets the
completion of the operation is either refused, and the result is sent, or
taken, and error REMOVED is recorded for the packet that would have
completed it (NOT_ARMED when that packet reaches the order check after the
DISARM).

5.2 Order check
---------------

The combiner keeps for every armed operation the set of participant ranks
still to be summed, which starts as the participant mask. The lowest rank
in the set is the expected rank. A packet's first beat (its head) is judged
by the first rule below that applies.

==  ====================================================  =====================
#   Condition                                             Outcome
==  ====================================================  =====================
1   dtype is 2 or 3                                       Dropped, MALFORMED
2   line is not 0                                         Dropped, SEQUENCE
3   The operation is not armed                            Dropped, NOT_ARMED
4   dtype differs from the operation's                    Dropped, DTYPE
5   The rank is not in the set                            Dropped, RANK
6   A packet of this operation and rank is parked or is   Dropped, DUPLICATE
    being summed or parked
7   The rank is the expected rank                         Summed
8   The rank is higher than the expected rank             Parked
==  ====================================================  =====================

A packet accepted at its port before the ``OP_COMMAND`` write that arms
its operation started belongs to an earlier arming. Rule 3 treats the
operation as not armed for it, so it is dropped with NOT_ARMED and its port
as the source in ``ERR_LAST``.

A packet that is summed clears its rank from the set when its last beat is
summed. When copies of one rank arrive on several ports, any one of them
can be summed, and the others are dropped as DUPLICATE, or as RANK once the
summed copy has ended. A head that must be parked while the park buffer is
full waits at its port and is judged again in every cycle. A head of the
operation's final packet waits until the result buffers can take its lines.
A waiting head blocks its port only.

5.3 Park and replay
-------------------

The park buffer holds 32 packets of any operations. A parked packet is
summed, in place of a port packet, once its rank is the expected rank and
all its beats have arrived. Parking changes no result.

5.4 Errors
----------

Every beat after a head is checked against the head: same operation and
rank, line one more than the previous beat's, and ``last`` set exactly when
the line is ``L-1``, where ``L`` is the operation's line count. A beat that
fails this check ends its packet, whether that packet is being summed or
parked. The ended packet's rank is removed from the set, the operation is
marked failed, error SEQUENCE is recorded with the ended packet's operation
and rank and the failing beat's port, and the failing beat is judged as a
new head. Lines already summed keep the partial sum.

The head itself is checked for ``last`` too. A head with ``last`` set for
``L`` above 1, or clear for ``L`` of 1, is summed or parked as rule 7 or 8
says, and its packet then ends as above.

A dropped packet is discarded beat by beat. The drop ends after a beat with
``last`` set, or before a beat whose operation or rank differs or whose line
does not follow, and that beat is judged as a new head.

An operation whose set becomes empty completes, whether it failed or not.
All ``L`` lines of a failed operation are sent on the result port with
``failed`` set. Their data is not defined and must be discarded (the
present design sends zeros).

DISARM removes every parked packet of the operation and records error
REMOVED for each. A packet of the operation that is being summed or parked
is discarded from that point, and error REMOVED is recorded for it. The
source of REMOVED is 4 for a parked packet, complete or still arriving, and
the port for a packet being summed. A head that waits at its port, for the
park buffer or for the result buffers, is not yet being summed or parked. It
is judged again after the DISARM, so it is dropped as NOT_ARMED, also once
the operation is armed again (section 5.2). The result of a disarmed
operation is never sent.

The error kinds are listed in the following table. The code is the bit
number in ``ERR_FLAGS`` and the kind field of ``ERR_LAST``.

====  ============  ==================================================
Code  Kind          Cause
====  ============  ==================================================
0     MALFORMED     dtype 2 or 3 in a head
1     SEQUENCE      Line order or ``last`` broken, or a head with line
                    other than 0
2     NOT_ARMED     Operation not armed
3     DTYPE         Data type differs from the operation's
4     RANK          Rank not a participant, or already summed or ended
5     DUPLICATE     Same operation and rank parked or in progress
6     REMOVED       Packet removed by DISARM
====  ============  ==================================================

6 Result port
=============

A beat is transferred on a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both 1. ``res_valid`` stays 1 and the beat stays unchanged
until it is transferred. An operation's lines leave in order, line 0 to
``L-1``, with no beat of another operation between them. Operations leave
in the order in which they complete. Two operations that complete in the
same cycle leave in either order. While ``res_ready`` is 0 the combiner
keeps summing until its result buffers are full, and then final packets
wait at their heads. How many results are held, and which waiting final head
goes on first, are not specified.

While completed results wait and ``res_ready`` is 1, a beat is transferred
in every cycle, between the lines of one operation and from one operation
to the next.

7 Registers
===========

7.1 Access
----------

Every register is 32 bits wide at a word address. A transfer starts in its
setup phase, at the first ``pclk`` edge with ``apb_sel`` high and no transfer
under way; the access phase follows by the APB protocol, so ``apb_enable`` is
not read. Registers of the APB domain answer with no wait state. Registers of the core are reached through
a clock-domain crossing and answer with at most six wait states. While the
core is in reset, or has not yet left it, an access to a core register ends
at once with ``apb_slverr`` and has no effect. An access to an unlisted
address ends with ``apb_slverr``. A write to a read-only register is
ignored. A read of a write-only register returns 0.

7.2 Register map
----------------

The registers are listed in the following table.

=======  ===============  =====  ======  ==========================================
Address  Name             Type   Domain  Fields
=======  ===============  =====  ======  ==========================================
0x000    ``CAPABILITY``   RO     APB     7:0 lanes, 15:8 slices (4), 23:16 park
                                         entries (32), 31:24 operations (64)
0x004    ``STATUS``       RO     APB     0 core in reset, 1 alarm
0x008    ``OP_SELECT``    RW     APB     5:0 operation
0x00C    ``OP_MASK_LO``   RW     APB     Participant mask, ranks 31 to 0
0x010    ``OP_MASK_HI``   RW     APB     Participant mask, ranks 63 to 32
0x014    ``OP_CONFIG``    RW     APB     2:0 line count minus 1, 5:4 dtype
0x018    ``OP_COMMAND``   WO     core    Write 1 for ARM, 2 for DISARM of the
                                         selected operation; other values end
                                         with ``apb_slverr``
0x01C    ``OP_STATUS``    RO     core    1:0 state of the selected operation
                                         (0 idle, 1 armed, 2 draining,
                                         3 disarming), 2 failed, 13:8 expected
                                         rank, 22:16 ranks still to be summed
0x020    ``FAILED_LO``    RO     core    Failed flags, operations 31 to 0
0x024    ``FAILED_HI``    RO     core    Failed flags, operations 63 to 32
0x028    ``ERR_FLAGS``    W1C    core    Bit k set when error kind k occurs
0x02C    ``ERR_LAST``     RO     core    5:0 operation, 11:6 rank, 14:12 source
                                         (port 0 to 3, or 4 for the park
                                         buffer), 18:16 kind, of the last error
0x030    ``ERR_COUNT``    RW     core    15:0 errors, saturating; any write
                                         clears it
0x034    ``PARK_USED``    RO     core    5:0 park entries in use
0x040    ``SNS_CONTROL``  RW     APB     0 sensor enable
0x044    ``SNS_CONFIG``   RW     APB     7:0 sensor configuration (alarm
                                         thresholds)
0x048    ``SNS_CODE``     RO     APB     11:0 last sensor code, 31 a code has
                                         arrived since ``presetn``
=======  ===============  =====  ======  ==========================================

All fields reset to 0, but ``CAPABILITY``. Bits outside the listed fields
read 0 and ignore writes. A failed flag is cleared when its operation is
armed. ``OP_STATUS`` reports expected rank 0 and no ranks to be summed for
an operation that is not armed.

7.3 Setup sequence
------------------

An operation is set up by writing ``OP_SELECT``, ``OP_MASK_LO``,
``OP_MASK_HI`` and ``OP_CONFIG``, and then 1 to ``OP_COMMAND``. The write to
``OP_COMMAND`` completes once the operation is armed, and its packets may be
sent from then on.

8 Sensor and alarm
==================

``sns_clk`` drives the sensor's reference clock. ``SNS_CONTROL`` and
``SNS_CONFIG`` reach the sensor within 8 cycles of ``pclk`` and 8 cycles of
``sns_clk`` after the write, and again after a reset of either domain. Each
code that the sensor reports appears in ``SNS_CODE`` within 8 cycles of each
clock.

The sensor's alarm is an asynchronous level. ``alarm`` follows it at the
third rising edge of ``clk`` after the change at the latest, in every reset
state, and is valid 0.40 ns after that edge.

9 Resets
========

9.1 Reset lengths
-----------------

Each reset is asserted asynchronously and released synchronously inside the
combiner. Every clock must run while its reset is asserted. ``pclk`` and
``sns_clk`` may stop while their own resets are deasserted. The core goes on
summing and sending results without ``pclk``, and APB accesses go on without
``sns_clk``. The minimum lengths are given in the following table.

=============  ================================================================
Reset          Minimum time asserted
=============  ================================================================
``rst_n``      32 cycles of ``clk`` and 4 cycles of ``pclk``, whichever is longer
``presetn``    4 cycles of ``pclk``
``sns_rst_n``  4 cycles of ``sns_clk``
=============  ================================================================

9.2 One reset alone
-------------------

A reset of one domain alone has the following effects.

* ``rst_n`` ends every operation, parked packet and beat in flight, and
  clears the error registers. ``hN_ready`` and ``res_valid`` fall at the
  fifth rising edge of ``clk`` after ``rst_n`` falls at the latest, and stay
  0 until the core has left reset. No beat is transferred while they are 0.
  Core register accesses end with ``apb_slverr`` from the fourth rising edge
  of ``pclk`` after ``rst_n`` falls until ``STATUS`` bit 0 clears, and a core
  access that is waiting then ends the same way with no effect.
  ``hN_ready`` rises at most 24 cycles after ``rst_n`` rises.
* ``presetn`` clears the APB domain's registers and ends an APB access in
  progress. A core command that had already crossed to the core is carried
  out. Operations and traffic go on. An access whose setup phase falls in
  the first two cycles of ``pclk`` after ``presetn`` rises takes up to two
  more wait states, because the APB block leaves reset through a
  synchronizer.
* ``sns_rst_n`` clears the sensor interface, which then sends enable 0 to
  the sensor until the APB domain's settings reach it again.

10 Performance
==============

The combiner takes four beats per cycle, one on each port, when the
operations of each port fall on different slices in every cycle. This holds
when port ``p`` carries operations ``p``, ``p+4``, ``p+8`` and so on in
packets of 8 lines that need no parking. A slice with 8 lanes takes one beat
every two cycles, and the figure then halves.

The latency from the edge that accepts a beat to the edge that writes its
line is at most 12 edges with no contention. Two beats of one line are
summed at least 3 cycles apart with 16 lanes and 4 cycles apart with 8.
