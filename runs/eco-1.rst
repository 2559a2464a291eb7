eco-1: the ECO stage of release 1.1 and its sign-off
====================================================

Commit ``754063d`` and the commits after it up to the one that adds this
record (the ECO stage ``flow/catalpa/eco.tcl`` and ``make signoff`` of both
releases). Built with ``make RELEASE=1.0 gds`` and ``make RELEASE=1.1 gds
views`` into an empty build folder; the routed DEF of 1.0 came out with MD5
93a62ac236751af7c7587611cc1260b7, that of release 1.0's sign-off.

The ECO stage
-------------

The stage reads the routed database of 1.0, locks every cell, and edits the
netlist of each core at cut points found from register names: the decode of
a well-formed load from the program memory's output, lane 1's valid and
clock-gate enable, lane 0's decode fields and the upper half of lane 0's
second operand. Its log::

    eco: 384 cells added, 884 nets touched
    repair_design: 44 buffers inserted, 68 new instances resized
    repair_timing: 73 buffers inserted, 60 new instances resized;
                   worst slack -86.5 ps before, +7.3 ps after (estimate)
    eco: 1001 nets to route; detailed route ends with 0 violations

The stage stops with an error if any cell of 1.0 was resized or moved. The
flow's report on extracted parasitics after fill: worst setup slack +21.8 ps
(release 1.0's flow report on the same block: sign-off +29.3 ps in
``signoff-5``), total negative slack 0, worst hold slack +2.9 ps (on
``u_map_engine.u_write.held_key[114]``, a net of 1.0 that the ECO did not
touch; ``signoff-5`` gave +1.7 ps at FF).

The first attempt placed the new gates at the midpoint of their pins and
added no buffers, and ended at -166 ps: the gates in front of lane 0's
operand register sat far from it, and the new loads on lane 0's decode
outputs slowed 1.0's paths. The stage now anchors each gate that drives a
D pin at its register and buffers the register outputs that it taps.

Frozen figures
--------------

From ``signoff run signoff/catalpa_eco.toml --only frozen`` (run
``eco-frozen-1``, on the same ECO netlist and placement as this build),
PASS, 9 of 9 items:

==================  ======  ==========================================
Figure              Value   Goal in ``signoff/catalpa_eco.toml``
==================  ======  ==========================================
cells_added         501     at most 1,002 (twice this first patch)
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       1,477   at most 2,954 (twice this first patch)
==================  ======  ==========================================

501 is the 384 cells of the edit and the 117 buffers of the repair, about
125 a core against the plan's order of 100. No ``except`` entry was needed:
no cell is removed and no register added.

Sign-off of release 1.1
-----------------------

``signoff run signoff/catalpa_eco.toml --release -j 8 --out
build/signoff/eco-1`` on this build (about 58 minutes) ended::

    SIGNOFF FAIL catalpa-eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every check of the design passed, frozen (the figures above, equal to
``eco-frozen-1``), goals and the nine planted faults included. The one
failure is the record check: ``runs/signoff.csv`` has no row for
``catalpa-eco`` yet, and a row is written only by a run with ``--record``.
That run (``eco-2``) was started on the same build.

Worst paths of each group, release 1.0 (``signoff-5``) against the ECO
(``eco-1``), from the sign-off timer on extracted parasitics:

=====================  ==========  ==========  =================================================
Group                  signoff-5   eco-1       worst path in eco-1
=====================  ==========  ==========  =================================================
setup, func at SS      +29.3 ps    +28.9 ps    core 3 ``lane0_body[50]`` to ``execute_b[1]``
setup, func at FF      +206.3 ps   +205.9 ps   core 0 context memory to ``drain_word[2]``
output setup, func SS  +139.4 ps   +139.8 ps   ``stream_data[504]`` to ``m_axis_tdata[504]``
hold, func at SS       +20.6 ps    +21.4 ps    core 2 ``lane0_body[47]`` to a scan input
hold, func at FF       +1.7 ps     +1.5 ps     core 3 ``high_words[449]`` to a scan input
setup, shift at SS     +2,883.6    +2,881.7    ``scan_en`` to an egress scan enable
hold, shift at FF      +1.7 ps     +1.5 ps     as hold, func at FF
=====================  ==========  ==========  =================================================

The worst setup path of the ECO starts at a register of lane 0's decode
fields that the ECO taps (through a new buffer) and ends in lane 0's second
operand, a path of 1.0 whose slack fell by the buffer's load; the new
paths into ``execute_b[32..63]`` are not the worst. The worst hold path at
FF moved from one scan input to another, both paths of 1.0.

Power and IR drop at the same workload window (4224.14 to 8475.77 ns of
``test=workload``):

======================  ==========  ==========
Figure                  signoff-5   eco-1
======================  ==========  ==========
power, func at TT       196.2 mW    196.5 mW
drop VDD (limit 2.4%)   1.98%       1.98%
drop VSS (limit 2.4%)   2.21%       2.21%
======================  ==========  ==========

The bench's latency stays 80 to 80 cycles and the header interval 16
(``test=workload`` in ``eco-1``). The own checks of release 1.1 were run on
this build with ``make RELEASE=1.1 own-checks`` and all passed: the flow's
rules on the routed database, floorplan and scan rules, targets (SLVT 18.6%
of 112,164 routed cells, utilization 65.1% routed), the shift through all
16 chains, the four-state check on the patched RTL and the routed netlist,
the equivalence of the routed netlist with the patched RTL, the tree report
and the check of the timing models (6,381 passed, 3 shown and not judged).

Open: the ``--record`` run ``eco-2`` and, after it, the clean-checkout
``make signoff`` of both releases, which is the release record of 1.1.

The ``--record`` run
--------------------

``signoff run signoff/catalpa_eco.toml --record -j 12 --out
build/signoff/eco-2`` on the same build, without the release bars, which
do not allow ``--record``, ended::

    SIGNOFF PASS catalpa-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

and wrote the 18 figures of ``catalpa-eco`` into ``runs/signoff.csv``. A run
under the release bars now compares with that row; none has been run since.
