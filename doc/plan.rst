Catalpa block plan
==================

``catalpa`` is the packet-program engine of the DPU. Four eBPF interpreter
cores share one hash-map lookup engine, and the block is built flat in ASAP7
with 24 SRAM macros and about 80,000 placed cells. It closes at 833 ps
(1.2 GHz) at SS, 0.63 V and 100 C. What the block does at its ports is given
in the Catalpa interface specification; this plan gives the structure behind
it, the floorplan, the clocking and the budgets.

Rate and size
-------------

Eight blocks together carry 400GbE at minimum frame size, so each block takes
one 120-byte header every 16 cycles. A core owns a header for a 64-cycle
slot, so four cores keep up with that rate, and the spacing of accepted
headers is ``floor(64/CORES)``. ``CORES`` in ``catalpa_pkg`` may be set from
2 to 6; it is 4.

Units
-----

==============  =======  ===============================================================  ===================
Unit            Count    Function                                                         Macros
==============  =======  ===============================================================  ===================
``ingress``     1        input registers, header finding, spacing rule, configuration     none
                         decode, dealing to the cores in turn
``core``        CORES    dual-issue eBPF interpreter with lookup queue and scoreboard     program, stack,
                                                                                          context, pending
``map_engine``  1        arbitration, two hashes, probe pipeline, four-way compare,       4 key, 4 value
                         second probe, result return, 1,024 valid flops, writes
``egress``      1        two drain lanes, two 1024-bit buffers, verdict insertion,        none
                         output registers
``csr``         1        control, default verdict, entry table, counters                  none
wrappers                 ``sram_1rw``, ``sram_1r1w``, ``clock_gate``, ``clock_mux``,
                         ``reset_sync``
==============  =======  ===============================================================  ===================

The interfaces between the units are given in the Catalpa unit interfaces
document.

Memories
--------

Every SRAM sits behind a wrapper. The kit's register-file models have the
wrong ports, and its RAM model ORs a write into the old word, so the project
simulates all four macros with its own models. The macros' Liberty has only a
typical view, so figures that rest on it are estimates.

=================  ======  ===================  ============  ======  ==============  ========
Use                Per     Macro                Words x bits  Ports   Size (um)       mW
=================  ======  ===================  ============  ======  ==============  ========
program            core    fakeram_256x128      256 x 128     1RW     16.72 x 84.0    2.0
stack              core    fakeregfile_64x64    64 x 64       1R1W    8.36 x 28.0     0.8
header contexts    core    fakeregfile_64x64    64 x 64       1R1W    8.36 x 28.0     0.8
pending lookups    core    fakeregfile_32x46    32 x 46       1R1W    6.08 x 16.8     0.5
map keys           way     fakeram_256x128      256 x 128     1RW     16.72 x 84.0    2.0
map values         way     fakeram_256x64       256 x 64      1RW     16.72 x 42.0    1.2
=================  ======  ===================  ============  ======  ==============  ========

The power column is the specification's figure per macro at one access a
cycle, which the specification gives because it takes the models to carry
no power. The kit's Liberty views do carry internal power, and sign-off
adds the specification's figure to it (see the power section of the
integration notes). With four cores the macros take 16,326 um2 and 29.2 mW
by the specification's figures alone.

Header flow
-----------

Slot cycles count from a header's first input beat (cycle 0).

===========  ======================================================================
Slot cycle   Work
===========  ======================================================================
0, 1         beats on the west port
1, 2         beats in the ingress input register; header finding and spacing rule
             on beat 0 in cycle 1
2, 3         beats on the deal bus from the ingress output register
4            header buffer (1024 flops) full; program counter takes the entry point
4 to 19      header buffer copied into the context memory, one word a cycle
7 to 59      issue window (53 cycles)
62 to 77     context words read from the context memory
64 to 79     context words in the core's drain register, on drain lane ``k mod 2``
65 to 80     context words in the egress lane register
80, 81       output beats in the egress output register, on the east port
===========  ======================================================================

