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
``test=workload``          320 headers at the full rate, each core pairing in every issue
                           cycle with a load or store each cycle and a first-bucket lookup
                           every third or fourth cycle; prints the latency and interval
                           figures and the start and end of the steady stream, over which
                           sign-off measures power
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
                           swaps, jumps, illegal encodings, multiply and divide hazards,
                           the pairing rate (below)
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

Pairing
-------

The interface specification states when the two instructions of a program
word issue in one cycle (section "Slot cycles inside a core"). The model's
late bound follows that rule for the headers of the pairing test alone
(``Timing(pairing=True)``), and every other header keeps one instruction a
cycle. In that bound the second instruction of a word issues in the cycle of
the first when all of these hold:

* the first is not a jump, ``call`` or ``exit``,
* the second neither reads nor writes the register that the first writes,
* the two hold at most one load or store and at most one multiply, divide,
  modulo or lookup,
* the second is ready in that cycle by the late bound's own latencies,
* the second is not an ALU instruction or ``ktime`` within the lookup latency
  after a lookup, because a result may reach the core in any of those cycles.

A ``ktime`` first is taken not to pair, since the specification lists
``call`` among the jumps. Both choices can only make the late bound later.

``test=instructions`` ends with one round of the pairing test on every core.
The program reads ``ktime`` as the second instruction of a word, runs 26
words that the rule pairs, and reads ``ktime`` again as the first instruction
of the next word. The difference is 27 cycles at the early bound and at the
late bound, and the verdict is 1 when it is at most 27, else 0x80 with the
difference. Among the 26 words are:

* eight stores, each with an ALU instruction that reads the store's base
  register as the second (R10 on the stack, R1 in the context from slot 25),
* three multiplies and a lookup, each with an independent second
  instruction.

Every operand is set at least one word ahead, no word before the lookup
writes its key, and the lookup is the last word, so that no ALU instruction
issues as a second while its result can arrive. Stores are three cycles
apart, as the late bound holds the memory port for three cycles. The
multiplies are 12 cycles apart, and the bound takes the unit as free once
the result can be read (``multiply_latency=12``). The specification gives
the reader's 12 cycles but no time for the unit. A first version with the
multiplies 10 cycles apart failed on the RTL with verdict 0x9C (28 cycles),
and a monitor on the issue stage (not part of the bench) showed the unit
busy for 11 cycles after each multiply.

With the rule changed the same way, the model gives 31 cycles for a core
that never pairs a multiply or lookup first, and 35 for one that does not
pair a store with a reader of its base register. The two mutants of these
kinds in the seed 2 draw (below) made the test fail on the RTL with verdicts
0x9F (31 cycles) on core 2 and 0xA9 (41 cycles) on core 0. The second costs
6 cycles more than the model's 35, because that fault also takes the first
stack store as a write of R10, so the next stack store waits for the end of
the header copy. A monitor run on a copy of the RTL with the fault planted
in every core showed that wait from slot 14 to slot 20.

Mutants and coverage
--------------------

The sign-off command draws its mutants from the RTL. Its mutant and
coverage checks were run on the RTL of commit ``fc2db6c`` with the bench and
cases described here, the pairing test included:

* ``signoff run signoff/catalpa.toml --only mutants,coverage -j 4`` (seed 1),
* ``signoff run signoff/catalpa.toml --only mutants -j 4 --seed 2``.

=====================================  ==================  ==================
Figure                                 seed 1              seed 2
=====================================  ==================  ==================
mutants caught, all modules            27 of 30            29 of 30
mutants caught, control logic          18 of 20            19 of 20
mutants proved equivalent and redrawn  1                   1
lines covered                          956 of 956 (100%)   not run
branches covered                       383 of 385 (99.5%)  not run
=====================================  ==================  ==================

