.. ===========================================================================
.. r01_first_synthesis.rst  First synthesis of every level
.. ===========================================================================

==================================
R01 First Synthesis of Every Level
==================================

Synthesis at SS (LVT, RVT and SLVT, flip-flops from LVT, registers kept
under their RTL names) ran on the first complete RTL of each level, at
``LANES = 16``. The counts are given in the following table, from
``build/LEVEL/synth_results.txt``.

=================  ==========  ========  ==========  =========
Level              Estimate    Cells     Flip-flops  Area um2
=================  ==========  ========  ==========  =========
rce_slice          64,000      34,727    9,894       7,598
rce_sequencer      50,000      110,074   32,015      23,712
rce_top            28,000      1,385     436         208
=================  ==========  ========  ==========  =========

The total with four slices is 250,367 cells. ``LANES`` is already at its
largest value, so the planned sizes were corrected in the Design
Specification, section 10, with the reasons: the slice's adders are smaller
than estimated, and the sequencer's port queues, result queue and pipeline
registers make it mostly flip-flops, as the review's DR-8 said. The
sequencer at 110,000 cells is at the sign-off command's capacity for one
level on ASAP7, so its size is open work (signoff/pending).

What decided: the outlines are derived from these areas (Design
Specification, section 6), and the sequencer's width (304 um) replaced the
plan's 188 um.