Beat 0 is dealt before beat 1 has been seen, and a core starts a slot only
when beat 1 follows. The spacing rule is checked on beat 0, so a core that
receives a beat 0 is never still reading its header buffer.

A packet's drain overlaps cycles -2 to 13 of the next packet on the same
core. The two use different contexts, the drain on the read port and the
copy on the write port, and loads of the new packet read the header buffer
until the copy ends, so neither waits. The last issue cycle leaves two cycles
for a store to reach the context memory before the drain reads word 0.

Header ``k`` drains on lane ``k mod 2`` into egress buffer ``k mod 2``. A
lane carries 16 words in every 32 cycles at four cores, and at six cores
(spacing 10) headers ``k`` and ``k+2`` on one lane are 20 cycles apart, so
the lanes keep up over the whole allowed range of ``CORES``.

Clocks, reset and test
----------------------

``clk`` and ``scan_clk`` meet in one ``clock_mux`` near the north pins,
selected by ``scan_mode``, and the tree is built from the mux output. In mode
``func`` the timing holds ``scan_mode`` and ``scan_en`` at 0. In mode
``shift`` ``scan_mode`` is 1, ``scan_clk`` runs at 10 ns and ``scan_en`` is
left free, so both the functional and the scan paths are timed.

``rst_n`` enters ``reset_sync``, with asynchronous assertion and a two-stage
synchronized release, then one root register in the top and one input
register in each unit. In scan mode the synchronizer is bypassed. This is the
only crossing into ``clk``.

Every flop outside the synchronizer becomes a scan flop (``SDFH``, whose
output is inverted) in the layout, in 16 chains stitched by location. Clock
gates (ICG, test enable from ``scan_en``) cover the register file, header
buffers, lookup queues, egress buffers, multiply-divide and the map pipeline.
A ``clock_gate`` opens while its unit is in reset, so that a synchronous reset
reaches flops behind a closed gate. The SRAM clock pins hang on the register
tree, not on a separate macro tree, to keep macro and flop arrivals together.

Timing budgets
--------------

The period is 833 ps. Setup uncertainty is 25 ps and every cell and net is
derated by 5% (10% on the SRAM macros), so a register-to-register path has
about 760 ps of logic and wire after a flop's clock-to-output and setup.

================================  ==========================================================
Path                              Budget
================================  ==========================================================
west input to input register      833 - 330 - 25 = 478 ps, so the input register sits at
                                  the west pins with only its port buffer in front of it
output register to east port      833 - 420 - 25 = 388 ps, so the output register drives
                                  the east pins through their port buffers
map key read and compare          SRAM clock-to-output 218 ps, 240 ps derated, leaves about
                                  500 ps for four 128-bit compares into a registered hit
                                  vector; the value select is the next stage
lookup write-back loop            result register, pending entry, register write and busy
                                  bit clear, then the dependent pair issues next cycle
deal bus and drain lanes          a register at each side of the SRAM field, about 100 um
                                  of buffered wire on M5 to M7 in one cycle
================================  ==========================================================

Port budgets count from the mean clock arrival at the registers, so the
clock latency cancels. What remains is that the port registers on the west
and east edges must arrive within 5% of the period of that mean.

Floorplan
---------

The outline is 2:1, with the long axis west to east, sized at RTL freeze for
62% utilization (cells, taps and macros over the core). The frozen netlist,
with its registers swapped for scan flops, has 93,759 cells of 15,943 um2,
and the taps take 318 um2 and the 24 macros 16,326 um2, 32,587 um2 in all.
At 62% that needs 52,560 um2, which at 2:1 is a core of 324.00 x 162.00 um
(6,000 sites by 600 rows). It fills 62.1%. A margin of 2.16 um (eight rows)
on every side gives a die of 328.32 x 166.32 um.

From west to east:

1. ingress, against the west pins;
2. core 0 and core 2, each a full-height slice;
3. the map engine in the middle: four columns of one key over one value
   macro (126 um tall), mirrored in pairs so that their pins face the compare
   logic between them;
