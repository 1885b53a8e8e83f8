Runs
====

One line per run that decided something. Slack is at the slow corner (1.08 V, 125 C) with
5% derates and 0.2 ns setup uncertainty on ``clk`` at 7.14 ns up to run release-5 and at
6.25 ns from run grade-1 on, from the flow's own timer
with placement parasitics and ideal clocks unless the record says otherwise. Hold before
the clock tree is read with ideal clocks and is not a sign-off figure.

=============== ======= ======== ===================== ========= ======== ========= ========== ===== ==============
Run             Level   Commit   Stage reached         WNS, ns   TNS, ns  Hold, ns  Overflow   DRC   Cell area, um2
=============== ======= ======== ===================== ========= ======== ========= ========== ===== ==============
tile-place-1    tile    109475c  detailed placement    +0.692    0        -0.35     not routed  \-   421,659
top-place-1     top     109475c  detailed placement    +0.644    0        -0.174    not routed  \-   320,485
function-1      both    4230a6c  bench                 \-        \-       \-        \-          \-   \-
mutants-1       top     f768994  mutants, 24 of 30     \-        \-       \-        \-          \-   \-
mutants-3       top     f850049  mutants, 26 of 30     \-        \-       \-        \-          \-   \-
mutants-tile-2  tile    f850049  mutants, 24 of 30     \-        \-       \-        \-          \-   \-
rc-1            tile    4fd7dc5  routed, extracted     +0.440    0        \-        \-          \-   \-
tile-route-1    tile    97c4b88  sign-off (full-1)     +0.474    0        +0.0005   0           0     414,202
rc-2            tile    3233871  routed, extracted     +0.627    0        \-        \-          \-   \-
tile-route-2    tile    45ea8e0  sign-off (full-2)     +0.722    0        +0.073    0           0     414,536
top-route-1     top     e89d31f  routed, partial       +0.864    0        +0.056    0           0     326,931
                                 sign-off
checks-1        both    4ef4b3c  routed, own checks    +0.441    0        +0.083    \-          \-   \-
                                                       flat      \-       flat
mutants-tile-3  tile    524171f  mutants with the      \-        \-       \-        \-          \-   \-
                                 tile bench, 28 of 30
top-route-2     top     bcab58f  routed, extracted     +1.214    0        +0.085    0           0     335,185
tile-signoff-3  tile    92fefee  SIGNOFF PASS          +0.722    0        +0.073    0           0     414,536
top-signoff-2   top     b248dac  SIGNOFF PASS          +1.047    0        +0.048    0           0     335,185
clean-1         both    71f5da6  make signoff, fresh   +0.722    0        +0.073    0           0     414,536
                                 clone: PASS, PASS     +1.047             +0.048                      335,185
rc-3            both    ea59f22  routed, extracted     +0.763    0        \-        \-          \-   \-
                                                       +1.141
rc-4            both    ea59f22  routed, extracted     +1.061    0        \-        \-          \-   \-
                        + edits                        +1.177
mutants-4       both    572f9a6  mutants, top 27 of    \-        \-       \-        \-          \-   \-
                                 30, tile 28 of 30
rc-5            both    9fcfc34  routed, extracted     +1.061    0        \-        \-          \-   \-
                                                       +1.224
tile-signoff-4  tile    9fcfc34  SIGNOFF PASS          +1.061    0        +0.062    0           0     417,829
top-signoff-4   top     9fcfc34  SIGNOFF PASS          +1.225    0        +0.049    0           0     332,672
release-1       both    23b06f0  make signoff, fresh   +1.061    0        +0.062    0           0     417,829
                                 clone: PASS, PASS;    +1.225             +0.049                      332,672
                                 hand-off; --release:
                                 FAIL (tile mutants,
                                 top levels)
drc-extra-1     top     9fcfc34  DRC with the extra    \-        \-       \-        \-         0,    \-
                                 rules, stopped after                                          LU.c
                                 3 h 20 min                                                    open
gr-1a           tile    4f8ee88  routed, extracted     +0.745    0        \-        \-          \-   \-
                        + edits  (global route, slow
                                 corner alone)
gr-1            both    4f8ee88  routed, sign-off      +1.045    0        +0.028    \-          \-   \-
                        + edits  timing only           +1.262             +0.105
tile-signoff-5  tile    6ded906  SIGNOFF PASS, tile    +1.045    0        +0.028    0           0     416,664
                                 bench
top-signoff-5   top     6ded906  SIGNOFF PASS          +1.262    0        +0.105    0           0     394,857
release-2       both    7d51cba  make signoff, fresh   +1.045    0        +0.028    0           0     416,664
                                 clone: PASS, PASS;    +1.262             +0.105                      394,857
                                 hand-off; --release:
                                 PASS, PASS
area-1          both    7d51cba  layout table of       \-        \-       \-        \-          \-   416,664
                                 release-2                                                           394,857
