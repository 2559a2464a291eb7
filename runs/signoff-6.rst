signoff-6: make signoff of both releases, with the release 1.1 run killed
==========================================================================

``make signoff`` ran once in a fresh clone of commit ``4b2f6c2``, with
``build/`` linked to an empty folder and an empty HOME, at the pinned
counts (8 flow threads, 4 sign-off jobs). In that commit the sign-off runs
of release 1.0 and release 1.1 went side by side, with the project's own
checks of both releases beside them. It ran for 78 minutes and ended::

    make signoff: failed: signoff-1.1

What passed
-----------

The flow rebuilt release 1.0 from the committed files (synthesis 9 s,
floorplan 4 s, placement 35 s, tree 48 s, routing 88 s, GDS 26 s), and
its routed DEF kept the MD5 of its sign-off::

    PASS release 1.0 routed DEF: MD5 93a62ac236751af7c7587611cc1260b7

The ECO of release 1.1 was built on it (resynthesis of the patched RTL
11 s, the ECO stage 32 s, GDS 17 s). The sign-off run of release 1.0 under
the release bars passed, with every figure of the record equal to that of
``signoff-5`` (setup +29.3 ps at SS, hold +1.7 ps at FF, 196.2 mW)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS catalpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of both releases passed::

    own checks of release 1.0: every check passed
    own checks of release 1.1: every check passed

For release 1.1 these gave utilization 65.1% routed, SLVT 18.6% of
112,164 routed cells, 16 chains shifted, the four-state check on the
patched RTL and the routed netlist, the routed netlist of the ECO
equivalent to the patched RTL, and 6,381 timing model checks passed with
3 shown and not judged.

What failed
-----------

The sign-off run of release 1.1 passed its first ten checks (lock,
size, bench, structure, placement, design, grid, crossings, coverage and
frozen with 9 of 9 items, the figures of ``eco-1``) and then stopped
without a verdict. The kernel log shows why::

    Out of memory: Killed process 10657 (python3) total-vm:16851004kB, anon-rss:13088708kB

Each sign-off run holds about 13 GB in one process, and two of them, the
own checks and bench runs of other work on the same machine went past its
48 GB. ``make signoff`` read the missing verdict as a failure, as it
should.

Fix
---

``make signoff`` now runs the two sign-off runs one after the other in the
background, while the own checks run in the foreground. The release record
of 1.1 is the next run, ``signoff-7``.
