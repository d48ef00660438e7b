Runs
====

One row a run of the flow on the full design. WNS and TNS are setup at the slow corner
(ss, 1.60 V, 100 °C, 5% OCV, 8% aging derate, 0.4 ns uncertainty) and hold is at the fast
corner, with ideal clocks up to scan stitching and propagated clocks after. Area is the standard-cell area without
the macros. A dash means the stage did not produce the figure.

========  ===================  ===============  ========  ========  =========  ========  ===  ======  ==========
run       RTL commit           stage            WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  cells   area (um²)
========  ===================  ===============  ========  ========  =========  ========  ===  ======  ==========
synth-1   b6c233a, 16 lanes    synthesis        -         -         -          -         -    60,427  450,822
synth-1   b6c233a, 8 lanes     synthesis        -         -         -          -         -    51,547  381,528
place-1   a8d379b, loop edits  placement        -0.317    -1.671    +0.075     -         -    46,738  431,062
place-2   2846ac0              placement        +1.286    0         +0.038     -         -    45,027  420,822
back-1    5374188              scan             +1.255    0         +0.075     -         -    44,940  -
back-1    5374188              clock tree       -0.335    -276      +0.080     -         -    -       -
back-1    5374188              global route     -1.118    -1,120    -0.075     49        -    -       -
back-1    5374188              detailed route   -         -         -          -         0    -       -
back-2    cef86a0              placement        +1.522    0         +0.035     -         -    44,938  420,457
back-2    cef86a0              scan             +1.454    0         +0.063     -         -    -       -
back-2    cef86a0              clock tree       +0.107    0         +0.092     -         -    -       -
back-2    cef86a0              global route     -0.654    -66.7     -0.062     75        -    -       -
back-2    cef86a0              detailed route   +0.474    0         -0.045     -         0    -       -
back-3    cef86a0              placement        +0.908    0         +0.042     -         -    44,938  419,601
back-3    cef86a0              scan             +0.740    0         +0.057     -         -    -       -
back-3    cef86a0              clock tree       -0.024    -0.227    +0.091     -         -    -       -
back-3    cef86a0              global route,    -         -         -          -         -    -       -
                               rule first
back-3    cef86a0              global route     -1.373    -206.8    +0.073     0         -    -       -
back-3    cef86a0              detailed route   +0.158    0         +0.051     -         0    -       -
back-3    cef86a0              ECO round 1      -4.957    -6.717    +0.050     -         0    -       -
back-3    cef86a0              ECO round 2      -2.070    -4.357    +0.050     -         0    -       -
trial     cef86a0              global route,    -1.454    -         -0.045     101       -    -       -
                               all pin cells
                               released
trial     cef86a0              global route,    -1.369    -202.6    -0.005     113       -    -       -
                               resized ones
                               released
trial     cef86a0              global route,    -1.372    -229.8    -0.285     32        -    -       -
                               no rows cut
trial     cef86a0              global route,    -1.369    -193.4    -0.142     108       -    -       -
                               pin nets held
back-4    cef86a0              placement        +1.024    0         +0.068     -         -    44,938  419,690
back-4    cef86a0              scan             +0.840    0         +0.057     -         -    -       -
back-4    cef86a0              clock tree       +0.064    0         +0.089     -         -    -       -
back-4    cef86a0              global route     -1.710    -42.2     -0.143     135       -    -       -
back-4    cef86a0              detailed route   +0.360    0         +0.043     -         0    -       -
back-4    cef86a0              final, after     +0.367    0         +0.041     -         0    -       476,760
                               ECO
back-5    cef86a0              global route     -1.614    -56.5     -0.138     126       -    -       -
back-5    cef86a0              detailed route   -         -         -          -         2    -       -
back-5    cef86a0              antenna stage,   -         -         -          -         -    -       -
                               stopped
back-6    cef86a0              global route     -1.704    -46.2     -0.143     135       -    -       -
back-6    cef86a0              detailed route   -         -         -          -         0    -       -
back-6    cef86a0              final, after     +0.351    0         +0.075     -         0    -       -
                               ECO
