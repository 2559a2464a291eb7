cts-2: hold buffers after the clock tree
========================================

The first tree with scan (cts-1) and its forerunners were studied for where
hold repair puts its buffers, with each variant built and repaired at both
corners from one placement and a hold margin of 5 ps. Every buffer was
followed to the pin it pads. With the memories hung on the register tree,
the memory inputs took only 411 of 11,482 buffers; 7,516 sat on scan links,
because the location stitch crosses a leaf of the clock tree at 16,000 of
its 22,328 links, and a link between two leaves misses hold by up to 20 ps
at FF, while a link within one leaf keeps at least 5 ps, mostly 15 to 30.

Three changes cut the count. After the tree, each chain keeps its registers
but takes them leaf by leaf (``scan_order.tcl``), the leaves in the order in
which the chain's slices meet them and in groups of four with the latest
clock first, so that most steps between leaves go to an earlier clock. Hold
repair alone may use the kit's hold buffers (HB1xp67 to HB4xp67), one of
which does the work of two or three BUFx2. The memory clock buffers aim 25 ps
before the registers' mean arrival at SS, which spares most memory inputs
and gave setup slack back on the memory read paths. The tree itself is SLVT
(BUFx4, BUFx8, BUFx12), which shortened the insertion delay at SS from about
540 ps to 405 ps and with it the derated spread of the registers.

::

    [INFO CTS-0911] The tree is balanced: 49 ps are kept back for what cells, legalizing and routing may add
    scan: 283 buffers of the old links removed
    [INFO RSZ-0032] Inserted 1191 hold buffers.

===================================================  ===========  ========  ========
Variant (hold buffers by the pin they pad)           buffers      setup     hold
===================================================  ===========  ========  ========
memories on their own tree (first tree, RVT)         about 9,250  +5.5 ps   +4.2 ps
memories hung, location order, BUFx2                 11,482       +2.3 ps   +5.7 ps
chains by clock leaf, BUFx2                          4,613        +9.3 ps   +6.5 ps
and hold buffers                                     2,851        +19.5 ps  +9.7 ps
and leaves in groups of ten, memories 25 ps early    1,710        +27.1 ps  +10.1 ps
slices and groups of four, stacked macros apart      1,210        +26.7 ps  +8.4 ps
===================================================  ===========  ========  ========

The last row is the flow as committed, on the placement of route-1; the
scan links there are 97 mm long in all, against 180 mm with the first leaf
order. About 680 of its buffers pad register D pins, most of them at the west
input registers: a port's hold
check launches at the early arrival of the mean register and captures at the
late arrival of its own, with no common path to credit, so ``in_data``
misses by about 77 ps at SS before repair.

The slacks are the flow's, from placement estimates. Clocking the input
registers early within the 5% port window would save a part of the port
buffers and was not tried.
