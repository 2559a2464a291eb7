Design review
=============

The block plan was reviewed before design work against the requirements
alone, by working concrete cases through it, and again by reading it against
cases of colliding requests. Rows 16 and 17 come from the review of the
specification while the units were written, and row 18 from the known gaps
of the bench. Each row gives the case that fails, its severity, the fix
that the plan and the Catalpa interface specification now carry, and the
bench run or flow run that covers it. Bench runs are named by their plusargs.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At full rate, a load of word 1 by packet B reaches the context memory in
       slot 7 while packet A, on the same core, drains word 9 through the same
       read port. A leaves late or B stalls.
     - high
     - Loads read the 1024-bit header buffer until the copy into the context
       memory ends at slot 19, so the drain owns the read port until slot 13 of
       the next packet.
     - ``test=context``
   * - 2
     - Key and value words are full, so a reserved empty key would let a
       stored entry with that key match empty ways, or stop a first probe from
       reaching the second bucket.
     - high
     - 1,024 valid flops (bucket by way), cleared by reset and written by map
       set and clear packets, gate each way's compare.
     - ``test=map``
   * - 3
     - One 64-bit drain bus is full at four cores and over capacity at five
       or six, so latency slips by 5 cycles a header at six.
     - high
     - Two drain lanes, header ``k`` on lane ``k mod 2``, each core able to
       drive either, with one egress buffer per lane.
     - ``test=workload``, ``test=spacing``
   * - 4
     - The spacing rule fails in both forms that the plan stated: per core,
       headers at 0, 20 and 30 collide on the drain; globally at six cores,
       gaps of 11 give 5.8 headers per 64 cycles.
     - high
     - A header is taken only if the last accepted one is at least
       ``floor(64/CORES)`` cycles old and its core's last one at least 64; a
       dropped header does not advance the turn.
     - ``test=spacing``
   * - 5
     - Program writes to every core at once steal fetch cycles from running
       programs on single-port RAMs, so a program near its budget overruns
       depending on when the packet arrives.
     - medium
     - A program write reaches only the core that carries it, during its own
       slot, when no program runs there.
     - ``test=config``
   * - 6
     - A store issued at the end of the budget lands after the drain has read
       its word, so the header leaves without it.
     - medium
     - Issue ends at slot 59, two cycles before the drain reads word 0 at slot
       62; the last drained word goes straight to the output register.
     - ``test=context``
   * - 7
     - Busy bits and the multiply-divide carry into the next packet: a lookup
       into R0 issued late is dropped with R0 still busy, and a late divide
       writes the next packet's register.
     - high
     - At every program start all busy bits are cleared, the multiply-divide is
       aborted with its write dropped, queued lookups are flushed and late
       results are dropped by generation.
     - ``test=overrun``
   * - 8
     - A synchronous reset does not reach flops behind a closed clock gate,
       so random valid bits in a lookup queue become lookups after reset.
     - high
     - The ``clock_gate`` wrapper opens while its unit is in reset.
     - ``test=reset``; four-state simulation after reset
   * - 9
     - A core's macro column (84 + 28 + 28 + 16.8 = 156.8 um) is taller than
       the core at 62% utilization and 2:1.
     - high
     - The pending macro sits beside the context macro, so the column is
       140 um.
     - floorplan run and the floorplan check
   * - 10
     - Beat 1 was given 72 bytes, eight of them padding, in a 64-byte beat.
     - medium
     - No padding: the descriptor and 120 header bytes fill the two beats.
     - every bench run checks every output byte
   * - 11
     - The east output delay was added to the full clock latency of a tree
       rooted at the north edge (not a fault).
     - none
     - Port budgets count from the mean clock arrival, so the latency cancels;
       the port registers must arrive within 5% of the period of that mean.
     - sign-off timing and clocks checks in both modes