back-7    cef86a0              placement        +1.024    0         +0.068     -         -    44,938  -
back-7    cef86a0              clock tree       +0.064    0         +0.089     -         -    -       -
back-7    cef86a0              global route     -1.705    -44.4     -0.143     133       -    -       -
back-7    cef86a0              detailed route   -         -         -          -         0    -       -
back-7    cef86a0              final, after     +0.385    0         +0.111     -         0    -       -
                               two ECO rounds
trial C   cef86a0              final, band      -         -         -          -         0    -       -
                               clock buffers
back-8    cef86a0              global route     -1.705    -44.4     -0.143     133       -    -       -
back-8    cef86a0              detailed route   -         -         -          -         0    -       -
back-8    cef86a0              final, after     +0.390    0         +0.111     -         0    -       -
                               three ECO
                               rounds
trial     cef86a0              final, band      +0.250    0         +0.005     -         0    -       -
                               twins (back-7's
                               routed
                               database)
back-9    cef86a0              final, band      +0.256    0         +0.015     -         0    -       -
                               twins
back-10   cef86a0              final, band      -         -         -          -         0    -       -
                               twins, SRAM
                               pin nets locked
trial D   cef86a0              final,           +0.274    0         +0.111     -         0    -       478,486
                               repeaters, no
                               band twins
trial E   cef86a0              final, band      +0.256    0         +0.025     -         0    -       479,052
                               twins and
                               repeaters
trial F   cef86a0              ECO round 0,     -         -         -          -         0    -       -
                               twin copies
                               beside their
                               cells
trial G   cef86a0              ECO round 0,     -         -         -          -         0    -       -
                               twin copies out
                               of the SRAM pin
                               rows
trial H   cef86a0              ECO round 0,     -         -         -          -         0    -       -
                               clkbuf_16 feed
                               for each twin
back-11   cef86a0              final, band      +0.256    0         +0.025     -         0    -       479,052
                               twins and
                               repeaters
back-12   cef86a0              final, band      +0.256    0         +0.025     -         0    -       479,052
                               twins and
                               repeaters
trial     cef86a0              global route,    -1.677    -39.25    +0.033     0         -    -       -
                               macros 0.3 um
                               lower
trial     cef86a0              global route,    -1.728    -39.88    -          0         -    -       -
                               lower, rule
                               first
tree-1    cef86a0              clock tree,      -         -         -          -         -    -       -
                               design 1
back-13   cef86a0              global route,    -1.454    -60.73    -0.343     396       -    -       -
                               rule first,
                               clocks repaired
back-13   cef86a0              global route,    -         -         -          0         -    -       -
                               rule first,
                               clocks held
back-13   cef86a0              global route     -1.521    -114.0    +0.048     0         -    -       -
back-13   cef86a0              detailed route   -         -         -          -         0    -       -
back-13   cef86a0              ECO round 0      +0.155    0         +0.039     -         -    -       -
back-13   cef86a0              final, sign-off  +0.157    0         +0.016     -         0    -       -
                               FAIL (clocks,
                               record)
tree-2    cef86a0              clock tree,      -         -         -          -         -    -       -
                               design 2
tree-3    cef86a0              clock tree,      -         -         -          -         -    -       -
                               design 3 (s1
                               to s4)
r1c       cef86a0              global route,    -1.462    -1111.5   +0.086     0         -    -       -
                               design 1c
back-14   cef86a0              global route,    -1.566    -1193.5   +0.086     0         -    -       -
                               design 3
back-14   cef86a0              detailed route   -         -         -          -         0    -       -
back-14   cef86a0              ECO round 3      -0.641    -116.0    +0.074     -         0    -       -
back-14   cef86a0              final, sign-off  -0.632    -110.7    +0.113     -         0    -       -
                               FAIL (slack,
                               clocks, record)
back-15   cef86a0              global route     -1.552    -92.4     +0.058     0         -    -       -
back-15   cef86a0              detailed route   -         -         -          -         0    -       -
back-15   cef86a0              ECO round 3      +0.197    0         +0.055     -         0    -       -
back-15   cef86a0              final, sign-off  +0.197    0         +0.105     -         0    56,753  486,829
                               all but record
