route-4: the outline at RTL freeze
==================================

The scan flops took the utilization of the old core (315.90 x 158.22 um) to
65.2% at the floorplan, where the frozen netlist must fill 62%. The scanned
netlist has 15,943 um2 of cells, 318 um2 of taps and 16,326 um2 of macros,
so the core became 324.00 x 162.00 um, which it fills to 62.1%::

    outline: core 324.00 x 162.00 um, 32590 um2 of cells, taps and macros, 62.1% full

The memory columns, pins and bumps are placed by query and followed the new
outline unchanged; the bump map has the same 18 bumps, moved with the die's
centre. The whole flow from the floorplan to the GDS took 9 minutes at 8
threads.

===============================  ============  ============
Figure, flow's own timing        route-3       route-4
===============================  ============  ============
core                             315.90 x      324.00 x
                                 158.22 um     162.00 um
utilization, floorplan           65.2%         62.1%
utilization, routed              not recorded  65.1%
setup at placement, SS           not recorded  +21.0 ps
setup after the tree, SS         not recorded  +25.7 ps
setup routed, SS                 +23.2 ps      +10.5 ps
hold routed, FF                  +3.7 ps       +3.2 ps
global route, edges over the     11, then 32   107, then 214
adjusted capacity
router violations                0             0
cells (no taps, fill)            110,318       111,473
===============================  ============  ============

The worst routed path is the multiply-divide's carry-save step in core 1
(``muldiv.triple[11]`` to ``muldiv.sum[59]``), seven full adders deep, which
was among the ten worst at placement already. More gcell edges are over
the adjusted capacity than on route-3, all by one track and none over the
full capacity; the router ended at 0 violations after 10 passes::

    [INFO GRT-9010] 214 gcell edges exceed the adjusted capacity by 214 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

The project's checks on this build: the floorplan check (9 of 9), the layout
targets (utilization at freeze 62.1%, SLVT 18.2% of routed cells, outline),
the shift through all 16 chains, the four-state check of the routed netlist
(no control output unknown after reset, so ``scan_out`` is now known) and
the equivalence of the routed netlist with the RTL all passed. The tree
report gives register insertion delays of 431.5 to 469.1 ps at SS and the
port registers within 9.9 ps of the mean, against 41.7 ps. The sign-off run
on this build is recorded in signoff-1.
