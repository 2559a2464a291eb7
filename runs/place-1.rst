place-1: first placement at full size
=====================================

The whole block (93,953 synthesized cells and 24 macros) was placed on the
designed floorplan at 61.9% utilization, core 315.90 x 158.22 um. Timing was
read at SS with 5% derates, 10% on the memories and 25 ps of setup
uncertainty, with ideal clocks.

::

    Design area 31673 um^2 63% utilization.
    worst slack max 27.0
    tns max 0.0
    worst slack min -20.9

The ten worst paths are logic depth inside the core (lookup credits, the
32-bit counters in ``csr``, the multiply-divide carry-save adder, the ALU
forwarding loop), with wire at 4% to 14% of each path. No path called for a
change of the RTL.

The global route estimate found 3,101 gcell edges above 75% of their
capacity, mostly by one track, almost all horizontal in the west half where
the deal bus crosses; none above the full capacity. The IR estimate at the
specification's SRAM powers and a vectorless logic estimate (33 mW) was
1.05% on VDD and 1.21% on VSS, an estimate only.

Not checked in this run: hold with a built tree, routing, and any sign-off
check beyond the early one on this DEF.