back-16   cef86a0              clock tree       -         -         -          -         -    -       -
back-16   cef86a0              global route     -1.552    -92.4     +0.058     0         -    -       -
back-16   cef86a0              detailed route   +0.206    0         -0.090     -         0    -       -
tree-4    cef86a0              clock tree       -         -         -          -         -    -       -
rt-t6     cef86a0              global route     -1.768    -562.7    +0.062     0         -    -       -
rt-t6     cef86a0              detailed route   -0.126    -3.5      -0.056     -         0    -       -
pin-2     cef86a0              detailed route   -         -         -          -         0    -       -
pin-3     cef86a0              global route     -         -         -          0         -    -       -
back-17   cef86a0              clock tree       -         -         -          -         -    -       -
back-17   cef86a0              global route     -1.593    -72.6     -          0         -    -       -
back-18   cef86a0              clock tree       -         -         -          -         -    -       -
back-18   cef86a0              global route     -1.768    -562.7    +0.062     0         -    -       -
back-18   cef86a0              detailed route   -         -         -          -         0    -       -
back-18   cef86a0              ECO round 3      +0.077    0         +0.052     -         0    -       -
back-18   cef86a0              final, sign-off  +0.081    0         +0.106     -         0    56,388  484,656
                               FAIL (clocks)
back-20   cef86a0              ECO round 3      +0.077    0         +0.062     -         0    -       -
back-20   cef86a0              final, sign-off  +0.081    0         +0.106     -         0    56,388  484,679
                               (release 1.2)
trial-A   cef86a0              clock tree,      -         -         -          -         -    -       -
                               sinks apart
trial-A   cef86a0              global route     -1.741    -255.4    +0.055     0         -    -       -
tA-rt     cef86a0              detailed route   -         -         -          -         0    -       -
trial-B1  cef86a0              trunk route      -         -         -          -         0    -       -
trial-B2  cef86a0              detailed route   -         -         -          -         -    -       -
                               (stopped)
trial-B3  cef86a0              trunk route      -         -         -          -         0    -       -
trial-AB  cef86a0              trunk route      -         -         -          -         0    -       -
trial-B4  cef86a0              trunk route      -         -         -          -         7    -       -
                               (stopped)
back-21   cef86a0              global route     -1.768    -562.7    +0.062     0         -    -       -
back-21   cef86a0              trunk route      -         -         -          -         33   -       -
back-21   cef86a0              detailed route   -         -         -          -         0    -       -
back-21   cef86a0              final, sign-off  -0.099    -         +0.116     -         14   -       -
                               FAIL (routing,
                               drc, slack)
back-21b  cef86a0              ECO round 2      -         -         -          -         2    -       -
                               (stopped)
trial-C1  cef86a0              trunk route,     -         -         -          -         50   -       -
                               SRAM pin nets
                               first (stopped)
trial-E1  cef86a0              ECO round 1      -         -         -          -         0    -       -
trial-E2  cef86a0              ECO rounds 2-3   -0.007    -0.034    +0.051     -         0    -       -
trial-E3  cef86a0              ECO rounds 2-3   -0.050    -0.443    +0.051     -         0    -       -
trial-E4  cef86a0              ECO round 3      +0.023    0         +0.051     -         0    -       -
trial-E5  cef86a0              ECO rounds 2-3   +0.0005   0         +0.051     -         0    -       -
back-22   cef86a0              global route     -1.768    -562.7    +0.062     0         -    -       -
back-22   cef86a0              trunk route      -         -         -          -         33   -       -
back-22   cef86a0              detailed route   -         -         -          -         0    -       -
back-22   cef86a0              final, sign-off  -0.035    -0.305    +0.105     -         0    56,477  485,094
                               FAIL (slack;
                               stale pending
                               rows, record)