The whole sign-off runs ``signoff-3``, ``signoff-4`` and ``signoff-5`` (the
release run) drew the same seed-1 mutants with the same bench and gave the
same figures and the same five survivors. The two branches missed are the
scan mode arms of ``clock_mux`` and ``reset_sync``. The pairing test catches the two mutants of seed 2 that
survived before it, and every other mutant keeps its verdict. Neither draw
places a mutant in the generation compare or in the flush of the lookup
queue. No test written from the specification reaches the survivors, for
these reasons:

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
=========================================  ============================================================

An illegal instruction is visible at the ports only through the default
verdict and the stores issued before it, and the specification gives an
overrun the same verdict and stores. No register of the interface
specification counts or records illegal instructions, and the header leaves
at cycle 80 however its program ended. A core that stalls on an illegal
instruction issues nothing after it, so it also writes nothing that a port
shows. ``test=instructions`` checks the verdict and the stores of every
illegal encoding.

Known gaps of the bench: the pairing rate is timed only for the words of
the pairing test, so pairs with a load, a divide or modulo first or a jump
second are not timed, nor is the hold of a lane 1 ALU instruction by a result of the
running packet (``late_results`` times only that a result of an ended
packet holds nothing). Counter
wrap at 2^32 is not run, the per-core 64-cycle spacing rule cannot be broken
alone with four cores, and scan mode is not exercised by the bench.

Release 1.1: the 64-bit immediate load
--------------------------------------

Release 1.1 is built from patches in ``eco/`` that ``make eco-source``
applies to a copy of the frozen RTL, model, bench and cases under
``build/eco/source``: the RTL of fetch and issue, the model's
instruction set, a new case ``immediate`` with its generator, and the
bench. The frozen files are not edited. ``python3 -m unittest discover -s
model`` in the patched copy ran 30 tests, all passing, and the patched
generator writes the case files of 1.0 unchanged.

The case ``immediate`` holds, on every core: each failing case of review
rows 19 to 21; the load followed at once by words that read its
destination in both lanes; the load in word 255 and the wrap to word 0;
a backward jump onto a load and a jump onto a partner (opcode 0,
illegal); backward and forward jumps onto the loader's no-op in front of
a load, with the loaded values used; the load at an odd index (illegal)
and the same program padded by the loader's rule (runs); a load reached
from an odd entry point; each malformed form (source not 0, a partner
field not zero, destination above 10), and a load with its own offset
set (legal); loads that wait for a lookup or a multiply into their
destination; the load in the last issue cycle of the budget; the cost of
the loader's no-op; and loads in every core's program at the full header
rate, leaving at exactly 80 cycles.

After these, the case loads an image of its own. A 0x18 instruction at
slot 511, the last of the program memory, is reached after stores, by a
jump and as the entry, and each time ends with the default verdict and
the earlier stores. A program write replaces the word of a load between
packets that run it, on two cores while the other two still run the old
word. Reset falls while every core runs a loop of loads, and the first
program of each core after it stores loaded values and exits on one.

The no-op's cost is read with ``ktime`` in the program's third word, in
cycle 9 where the no-op pairs and 10 where it does not. The pairing rule
fixes these cycles, so the generator's model takes its early bound equal
to its late bound for these programs, and the case checks equality after
a pair, after a call and after a jump that is not taken. After a write of
r10 the case of release 1.1 checks only that ``ktime`` reads 10 at most,
because the specification did not then say how long a result for r10 stays
outstanding. The grade's bench checks the exact cycle (below).

When the check became exact, the form after a call failed on the patched
RTL: ``ktime`` read 9 where the case expected 10. The text of release 1.1
in the interface specification, section "Program loader", said that the
no-op does not pair after a call. The general pairing rule names only a
jump or ``exit``, the RTL of release 1.0 pairs any instruction after
``ktime``, and the model of 1.0 took a call as a jump, which only made its
late bound later, so no test of 1.0 could see the difference. The RTL of
1.0 is frozen and pairing changes only cycles, so the specification now
says that a call of ``ktime`` is neither a jump nor ``exit``, the patched
model pairs after a call, and the form checks that ``ktime`` reads 9. A
design that does not pair there reads 10 and fails the form, and the
first run showed that the form tells the two apart.

