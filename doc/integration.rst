Integration notes
=================

The block is handed over as one hard macro of 328.32 x 166.32 um, with
signals on M1 to M7 and its supplies on an M8 and M9 mesh that the chip's
bumps feed directly. It runs one functional clock, ``clk`` at 833 ps, and a
scan shift clock, ``scan_clk`` at 10 ns, which meet in the block's own
clock mux.

Views
-----

``make views`` writes the views below into ``build/flow/results/views`` from
the routed database, each timing model and parasitics file in a session of
its own corner, since with several corners loaded the fast model takes the
slow corner's delays.

==============================  ====================================================
File                            Content
==============================  ====================================================
``catalpa.gds``                 layout merged with the kit's cells; the memories are
                                empty cells, since the kit has no layout for them
``catalpa.lef``                 abstract: outline, signal pins on M4 and M5, the
                                M8 and M9 straps and their V8 arrays as ``VDD``
                                (power) and ``VSS`` (ground) pins, obstructions
                                over the whole die on M1 to M9
``catalpa.v``                   routed netlist for timing, without taps and fill
``catalpa_lvs.v``               routed netlist with every cell (taps and fill
                                too) and ``VDD`` and ``VSS`` as ports
``catalpa_ss.spef``,            parasitics extracted in each corner's session
``catalpa_tt.spef``,
``catalpa_ff.spef``
``catalpa_ss.lib``,             timing models of mode func at SS (0.63 V, 100 C), TT
``catalpa_tt.lib``,             and FF, with the clock insertion delay
``catalpa_ff.lib``
``catalpa_shift_ss.lib`` and    timing models of mode shift at the same corners
TT, FF
``catalpa_func.sdc``,           constraints of modes func and shift as the timer
``catalpa_shift.sdc``           holds them on the routed block
==============================  ====================================================

The kit has one set of extraction rules, so the three parasitics files give
every net the same capacitance. Their resistor networks differ on about 60
nets, by up to 59 ohm, because each corner is extracted in a session of its
own; each model is timed on its own corner's file.

The obstructions cover M8 and M9 under the supply pins as well, so the chip
reaches the mesh only through the ``VDD`` and ``VSS`` pin shapes and the
bumps above them. V9 and the pad layer are not obstructed.

``make check-views`` times the routed block and each func model under the
same port constraints and requires the worst setup and hold slack at every
port to agree within 5 ps. The models read 2 to 4 ps pessimistic where the
late clock tree counts (output setup and input hold). The setup of
``rst_n`` is shown and not judged, for the reason given under Reset.

Pins
----

==========  ======  ==================================================  ===================
Edge        Layer   Pins                                                Range along the
                                                                        edge (um)
==========  ======  ==================================================  ===================
west        M4      ``s_axis_tdata[511:0]``, ``s_axis_tvalid``,         y 39.180 to 164.268
                    ``s_axis_tlast``
east        M4      ``m_axis_tdata[511:0]``, ``m_axis_tvalid``,         y 64.332 to 161.484
                    ``m_axis_tlast``
north       M5      ``clk``, ``rst_n``, ``scan_clk``, ``scan_mode``,    x 157.356 to 163.692
                    ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
==========  ======  ==================================================  ===================

Each pin is 0.084 x 0.024 um. The north pins lie between the map engine's
second and third memory columns, and no pin sits above a memory. Every port
but ``clk`` meets a buffer of the block's own right behind its pin, and
``clk`` meets the clock mux.

The block's constraints assume that each input is driven by a BUFx2 and
that each output drives 10 fF on the east stream and 5 fF on ``scan_out``.
The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin, and the chip owns the rest of the
period:

