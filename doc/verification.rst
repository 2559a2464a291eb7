Verification
============

The block is verified against the Catalpa interface specification by a
reference model and a self-checking testbench, both written from the
specification alone. The model (``model/``) gives the expected output beats
and their cycles for an input stream; ``tests/cases/generate.py`` runs it
with fixed seeds and writes one case file per bench run. The bench
(``tb/catalpa_tb.sv``) drives the west stream and reset from a case file and
checks every bit of the east stream in every cycle after reset has acted.

Programs in the cases either exit well inside the budget, by bounds that the
model applies to each instruction, or never exit. A program whose result
depends on cycles (``ktime``) reduces it to a fixed verdict itself, for
example by comparing the lookup bound of 12 cycles.

Bench runs
----------

=========================  =================================================================
Run                        Checks
=========================  =================================================================
``test=workload``          320 headers at the full rate, every core dual-issuing in endless
                           loops with lookups, stack and context traffic; prints the latency
                           and interval figures
``test=lookup``            ``ktime`` at the first issue cycle, the lookup bound, first and
                           second bucket hits and misses, bursts that fill every lookup
                           queue, keys forwarded from the previous instruction
``test=overrun``           overruns with a divide, a multiply and lookups in flight, followed
                           by packets on the same core that use those registers, and
                           overruns that leave stale lookups in the core and the map engine
                           (below)
``test=config``            program reload under traffic, cores missed on purpose, map writes
                           under full lookup load, register reads and writes, counters
``test=spacing``           headers one cycle inside the spacing rule, exactly at it, bursts
``test=reset``             reset in traffic, a header at the first allowed edge, reset released
                           between two beats, malformed beats
``test=map``               keys 0 and all-ones in a second bucket, erased entries, one key in
                           two ways, races with writes, a sweep of all 1,024 entries
``test=context``           early loads while the previous packet drains, late stores,
                           unaligned and wrapping accesses, the stack
``test=instructions``      every opcode with K and X, shift edges, division by zero, byte
                           swaps, jumps, illegal encodings, multiply and divide hazards
``test=random +seed=N``    random programs and traffic, seeds 1 to 3
=========================  =================================================================

The twelve runs take about 3 s of simulation together in Verilator.

Stale lookups
-------------

A program that overruns can leave lookups in its core's queue and in the
map engine, whose results come back while the core's next packet runs. The
next packet starts a new generation, and a result of an older generation
must neither write its register nor clear its busy bit.

``test=overrun`` ends with three pairs of rounds. In the first round of a
pair every core streams lookups into R2, R4 and R6 to R9 from cycle 20, 32
or 44 until its budget ends. Each key hits only in its second bucket, and
each value is the next key of a closed chain, so a lookup waits only for the
last result of its own register and the queue and credits of every core
stay busy. In the second round every core looks up two other keys into R2
and R4 at its first issue cycles. It reads both at once into its verdict,
stores them to context words 1 and 2, and stores them again to words 3 and
4 after cycle 40. The model's late bound for these packets allows 30 cycles
a lookup, since the map engine is loaded.

A simulation of this run with a monitor on the cores (not part of the
bench) showed lookups still queued at 4 of the 12 program starts, a stale
result for R2 or R4 arriving between the new packet's lookup and its own
result in 7 of the 12 packets, and the generation wrapping from 15 to 0 in
the last pair of rounds. The new packets issued their exit between slots
45 and 49.

Three faults were put by hand into a copy of the RTL, one at a time. Each
made ``test=overrun`` fail, and the other eleven runs caught none of them.
The RTL's own assertions were left out for the third, which trips one of
them first.

=================================================  =====================================
Fault                                              First failure
=================================================  =====================================
a result is written whatever its generation        cycle 3358, ``flush follower 0 0``
a result of any generation clears its busy bit     cycle 3358, ``flush follower 0 0``
a program start keeps the queued lookups           cycle 3358, ``flush follower 0 0``
=================================================  =====================================

Mutants and coverage
--------------------

The sign-off command draws its mutants from the RTL. Its mutant and
coverage checks were run on the RTL of commit ``3f11042`` with the bench and
cases described here (``signoff run signoff/catalpa.toml --only
mutants,coverage``, seed 1, and the mutant check again with ``--seed 2``):