back-23   796ad2b              synthesis        -         -         -          -         -    47,440  362,157
back-23   796ad2b              placement        +0.702    0         +0.038     -         -    -       443,932
back-23   796ad2b              scan             +0.589    0         +0.061     -         -    -       -
back-23   796ad2b              clock tree       +0.039    0         +0.091     -         -    -       -
back-23   796ad2b              global route     -1.340    -194.8    +0.018     0         -    -       -
back-23   796ad2b              trunk route      -         -         -          -         19   -       -
back-23   796ad2b              detailed route   -         -         -          -         2    -       -
back-23   796ad2b              antenna rounds,  -         -         -          -         4    -       -
                               FAIL (router
                               markers)
back-24   3a68028, 269b106     antenna rounds,  -         -         -          -         8    -       -
                               FAIL (router
                               markers)
exp1      3a68028              antenna stage's  -         -         -          -         0    -       -
                               marked net and
                               tap 137 routed
                               with the others
exp2      dd59b20              antenna stage's  -         -         -          -         0    -       -
                               second try
back-25   dd59b20              antenna rounds,  -         -         -          -         -    -       -
                               FAIL (DRT-0218)
back-25   f321eec              antenna rounds   -         -         -          -         0    -       -
back-25   f321eec              ECO round 1,     -         -         -          -         -    -       -
                               FAIL (overlap
                               after a resize)
back-25   fcf88a0              ECO rounds       +0.169    0         +0.062     -         0    -       -
back-25   fcf88a0              final, sign-off  +0.155    0         +0.116     -         0    58,897  507,729
                               FAIL (rtl;
                               stale pending
                               row, record)
back-26   fcf88a0              antenna rounds,  -         -         -          -         -    -       -
                               stopped by hand
back-27   243db0c              synthesis        -         -         -          -         -    47,412  362,414
back-27   243db0c              placement        +0.731    0         +0.038     -         -    -       444,415
back-27   243db0c              scan             +0.572    0         +0.055     -         -    -       -
back-27   243db0c              clock tree       -0.132    -9.011    +0.093     -         -    -       -
back-27   243db0c              global route     -1.427    -244.0    +0.078     0         -    -       -
back-27   243db0c              trunk route      -         -         -          -         50   -       -
back-27   243db0c              detailed route   -         -         -          -         0    -       -
back-27   243db0c              antenna rounds   -         -         -          -         0    -       -
back-27   243db0c              ECO rounds       +0.198    0         +0.068     -         0    -       -
back-27   243db0c              final, sign-off  +0.213    0         +0.114     -         1    59,024  508,931
                               FAIL (rtl,
                               routing, drc,
                               clocks, record)
back-28   2d45176              synthesis        -         -         -          -         -    47,191  -
back-28   2d45176              placement        +0.653    0         +0.036     -         -    -       444,118
back-28   2d45176              scan             +0.304    0         +0.063     -         -    -       -
back-28   2d45176              clock tree       -0.497    -233.6    +0.092     -         -    -       -
back-28   2d45176              global route     -1.635    -487.8    +0.039     0         -    -       -
back-28   2d45176              trunk route      -         -         -          -         50   -       -
back-28   2d45176              detailed route   -         -         -          -         0    -       -
back-28   2d45176              antenna rounds   -         -         -          -         0    -       -
back-28   2d45176              ECO rounds       +0.054    0         +0.053     -         0    -       -
back-28   2d45176              final, sign-off  +0.054    0         +0.100     -         0    58,878  508,353
                               PASS
back-29   ce8fcc3              synthesis        -         -         -          -         -    47,476  -
back-29   ce8fcc3              placement        +0.286    0         +0.041     -         -    -       446,548
back-29   ce8fcc3              scan             +0.153    0         +0.061     -         -    -       -
back-29   ce8fcc3              clock tree       -0.082    -5.998    +0.090     -         -    -       -
back-29   ce8fcc3              global route     -1.672    -237.6    +0.075     0         -    -       -
back-29   ce8fcc3              trunk route      -         -         -          -         60   -       -
back-29   ce8fcc3              detailed route   -         -         -          -         0    -       -
back-29   ce8fcc3              antenna rounds   -         -         -          -         0    -       -
back-29   ce8fcc3              ECO rounds       +0.059    0         +0.071     -         0    -       -
back-29   ce8fcc3              final, sign-off  +0.059    0         +0.109     -         0    59,258  511,118
                               PASS