=======================  =================  =====================================
Ports                    Block's budget     Chip's share
=======================  =================  =====================================
west inputs              the period less    330 ps input delay (the parser's side)
                         330 ps
east outputs             the period less    420 ps output delay (the traffic
                         420 ps             manager across the spine)
north inputs, shift      half of 10 ns      half of 10 ns, on ``scan_clk``
``scan_out``, shift      half of 10 ns      half of 10 ns, on ``scan_clk``
=======================  =================  =====================================

The registers at the west and east ports are held within 5% of the period
(41.7 ps) of that mean. In mode func ``scan_mode`` and ``scan_en`` are
constant and untimed.

Clocks
------

``clk`` and ``scan_clk`` meet in the block's clock mux, selected by
``scan_mode``, right behind their pins, and one tree is built from the mux
output. The memories' clock pins hang on the same tree as the registers.
The insertion delay from each clock pin to the registers, as the timing
models carry it (``min_clock_tree_path`` and ``max_clock_tree_path`` at an
input transition of 0, rise and fall), is:

=============  ======  ====================  ====================
Clock          Corner  Shortest (ps)         Longest (ps)
=============  ======  ====================  ====================
``clk``        SS      315.4 and 324.5       431.9 and 458.3
``clk``        TT      241.8 and 241.8       340.3 and 356.9
``clk``        FF      201.7 and 198.3       290.8 and 301.6
``scan_clk``   SS      299.8 and 305.5       417.6 and 442.0
``scan_clk``   TT      227.2 and 226.3       326.6 and 343.6
``scan_clk``   FF      187.4 and 183.8       277.3 and 289.5
=============  ======  ====================  ====================

These figures include the derates of the block's constraints. The func
models give ``scan_clk`` no arcs, since mode func holds ``scan_mode`` low;
its figures come from the shift models. The models were written without
input drivers, because a model would otherwise count the clock port's
driver into every arc.

Timing at sign-off
------------------

Release 1.0 was signed off by run ``signoff-5`` (``make signoff`` from a
clean checkout of the release commit, under the sign-off command's release
bars, recorded in ``runs/``; ``signoff-4``, the same without the release
bars, gave the same figures). Its reports, in
``build/signoff/full/timing/MODE/CORNER/``, hold the worst paths of each
group (``setup.rpt``, ``hold.rpt``) and the port budgets as the timer held
them (``effective.sdc``). Worst slack by mode, corner and path group, with
5% derates on cells and nets, 10% on the memories, and the uncertainties of
the constraints:

=====  ======  ==========  ========  =========================================================
Mode   Corner  Check       Slack     Worst path
=====  ======  ==========  ========  =========================================================
func   SS      setup, clk  +29.3 ps  ``g_core[0].u_core.muldiv.sum[20]`` to ``sum[51]``
func   SS      outputs     +139.4    ``u_egress.stream_data[504]`` to ``m_axis_tdata[504]``
func   SS      ``rst_n``   +162.6    ``rst_n`` to ``reset_root`` (bound of one period)
func   SS      hold        +20.6     ``g_core[2].u_core.fetch.lane0_body[47]`` to
                                     ``u_ingress.write_way[0]`` (scan input)
func   TT      setup, clk  +157.4    ``scan_in[2]`` to ``u_map_engine.u_probe.u_valid.valid[941]``
func   TT      hold        +13.2     ``g_core[1].u_core.issue.execute_muldiv[5]`` to
                                     ``g_core[1].u_core.memory.held[40]``
func   FF      setup, clk  +206.3    ``g_core[0]`` context memory to ``drain.drain_word[2]``
func   FF      hold        +1.7      ``u_ingress.write_key[4]`` to
                                     ``u_map_engine.u_write.held_key[4]``
func   FF      outputs,    +54.8     ``u_egress.stream_data[101]`` to ``m_axis_tdata[101]``
               hold
shift  SS      setup       +2,883.6  ``scan_en`` to ``u_egress.g_lane[1].u_lane.g_word[3].word[23]``
shift  SS      outputs     +4,461.4  ``g_core[1].u_core.muldiv.digits[63]`` to ``scan_out[13]``
shift  FF      hold        +1.7      ``u_ingress.write_key[4]`` to
                                     ``u_map_engine.u_write.held_key[4]``
=====  ======  ==========  ========  =========================================================

The port registers lie within 10.6 ps of their mean arrival at SS (limit
41.7 ps), 7.5 ps at TT and 8.2 ps at FF, so the port budgets above hold as
stated from that mean. Paths through the memories rest on their
typical-only views and are estimates.

Reset
-----

``rst_n`` is asserted asynchronously and released through the block's
two-stage synchronizer. The cycles at which the streams stop and start
again around a reset are given in the specification (interface, section
Reset). Its edge numbering (edge 0, and a header accepted at edge 4) holds
only where the release of ``rst_n`` meets the block's bound below. A
release inside the recovery window of edge 0 can leave the block in reset
one edge longer, so that beat 0 of a header at edge 4 is ignored and its
beat 1 is discarded. ``rst_n`` must be low at one rising edge of ``clk`` at
least.

The block bounds ``rst_n`` from its pin to the synchronizer at one period
without clock latency (``set_max_delay -ignore_clock_latency``) and gives
the chip half of that period as input delay. A Liberty check arc counts
from the clock pin through the insertion delay, so the models cannot carry
this bound, and they give ``rst_n`` a setup check that reads 227 to 354 ps
more slack than the block has. The chip should time ``rst_n`` with the
block's own delay from the pin to the synchronizer, setup included: 254 ps
at SS, 171 ps at TT and 125 ps at FF.

Scan
----

There are 16 chains of 1,396 or 1,397 scan flops, from ``scan_in[n]`` to
``scan_out[n]``. ``scan_mode`` high selects ``scan_clk`` and bypasses the
reset synchronizer, and ``rst_n`` must then stay high while the chains
shift and capture. ``scan_en`` high shifts, and it also opens every clock
gate. The scan flops drive the next stage from an inverting output, so
some chains invert from end to end; the chain file that the flow writes
(``scan_chains.tsv``) gives each chain's length and inversion, and each
register's place in it. ``scan_out`` is low while ``scan_mode`` is low.

Power
-----

The block carries its own M8 (horizontal) and M9 (vertical) mesh, 2 um
straps on a 6 um pitch for each rail, and expects 28 bumps of 16 um on a
50 um pitch, 7 columns by 4 rows centred on the die, VDD and VSS
alternating in both directions. Bump centres, from the block's lower left
corner:

==========  ======  ======  ======  ======  ======  ======  ======
y / x (um)  14.16   64.16   114.16  164.16  214.16  264.16  314.16
==========  ======  ======  ======  ======  ======  ======  ======
158.16      VSS     VDD     VSS     VDD     VSS     VDD     VSS
108.16      VDD     VSS     VDD     VSS     VDD     VSS     VDD
58.16       VSS     VDD     VSS     VDD     VSS     VDD     VSS
8.16        VDD     VSS     VDD     VSS     VDD     VSS     VDD
==========  ======  ======  ======  ======  ======  ======  ======

The same list, with the feed points on the M9 straps under each pad, is
``flow/catalpa/bumps.toml``. The map assumes the chip's 50 um bump grid
with a VDD site at the block's first bump, (14.16, 8.16) um. A shift by one
pitch swaps VDD and VSS, so copies of the block stand on a multiple of
100 um in each direction, 200 um north to south and 400 um east to west for
this die. The pads come within 0.16 um of the north and south edges.

At the peak workload, every core dual-issuing, a map probe nearly every
cycle and a memory access in every issue cycle, the block draws 196.2 mW at
TT (0.7 V, 25 C), 280 mA in each rail, and 350 mA at 1.25 times that power.
The static drop from the bump footprints to the cells is 1.98% on VDD and
2.21% on VSS at that power, which scales to 2.48% and 2.76% at 1.25 times
it, against the specification's 3% (runs ``power-1`` and ``signoff-5`` in
``runs/``, averaged over the steady stream of the workload, 4,224 to
8,476 ns). The drop in the
bumps, the package and the board comes on top of it and is the chip's to
budget.

