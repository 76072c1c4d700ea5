.. ===========================================================================
.. table.rst            Table of implementation runs
.. ===========================================================================

=========
Run Table
=========

Every run that decided something is listed in the following table, with
its record. Slack is setup slack at SS with 5% OCV and 25 ps uncertainty,
ideal clocks before the clock tree and propagated after it, from the
layout tool's estimate at the stage reached (extracted parasitics once
routed). Hold is the worst at SS or FF and is not judged before the clock
tree. Overflow is from global route, in tracks over the capacity with 30%
of each layer held back, or as the share of the die over 100%. DRC is the
router's violation count. Runs named T are trials of the record beside
them: those of r15 were signed off alone for slack, those of r16 were
taken to global route, those of r17 ran the reroute stage on a copy of
the sequencer's ECO database (DRC is then the violations left), and those
of r19 were taken to global route (WNS after the clock tree) or, T5, to
the end of the flow; T1 of r20 ran the sequencer's ECO, reroute and
finish stages on R28, and T2 its stages from global route on.

The file runs/signoff.csv is written by the sign-off command (``signoff
run ... --record``) and holds the main figures of each level's last
recorded whole run, which its record check compares against.

===  ==============  ==============  =========  =========  =========  ===========  =========  ========  ======================
Run  Level           Stage           WNS (ps)   TNS (ns)   Hold       Overflow     DRC        Area um2  Record
===  ==============  ==============  =========  =========  =========  ===========  =========  ========  ======================
R01  all             synthesis       see rec.              n/a        n/a          n/a                  r01_first_synthesis
R02  rce_slice       placement       +15.5      0          n/a                     n/a        9,058     r02_slice_placement
R03  rce_slice       global route    +4.8       0          n/a        16,821       n/a        9,058     r02_slice_placement
R04  rce_sequencer   placement       -240.9     -606.7     n/a                     n/a        27,346    r03_sequencer
R05  rce_sequencer   synthesis       -88 (est)             n/a        n/a          n/a        21,877    r03_sequencer
R06  rce_sequencer   placement       -182.9     see rec.   n/a                     n/a        28,086    r03_sequencer
R07  rce_top         placement       -942.4     -8.0       n/a                     n/a                  r04_top_placement
R08  rce_top         placement       -131.4     see rec.   n/a                     n/a                  r04_top_placement
R09  rce_sequencer   placement       -90.6      -67.8      n/a                     n/a        22,297    r05_sequencer_timing
R10  rce_sequencer   placement       -24.2      -1.3       n/a                     n/a                  r05_sequencer_timing
R11  rce_slice       routed, GDS     +8.8       0          +9.0                    0          7,488     r06_slice_to_gds
R12  rce_sequencer   global route    -682       see rec.   -20.5      67.7% >100   n/a                  r07_sequencer_congestion
R13  rce_sequencer   clock tree      -45.7      see rec.   -5.9                    n/a                  r08_budgets_and_top
R13  rce_slice       routed, GDS     +2.4       0          +1.0                    0          7,400     r08_budgets_and_top
R14  rce_top         clock tree      +16.9      see rec.   -19.0      0.8% >100    n/a                  r08_budgets_and_top
R15  rce_sequencer   global route    +3.0       see rec.   n/a        21.6% >100   n/a        22,476    r09_sequencer_floorplan
R15  rce_slice       routed, GDS     +4.3       0          +6.0                    0          7,447     r09_sequencer_floorplan
R16  rce_slice       routed, GDS     +3.3       0          +3.9                    0          7,467     r10_routing
R16  rce_sequencer   routed          -6.5 CTS   see rec.   see rec.   33% >100     7                    r10_routing
R17  rce_slice       routed, GDS     -0.1       -0.0001    +9.9                    0          7,185     r10_routing
R17  rce_sequencer   routed, GDS     -146.9     -90.0      +3.5       29% >100     0          24,180    r10_routing
R18  rce_slice       routed, GDS     +7.7       0          +4.4                    0          7,195     r10_routing
R18  rce_top         routed          n/a        n/a        n/a        0            3,965                r10_routing
R19  rce_sequencer   global route    -67.2 CTS  see rec.   n/a        40.6% >100   1,545                r11_top_routed
R19  rce_top         routed          see rec.   see rec.   see rec.   0            3,981, 4             r11_top_routed
R20  rce_top         routed, GDS     -70.3      -0.142     -19.1      0            4          811       r11_top_routed
R20  all             flat timing     -146.9     see rec.   -20.8      n/a          n/a                  r11_top_routed
R20  rce_sequencer   sign-off        -134.8     -65.5      see rec.   n/a          see rec.             r11_top_routed
R22  rce_slice       routed, GDS     +0.4       0          +9.7                    0          7,302     r12_signoff_runs
R22  rce_sequencer   routed, GDS     -167.1     -121.2     +5.9       28% >100     0          24,592    r12_signoff_runs
R22  rce_sequencer   sign-off        -157.0     -82.7      see rec.   n/a          see rec.             r12_signoff_runs
R23  rce_slice       routed, GDS     +1.5       0          +5.4                    0          7,165     r12_signoff_runs
R23  rce_top         routed, GDS     -137.9     -0.511     +11.6      0            92         857       r12_signoff_runs
R23  all             flat timing     -167.1     see rec.   +5.9       n/a          n/a                  r12_signoff_runs
R23  rce_top         sign-off        see rec.   see rec.   see rec.   n/a          see rec.             r12_signoff_runs
R24  rce_slice       routed, GDS     +2.3       0          +4.7                    0          7,091     r13_grids_result_port
R24  rce_sequencer   routed, GDS     -133.7     -61.0      +6.0       26.5% >100   0          23,952    r13_grids_result_port
R24  rce_top         routed, GDS     -123.0     -4.5       +10.3      0            0          1,112     r13_grids_result_port
R24  all             flat timing     -112.3     see rec.   +6.2       n/a          n/a                  r13_grids_result_port
R24  rce_slice       sign-off        see rec.   see rec.   see rec.   n/a          see rec.             r13_grids_result_port
R24  rce_sequencer   sign-off        see rec.   see rec.   see rec.   n/a          see rec.             r14_sequencer_grid_whole_run
R25  rce_sequencer   pin trial       -197.9     -150.0     +7.4       see rec.     0                    r14_sequencer_grid_whole_run
R25  rce_sequencer   routed, GDS     -106.3     -21.4      +7.6       28.9% >100   0          24,188    r14_sequencer_grid_whole_run
R25  rce_top         routed, GDS     -134.4     -6.5       +0.8       0            0          854       r14_sequencer_grid_whole_run
R25  all             flat timing     -85.6      see rec.   -1.1       n/a          n/a                  r14_sequencer_grid_whole_run
R25  rce_sequencer   sign-off        see rec.   see rec.   see rec.   n/a          see rec.             r14_sequencer_grid_whole_run
R25  rce_top         sign-off        see rec.   see rec.   see rec.   n/a          see rec.             r14_sequencer_grid_whole_run
R25  rce_sequencer   whole sign-off  see rec.   see rec.   see rec.   n/a          see rec.             r15_sequencer_clock_gates
T1   rce_sequencer   sign-off        -67.3      -6.3       +3.8       n/a          see rec.             r15_sequencer_clock_gates
T3   rce_sequencer   sign-off        -38.0      -3.2       +4.9       n/a          see rec.             r15_sequencer_clock_gates
T4   rce_sequencer   sign-off        -51.8      -7.1       +6.9       n/a          see rec.             r15_sequencer_clock_gates
R26  rce_sequencer   routed, GDS     -63.2      -16.0      +8.6       28.4% >100   0          24,676    r15_sequencer_clock_gates
R26  rce_top         routed, GDS     -67.1      -0.1       +10.7      0            0                    r15_sequencer_clock_gates
R26  all             flat timing     -50.3      see rec.   +8.6       n/a          n/a                  r15_sequencer_clock_gates
R26  rce_sequencer   sign-off        -62.7      -5.1       +7.8       n/a          see rec.             r15_sequencer_clock_gates
R26  rce_top         sign-off        -89.6      -0.3       +10.7      n/a          see rec.             r15_sequencer_clock_gates
T1   rce_sequencer   global route    n/a        n/a        n/a        50.6% >100   n/a                  r16_races_result_rate_views
T2   rce_sequencer   global route    n/a        n/a        n/a        35.1% >100   n/a                  r16_races_result_rate_views
T3   rce_sequencer   global route    n/a        n/a        n/a        36.3% >100   n/a                  r16_races_result_rate_views
R27  rce_slice       routed, GDS     +2.3       0          +4.7                    0          7,091     r16_races_result_rate_views
R27  rce_sequencer   routed, GDS     -121.8     -73.6      +8.2       36.3% >100   0          24,782    r16_races_result_rate_views
R27  rce_top         routed, GDS     -144.7     -3.3       +10.8      0            0          840       r16_races_result_rate_views
R27  all             flat timing     -125.6     see rec.   +8.2       n/a          n/a                  r16_races_result_rate_views
R27  rce_sequencer   sign-off        -100.2     -28.5      +6.7       n/a          see rec.             r16_races_result_rate_views
R27  rce_top         sign-off        -86.3      see rec.   +11.1      n/a          see rec.             r16_races_result_rate_views
R27  rce_slice       whole sign-off  see rec.   see rec.   see rec.   n/a          see rec.             r16_races_result_rate_views
T1   rce_sequencer   reroute trial   n/a        n/a        n/a        n/a          44                   r17_reroute_testbench_build
T2   rce_sequencer   reroute trial   n/a        n/a        n/a        n/a          17                   r17_reroute_testbench_build
T3   rce_sequencer   reroute trial   -101.5     -67.7      +7.7       n/a          0                    r17_reroute_testbench_build
R28  rce_sequencer   routed, GDS     -109.8     -73.2      +8.2       36.3% >100   0          24,782    r17_reroute_testbench_build
R28  rce_top         routed, GDS     -112.1     -0.8       +11.4      0            0          833       r17_reroute_testbench_build
R28  all             flat timing     -95.5      see rec.   +8.2       n/a          n/a                  r17_reroute_testbench_build
R28  rce_slice       whole sign-off  +3.3       0          +6.8       n/a          see rec.             r17_reroute_testbench_build
R28  rce_sequencer   sign-off        -100.1     -28.5      +6.7       n/a          see rec.             r17_reroute_testbench_build
R28  rce_top         sign-off        -123.6     see rec.   +11.0      n/a          see rec.             r17_reroute_testbench_build
R29  rce_top         routed, GDS     -101.7     -1.1       +11.6      0            0          832       r18_top_grid_bumps
R29  rce_top         sign-off        -112.5     see rec.   +11.4      n/a          see rec.             r18_top_grid_bumps
R29  all             flat timing     -95.1      see rec.   +8.2       n/a          n/a                  r18_top_grid_bumps
R30  rce_top         routed, GDS     -86.1      -3.0       -3.5       0            0          828       r18_top_grid_bumps
R30  rce_top         sign-off        -86.4      see rec.   -8.2       n/a          see rec.             r18_top_grid_bumps
R30  all             flat timing     -95.1      see rec.   +8.2       n/a          n/a                  r18_top_grid_bumps
R30  rce_slice       whole sign-off  +3.3       0          +6.8       n/a          see rec.             r18_top_grid_bumps
T1   rce_sequencer   global route    -0.3       n/a        n/a        30.0% >100   n/a                  r19_queue_gates_top_hold
T2   rce_sequencer   global route    +1.1       n/a        n/a        56.9% >100   n/a                  r19_queue_gates_top_hold
T3   rce_sequencer   global route    +4.4       n/a        n/a        51.8% >100   n/a                  r19_queue_gates_top_hold
T4   rce_sequencer   global route    -23.4      n/a        n/a        50% >100     n/a                  r19_queue_gates_top_hold
T5   rce_sequencer   routed          -165.8     -76.8      +5.8       43% >100     0          24,937    r19_queue_gates_top_hold
T6   rce_sequencer   global route    +1.2       n/a        n/a        49% >100     n/a                  r19_queue_gates_top_hold
T7   rce_sequencer   global route    +1.8       n/a        n/a        53.0% >100   n/a                  r19_queue_gates_top_hold
T8   rce_sequencer   global route    -41.9      n/a        n/a        69% >100     n/a                  r19_queue_gates_top_hold
T9   rce_sequencer   global route    +5.1       n/a        n/a        50% >100     n/a                  r19_queue_gates_top_hold
T10  rce_sequencer   global route    +1.5       n/a        n/a        50% >100     n/a                  r19_queue_gates_top_hold
R31  rce_top         routed, GDS     -90.0      -3.4       +10.9      0            0          849       r19_queue_gates_top_hold
R31  all             flat timing     -95.1      see rec.   +8.2       n/a          n/a                  r19_queue_gates_top_hold
R31  rce_top         sign-off        -81.1      see rec.   +10.8      n/a          see rec.             r19_queue_gates_top_hold
R32  rce_top         routed, GDS     -100.0     -1.3       +11.1      0            0          837       r20_top_reference_registers
R32  all             flat timing     -95.1      see rec.   +8.2       n/a          n/a                  r20_top_reference_registers
R32  rce_top         sign-off        -109.3     see rec.   +10.7      n/a          see rec.             r20_top_reference_registers
T1   rce_sequencer   ECO, routed     -145.6     -73.6      +8.2       n/a          0          24,784    r20_top_reference_registers
T2   rce_sequencer   routed          -110.5     -60.0      +4.5       36.3% >100   0          24,786    r20_top_reference_registers
===  ==============  ==============  =========  =========  =========  ===========  =========  ========  ======================
