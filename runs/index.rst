Runs
====

One row per run that reached a stage. Slack is at the slow corner with 5%
OCV and 210 ps setup uncertainty unless a record says otherwise.

==== ========== =========== ========== ========= ========= ======== ========== ========= ================================
Run  Level      Stage       WNS (ns)   TNS (ns)  Hold (ns) Overflow DRC        Area      Record
==== ========== =========== ========== ========= ========= ======== ========== ========= ================================
r01  engine     synthesis   -1.19      --        --        --       --         0.495 mm2 first synthesis, LAGS = 24
r01  chip       synthesis   -0.86      --        --        --       --         1.079 mm2 first synthesis (engine black box)
r02  engine     global rt.  -0.085     --        --        0        --         55.1% u.  first placement, LAGS = 32
r02  chip       placement   -34.6      --        --        --       --         35.3% u.  first placement, an input-delay fault
r03  engine     clock tree  +0.590     0         +0.050    --       --         56.7% u.  engine routed, LAGS = 24
r03  engine     ECO         +0.049     0         +0.102    0        0          57.4% u.  engine routed, LAGS = 24
r04  engine     sign-off    +0.287     0         +0.083    0        1 (TM2.c)  64.6% u.  whole sign-off run, OPEN
r04  chip       sign-off    +0.043     --        -1.740    0        not run    2373 um   all checks but drc; shift hold
r05  chip       sign-off    -1.234     --        +0.062    0        not run    2373 um   r04's misses fixed; band scan links
r06  engine     ECO         +0.057     0         +0.099    0        M2.j       63.8% u.  core one step smaller, not kept
r07  engine     sign-off    +0.287     0         +0.083    0        0          64.6% u.  whole run, SIGNOFF PASS
r07  chip       sign-off    +0.247     0         +0.064    0        0          2373 um   reset trees, fill; gatesim assertion
r08  engine     sign-off    +0.287     0         +0.083    0        0          64.6% u.  clean make signoff, SIGNOFF PASS
r08  chip       sign-off    +0.247     0         +0.064    0        0          2373 um   clean make signoff, SIGNOFF PASS
r09  engine     sign-off    +0.287     0         +0.083    0        0          64.6% u.  new machine, SIGNOFF PASS
r09  chip       sign-off    +0.247     0         +0.064    0        0          2373 um   new machine, SIGNOFF PASS
r10  chip       function    --         --        --        --       --         --        trial for the offset restart
r11  chip       GDS probe   --         --        --        --       0 antenna  --        stricter antenna deck
r12  engine     floorplan   --         --        --        --       --         --        Metal2 straps, not kept
r13  engine     sign-off    +0.200     0         +0.082    0        --         58.8% d.  measured growth, port buffer
r13  chip       sign-off    +0.131     0         +0.100    0        0          2343 um   50.9% u., 0 DRC in first build
r14  engine     sign-off    +0.200     0         +0.082    0        0          58.8% d.  clean make signoff, release
r14  chip       sign-off    +0.131     0         +0.100    0        0          2343 um   clean make signoff, release
r15  engine     sign-off    +0.386     0         +0.099    0        0          --        spares, reversed lane sums
r15  chip       sign-off    +0.257     0         +0.092    0        not run    2343 um   spares, views of 1.0, ECO trial
r16  engine     sign-off    +0.235     0         +0.107    0        0          60.8% d.  clean make signoff, release 1.1
r16  chip       sign-off    +0.304     0         +0.102    0        0          2343 um   52.7% u., spares, release 1.1
r17  engine     sign-off    +0.296     0         +0.102    0        0          60.2% d.  clock leaves, clean make signoff, release 1.2
r17  chip       sign-off    +0.192     0         +0.087    0        0          2343 um   51.9% u., capture timed, release 1.2
r18  engine     sign-off    +0.295     0         +0.102    0        0          60.2% d.  whole DRC deck, ECO margin, release 1.3
r18  chip       sign-off    +0.231     0         +0.075    0        0          2343 um   51.8% u., clock off the engines, fill, release 1.3
r19  engine     global rt.  --         --        --        8        --         --        self-test RTL, stack's east end short
r19  chip       global rt.  --         --        --        1        --         2433 um   west strip one Metal4 track short
r19  engine     sign-off    +0.346     0         +0.069    0        0          56.5% d.  self-test, own reset release, OPEN (mutants)
r19  chip       sign-off    +0.403     0         +0.074    0        0          2433 um   50.9% u., die goal missed, release 1.4
r20  engine     global rt.  --         --        --        1        --         --        early route of 1.4 one Metal3 track short
r20  engine     route       -0.199     -0.327    +0.067    0        0          56.6% d.  Metal3 adjustment 0.35, before ECO
r20  engine     sign-off    +0.312     0         +0.073    0        0          56.6% d.  faults planted, OPEN (mutants)
r20  chip       sign-off    +0.305     0         +0.103    0        0          2433 um   51.4% u., release 1.4 again
r21  engine     global rt.  --         --        --        1        --         --        1.5 RTL, drain channel's east exit
r21  chip       global rt.  --         --        --        3        --         2433 um   junction between the buffers
r21  engine     global rt.  --         --        --        0        --         --        drain channel 165 um, before the tree
r21  engine     sign-off    +0.311     0         +0.105    0        0          56.4% d.  SRAM fault models, run gates
r21  chip       sign-off    +0.578     0         +0.096    0        0          2433 um   51.2% u., 32.38 mW, release 1.5
r22  engine     global rt.  --         --        --        1        --         --        SRAM hold margin in effect, drain exit
r22  engine     global rt.  --         --        --        0        --         --        SRAM clock lead 0.70 ns
r22  engine     ECO         +0.036     0         +0.100    0        0          --        one round, flat +0.035, not kept
r22  engine     sign-off    +0.235     0         +0.077    0        0          56.3% d.  1.6 RTL, ECO floor 0.10 ns
r22  chip       sign-off    +0.700     0         +0.126    0        0          2433 um   51.4% u., stale placement, f568647
r22  chip       global rt.  --         --        --        3        --         2433 um   release run of e7be072, junction corner
r22  chip       sign-off    +0.348     0         +0.090    0        not done   2433 um   50.9% u., 634b295, LVS failed (r23), DRC left
r23  chip       sign-off    --         --        --        --       not done   2433 um   634b295, engine folder emptied, LVS fails
r23  engine     sign-off    +0.235     0         +0.077    0        0          56.3% d.  record again on 634b295, same rows
r23  chip       sign-off    +0.348     0         +0.090    0        0          2433 um   50.9% u., record on 634b295, 32.57 mW
r23  chip       ECO trial   +0.348     0         +0.090    0        0          2433 um   metal-only trial on the 1.6 layout
r23  engine     sign-off    +0.235     0         +0.077    0        0          56.3% d.  clean make signoff, release 1.6
r23  chip       sign-off    +0.348     0         +0.090    0        0          2433 um   clean make signoff, release 1.6
r24  chip       GDS probe   --         --        --        --       1 TM1Fil.c 2433 um   kit's decks at the engines' outlines, 1.6 GDS
r24  engine     sign-off    +0.235     0         +0.077    0        0          56.3% d.  TopMetal1 fill 3.05 um inside, ba5ed2b
r24  chip       sign-off    +0.348     0         +0.090    0        0          2433 um   ba5ed2b; edge DRC band clean
==== ========== =========== ========== ========= ========= ======== ========== ========= ================================
