signoff-8: the release run of 1.2, make signoff of all three releases from a clean checkout of e2392cf
======================================================================================================

This is the release record of version 1.2, the 1.25 GHz grade, and a
repeat of the sign-off of versions 1.0 and 1.1. ``make signoff`` ran once,
as one command, in a fresh clone of commit ``e2392cf`` with ``build/``
linked to an empty folder and an empty HOME, at the pinned counts (8 flow
threads, 4 sign-off jobs). Against ``signoff-7`` the commit adds the grade:
its constraints, stage scripts, sign-off configuration, bench patches and
faults, and the three-release ``make signoff``. Four DRC draws of ``drc-3``
(seeds 4 to 7, two jobs each, two at a time) ran beside the first two
sign-off runs. It took 12,752 s (213 minutes):

=======================================  =====  =====================
Step                                     Start  Length
=======================================  =====  =====================
the three releases to GDS and views      05:33  14 min
sign-off of release 1.0, ``--release``   05:47  69 min
own checks of the three releases         05:47  within the 1.0 and 1.1 runs
sign-off of release 1.1, ``--release``   06:56  64 min
sign-off of release 1.2, ``--release``   08:00  65 min
=======================================  =====  =====================

The flow steps of the grade took 12 s (synthesis), 3 s (floorplan), 45 s
(placement), 70 s (tree), 85 s (routing) and 18 s (GDS). The run ended::

    PASS release 1.0 routed DEF: MD5 93a62ac236751af7c7587611cc1260b7
    PASS release 1.1 routed DEF: MD5 d1e4e5842bee197adc6c9f41d7d408d9
    own checks of release 1.0: every check passed
    own checks of release 1.1: every check passed
    own checks of release 1.2: every check passed
    SIGNOFF PASS catalpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS catalpa-eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS catalpa_1250: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff: every step passed

The reports of the three give ``release`` as true and nothing as not run.
The routed DEF of the grade has the MD5
``23c9469269694bde59b7d30cc391771f``, that of the builds of ``grade-1``
(signed off in ``grade-2``) and of CI run ``ci-4``. The record checks of
1.0 and 1.1 passed, 20 of 20 each, with the figures of ``signoff-7``
(setup +29.3 and +28.9 ps, hold +1.7 and +1.5 ps, 196.2 and 196.5 mW).

Release 1.2
-----------

Lock, frozen layout and the grade's goals::

    lock    files: 0 of 53 locked files are missing or changed; limits: the grade's locked file is included
    frozen  ports, pins, pin_order, outline, layer/M8, layer/M9, layer/V8: 0 changes each
    goals   latency 80 to 80 cycles; header interval 16; die 54606 um2
    record  20 of 20 figures within their band of the catalpa_1250 row

The grade's figures equal those of ``grade-2``: setup +18.5 ps at SS
(``muldiv.factor[7]`` to ``muldiv.sum[30]`` in core 2), hold +1.3 ps at FF,
205.4 mW at the workload, drop 2.10% on VDD and 2.30% on VSS, 94,532
synthesized cells. The bench passed its twelve runs at 800 ps and on both
netlists from four starts (``gatesim``, 24 of 24), and all 15 planted
faults were caught (``faults``, 15 of 15), ``jump_landing`` among them.
The own checks of the grade passed on its layout: the flow's rules on the
routed database, floorplan and scan rules, targets, the shift through
every chain, the four-state check, the equivalence of the routed netlist
with 1.1's RTL, the tree report, the timing models against the block, and
the special wiring against 1.0's.

=======================================  ==================  ==================
Figure                                   1.1 (``signoff-7``)  1.2 (this run)
=======================================  ==================  ==================
period                                   833 ps              800 ps
setup, func SS                           +28.9 ps            +18.5 ps
hold, func FF                            +1.5 ps             +1.3 ps
east output and west input, func SS      +139.8, +124.2 ps   +84.6, +63.7 ps
port registers from the mean, SS         10.6 ps             23.5 ps
power at the workload                    196.5 mW            205.4 mW
drop, VDD and VSS                        1.98%, 2.21%        2.10%, 2.30%
synthesized cells                        94,388              94,532
cell area without macros                 17,542 um2          17,801 um2
wire length                              1.364 m             1.434 m
planted faults caught                    9 of 9              15 of 15
=======================================  ==================  ==================

Not run in this record: further DRC draws beyond the run's own 113 windows
(``drc-3`` has six more on the same layout), and CI, which ran on commit
``4ccb176`` (``ci-4``).