back-30   3b182f4              synthesis        -         -         -          -         -    47,476  -
back-30   3b182f4              placement        +0.286    0         +0.041     -         -    -       446,548
back-30   3b182f4              scan             +0.153    0         +0.061     -         -    -       -
back-30   3b182f4              clock tree       -0.082    -5.998    +0.090     -         -    -       -
back-30   3b182f4              global route     -1.672    -237.6    +0.075     0         -    -       -
back-30   3b182f4              trunk route      -         -         -          -         60   -       -
back-30   3b182f4              detailed route   -         -         -          -         0    -       -
back-30   3b182f4              antenna rounds   -         -         -          -         0    -       -
back-30   3b182f4              ECO rounds       +0.053    0         +0.074     -         0    -       -
back-30   3b182f4              final, sign-off  +0.053    0         +0.110     -         0    59,227  510,944
                               PASS

back-31   1e7f38d              every stage to   +0.053    0         +0.074     0         0    -       -
                               GDS, as back-30
back-32   d7138cd              global route     -1.672    -237.9    +0.075     0         -    -       -
back-32   d7138cd              trunk route      -         -         -          -         60   -       -
back-32   d7138cd              detailed route   -         -         -          -         0    -       -
back-32   d7138cd              antenna rounds   -         -         -          -         0    -       -
back-32   d7138cd              ECO rounds       +0.039    0         +0.072     -         0    -       -
back-32   d7138cd              final, sign-off  +0.039    0         +0.110     -         0    59,615  512,034
                               PASS
========  ===================  ===============  ========  ========  =========  ========  ===  ======  ==========

The trial-E rows after round 3 are read on wires that the flow extracted from the round's database; trial-E1's
round ran on back-21's routed database, trial-E5's on back-22's round-1 database. A trunk route's DRC column counts the markers left on the trunk nets, whose nets then go to the
route of the other nets. Back-2's, back-3's and back-4's detailed-route and final rows are read on wires extracted with
the kit's slow rules, the fast corner's hold included, and so are back-3's ECO rounds' rows, which
the final stage did not take. The trials ran from back-3's floorplan with the stages of
``2026-12-22-back4.rst``; their hold column is the fast corner's after global-route repair. Back-3's first global route, with the trunk rule given to the router, was
stopped after 20 minutes (``2026-12-21-back3.rst``). The sign-off command's own figures for the final database of run
back-11 are in ``signoff.csv``, written by ``signoff run signoff/tcr.toml --record`` on back-11's
build (verdict ``SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record``); back-8's stood there before. At release 1.1 it held back-15's, written by
``signoff run signoff/tcr.toml --record --only slack,power`` and ``--only constrained,exceptions``
on back-15's build; ``signoff run signoff/tcr.toml --release`` on that build then ended
``SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults``. Since
release 1.2 it holds back-20's, written by ``signoff run signoff/tcr.toml --record`` on
back-20's build (verdict ``SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``); ``--release`` on that build then ended ``SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

