Integration notes
=================

The block is handed over as one hard macro of 328.32 x 166.32 um, with
signals on M1 to M7 and its supplies on M8 and M9 under the chip's bumps.
``make views`` writes the views below into ``build/flow/results/views`` from
the routed database.

==========================  ===================================================
File                        Content
==========================  ===================================================
``catalpa.gds``             layout, with the memories as empty cells
``catalpa.lef``             abstract, pins on M4 and M5, obstructions on M1 to
                            M9
``catalpa.v``               routed netlist
``catalpa.spef``            parasitics extracted by the flow
``catalpa_ss.lib``,         timing models at SS (0.63 V, 100 C), TT and FF,
``catalpa_tt.lib``,         each written in a session of its own
``catalpa_ff.lib``
``catalpa_func.sdc``,       constraints of modes func and shift as the timer
``catalpa_shift.sdc``       holds them on the routed block
==========================  ===================================================

Pins
----

The west edge carries the input stream on M4, the east edge the output
stream on M4, and the north edge the clocks, the reset and the scan ports on
M5, between the map engine's second and third memory columns. No pin sits
above a memory.

Every input is timed from a BUFx2 and every output into 5 fF (10 fF on the
east stream). The port budgets count from the mean clock arrival at the
registers, not from the clock pin, so the chip's timing of a port path is
the block's budget (330 ps west, 420 ps east, half the period on the north
edge) plus the chip's own wire. The registers at the west and east ports are
held within 5% of the period (41.7 ps) of that mean.

Clocks and reset
----------------

``clk`` (833 ps) and ``scan_clk`` (10 ns) meet in the block's clock mux,
selected by ``scan_mode``, right behind their pins, and one tree is built
from the mux. The chip must hold ``scan_mode`` and ``scan_en`` low in
functional operation. The timing models were written without input drivers,
since a model would otherwise add the clock port's driver to every arc.

``rst_n`` is asserted asynchronously and released through the block's
two-stage synchronizer, so the chip needs no synchronizer of its own. The
cycles at which the streams stop and start again around a reset are given in
the specification (interface, section Reset). With ``scan_mode`` high the
synchronizer is bypassed, and ``rst_n`` must then stay high while the chains
shift and capture.

Scan
----

There are 16 chains of 1,396 or 1,397 scan flops, from ``scan_in[n]`` to
``scan_out[n]``. ``scan_en`` high shifts, and it also opens every clock gate.
The scan flops drive the next stage from an inverting output, so some
chains invert from end to end; the chain file that the flow writes
(``scan_chains.tsv``) gives each chain's length and inversion, and each
register's place in it. ``scan_out`` is low while ``scan_mode`` is low.

Power
-----

The block carries its own M8 and M9 mesh (2 um straps on a 6 um pitch a
rail) and expects 28 bumps of 16 um on a 50 um pitch, 7 columns by 4 rows
centred on the die, VDD and VSS alternating in both directions, at the
places listed in ``flow/catalpa/bumps.toml``. The
static drop inside the block, from the bump footprints to the cells, is
given in the README with the run that measured it. The block's limit, 3% of
the supply at 1.25 times the workload's peak power, counts from the bump
footprints, so the drop in the bumps, the package and the board comes on top
of it and is the chip's to budget.

The bump map assumes the chip's 50 um bump grid. The block's first bump (a
VDD bump) sits at (14.16, 8.16) um from its lower left corner, so the chip
must place the block with that point on a VDD site of its grid. A shift by
one bump pitch swaps VDD and VSS, so copies of the block stand on a multiple
of 100 um in each direction, 200 um north to south and 400 um east to west
for this die. The pads come within 0.16 um of the north and south edges.

The memories' Liberty views have a typical timing view only and carry
internal power of their own, to which sign-off adds the specification's
access power. Every figure that rests on them (memory power, IR drop, and
the memory paths at SS and FF) is an estimate.