The memories draw 149.9 mW of that power. Their Liberty views carry
internal power of their own, and sign-off adds the specification's access
power (2.0 mW for each 256x128 RAM, 1.2 mW for each 256x64, 0.8 mW for each
64x64 register file and 0.5 mW for each 32x46, at one access a cycle) to it.
The specification states that the memory models carry no power, but the
kit's views do, so the power and the drop count both, and the grid was
sized for the sum. The memories' views are also typical-only, so the power,
the drop and the memory paths at SS and FF are estimates.

Release 1.1
-----------

Release 1.1 adds the 64-bit immediate load inside the cores as a
functional ECO on the routed database of release 1.0. Releases 1.0 and 1.1
are replaced by release 1.2.1 (below). Nothing at the
block's boundary is meant to change: the ECO's sign-off configuration holds
the ports, pins, pin order, outline, clock tree, placement of every old
cell and the M8, M9 and V8 power layers equal to release 1.0 (its
``[frozen]`` table), so the abstract, the bump map and the grid are those
of 1.0. ``make RELEASE=1.1 views`` writes the same set of files as above
into ``build/eco/flow/results/views``; the timing models and parasitics of
1.1 differ from those of 1.0 only by the new cells inside the cores. In
the release run of 1.1 (``signoff-7``) the sign-off command found no
change in any frozen item, and ``make check-views`` passed on the views of
1.1, with every port's slack in the models within 3.96 ps (SS), 2.91 ps
(TT) and 2.40 ps (FF) of the routed block. The release table in the README
says which release is signed off.

