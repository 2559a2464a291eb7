route-3: port buffers, scan outputs and hold on routed wires
============================================================

timing-1 found 18 ports that meet logic with no buffer between, and a look
at the scan outputs found more: the synthesized netlist drives each
``scan_out`` bit through a BUFx2 from a tie cell, which the stitch did not
take away, so from the stitch to the clock tree every ``scan_out`` net had
two drivers (the reorder after the tree happened to cut the old one loose).
The stitch now disconnects whatever drives ``scan_out`` and removes the tie
cells and buffers that are left driving nothing. Each chain reaches its
port through an AND with ``scan_mode`` and a BUFx2, both kept from repair and
placed at the pin, so that ``scan_out`` stays low in functional operation as
the RTL has it, also where a chain ends on a register without reset;
``rst_n`` and ``scan_clk`` get a BUFx2 each behind their pins. The shift
constraints give ``rst_n`` the bound of func (one period, no hold or removal
check), with a crossing entry of scheme ``other`` for mode ``shift``.

A first build placed the scan output cells at the chains' last registers,
and sign-off then found the slew of ``scan_out_buffer_13`` at 538 ps against
Liberty's 320 at SS, on the 150 um wire that repair may not buffer behind a
kept cell. At the pin the long wire lies before the AND, where repair buffers
it. The hold fix on the extracted wires now runs up to three rounds, since
a buffer at one memory's write data pin moved the next memory's pins on the
same net under the margin::

    hold: u_map_engine.u_probe.g_key[2].u_key.g_256x128.u_macro/wd_in[66] at 2.5 ps gets a HB2xp67_ASAP7_75t_R
    hold: u_map_engine.u_probe.g_key[3].u_key.g_256x128.u_macro/wd_in[66] at 0.1 ps gets a HB2xp67_ASAP7_75t_R
    [INFO GRT-9010] 32 gcell edges exceed the adjusted capacity by 32 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

===============================  ============  ============
Figure, flow's own timing        route-1       route-3
===============================  ============  ============
setup, SS                        +23.5 ps      +23.2 ps
hold, FF                         +3.2 ps       +3.7 ps
global route, edges over limit   13, then 54   11, then 32
router violations                0             0
cells (no taps, fill, macros)    109,385       110,318
hold buffers, all stages         1,525         1,802
===============================  ============  ============

Setup repair on the global routes puts in hold buffers of its own (481 on
route-3), from the global route estimate, which is pessimistic for hold;
route.tcl does not ask for them and cannot switch them off with OpenROAD's
options. On the first build they lay on the worst setup path and cost it
17 ps.

Not run on route-3: sign-off timing, DRC and LVS of the GDS, power and IR
drop, and the logic checks (equivalence and structure of the routed netlist
with the new scan output gates, crossings). The next build, on the outline
sized for the frozen netlist, takes these changes and is signed off in full.