flat-1          both    7d51cba  own flat checks,      +0.578    \-       +0.042    \-          \-   \-
                                 nominal and scaled    +0.506             +0.031
                                 SPEF
xt-1            top     066457b  routed, crosstalk     +1.118    0        \-        \-          \-   388,267
                        + edits  cure on and off       +1.030                                        327,037
power-1         both    066457b  recovery at           \-        \-       \-        \-          \-   \-
                        + edits  placement and global
                                 route, both levels
r3dev           tile    066457b  sign-off: FAIL on the +0.916    0        +0.031    0           0     418,417
                                 record alone (new
                                 outline), then
                                 --record
r3dev           top     c9ec024  sign-off without DRC, +1.055    0        +0.036    0           \-   331,391
                                 LVS: 27 passed,
                                 --record
r3b             top     c9ec024  routed, own checks:   +0.963    0        \-        \-          \-   \-
                        + edits  clock insertion       (global
                                 1.38 ns, skew 0.270   route)
release-3       both    5e3b590  make signoff, fresh   +0.916    0        +0.031    0           0     418,417
                                 clone: PASS, PASS;    +1.055             +0.036                      331,391
                                 own checks 0 of 11
                                 failed; hand-off;
                                 --release: PASS, PASS
spares-1        both    6d184b2  whole sign-off with   +1.085    0        +0.031    0           0     425,196
                        to       the spares, --record: +0.935             +0.063                      339,247
                        fe6f16c  PASS, PASS
eco-trial-1     both    58b752b  trial changes: sign-  +1.085    0        +0.031    0           0     425,196
                        to       off of the logic,     +0.935             +0.063                      339,247
                        b40f03f  timing, layout and
                                 decks, own checks,
                                 gate-level bench
release-4       both    b40f03f  make signoff, fresh   +1.085    0        +0.031    0           0     425,196
                                 clone: PASS, PASS;    +0.935             +0.063                      339,247
                                 own checks 1 of 12
                                 failed (rc-compare);
                                 hand-off; --release:
                                 PASS, PASS
eco-bus-error-1 top     ba6662c  change designs taken  +0.278    0        \-        \-          \-   339,247
                        to       to the timing check   (est.)
                        7e1d6a8  on their spares
signoff-6       top     627b188  whole sign-off of the +0.737    0        +0.063    0           0     339,247
                change           change, --record:
                                 FAIL on its own goal
                                 cells_removed (freed
                                 tie), 31 passed
eco-trial-2     both    4d5c04f  trials with the new   \-        \-       \-        \-          \-   \-
                        to       stage: all steps
                        d9891d6  passed; hold repair
                                 trial
release-5       both    d9891d6  make signoff, fresh   +1.085    0        +0.031    0           0     425,196
                                 clone: PASS, PASS,    +0.737             +0.063                      339,247
                                 change PASS; own
                                 checks 1 of 12
                                 failed (rc-compare);
                                 hand-off, tile views
                                 equal; --release:
                                 PASS, change PASS
grade-1         both    294296e  detailed placement at +0.306    0        \-        not routed  \-   \-
                        + edits  6.25 ns               +0.748
grade-2         both    294296e  tile global route,    +0.615    0        \-        \-          \-   \-
                        + edits  top detailed          +0.843
                                 placement