Release 1.2.1
-------------

Release 1.2.1 is the 1.25 GHz grade of release 1.1, placed and routed anew
for a period of 800 ps, with two mends of its RTL (README, section Status).
It replaces releases 1.1 and 1.2, which carry the defects that it mends,
in the same slot of the chip, and serves a 1.2 GHz slot as well. Its
views are written by ``make RELEASE=1.2 views`` into
``build/grade/flow/results/views``, with the same file names as above.

What does not change for chip integration:

* The outline, the ports, the pin positions and their order, and the abstract:
  the floorplan reads the macro places, pin channels and pins from release
  1.0's routed DEF, and the grade's sign-off configuration holds the ports,
  pins, pin order and outline equal to 1.0 (its ``[frozen]`` table). The
  grade's ``catalpa.lef``, written from its routed block, is byte for byte
  that of release 1.0.
* The bump map and the whole power grid. The M8, M9 and V8 layers are frozen
  in the sign-off configuration, and the project's own check (``make
  RELEASE=1.2 special``) holds every special wire and via of VDD and VSS on
  every layer equal to release 1.0's.
* The port budgets in ps (west input delay 330 ps, east output delay 420
  ps), the shift clock of 10 ns, the reset and the scan chains' ports.

What changes:

* ``clk`` has a period of 800 ps at SS, with the same uncertainties. The
  functional constraints of the grade, ``catalpa_func.sdc`` among its views,
  carry that period, and the block's own share of the port paths is 445 ps
  west and 355 ps east.
* The scan chains. The mends add 32 flops to each core, so the 16 chains
  hold 22,474 scan flops, 1,404 or 1,405 each, stitched anew.
* The Liberty timing. The cells, their sizes and the tree differ from 1.0,
  so every arc in the timing models is new. The insertion delay from the
  clock pins, as the grade's models carry it (rise and fall, at an input
  transition of 0), is:

  =============  ======  ====================  ====================
  Clock          Corner  Shortest (ps)         Longest (ps)
  =============  ======  ====================  ====================
  ``clk``        SS      350.4 and 343.8       432.8 and 442.2
  ``clk``        TT      265.6 and 260.8       328.8 and 336.8
  ``clk``        FF      219.1 and 210.5       273.6 and 278.7
  ``scan_clk``   SS      333.8 and 321.8       418.1 and 427.1
  ``scan_clk``   TT      250.2 and 243.5       314.9 and 324.0
  ``scan_clk``   FF      204.3 and 194.2       259.9 and 266.9
  =============  ======  ====================  ====================

  At SS the shortest are 19 to 35 ps longer than release 1.0's and the
  longest about the same (rise) or 16 ps shorter (fall), so a chip-level
  tree balanced to 1.0's models must be balanced again.
* The power. At the heaviest-draw workload, over the same window of the
  workload run at 800 ps, the block draws 205.4 mW (run ``grade-3``),
  of which the memories take 155.5 mW at the specification's access power
  for 800 ps. The static drop is 2.06% on VDD and 2.27% on VSS, within the
  2.4% at the measured power. These figures rest on the memories' assumed
  power and are estimates.

``make RELEASE=1.2 check-views`` compares the grade's timing models with its
routed block port by port; every port was within 3.93 ps (SS), 3.10 ps (TT)
and 2.55 ps (FF). In its whole sign-off run (``grade-3``) at 800 ps, setup
was +45.2 ps at SS (a core's control operation in execute into its
scoreboard), hold +0.44 ps at FF (a scan path from core 1's lane 1 register
into core 3's lookup queue), the east outputs +94.2 ps and the west inputs
+51.7 ps at SS (the valid input into the ingress's clock gate), and the port
registers lay within 14.2 ps of their mean arrival (limit 40 ps).