=====================================  ==================  ==================
Figure                                 seed 1              seed 2
=====================================  ==================  ==================
mutants caught, all modules            27 of 30            29 of 30
mutants caught, control logic          18 of 20            17 of 20
mutants proved equivalent and redrawn  1                   1
lines covered                          956 of 956 (100%)   not run
branches covered                       383 of 385 (99.5%)  not run
=====================================  ==================  ==================

The two branches missed are the scan mode arms of ``clock_mux`` and
``reset_sync``. The mutant figures are those that the same seeds gave on
commit ``bdc2f68``, before the stale-lookup rounds. Neither draw places a
mutant in the generation compare or in the flush of the lookup queue. No
test written from the specification reaches the survivors, for these
reasons:

=========================================  ============================================================
Survivor                                   Reason
=========================================  ============================================================
pending table read enable stuck at 1       the entry is used only in the cycle after a result, when the
(core 3, seed 1)                           read was enabled anyway
an egress buffer word also written at      words arrive in order, so the word is rewritten with its own
another index (lane 1, seed 1)             data before the beat leaves
a core's beat 0 flag stuck at 1            the ingress sends beat 1 to a core only right after its beat 0
(core 2, seed 1)
core 1 never merged onto lane 0 (seed 2)   with four cores, core 1 always drains on lane 1
tag 2 never offered by the tag allocator   a skipped tag changes nothing until the other 31 are
(core 0, seed 1, and core 2, seed 2)       outstanding in one core, and the queue, the credits and the
                                           map pipeline keep about 8
illegal instruction never flagged          the core then stalls on the instruction until slot 59 and
(core 2, seed 1)                           overruns, which is the outcome that the specification gives
                                           an illegal instruction (below)
lane 0 always marked as writing (core 0,   issue rate only (below)
seed 2), a lane-0 multiply, divide or
lookup never paired (core 2, seed 2)
=========================================  ============================================================

An illegal instruction is visible at the ports only through the default
verdict and the stores issued before it, and the specification gives an
overrun the same verdict and stores. No register of the interface
specification counts or records illegal instructions, and the header leaves
at cycle 80 however its program ended. A core that stalls on an illegal
instruction issues nothing after it, so it also writes nothing that a port
shows. ``test=instructions`` checks the verdict and the stores of every
illegal encoding.

The two pairing survivors only lower the issue rate. A program that ends
inside its budget only when its pairs issue together would show them by its
verdict, since the core would then overrun and take the default verdict.
The specification allows such a core, as it requires no instruction to
issue with another. The model therefore bounds every program between two
instructions a cycle and one, and rejects a program whose verdict differs
between the bounds. A test needs a pairing rule in the specification and a
late bound in the model that follows it. It would also need a tight margin.
A lane-0 multiply that does not pair costs one cycle, and the next multiply
waits for the unit, so a program holds only a few of them in 53 issue
cycles, and it must end within that many cycles of slot 59.

Known gaps of the bench: the pairing rate is not checked, counter wrap at
2^32 is not run, the per-core 64-cycle spacing rule cannot be broken alone
with four cores, and scan mode is not exercised by the bench.

Checks of the netlists and the layout
-------------------------------------

These short checks are the project's own and cover what the sign-off
command does not measure. Each was run once on a bad input and failed.

=========================  ============================================  ==========================================
Target                     Checks                                        Bad input that failed
=========================  ============================================  ==========================================
``make check-stage``       unmatched constraints, unconstrained points,  a value macro moved onto its neighbour
                           negative slack, illegal macros, unconnected
                           supplies, unrouted nets, router violations
                           of a stage, apart from ``signoff/pending``
``make check``             utilization, halos, pin sides, macro          a program macro turned R180
                           orientation, routing layers, scan flops
``make targets``           utilization, SLVT share, outline aspect,      every RVT cell renamed SLVT on a 1.5:1 die;
                           signal layers, utilization at freeze (62%     one routed segment moved to M8; the placed
                           on the floorplan, within half a point)        DEF (64.2%) judged as the floorplan
``make equiv``             the layout's netlist equals the RTL, with     an inverter turned into a buffer
                           ``scan_en`` held low
``make xcheck``            four-state start: no unknown control output   a unit reset register's input cut
                           after reset, data 0 while idle
``make scanshift``         a pattern shifted through every chain         one register skipped in chain 5
=========================  ============================================  ==========================================

On the routed block (run ``route-1``) all pass but ``xcheck`` on the layout's
netlist, where ``scan_out`` of chains 3, 6 and 10 stays unknown after reset,
since those chains end on flops without a reset.