Back-11 (commit 130042d) is the run of record, and back-12 the same ``make signoff`` on the
release commit 96c53ef; back-8 (commit 6aedfd1) was the run of record before them. Trial C is the full ``make signoff`` of branch
``candC`` (commit ccca5be), whose slack is in ``2026-12-22-back7.rst``. Back-8's final row and
the band-twin trial's and back-9's are the sign-off command's figures (setup at the slow corner
with the derate, hold at the worst corner); the hold of the trial and of back-9 is at the slow
corner, on an SRAM data input. Back-10's slack was not read before its machine was replaced
(``2026-12-22-back8.rst``).
Trials D and E ran from the routed database of commit fb89904 (the same stages as back-8 up to
routing); their final rows are the sign-off command's figures, and trial E's hold is at the
slow corner, on an SRAM data input (an estimate). Trials F, G and H stopped after ECO round 0
(``2026-12-23-back11.rst``). Back-11's and back-12's rows are the sign-off command's figures,
with hold at the slow corner on an SRAM data input (an estimate). The two global-route trials
ran on back-11's tree database, and tree-1 is the tree stage of design 1 on back-11's scan
database, judged only by its clock figures (``2026-12-23-tree1.rst``). Back-13's rows are
three tries on one checkout (commits f33e63c, 647bc21 and 2bee7ae, the same stages up to the
clock tree); its second try stopped on two dropped trunk rules, and its later stages had not
ended when these rows were written; its final row is the sign-off command's slack and the flow's
fast-corner hold (``2026-12-23-tree2.rst``). The tree-2 and tree-3 rows are tree-stage builds
judged by their clock figures only. R1c is ``make signoff`` of design 1c (commit 7179415), which
stopped in its antenna stage (DRT-1231). Back-14 is ``make signoff`` at 8 threads from an empty
build folder on a clean checkout of commit 830b686, moved to cb22c14 during the tree stage and
to 553e986 during detailed routing (changes to the routing stages' retry only, each in place
before the stage that reads it, the antenna stage's recipe excepted, which make had read at the
start and which never met its retry); its global-route, ECO and final setup rows are the flow's, led
by the scan-enable input, and the final row's setup is the sign-off command's, on the same path. Back-15 is
``make signoff`` at 8 threads from an empty build folder on a clean checkout of commit 59b694d,
the run of record of release 1.1; its final row is the sign-off command's figures (hold at the
fast corner), and every check of the command passed but the record of release 1.0's figures,
which ``signoff run --record`` on its build then wrote again.

