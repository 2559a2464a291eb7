mend-1: two defects of the grade's RTL, mended and laid out again
==================================================================

Two defects were found in release 1.1's RTL, which release 1.2 carried
unchanged. Both show only under load or around a reset, which no run of
the bench had reached.

Late lookup results
-------------------

The issue stage holds a lane 1 ALU instruction (a call of ``ktime``
decodes as one) in a cycle in which a lookup result reaches the core,
because the result takes that lane's write port in the next cycle.
``core.sv`` gave it the map engine's ``result_valid`` for every result.
The lookup unit reads the result's pending entry, with its packet
generation, only in the next cycle, and drops a result of an ended packet
there without writing, so the port stayed free while the pair was held
all the same. Under load such a result can reach the next packet on the
core in any cycle, and a program planned to its last issue cycle could
then overrun, depending on the packet before it. The interface
specification says that nothing of a packet reaches the next one.

The case ``late_results`` (played after ``overrun``) alternates on every
core a leader that ends with lookups in the map engine and a follower
whose first word pairs ``mov r8, 1`` with ``ktime``, so that word 1 of its
output must be 7. On the unmended RTL (run ``cases-4``)::

    ERROR cycle 1902: beat 0 of the header of cycle 1822 differs [paired run after exit 42 lookup second]
          context word  1: expected 0000000000000007 got 0000000000000008
          context word  2: expected 000000000000000a got 000000000000000b

and 61 of the 128 followers were wrong in a build of the bench with its
error limit raised.

The mend (``grade/rtl.patch``) marks in the lookup unit every tag that is
still outstanding when a packet starts, 32 flags a core, each cleared
when its result is seen, and only a result whose tag is not marked holds
lane 1. A new assertion, ``a_stale_dropped``, holds the mark equal to the
generation compare for every result. No other use of a result's arrival
has the same cause: the pending memory's read and the freeing of the tag
must act on every result, and the register write and the scoreboard's
release already follow the generation.

Short reset
-----------

``first_hit_latency`` and ``first_miss_latency`` in ``map_engine.sv`` take
their antecedent five and four cycles back and were disabled only while
the engine's reset was high in the current cycle. A pulse low at one to
three edges keeps the unit's reset high for five cycles, so at the fifth
edge after it the check read a lookup sent into the idle engine just
before the reset, which the reset had cleared as it should, and stopped
the simulation. The case ``short_resets`` (played after ``reset``) has 60
resets low at one, two and three edges with lookups in flight on every
core. On the unmended RTL (run ``cases-4``)::

    %Error: map_engine.sv:208: Assertion failed in catalpa_tb.dut.u_map_engine.g_latency[0].first_hit_latency: 'assert' failed.

in reset 21 (three edges); resets 22, 23 and 26 fire it too. With the
assertions left out every output beat matched the model, so the logic was
right. The mend requires the unit's reset low in every cycle of each
window. No other assertion of the RTL looks back more than one cycle;
``retry_kept`` looks one cycle ahead, and its attempt is disabled if reset
rises within it.

Layout
------

The mend changes the netlist, so the grade was synthesized, placed and
routed again with its own stage scripts and settings, unchanged (run
``mend-layout``, ``make RELEASE=1.2 gds`` from commit ``549507d``). The
grade now reads its RTL from ``build/grade/source``. Building the grade
first in an empty build folder exposed a fault of the Makefile: release
1.0's flow ran in a sub-make that inherited the grade's ``SDC_FILE``, so
1.0 was placed and routed at 800 ps and its routed DEF came out with MD5
e18249c48a80bee410271b4612380246 instead of the signed-off one. Each
release now exports its own layout SDC, and the same order gave 1.0's
93a62ac236751af7c7587611cc1260b7 again.

===============================  ==========================  ==========================
Figure                           release 1.2 (``grade-2``)   mended (this record)
===============================  ==========================  ==========================
synthesized cells (synthesis)    94,556                      95,188
scan flops                       22,346                      22,474
tree levels, buffers of fanout   15; 181                     12; 62
one to three
register insertion at SS         468.6 to 501.7 ps           441.2 to 477.3 ps
                                 (mean 482.5)                (mean 458.0)
port registers from their mean   10.5 ps                     12.3 ps
arrival at SS (flow's report)
setup at SS (``mend-quick``)     +18.5 ps                    +45.2 ps
hold at FF (``mend-quick``)      +1.3 ps                     +0.44 ps
===============================  ==========================  ==========================

The worst setup path at SS now runs from the control operation in a
core's execute stage into its scoreboard (``issue.execute_control[16]`` to
``scoreboard.busy[4]``, core 2). The next are a map buffer's valid flag
into the probe's bucket (+48.3 ps) and the multiply-divide, which bound
release 1.2 and now read +50.1 ps at the worst. The worst hold path at FF is a scan path from
core 1's lane 1 register into core 3's lookup queue (``fetch.lane1_body[32]``
to ``lookup.gen_entry[1].stored_key[36]``, scan input), +0.44 ps. The
tree came out three levels shallower, with a third of the balancing
buffers, and 14 ps longer on average than release 1.0's rather than 39.
The placement that made release 1.2's tree deeper is gone with it, so its
cause was not traced further.

On this layout the flow's rules on the routed database (``make
RELEASE=1.2 check-stage STAGE=route``, 8 of 8), the special wiring against
release 1.0 (218,932 shapes, 0 differ) and the equivalence of the routed
netlist with the mended RTL passed. The sign-off command's ``slack`` (42 of
42) and ``electrical`` (13 of 13) checks passed (run ``mend-quick``, 18
minutes). Its function checks (run ``mend-fn``: lock, design, bench,
coverage, faults) passed, with all 17 planted faults caught, the two of
the mend among them. The whole sign-off follows in ``grade-3``.