4. core 1 and core 3;
5. egress, against the east pins.

Even cores sit west of the map and odd cores east of it, so consecutive
headers alternate sides. Each core keeps its program, stack and context
macros in one column (140 um) on one side of its slice, with the pending
macro beside the context macro, pins facing its logic. Macros are R0 or MY.
The north pins sit above logic, not above macros. Channels at macro pin
edges leave room for hold buffers.

Power grid
----------

Bumps on a 50 um pitch cover the block, VDD and VSS alternating in both
directions. The array is centred on the die and holds every position whose
16 um pad lies on it, 7 columns by 4 rows (14 bumps a rail). They feed M9
(vertical) and M8 (horizontal) straps of 2 um, M8's widest metal, on a 6 um
pitch a rail, at the 1 um spacing that the rules require of wide metal. M9
has no width limit in the technology LEF and matches M8; wider M9 straps are
the reserve if the drop grows.
M7 straps of 0.288 um on a 5.4 um pitch a rail take the current down to the
cell rails on M1 and M2 through stacked vias. Signals use M1 to M7 only.

The memories draw most of the power. Their Liberty views carry internal
power, and sign-off adds the specification's access power to it, so at the
workload's activity each RAM draws about 5.4 mW and each register file about
7 mW, 150 mW of the block's 181 mW (run ``signoff-1``). The register files
draw that on 102 to 234 um2 each, so they get M7 straps of their own on a
1.08 um pitch, which join each of their M4 supply bars to the M8 straps
through five via stacks or more. The RAMs keep the core's M7 straps, which
leaves M6 over them to the signals that cross the columns.

The limit is 3% static drop per rail at 1.25 times the workload's peak power.
Static drop scales with current, so the limit at the measured power is
3% / 1.25 = 2.4% of the supply, 16.8 mV at the typical corner's 0.7 V at
which power is measured. The sign-off feed points are the bump footprints,
points a strap width apart on every strap of the bump's rail under its pad,
never the whole straps. The grid was sized against the drop that the flow's
own analysis found with sign-off's instance power of run ``signoff-1``. Like
every drop figure here, these rest on the specification's memory power and
are estimates:

======================================================  ======  ======
Grid                                                    VDD     VSS
======================================================  ======  ======
18 bumps, M8 and M9 1.6 um on 8 um, core M7 only        8.7%    7.6%
28 bumps, M8 and M9 2 um on 6 um, core M7 only          5.3%    5.0%
as above, register file M7 on 2.16 um                   2.4%    2.8%
as above, register file M7 on 1.08 um                   1.9%    2.0%
as above, RAMs also on 1.08 um                          1.9%    2.0%
======================================================  ======  ======

The grid of the last row but one was built. At the heaviest draw that the
specification names, measured over the steady stream of the workload run,
the block draws 196.2 mW and the drop is 1.98% on VDD and 2.21% on VSS (run
``power-1``), also an estimate.

Release 1.2: the 1.25 GHz grade
-------------------------------

Eight blocks at 1.2 GHz take 8 x 1.2 GHz / 16 = 600 Mpps, against the 595.2
Mpps of 400GbE at 64-byte frames (84 bytes on the wire with preamble and
gap), a margin of 0.8%. At 1.25 GHz they take 625 Mpps, a margin of 5%.
Release 1.2 is that grade. It holds release 1.1's RTL, cycle for cycle, and
is synthesized, placed and routed anew for a period of 800 ps. Release
1.2.1 is the same grade with two mends of that RTL (``grade/rtl.patch``),
so that it keeps the cycles that the specification states: 32 flags in each
core's lookup unit mark the tags still outstanding when a packet starts,
so that only a result of the running packet holds a lane 1 ALU
instruction, and the map engine's latency assertions look at no cycle of
its reset. It is laid out anew with the same stage scripts and settings. It drops into
the slot of the 1.2 GHz part, so the outline, ports, pin positions and
order, bumps, the 24 macros at their places and the whole power grid are
those of release 1.0. The floorplan stage reads the macro places, the pin
channels and the pins from release 1.0's routed DEF and builds the grid with
the same script, and the grade's special wiring is checked against 1.0's on
every layer.