Cases of colliding requests
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 12
     - A loader sends ``CORES`` copies of a program packet while ordinary
       headers come between them, so some cores receive two copies and others
       none, and every copy is acknowledged.
     - high
     - The copies must be sent back to back; each acknowledgement carries the
       number of its core, so the loader sees a missed core and repeats the
       set before it changes the entry point.
     - ``test=config``
   * - 13
     - Map writes have no rank in the probe arbitration. Below the cores they
       can wait forever under a lookup every cycle and be overwritten by the
       next configuration packet; above second probes they displace a
       re-entering probe that has nowhere to wait.
     - high
     - Writes rank below second probes and above the cores, one write a
       packet held in a register; a second probe never re-enters again, so a
       write is served within one pipeline pass.
     - ``test=config``
   * - 14
     - Reset ends between the two beats of a header, and an ingress that
       counts beats from reset takes header bytes 56 to 63 as a descriptor,
       possibly a configuration packet, and stays out of step.
     - high
     - A header starts only on a valid beat with ``tlast`` low followed by
       one with ``tlast`` high; any other beat is discarded and counted.
     - ``test=reset``
   * - 15
     - Two valid ways of a bucket hold the same key while the loader replaces
       an entry, and an AND-OR value select returns the OR of two values that
       were never stored.
     - medium
     - The lowest-numbered matching way wins; the hit vector is made one-hot
       before the value select.
     - ``test=map``
   * - 16
     - Beat 0 is dealt before beat 1 has been seen. A lone beat 0, or one of
       a header that is then dropped, would overwrite the header buffer of a
       core whose program still loads from it.
     - high
     - The spacing rule is checked on beat 0, so the core that receives it
       is at least 64 cycles past its last header and no longer reads its
       buffer; a core starts a slot only when beat 1 follows in the next
       cycle.
     - ``test=reset`` (malformed beats), ``test=spacing``
   * - 17
     - A lookup result needs a register-file write port in the cycle after it
       arrives, the same cycle in which a lane-1 ALU instruction would write.
     - low
     - A lane-1 ALU instruction waits for one cycle when a result arrives;
       this changes cycles only.
     - ``test=lookup`` (bursts in all cores)
   * - 18
     - A packet overruns with lookups queued in its core and second probes in
       the map engine, and their results return after the core's next packet
       has issued a lookup into the same register. A stale result that wrote
       the register or cleared its busy bit would give the new packet a
       wrong key or value, or let its reader issue before its own result.
     - high
     - A program start empties the core's lookup queue and frees the tags of
       the lookups in it. Each pending entry holds the packet's generation,
       and a result of another generation neither writes its register nor
       clears its busy bit, and only frees its tag.
     - ``test=overrun`` (stale lookups)

Review of release 1.1
---------------------

