=================================
Release run of release 1.1
=================================

The release run of release 1.1 was made at commit 8bf08d0 in a clean
checkout beside the other working copies, with ``build/`` a link to an empty
folder and 8 threads. ``make signoff`` ran once, uninterrupted, from
synthesis to the own scripts, and ``signoff run signoff/nooksack_dll.toml
--release`` followed on the same build, started by the same script.

1. Verdicts
===========

The two runs gave the verdicts below.

======================================  =========  =========================================
Run                                     Commit     Verdict
======================================  =========  =========================================
``make signoff`` (sign-off and own      8bf08d0    SIGNOFF FAIL nooksack_dll: 31 passed;
scripts)                                           failed: rtl; not applicable: frozen,
                                                   levels; own checks 4 passed, 0 failed
``signoff run signoff/nooksack_dll``    8bf08d0    SIGNOFF PASS nooksack_dll: 32 passed;
                                                   not applicable: frozen, levels
``.toml --release``
======================================  =========  =========================================

The first run failed only the ``rtl`` comparison of the final netlist with
the RTL, and the second passed every check on the same build, ``rtl``
included (section 3). The release procedure asks for a pass of both, so
release 1.1 is not signed off by this run.

2. The build
============

The stages took the times below, 2 hours 37 minutes in all with the
sign-off and the own scripts.

===========================  ==========  ====================================
Stage                        Time        Result
===========================  ==========  ====================================
Synthesis                    64 s        54,015 cells, 11,189 flip-flops
Floorplan, scan, grid        18 s
Placement                    338 s
Clock tree                   224 s
Global route                 324 s       overflow 0
Detailed route               2,189 s     0 router markers
ECO stage, three rounds      1,529 s     0 router markers, 0 antenna
                                         violations
Finish and views             about 6 min
Sign-off (``-j 8``)          63 min      31 passed, rtl failed
Own scripts                  8 min       4 passed
===========================  ==========  ====================================

Synthesis, placement, clock tree, global route and detailed route gave
databases byte-identical to run full10's, and the final database and every
committed view equal run full11's byte for byte. Both sign-off runs
confirmed it: ``rebuilt`` 9 of 9 views equal, and ``record`` 21 of 21
figures within 2% of ``runs/signoff.csv``, which run full11 wrote. The
``--release`` run took 56 minutes. Every figure of
``runs/full11.rst`` therefore holds for this build.

3. The rtl check
================

In ``make signoff`` the ``rtl`` check failed as in runs full10 and full11::

    FAIL  rtl          4 of 6 items passed, 2885 s
      fail outputs: 2 of 603 outputs differ from the RTL: tl_dl_up, pipe_tx_datak[7]
      fail registers: 2716 of 11092 registers' next states differ from the RTL
      pass clocks: 11089 of 11089 registers' clocks and edges proved equal
      pass resets: 11089 of 11089 registers' resets and sets proved equal

It read the RTL as written at 17:42, compared it until 18:16 and then turned
to a reduced reading (``read_slang-optimised``), whose merged registers do not
pair with those of the netlist. No counterexample was written for the reduced
reading. In the ``--release`` run on the same build, 35 minutes later, the
same check kept the written reading and passed::

    PASS  rtl          7 of 7 items passed, 2646 s
      pass outputs: 603 of 603 outputs proved equal to the RTL
      pass registers: 11279 of 11283 registers' next states proved equal to the RTL
      pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

The runs of the check on the layout of release 1.1 follow. The inputs of the
last five are byte-identical.

=====================================  ==============  =======  ===========
Run                                    Checks beside   Verdict  Time
=====================================  ==============  =======  ===========
full10 sign-off, patience 1            all             fail     3180 s
full10, ``--only rtl``                 none            pass     466 s
full11, partial, patience 3            22 others       fail     3575 s
full11, ``--only rtl``                 none            pass     453 s
full11, ``--only equiv,rtl``           equiv           pass     479 s
release run, ``make signoff``          all             fail     2885 s
release run, ``--release``             all             pass     2646 s
=====================================  ==============  =======  ===========

The verdict of a whole run therefore varies on identical inputs, and neither
the time-outs nor the load of other jobs on the machine explains it: no
other job ran beside the failing ``make signoff`` run while its check ran,
and the passing ``--release`` run ran beside CI. The check's output does not say why it
changes readings. The pending list stays empty, because a row under which
the last whole run fails nothing must not stand, and a new release run is
needed for a pass of both runs.