The sign-off command runs at most twelve bench runs, which 1.0 uses, and a
run outside them is neither run by the bench check nor counted at a
release. The patched bench therefore takes ``+then=NAME``: after the case
of ``+test`` it resets the block and plays a second case, under the same
watchdog and with its own expected figures. The run
``+test=instructions +then=immediate`` replaces ``+test=instructions`` in
the ECO's design file, so the immediate case runs in every sign-off of
1.1, and the twelve runs of 1.0 run unchanged beside it.

Nine faults of the patched logic, planted in a copy one at a time as
``[[fault]]`` entries of ``signoff/catalpa_eco.toml`` (``eco/faults/``),
each must make the bench fail:

===============================  ==============================================================
Fault                            What it breaks
===============================  ==============================================================
``destination_eleven``           a load into R11 is accepted
``lane1_gate_follows_valid``     lane 1's clock gate stays closed for the load's word
``no_wait_on_destination``       the load does not wait for its destination register
``odd_half_taken``               the odd half of a word whose even half is a load is taken as one
``partner_issued``               the partner is not dropped and issues as opcode 0
``partner_offset_unchecked``     a partner with a non-zero offset is accepted
``partner_unchecked``            a partner with non-zero fields is accepted
``source_unchecked``             a load with a source other than 0 is accepted
``upper_half_sign``              the upper half is taken from the sign of the lower
===============================  ==============================================================

The run ``immediate`` failed on the RTL of 1.0 and caught each of the nine
faults when the case was written; the sign-off runs of 1.1 repeat the
faults (``eco-1``, and ``signoff-7`` with the case as it now stands). An earlier faults run was void: the planted copies
lacked the map case, the one build file over 1 MB, so the clean bench
failed too; each entry now names it under ``needs``.

The nine faults were run with the case as it now stands, and each was
caught (``--only faults``, 9 of 9). The no-op's cost forms fail on the
fault ``partner_issued`` and on the RTL of 1.0. The jumps onto the no-op,
slot 511, the rewritten load and the reset among loads come late in the
case, and no bad input has yet been seen to fail them: none of the nine
faults reaches them, and the bench stops after ten errors, which the RTL
of 1.0 reaches earlier in the case.

Weaknesses of the immediate case that are known and not yet tested: slot
0, where the partner of a load at slot 511 would wrap to, holds an ordinary
instruction and not the form of a partner; the rewritten load has not been
seen to fail, and the reset among loads fails only through the program
after it (section "The grade's bench"). The sign-off
command's mutants are drawn from the whole patched RTL. Its list of mutants
in the release run of 1.1 (``signoff-7``, seed 1) holds none on a patched
line of fetch or issue, and its five survivors are those of release 1.0, so
the planted faults above stand in for mutants of the patched logic.

The grade's bench
-----------------

Release 1.2.1 is the 1.25 GHz grade of release 1.1, with two mends of its
RTL. Its sources are those of 1.1 with the patches in ``grade/``, which
``make grade-source`` applies to ``build/eco/source`` into
``build/grade/source``:

=====================  ==========================================================
Patch                  Change
=====================  ==========================================================
``bench.patch``        the bench reads its cases from ``build/grade/source``
``model.patch``        a store reaches the stack before the copy ends only
                       through an unwritten r10, and three model tests of the
                       rule for r10
``cases.patch``        the immediate case checks the cycle after a write of r10
                       exactly, in nine forms that replace the one bound; the
                       cases ``late_results`` and ``short_resets`` (below)
``rtl.patch``          a lookup result of an ended packet holds no pair, and the
                       map engine's latency assertions look at no cycle of its
                       reset (below)
=====================  ==========================================================

