route-1: first routing
======================

The scan-inserted block with its clock tree (cts-1, same scripts) was routed
on M2 to M7. Global routing ended with 54 gcell edges above the adjusted
capacity by one track each, all with free tracks left, so detailed routing
was started. The detailed router went from 14,613 violations in its first
pass, most of them M2 spacing in the cell rows, to none.

::

    [INFO GRT-9010] 54 gcell edges exceed the adjusted capacity by 54 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1285086 um.

Before routing, the flow's repair with the tree's clocks found scan-in hold
misses of up to -19.6 ps (the chains' links between clock leaves) and
inserted 83 hold buffers.

================================  ===========  ===========
Figure                            cts-1        route-1
================================  ===========  ===========
worst setup slack, SS             +21.3 ps     +23.5 ps
worst hold slack                  +12.2 ps     +3.2 ps
router violations                              0
utilization                       68%          68.3%
================================  ===========  ===========

The slacks are the flow's own, from estimated parasitics. The timing of the
extracted wires by the sign-off command, the DRC and LVS of the GDS, and the
IR drop were not run on this database.
