.. ===========================================================================
.. table.rst            Table of implementation runs
.. ===========================================================================

========
Run Table
========

Every run that decided something is listed in the following table, with
its record. Slack is setup slack at SS with 5% OCV and 25 ps uncertainty,
ideal clocks, from the layout tool's estimate at the stage reached. Hold is
not judged before the clock tree. Overflow is from the trial global route,
counted in tracks over the capacity with 30% of each layer held back. No
run has reached detailed routing, so there is no DRC count yet.

===  ==============  ==============  =========  =========  =========  =========  =========  ========  ======================
Run  Level           Stage           WNS (ps)   TNS (ns)   Hold       Overflow   DRC        Area um2  Record
===  ==============  ==============  =========  =========  =========  =========  =========  ========  ======================
R01  all             synthesis       see rec.              n/a        n/a        n/a                  r01_first_synthesis
R02  rce_slice       placement       +15.5      0          n/a                   n/a        9,058     r02_slice_placement
R03  rce_slice       global route    +4.8       0          n/a        16,821     n/a        9,058     r02_slice_placement
R04  rce_sequencer   placement       -240.9     -606.7     n/a                   n/a        27,346    r03_sequencer
R05  rce_sequencer   synthesis       -88 (est)             n/a        n/a        n/a        21,877    r03_sequencer
R06  rce_sequencer   placement       -182.9     see rec.   n/a                   n/a        28,086    r03_sequencer
R07  rce_top         placement       -942.4     -8.0       n/a                   n/a                  r04_top_placement
R08  rce_top         placement       -131.4     see rec.   n/a                   n/a                  r04_top_placement
===  ==============  ==============  =========  =========  =========  =========  =========  ========  ======================
