=================================
Second release run of release 1.1
=================================

The second release run of release 1.1 was made at commit 76dae6b in a clean
checkout beside the other working copies, with ``build/`` a link to an empty
folder and 8 threads. ``make signoff`` ran once, uninterrupted, from
synthesis to the own scripts, and ``signoff run signoff/nooksack_dll.toml
--release -j 8`` followed on the same build, started by the same script.
Commit 76dae6b differs from 8bf08d0, the commit of the first release run
(``runs/release11.rst``), only in documents and run records, so every stage
input was the same.

1. Verdicts
===========

The two runs gave the verdicts below.

======================================  =========  =========================================
Run                                     Commit     Verdict
======================================  =========  =========================================
``make signoff`` (sign-off and own      76dae6b    SIGNOFF PASS nooksack_dll: 32 passed;
scripts)                                           not applicable: frozen, levels; own
                                                   checks 4 passed, 0 failed; exit 0
``signoff run signoff/nooksack_dll``    76dae6b    SIGNOFF PASS nooksack_dll: 32 passed;
``.toml --release``                                not applicable: frozen, levels
======================================  =========  =========================================

Both runs passed every check, and the own scripts passed, so release 1.1 is
signed off at commit 76dae6b. The ``--release`` run started at 23:30 and
took 58 minutes.

2. The build
============

``make signoff`` started at 20:46:29 and ended at 23:30:05, 2 hours 44
minutes in all. The stages took the times below.

===========================  ==========  ====================================
Stage                        Time        Result
===========================  ==========  ====================================
Synthesis                    60 s        54,015 cells, 11,189 flip-flops
Floorplan, scan, grid        15 s
Placement                    325 s
Clock tree                   215 s
Global route                 316 s       overflow 0
Detailed route               2,068 s     0 router markers
ECO stage, three rounds      1,423 s     0 router markers, 0 antenna
                                         violations
Finish and views             about 9 min
Sign-off (``-j 8``)          70 min      32 passed
Own scripts                  10 min      4 passed
===========================  ==========  ====================================

Synthesis, placement, clock tree, global route, detailed route and the final
database and netlist are byte-identical to those of the first release run,
and every committed view equals its build, which the ``rebuilt`` check
confirmed (9 of 9). ``record`` found all 21 recorded figures within 2% of
``runs/signoff.csv``. The figures of ``runs/full11.rst`` and its layout
pictures (``runs/full11.png``) therefore hold for this build.

The own scripts gave the figures of the first release run::

    scan_shift: PASS (11189 flops in 8 chains, 3916 shift cycles)
    reset_xcheck: PASS
    func     slow  cclk    2813     4     2.320     2.644     0.552    0.178     pass
    func     slow  sclk     546     0     2.423     2.672     0.472    0.000     pass
    shift    slow  tclk   11189    11     2.272     2.610     0.582    0.136     pass
    hold share                           2.05 %  (limit 8.00 %)
    floorplan: 47 passed, 0 failed

3. The rtl check
================

This time the ``rtl`` check of ``make signoff`` kept the RTL as written and
passed::

    PASS  rtl          7 of 7 items passed, 3093 s
      note: not a full proof: 4 of 36332 compare points rest on 20000 random
      cycles (u_tx_lcrc.sequence_part[30], u_tx_lcrc.sequence_part_next[10],
      u_tx_lcrc.sequence_part_next[18] and 1 more)

Its reading of the RTL as written ended at 22:23, and it wrote its final
proof at 22:57, 34 minutes later. In the failing whole runs the check turned
to the reduced reading 33 to 42 minutes after the same point, so the time
spent does not separate passing from failing runs. The machine's one-minute
load average, sampled every minute during the sign-off, stayed between 1.0
and 8.7 on 15 cores, and the sign-off process itself ran on about one core,
so the check was not short of processors. In the ``--release`` run the
reading ended at 23:56 and the final proof came at 00:13, 17 minutes later.
The cause of the earlier failures is still not known, and a later whole run
may fail the check again on the same inputs.

The whole runs of the check on the layout of release 1.1 follow.

=====================================  ==============  =======  ===========
Run                                    Checks beside   Verdict  Time
=====================================  ==============  =======  ===========
full10 sign-off, patience 1            all             fail     3180 s
full11, partial, patience 3            22 others       fail     3575 s
first release run, ``make signoff``    all             fail     2885 s
first release run, ``--release``       all             pass     2646 s
second release run, ``make signoff``   all             pass     3093 s
second release run, ``--release``      all             pass     2771 s
=====================================  ==============  =======  ===========

4. Mutants
==========

Both runs drew and judged the mutants as the first release run did. The
scores were 96.7% for the whole draw and 85.0% for the control draw, with
survivors 31 (all) and 99, 100 and 103 (control). The ``errors`` run of the
bench gained stray beats after this commit, which catch mutant 100
(``doc/verification.rst``, section 3). That bench change is not part of this
release run.
