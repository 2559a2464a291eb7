cts-1: scan insertion and the first clock tree
==============================================

Every flop but the two of the reset synchronizer was swapped for an SDFH
after the floorplan, and 16 chains of 1,396 or 1,397 flops were stitched by
location after a first global placement. The tree was built from the clock
mux, with the SRAM clock pins taken off before the tree and hung on the
register tree after it, so that macro and flop arrivals stay together.

================================  ===========  ===========
Figure                            place-1      cts-1
================================  ===========  ===========
worst setup slack, SS             +27.0 ps     +21.3 ps
worst hold slack                  -20.9 ps     +12.2 ps
                                  (ideal)
utilization                       61.9%        68%
SLVT share of cells               12.3%        16.9%
hold buffers inserted             none         3
================================  ===========  ===========

An earlier tree of the same placement, with the SRAMs on a tree of their
own, needed about 9,250 hold buffers, most of them at memory inputs; hanging
the memory clocks on the register tree removed almost all of them.

Scan flops are larger than the flops they replace, so utilization rose from
61.9% to 65% at the floorplan and 68% after the tree. The outline was sized
before scan insertion and must be sized again at RTL freeze.

The four-state check on this netlist found ``scan_out`` unknown after reset
on chains 3, 6 and 10, which end on flops without a reset. Not run: routing,
extraction and any sign-off timing.
