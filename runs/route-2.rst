route-2: global route margins, macro joints and hold on routed wires
====================================================================

The settings of route.tcl were found on the trees of cts-2, judging each
change at global route. With the stock quarter of every layer kept in
reserve, 6,092 gcell edges went over the adjusted capacity, 6,916 of the
7,383 tracks on M6. The congestion map showed them as stripes over the macro
columns: the macros block M1 to M4, so M6 is the only horizontal layer across
a column, and about 1,100 to 1,400 nets cross each of the middle columns
(deal bus, drain lanes, lookups). The grid's via stacks already take 12.6%
of M6, and below that share a smaller adjustment changes nothing.

The first detailed route ended with 8 violations, all at macro joints: the
M4 edges of the stack and context macros, and of the value and key macros,
break the spacing rule where they abut, and the key pins next to the joint
had no way in. macros.tcl now stacks them 2.7 um apart, which also lets wires
cross each column on M2 and M4 and shortened the global route by 5%.

::

    [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    hold: g_core[2].u_core.lookup.lookup_key[15]$_DFF_P_/SI at -8.0 ps gets a HB2xp67_ASAP7_75t_R

=======================================================  ===============  ============
Global route, each on the tree of its day                edges over the   router
                                                         adjusted limit   violations
=======================================================  ===============  ============
a quarter on every layer, macros abutting                6,092
M6 and M7 a tenth                                        617
and only the tree's root with wide spacing               557              8
macros 1.08 um apart                                     270              0
M2, M3 a fifth, M4, M5 a sixth, macros 2.7 um apart      106
and nets routed without regard to slack (route-1)        13 to 54         0
=======================================================  ===============  ============

Hold was the other finding. Repaired on the global routes, hold wanted
2,134 buffers at a margin of 0, yet with no hold repair there at all the
extracted routed block missed hold at one end (-5.2 ps at FF) and had only
three more within 5 ps. Repair on the extracted wires was no better: it
prices each net it changes by estimate, and padded 3,494 ends for the one
that missed. route.tcl therefore repairs setup alone on the global routes,
and after the detailed route gives each end under 3 ps one hold buffer in
front of its pin (three ends on route-1) and routes the changed nets again.

Global route still ends with 13 edges over the adjusted capacity, and 54
after the incremental route of the repairs, each by one track and all with
free tracks, so the detailed route was run; it closed with no violation.
No setting tried brought the count to zero. Moving the drain registers of
cores 0 and 2, which the placer put east of core 1's column, would relieve
the worst column and was not tried.