Back-16 is ``make route`` at 8 threads from an empty build folder on a clean checkout of
6a02056 (release 1.1's flow), made for a routed database on this machine; its detailed-route
row is read on wires extracted with the kit's slow rules, before the antenna rounds, with hold
at the fast corner on placement estimates of the fast corner's wires. Tree-4 stands for the
tree trials t1 to t6 on back-16's scan database, judged by their clock figures only. Rt-t6 is
trial t6's tree through the flow's tree repair, global route and detailed route (the stages of
f2c4a30); its detailed-route row is read as back-16's, and its setup is the scan-enable input.
Pin-2 and pin-3 are the second and third trunk pin-access attempts on back-16's global-route
database (the first never routed). Back-17 is ``make signoff`` of commit 38df335, stopped in
detailed routing after its tree stage balanced to 0.563 ns of skew. Back-18 is ``make
signoff`` at 8 threads from an empty build folder on a clean checkout of commit 0bf6e31, moved
to ac11dab during detailed routing (the ECO rounds' scan-enable move, before they started); its
final row is the sign-off command's figures (hold at the fast corner). Back-19 continued
back-18's build from its ECO stage on commit 3824873 and has no rows of its own. Back-20 is
``make signoff`` at 8 threads from an empty build folder on a clean checkout of commit
828ff75, the run of record of release 1.2 (commit b32f74f); its ECO row is the flow's own
reading, and its final row the sign-off command's figures (hold at the fast corner), on which
the command failed only the pending row for the clock-pin slew, which b32f74f removes. All of
them are in ``2026-12-24-tree4.rst``.

Back-23 is ``make signoff`` at 12 threads from an empty build folder on a clean checkout of
commit 796ad2b (the mended RTL); back-24 is the same at 6 threads on 3a68028, moved to 269b106
during global routing, and its rows up to the antenna stage equal back-23's, which the table
gives once. Back-23 was also continued from its global route at 8 threads on 269b106 and ended
the same way. Exp1 rerouted one marked net and one trunk net, and exp2 ran the antenna stage's second try of
commit dd59b20, on back-24's failed database. Back-25 is ``make signoff`` at 12 threads from an
empty build folder on a clean checkout of dd59b20, with back-23's figures up to its antenna stage,
which stopped on DRT-0218; continued from its antenna stage on f321eec, it passed that stage
and stopped in ECO round 1
(``2026-12-25-port-faults.rst``). Continued from its routed database at 6 threads on fcf88a0, it
ran to the end (its ECO row is the flow's reading after round 3, its final row the sign-off
command's figures with hold at the fast corner). Back-26 is ``make signoff`` at 8 threads on a
clean checkout of fcf88a0, stopped by hand when the RTL changed. Back-27 is ``make signoff`` at
12 threads from an empty build folder on a clean checkout of 243db0c; its ECO row is the flow's
reading after round 3 and its final row the sign-off command's figures (hold at the fast corner,
DRC the deck's one marker). Back-28 is the same on 2d45176 (``2026-12-25-mended-layout.rst``).

Records
-------

* ``2026-12-21-lanes.rst``: first synthesis at 16 and 8 lanes, which set ``LANES`` to 8.
* ``2026-12-21-place.rst``: the first placements, the loop's correlator paths and the loop
  rework that followed.
* ``2026-12-21-backend.rst``: the first pass through scan, clock trees and routing, which
  stopped after detailed routing.
* ``2026-12-21-clock.rst``: the core clock tree, from 5.07 ns of insertion delay to the own
  trunk of inverters.
* ``2026-12-21-back2.rst``: the second pass, which reached GDS and the full sign-off run.
* ``2026-12-21-back3.rst``: the third pass, with the SRAM pin cells held beside their pins, the
  logic spread over the band, whole trunk nets and the router's patches kept.
* ``2026-12-22-back4.rst``: back-4 to back-6, the SRAM pin cells, the tree stage and the ECO
  round.
* ``2026-12-22-back7.rst``: back-7, the two ECO rounds, the port buffers and three attempts at
  the clock pins behind the macros.
* ``2026-12-22-back8.rst``: back-8, the third ECO round that closed the transition limit, and
  the band twins, a fourth attempt at the clock pins behind the macros.
* ``2026-12-23-back11.rst``: repeaters in long nets, the flow's extraction against the sign-off
  command's, trials D to H, the band twins turned on by default, runs back-11 and back-12
  (SIGNOFF PASS) and release 1.0.
* ``2026-12-23-tree1.rst``: the cause of the global-route overflow at the SRAM top edges and its
  fix, the trunk rule before global routing, and the first design of a new core tree, judged
  at the tree stage.
* ``2026-12-23-tree2.rst``: the end of run back-13, tree designs 2 and 3 at the tree stage,
  design 1c through routing (r1c), and runs back-14 and back-15 (release 1.1) with design 3.
* ``2026-12-24-tree4.rst``: the trunk report's wrong segments by cause, the tree trials that
  led to design 4, three trunk pin-access attempts, runs back-16 to back-20 and release 1.2.
* ``2026-12-24-trunks.rst``: the joins of trunk pins below met3, attempt A (sinks apart),
  attempt B (trunk nets routed first and held), attempt C (SRAM pin nets first) and run
  back-21.
* ``2026-12-25-eco-trunks.rst``: the ECO rounds' trunk session, the scan-enable moves (trials
  E1 to E5) and run back-22.
* ``2026-12-25-port-faults.rst``: the four faults at the ports and their mends, the tests, the
  loop review, and runs back-23 and back-24, which stopped in the antenna stage.
* ``2026-12-25-mended-layout.rst``: the ECO round's resize over a tap cell, back-25 to the end,
  the constant registers behind the rtl check's random difference, the unheld router patches,
  and run back-27, the mended RTL's first complete layout.
* ``2026-12-26-loop-edge.rst``: the carrier loop's limit cycle near the edge of its range and
  the half-cycle frequency step.
* ``2026-12-26-signoff.rst``: runs back-28 and back-29, the mended RTL's layouts that the
  sign-off command passes, back-29 with the carrier loop's half-cycle frequency step.
* ``2026-12-26-register-tree.rst``: the register tree balanced at both corners, and run
  back-30, whose only own miss is the trunk report.
* ``2026-12-27-antennas.rst``: the antenna rule in the GDS; run back-31, release 1.4's flow
  rebuilt, with three nets over the limit, and run back-32 with the diode's gate area cleared,
  none.