The patched model runs 33 tests, all passing, and the patched generator
writes every case file of 1.0 unchanged. The design file runs the twelve
runs of 1.1 at 800 ps, two of them with a second case:
``+test=overrun +then=late_results`` and ``+test=reset +then=short_resets``.

The rule for results of r10 is given in the interface specification,
section "Program loader". The immediate case checks it on every core with
the no-op second in the word of a write of r10, a load in the next word and
``ktime`` in the word after, and with a stack store through r10 paired with
``ktime``. The generator's model takes the rule's latencies for these
programs, with the early bound equal to the late bound, and each program
exits with verdict 1 at exactly the cycle below, else with 0x80 and the
cycle read.

==================================================  ======
Form                                                Cycle
==================================================  ======
no-op after ``mov r10, 0x400``                      10
no-op after ``ldxdw r10, [r1+8]``                   12
no-op after ``ldxdw r10, [r1+12]`` (two words)      13
no-op after ``mul r10, 3``                          21
no-op after ``div r10, 3``                          44
no-op one word after ``lddw r10``, paired           10
stack store after ``mov r10, 0x400``                20
stack store after ``add r10, 0``                    20
stack store through an unwritten r10                8
==================================================  ======

Each form was seen to fail on a bad input. A copy of the case made with
the model's load latency one cycle longer expected verdicts 0x8D and 0x8E
after the two loads, and the RTL gave 1 for both. In copies of the RTL, a
reader of r10 held one more cycle after an ALU write read 11 after ``mov``
and ``lddw`` (verdict 0x8B), and r10 taken as written from the program
start held the store through an unwritten r10 until cycle 20 (verdict
0x94, and the pairing test of 1.0 failed too). Two faults planted in the
issue stage fail the run ``immediate`` and no other run, and are kept:
with ``r10_write_pairs`` the no-op pairs with every write of r10 and reads
9 in five forms (verdict 0x89), while the run ``immediate`` of 1.1 passes
the same RTL, as its bound allows 9. With ``r10_write_keeps_frame`` the
stack store after a write reads 8 (verdict 0x88, 2 errors).

Four faults of the patched logic reach the late tests of the case. None of
them fails another run of the bench.

===========================  ====================================  ===========================================
Fault                        What it breaks                        Errors (run ``grade-faults``)
===========================  ====================================  ===========================================
``partner_valid_past_jump``  a load read ahead past a taken jump   4 in ``jump to no-op`` from cycle 2654,
                             marks its partner valid, which takes  then 6 in the two forms of ``full rate
                             the place of the jump's target        word 255``
``jump_landing``             the word after a taken jump's odd     4 in ``jump to no-op`` from cycle 2654,
                             target is never taken whole, so the   and no other form (run ``grade-fn-3``)
                             load after the no-op is illegal
``illegal_flag_unguarded``   the load's illegal flag is also       4 in ``last slot after stores``, cycle
                             written when lane 0 takes the second  7486 on
                             instruction of the word before
``memory_flags_cleared``     the same for the load and store       4 in ``first programs after reset``, cycle
                             flags, so that store is dropped       8144 on
===========================  ====================================  ===========================================

The four, and the two faults of r10, are ``[[fault]]`` entries of
``signoff/catalpa_1250.toml``, beside the nine faults of release 1.1, which
the grade's configuration plants in its own copy. In ``signoff run
signoff/catalpa_1250.toml --only faults -j 4`` (run ``grade-faults``) each
of the first five was caught by the run ``instructions,then=immediate``
alone, and the clean copy passed all twelve runs. ``jump_landing`` was
added after that run. In a planted copy the bench (run ``grade-fn-3``,
``--only bench``) failed only the run ``instructions,then=immediate``, with
four errors, all in ``jump to no-op``. The sign-off runs of the grade plant
all fifteen. The runs ``grade-fn-1`` and ``grade-fn-2`` (design and
bench, the second with the patches as they now stand) passed every item.