Release 1.1 adds the 64-bit immediate load (section "64-bit immediate
load" of the Catalpa interface specification) as a functional ECO on the
routed database of release 1.0. Its plan was worked through with concrete
programs and with the cones of the registers that the change touches. The
bench run for these rows is ``test=instructions +then=immediate``, which
plays the case ``immediate`` after the instruction case in one run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - An instruction at an odd index stays illegal, and the toolchain may
       place the load anywhere: ``r6 = r1`` at index 0 and the load at
       indices 1 and 2 put the load in the odd half of word 0, where it is
       illegal and the packet takes the default verdict as in 1.0. An odd
       entry point flips the parity of every load.
     - high
     - The specification requires the program loader to place every load at
       an even absolute index, padding with the no-op ``jlt r10, 0, +0`` and
       re-linking the jumps; toolchain output runs only after that pass.
     - ``test=instructions +then=immediate``: the load at an odd index
       (default verdict), the same program padded by the loader's rule
       (runs), a load reached from an odd entry point
   * - 20
     - Copying the fan-in cones of the changed registers into the layout
       duplicates both ALUs of every core: the upper half enters lane 0's
       operand register, whose cone runs through the forwarding compares,
       both ALU results and the register read mux, so a copy adds some
       12,000 to 20,000 cells at 65% routed utilization.
     - high
     - The layout change is a netlist edit at cut points (register D pins
       and nets found from register names), about 100 cells a core; repair
       inserts buffers and touches only new cells, so no old cell is resized
       or moved.
     - ``flow/catalpa/eco.tcl`` and its record ``eco-1`` (cells added,
       moved and resized, nets rerouted), the goals in
       ``signoff/catalpa_eco.toml``, ``make RELEASE=1.1 equiv``
   * - 21
     - Dropping the partner in the issue stage changes ``consumed``, a
       clock-gate enable and the program memory address, which are not
       register cones: the partner would stay in lane 1, move to lane 0 in
       the next cycle and end the program as illegal, and fetch would be one
       word off.
     - medium
     - Fetch loads lane 1 as not valid for a word whose even half is a
       well-formed load, while lane 1's body still takes the odd half;
       ``consumed``, lane 1's clock-gate enable and the memory address keep
       the logic of 1.0.
     - ``test=instructions +then=immediate``: the load followed at once by
       a pair that reads its destination, the load in word 255, loads in
       every core at the full header rate leaving at 80 cycles; the planted
       fault ``lane1_gate_follows_valid``

Review of release 1.2
---------------------

Release 1.2 is the 1.25 GHz grade of release 1.1, placed and routed anew
at 800 ps in the slot of the 1.2 GHz part (section "Release 1.2: the 1.25
GHz grade" of the Catalpa block plan). Its plan was read against the locked
limits, the run records, the constraints, the sign-off configurations and
the Makefile, and the finding on the lock was tried in a scratch copy.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 22
     - The period of 833 ps stands in the functional constraints that
       synthesis, the layout constraints and both sign-off configurations
       read, and the design files give every bench run 0.833 ns. Setting it
       to 800 there rebuilds release 1.0 with another MD5 and puts both
       record rows out of their band; keeping it fails the grade's
       constraint check and runs its workload 4% off the period, so its
       power is wrong.
     - high
     - The grade has its own functional and layout constraints at 800 ps
       and its own design file with a period of 0.800 ns. No file that
       releases 1.0 and 1.1 build from is edited.
     - ``make signoff``: both MD5s, the record checks of ``catalpa`` and
       ``catalpa-eco``; the sdc, power and record checks of
       ``catalpa_1250``
   * - 23
     - The grade's limits would stand outside the lock: a configuration
       that includes only a copy of its own passes the lock check with its
       limits as its own, and one that also includes the block's locked
       limits collides on the memory power and binds the clock to the first
       entry, 833 ps.
     - high
     - The grade's limits are locked in their own file (period 0.800 ns and
       the memory power at 800 ps), which the grade's configuration
       ``catalpa_1250`` includes in place of the block's.
     - lock check of ``catalpa_1250``
   * - 24
     - Nothing guards the promise that 1.0 and 1.1 rebuild byte for byte.
       The stage stamps hash the tool settings, the synthesis script and the
       clock stage, where the grade's levers would go, and every release but
       1.1 builds in ``build/flow``, so a build of the grade would overwrite
       the routed DEF that the ECO and the grade's own frozen check start
       from.
     - medium
     - The grade builds in ``build/grade`` from stage scripts of its own
       (``flow/catalpa_1250``) and reads 1.0's files without editing them,
       and ``make signoff`` fails unless both MD5s hold.
     - ``make signoff`` from a clean checkout; the frozen check of
       ``catalpa_1250`` against 1.0's routed DEF
   * - 25
     - The timing budget named one of the two paths that miss at 800 ps,
       and its first lever reaches neither: the worst path of 1.0 is the
       multiply-divide's carry-save loop (core 0, ``sum[20]`` to
       ``sum[51]``, +29.3 ps), which starts and ends in one leaf of the
       tree, so neither skew nor a shorter tree helps it, and the tree is
       already SLVT.
     - medium
     - Every path group within 33 ps plus the wanted margin at 833 ps is
       listed with a lever that reaches it (Catalpa block plan, section
       "Release 1.2: the 1.25 GHz grade"); the carry-save adder takes
       sizing, SLVT or placement.
     - run records ``grade-1`` and after: worst paths of each group before
       and after; setup at SS in the sign-off runs
   * - 26
     - The frozen layers do not hold the whole grid: the register files'
       M7 straps and their via stacks down to M4 are built on the macros,
       so a register file moved in the grade moves its straps while M8, M9
       and V8 stay equal and the drop still passes.
     - low
     - The 24 macros keep 1.0's places, read from 1.0's routed DEF, and an
       own check holds the grade's special wiring equal to 1.0's on every
       layer.
     - ``make RELEASE=1.2 special``, seen to fail on a layout with one
       register file moved
