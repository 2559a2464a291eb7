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
                           by packets on the same core that use those registers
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

Mutants and coverage
--------------------

The sign-off command draws its mutants from the RTL. On commit ``bdc2f68``
its mutant check caught 27 of 30 mutants over all modules with seed 1 and
29 of 30 with seed 2, and 18 and 17 of 20 in control logic. Coverage was
99.8% of lines and 99.2% of branches. The survivors of those draws, and why
no test written from the specification reaches them:

=========================================  ============================================================
Survivor                                   Reason
=========================================  ============================================================
pending table read enable stuck at 1       the entry is used only in the cycle after a result, when the
                                           read was enabled anyway
an egress buffer word also written at      words arrive in order, so the word is rewritten with its own
another index                              data before the beat leaves
a core's beat 0 flag stuck at 1            the ingress sends beat 1 to a core only right after its beat 0
core 1 never merged onto lane 0            with four cores, core 1 always drains on lane 1
tag 2 never offered by the tag allocator   needs about 31 tags outstanding in one core; the queue, the
                                           credits and the map pipeline keep about 8
illegal instruction never flagged          the program then stalls until slot 59, which gives the same
                                           verdict and stores
lane 0 always marked as writing, a lane-0  issue rate only; the specification sets no minimum pairing
multiply never paired                      rate
=========================================  ============================================================

Known gaps of the bench: the flush of lookups still queued when a new
packet starts is not reached, counter wrap at 2^32 is not run, the per-core
64-cycle spacing rule cannot be broken alone with four cores, and scan mode
is not exercised by the bench.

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