The port budgets are the neighbours' figures and keep their values in ps,
so the block's own share of each port path shrinks by the 33 ps of the
period:

================================  ==========================================
Path                              Budget at 800 ps
================================  ==========================================
west input to input register      800 - 330 - 25 = 445 ps (478 at 833)
output register to east port      800 - 420 - 25 = 355 ps (388 at 833)
north inputs and scan outputs     half the period, 400 ps
register to register              about 727 ps of logic and wire after a
                                  flop's clock-to-output and setup
================================  ==========================================

The east output path of release 1.1 had 139.8 ps of slack, which leaves
about 107 ps at the new share. The port registers must still arrive within
5% of the period (40 ps) of the mean arrival at the registers.

Every setup path group whose slack at SS in the release run of 1.1
(``signoff-7``) was within the 33 ps of the period plus a wanted margin of
10 ps needs a lever that reaches it. There were 29 endpoints in nine groups:

=======================================================  =====  ======  ==================================================
Start to end (any core)                                  Ends   Slack   Lever
=======================================================  =====  ======  ==================================================
``fetch.lane0_body`` to ``issue.execute_b``              1      28.9    sizing and SLVT on the decode cone; skew at the
                                                                        capture register
``muldiv.sum`` to ``muldiv.sum`` (carry-save loop)       6      29.3    sizing, SLVT and placement of the adder; start and
                                                                        end share a leaf, so skew does not reach it
``issue.execute_a`` to the stack memory's write data     1      32.8    placement of the driver at the memory's pins
``fetch.program_memory`` read data to ``lane0_body``     6      34.7    skew: a later capture register, since the memory
                                                                        clock hangs on the register tree
``issue.execute_a`` to ``issue.execute_b``               4      35.7    sizing on the forwarding compare
``muldiv.factor`` to ``muldiv.sum``                      6      36.6    sizing and SLVT, as the carry-save loop
``issue.execute_b`` to the register file                 3      41.3    sizing, skew at the register file's clock gate
``issue.execute_control`` to ``fetch.lane1_valid``       1      41.4    sizing of the issue decision
``fetch.lane0_body`` to ``lookup.lookup_key``            1      42.5    sizing
=======================================================  =====  ======  ==================================================

Synthesis and timing repair size every cell against the constraints'
period, so the first lever on all nine is the grade's own constraints at
800 ps, with the same stage settings as release 1.0. The grade's stage
scripts in ``flow/catalpa_1250`` start as copies of 1.0's placement, tree,
routing and view scripts, and differ only where the grade must (the pins
stay where 1.0 placed them, and the views read the grade's constraints), so
that a lever of the grade never edits a file that release 1.0 or 1.1 builds
from. The tree is already
SLVT (insertion 431 to 465 ps at SS) and its divergent part is derated 5% a
side, so a shorter tree helps only paths between distant leaves and is not
a first lever.

Power rises with the access rate. Per macro at one access a cycle of 800
ps, the specification gives 2.083 mW (256x128), 1.25 mW (256x64), 0.833 mW
(64x64) and 0.521 mW (32x46). Release 1.1 drew 196.5 mW at 833 ps, 149.9 mW
of it in the memories and 3.4 mW leakage. With the dynamic part scaled by
833/800 the grade should draw about 204.5 mW, and the drop on the worst
rail (VSS, 2.21% in 1.1) scales to about 2.30%, against the limit of 2.4% at
the measured power. The grid as sized therefore leaves about 8.6 mW (213.1
mW at 2.4%) for what more SLVT and larger cells add. The grid is not
changed to meet the drop, so a drop over the limit would stand as a miss.
These power and drop figures rest on the specification's memory power and
are estimates.