A monitor on the fetch stage of every core (not part of the bench)
recorded in every cycle of the twelve runs the inputs of the patched logic
and the kind of instruction in each lane register. Of the late tests, only
these reached states that no other test reaches:

* The jumps onto the no-op, in the cycle after the backward jump, with both
  lanes empty and a load's word read ahead on the memory's output. The
  full-rate program that wraps from word 0 reaches the same state but for
  the instruction in lane 1's register, as its word 2 holds a load, and
  ``partner_valid_past_jump`` fails it too. The jumps also land on an odd
  index, which no other form follows with a load's word, and
  ``jump_landing``, which acts on that, fails the jumps alone.
* Slot 511 after stores, where the load sits in lane 1 behind a store that
  issues alone while word 0, itself a load, is on the memory's output.
  Reached by a jump or as the entry, the load is in lane 0 at once, as in
  the forms at an odd index.
* The first programs after reset, through their own word order (a store
  that waits for its source, then a load's word), not through the reset.

The patched logic keeps nothing across reset or between packets. Its two
lane registers are reloaded in every cycle in which lane 0 is empty, and
three faults of its reset term passed every run. The reset among loads
can therefore fail only through the program after it. The rewritten load
reached no state of its own: the next packet reads the rewritten word from
the memory, and its programs pass the fetch states of the well-formed load
in the first rounds, so no fault of the patched logic that acts on these
states can fail it alone.

Known weaknesses of the grade's bench: a reader of r10 after a lookup into
r10 is checked only against the lookup bound of the specification; the
model makes stores, and not loads, to the stack wait for the end of the
header copy after a write of r10, and no form of the case puts such a load
there; the rewritten load has never been seen to fail; and the reset among
loads fails only through the program after it.

Late results and short resets
-----------------------------

Two cases of the grade check the outcomes "lookup or divide in flight at
budget end" and "reset in mid-traffic" where the earlier runs did not
reach them. Each plays after a case of its subject, since the sign-off
command takes twelve runs at most: a design file with the two as runs of
their own failed the design check with "14 runs (at most 12)".

``late_results`` sends headers at the full rate, every core alternating a
leader and a follower, first in rounds of four of each and then with cores
0 and 1 a round behind cores 2 and 3 (64 rounds, 128 followers). A
leader ends with lookups out in the map engine, each key in no bucket so
that it probes twice:

* ``exit 38 lookup first``: header loads into r2 and r3 in cycles 7 and 8,
  38 words of independent moves, five words ``{lookup rN, r3 ; mov r8, N}``
  for N of 2 and 4 to 7, and exit in cycle 53;
* ``exit 42 lookup second``: the same with 42 words of moves and the move
  first in each lookup word, exit in cycle 57, which the model's late
  bound puts at 59;
* ``overrun 43`` to ``overrun 46``: 43 to 46 words of moves and seven
  lookup words, running into the end of the budget.

A follower pairs ``mov r8, 1`` with ``ktime`` in its first word, and the
pairing rule issues both in cycle 7, so word 1 holds 7; in its second form
two more words of moves pair and a second ``ktime`` reads 10 into word 2.
A result of the leader that reached the core in those cycles would keep
the move from pairing and show as 8 or 11. The generator's model takes
the followers' cycles exactly (``EXACT_TIMING``) and the leaders' by the
pairing rule. A lookup key in r3 written by a lookup, as in ``lookup r3,
r3``, was left out: the lookups after it would wait for a result whose
time under load the specification does not bound, and the leader could
overrun where the model expects an exit.

``short_resets`` runs two programs of eight chained lookups into r2 from
cycle 8, cores 0 and 2 on keys in first buckets and cores 1 and 3 in
second buckets, at the full rate, and never exits; word 4 takes the first
value. Reset falls 96 to 135 cycles into the traffic, in the low phase
before an edge, and is low at 1, 2 or 3 edges: three edges and one at the
even positions, two at the odd ones, 60 resets in all. After each, a
header comes at edge 4, a map set, a register write, a register read, an
ordinary header or a program write in turn, and the map entries, the
default verdict, ``ENTRY1`` and ``CONTROL`` are written again before the
next traffic. Every other reset also has two beats that no edge may take,
at the third edge while reset is low and at edge 0, or at edges 2 and 3
after shorter pulses. The bench allows 64 windows that are not judged, one
a reset, so a case holds at most 63 resets.

On the grade's RTL both runs fail (run ``cases-4``):

* ``test=overrun,then=late_results``: the overrun case passes, and the
  first error of the second case is at cycle 1902, ``paired run after exit
  42 lookup second``, context word 1 8 where 7 was expected and word 2 11
  where 10 was; the bench stops after ten errors. A build of the bench
  with the error limit raised counted 61 of the 128 followers wrong, 11
  of them after an exit and the rest after an overrun, in both forms.
* ``test=reset,then=short_resets``: the reset case passes, and the map
  engine's assertion ``first_hit_latency`` stops the simulation in reset
  21 (three edges low, 110 cycles in). With the simulator set to go on
  after a failed assertion, resets 22 (two edges, 111), 23 (one edge, 110)
  and 26 (one edge, 112) fire it too, and with the assertions left out
  every output beat of the case is as the model expects.

The mend in ``rtl.patch`` marks in the lookup unit every tag still
outstanding when a packet starts, and only a result whose tag is not marked
holds a lane 1 ALU instruction. An assertion (``a_stale_dropped``) holds the
mark equal to the generation compare that drops the result a cycle later.
The two latency assertions now require the unit's reset low in every cycle
of their window. With the mend all twelve runs pass (runs ``cases-mend-2``
and ``mend-fn``). Two faults of the new logic are planted by the grade's
configuration, and each fails the bench:

===========================  ===============================================
Fault                        What it breaks
===========================  ===============================================
``stale_result_holds_pair``  every result holds lane 1 again, as before the
                             mend
``stale_kept``               a marked tag stays marked after its result, so
                             a later result on that tag takes the write port
                             without holding lane 1
===========================  ===============================================

Known weaknesses of the two cases: the exit of ``exit 42 lookup second``
lies 2 cycles inside the late bound, so a design that stalls its lookups
longer under load would fail it for that reason; the RTL holds a lookup for
a cycle after any jump in execute, taken or not, which the model's late
bound does not allow for, so no leader puts a jump before its lookups; and
only 4 of the 60 resets have been seen to fire the assertion.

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
``make check-views``       each timing model against the routed block:   the late clock-to-output arc of
                           worst setup and hold slack at every port      ``m_axis_tdata[17]`` scaled by 1.02 in the
                           within 5 ps at SS, TT and FF                  SS model (off by 15.7 ps)
``make special``           the grade's special wiring (every wire and    release 1.0's routed DEF with one 64x64
                           via of VDD and VSS on every layer) equals     register file moved up 3.24 um, through
                           that of release 1.0                           the grade's floorplan: 3,288 shapes differ
                                                                         on M1 to M7, none on M8, M9 or V8
=========================  ============================================  ==========================================

``make tree`` reports the insertion delay of the registers and memories
and the spread of the port registers around their mean at SS and FF. It is
a report and judges nothing.

On run ``route-1`` all passed but ``xcheck`` on the layout's netlist, where
``scan_out`` of chains 3, 6 and 10 stayed unknown after reset, since those
chains ended on flops without a reset; ``scan_out`` has since been gated by
``scan_mode``. On run ``route-7`` every check passed, and again in the
clean-checkout runs ``signoff-4`` and ``signoff-5``, where ``make signoff``
runs them all after the sign-off command, and in ``signoff-7`` on the
layouts of both releases. On the grade's layout (``grade-1``) every check,
``make special`` among them, passed; the own checks read the functional
constraints that ``FUNC_SDC`` names, the grade's at 800 ps. They passed
again on the layout of release 1.2.1 (``mend-1``).
