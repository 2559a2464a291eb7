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
build/signoff/eco-1`` was started on this build. The groups that had ended
when this record was written all passed::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       9 of 9 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed

Timing, power, IR drop, DRC, mutants and faults had not ended, so there is
no verdict for release 1.1 from this run, no worst path of each group after
the ECO from the sign-off timer, and no power or IR drop at the workload
window. These stay open, as does the clean-checkout ``make signoff`` of both
releases.
