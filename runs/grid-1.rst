grid-1: sizing the grid for the measured drop
=============================================

The whole sign-off run signoff-1 on route-4 found the static drop at three
times its limit::

    FAIL  ir           0 of 2 items passed, 6318 s
            fail drop/VDD: 7.9527 % (at most 2.4), 55.7 mV at g_core[3].u_core.lookup.pending_memory.g_32x46.u_macro (304.42, 133.728)
            fail drop/VSS: 7.5339 % (at most 2.4), 52.7 mV at g_core[0].u_core.lookup.pending_memory.g_32x46.u_macro (16.861, 132.96)

The block drew 181 mW, not the 100 mW of the plan. The memories' Liberty
views carry internal power (3.2 mW for each RAM, 6.5 mW for each register
file at the workload's activity), and sign-off adds the specification's
access power to it, so the 24 memories draw 150 mW and the cells 31 mW. The
worst nodes were the pending-lookup register files, each drawing 7.1 mW on
102 um2. Their eleven M4 supply bars met one M7 strap of the core grid, so
each bar fed its memory through one via stack, and the memory stood 20 mV
below the cells around it. The cells themselves reached 34 mV where the
memory columns of cores 0 and 3 lie outside the 6 by 3 bump array, 50 to
65 um from the nearest bump of their rail.

Grid trials
-----------

Each trial rebuilt the grid on the placed database of route-4 and ran the
flow's drop analysis with sign-off's instance power (power/instances.tsv of
signoff-1, plus the specification's memory power) and sign-off's layer
resistances, 15 s a trial. On the grid of route-4 it read 8.7% and 7.6%,
against sign-off's 7.95% and 7.53%.

============================================================  ======  ======
Grid                                                          VDD     VSS
============================================================  ======  ======
route-4: 18 bumps, M8 and M9 1.6 um on 8 um                   8.7%    7.6%
28 bumps, M8 and M9 2 um on 5 um, M7 on 1.08 um over every    1.7%    1.6%
memory
18 bumps, otherwise as above                                  2.9%    2.9%
28 bumps, M8 and M9 2 um on 6 um, core M7 only                5.3%    5.0%
as above, register file M7 on 2.16 um                         2.4%    2.8%
as above, register file M7 on 1.08 um                         1.9%    2.0%
as above, RAMs also on 1.08 um                                1.9%    2.0%
============================================================  ======  ======

The via stacks at the memories matter most, then the bumps at the die's
edge; the wider M8 and M9 straps come third. The rules do not allow M8
wider than 2 um (``MAXWIDTH 2.0`` in the technology LEF, which sets no such
limit on M9), and 2 um straps need 1 um between them (the spacing table for
a parallel run over 1.8 um). Wider M9 straps were not tried. The drop
figures rest on the specification's memory power and are estimates.

route-5 and route-6
-------------------

route-5 took the second row: M7 on 1.08 um over all 24 memories and M8 and
M9 straps 0.5 um apart. The router left 192 spacing violations on M8 and
M9, and setup ended at -32.2 ps, since the via stacks over the RAMs take
M6 tracks along each supply bar where the buses cross the columns (779 gcell
edges over the adjusted capacity after repair, against 214 on route-4).
route-6 took the sixth row: 28 bumps, M8 and M9 at 2 um on 6 um, and the
dense M7 over the register files only.

===============================  ============  ============  ============
Figure, flow's own timing        route-4       route-5       route-6
===============================  ============  ============  ============
setup routed, SS                 +10.5 ps      -32.2 ps      +14.6 ps
hold routed, FF                  +3.2 ps       +3.3 ps       +3.3 ps
router violations                0             192           0
gcell edges over the adjusted    214           779           504
capacity, after repair
===============================  ============  ============  ============

On route-6 the floorplan check, the layout targets (62.1% at freeze, SLVT
18.4% of routed cells), the flow's rules on the routed database, the shift
through the 16 chains, the four-state check and the equivalence of the
routed netlist all passed. Its sign-off run is signoff-2.