grade-3         both    6172cf8  routed, own checks    +0.58     0        +0.057    \-          \-   \-
                                 (flow's figures)      +0.79              +0.050
grade-4         both    745e152  routed, stage         +0.574    0        \-        \-          \-   \-
                                 sessions timed alone  +0.925
                                 and extracted
margins-2       both    9dd8c8f  stage margins         \-        \-       \-        \-          \-   \-
                                 derived again
signoff-7       both    b57760c  SIGNOFF PASS, PASS    +0.574    0        +0.055    0           0     429,554
                                 with --record         +0.966             +0.050                      345,854
eco-trial-3     both    a40f4e5  the three trials on   \-        \-       \-        \-          \-   \-
                                 2.0's layouts, 0 of 4
                                 steps failed in each
release-6       both    a40f4e5  make signoff, fresh   +0.574    0        +0.055    0           0     429,554
                                 clone: PASS, PASS;    +0.966             +0.050                      345,854
                                 own checks 1 of 13
                                 failed (rc-compare);
                                 hand-off; --release:
                                 PASS, PASS
drc-extra-2     top     a40f4e5  DRC with the extra    \-        \-       \-        \-         21,   \-
                        layout   rules, stopped with                                           LU.c
                                 LU.c and LU.c1 not                                            open
                                 finished; 21 pSD.k
                                 markers
signoff-8       both    1416d40  SIGNOFF PASS, PASS    +0.574    0        +0.055    0           0     429,554
                                 with --record         +0.886             +0.045                      346,628
latchup-cost-1  top     62e8421  LU.c and LU.c1 timed  \-        \-       \-        \-         0     \-
                        layout   on windows; own check
                        2.1      PASS over 93 windows
                                 in 15 min; whole deck
                                 forecast 13 h or more
eco-trial-4     both    58197ca  five trials on 2.1's  \-        \-       \-        \-          \-   \-
                                 layouts, 0 of 4
                                 steps failed in each;
                                 tie-off and spare
                                 diode acted
clock-hold-1    top     1b6da67  bench run clock_hold  \-        \-       \-        \-          \-   \-
                                 fails on the old
                                 checks, passes after
reset-pulse-1   top     6e201bc  reset-pulse bench:    \-        \-       \-        \-          \-   \-
                                 41 of 60 settings
                                 fail before, none
                                 after
signoff-9       both    2e0eb08  SIGNOFF PASS, PASS    +0.574    0        +0.055    0           0     429,554
                                 with --record; own    +0.846             +0.042                      345,279
                                 checks 1 of 14
                                 failed (rc-compare)
reset-pulse-2   top     61b261a  reset-pulse bench     \-        \-       \-        \-          \-   \-
                                 with wires at their
                                 bound and the status
                                 link: 106 settings
                                 fail before, none
                                 after
signoff-10      both    61b261a  SIGNOFF PASS, PASS    +0.574    0        +0.055    0           0     429,554
                                 with --record; own    +0.798             +0.060                      345,436
                                 checks 1 of 14
                                 failed (rc-compare)
=============== ======= ======== ===================== ========= ======== ========= ========== ===== ==============

Records
-------

- `Tile placement 1 <tile-place-1.rst>`_
- `Top placement 1 <top-place-1.rst>`_
- `Function 1 and mutants 1 <function-1.rst>`_
- `Wire table and margins 1 <rc-1.rst>`_
- `Wire table and margins 2 <rc-2.rst>`_
- `Tile route 1 <tile-route-1.rst>`_
- `Tile route 2 <tile-route-2.rst>`_
- `Top route 1 <top-route-1.rst>`_
- `Top route 2 <top-route-2.rst>`_
- `Tile sign-off 3 <tile-signoff-3.rst>`_
- `Top sign-off 2 <top-signoff-2.rst>`_
- `Project checks 1 <checks-1.rst>`_
- `Clean build 1 <clean-1.rst>`_
- `Wire table and margins 3 <rc-3.rst>`_
- `Mutants 4 <mutants-4.rst>`_
- `Sign-off 4 <signoff-4.rst>`_
- `Release 1 <release-1.rst>`_
- `Top DRC with the extra rules 1 <drc-extra-1.rst>`_
- `Global-route figure 1 <gr-1.rst>`_
- `Sign-off 5 <signoff-5.rst>`_
- `Release 2 <release-2.rst>`_
- `Area and power of release 1.1 <area-1.rst>`_
- `Flat timing on each corner's parasitics <flat-1.rst>`_
- `Crosstalk buffers at the top <xt-1.rst>`_
- `Power recovery on slack <power-1.rst>`_
- `Tie groups and the outlines of release 1.2 <outline-1.rst>`_
- `Release 3 <release-3.rst>`_
- `Spare cells at both levels <spares-1.rst>`_
- `Trial of the metal-only change stage <eco-trial-1.rst>`_
- `Release 4 <release-4.rst>`_
- `Bus errors in metal, the design of the change <eco-bus-error-1.rst>`_
- `Trial of the metal-only change stage, second pass <eco-trial-2.rst>`_
- `Release 5 <release-5.rst>`_
- `Grade 160 MHz, placement 1 <grade-1.rst>`_
- `Grade 160 MHz, placement 2 <grade-2.rst>`_
- `Grade 160 MHz, placement 3 and the first full build <grade-3.rst>`_
- `Grade 160 MHz, the SRAM advance leaking past placement <grade-4.rst>`_
- `Stage margins at 160 MHz <margins-2.rst>`_
- `Sign-off 7 <signoff-7.rst>`_
- `Trial of the metal-only change stage, on release 2.0's layouts <eco-trial-3.rst>`_
- `Release 6 <release-6.rst>`_
- `Top DRC with the extra rules 2 <drc-extra-2.rst>`_
- `Sign-off 8 <signoff-8.rst>`_
- `Latch-up rules LU.c and LU.c1 at the top, cost 1 <latchup-cost-1.rst>`_
- `Trial of the metal-only change stage, on release 2.1's layouts <eco-trial-4.rst>`_
- `Clock held across an engine reset 1 <clock-hold-1.rst>`_
- `Reset pulse 1 <reset-pulse-1.rst>`_
- `Sign-off 9 <signoff-9.rst>`_
- `Reset pulse 2 <reset-pulse-2.rst>`_
- `Sign-off 10 <signoff-10.rst>`_
