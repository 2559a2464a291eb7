Catalpa interface specification
===============================

The block ``catalpa`` runs a short eBPF program on every packet header that
enters on its west stream, and sends the header out on its east stream,
rewritten by the program and carrying a verdict, exactly 80 cycles after it
entered. Four interpreter cores (``CORES`` in the package, 2 to 6 allowed)
take the headers in turn, and one hash-map engine serves their lookups.
Configuration packets ride the same stream and load programs, map entries and
registers.

This document gives everything that can be seen at the ports. Cycle numbers
count rising edges of ``clk``. A header's cycle 0 is the cycle in which its
first beat is on the input port, and every slot cycle below counts from it.

It specifies releases 1.0 and 1.1. Release 1.1 adds the 64-bit immediate
load (section "64-bit immediate load") and changes nothing else. A statement
holds for both releases unless it names one.

Ports
-----

======================  =====  =====  ======  ==================================================
Port                    Dir    Width  Edge    Function
======================  =====  =====  ======  ==================================================
``clk``                 in     1      north   functional clock, 833 ps
``scan_clk``            in     1      north   scan shift clock, 10 ns, asynchronous to ``clk``
``rst_n``               in     1      north   reset, low active, asynchronous assertion
``scan_mode``           in     1      north   1 selects ``scan_clk`` and bypasses the reset synchronizer
``scan_en``             in     1      north   scan shift enable and clock gate test enable
``scan_in``             in     16     north   scan chain inputs
``scan_out``            out    16     north   scan chain outputs
``s_axis_tvalid``       in     1      west    input beat valid
``s_axis_tdata``        in     512    west    input beat
``s_axis_tlast``        in     1      west    second beat of a header
``m_axis_tvalid``       out    1      east    output beat valid
``m_axis_tdata``        out    512    east    output beat
``m_axis_tlast``        out    1      east    second beat of a header
======================  =====  =====  ======  ==================================================

Both streams are AXI4-Stream without TREADY. The block can never stall the
input, and the receiver of the output takes every beat. While
``m_axis_tvalid`` is low, ``m_axis_tdata`` and ``m_axis_tlast`` are 0.

In functional operation ``scan_mode`` and ``scan_en`` are held low. The scan
outputs are driven low until the chains are stitched in the layout.

Stream format
-------------

A header is two beats on consecutive cycles: beat 0 with ``tlast`` low, then
beat 1 with ``tlast`` high. Together the beats hold 128 bytes, numbered 0 to
127 in little-endian order across the two beats: byte ``j`` of beat 0 is
``tdata[8j+7:8j]``, and byte ``64+j`` is the same bits of beat 1.

=========  ==========================  ===============================
Bytes      Content                     Context word
=========  ==========================  ===============================
0 to 7     descriptor (64 bits)        0
8 to 127   header bytes 0 to 119       1 to 15
=========  ==========================  ===============================

The same 128 bytes form the packet's context, sixteen 64-bit words, word
``w`` being bytes ``8w`` to ``8w+7`` with the lowest-numbered byte in the
least significant position.

Finding headers
~~~~~~~~~~~~~~~

A header starts only on a valid beat with ``tlast`` low that is followed in
the next cycle by a valid beat with ``tlast`` high. Any other valid beat is
discarded and counted in ``DISCARDED``:

* a beat with ``tlast`` high that does not directly follow a starting beat;
* a beat with ``tlast`` low that is not directly followed by a beat with
  ``tlast`` high (an idle cycle or another beat with ``tlast`` low follows).

So a stream that begins in the middle of a header, for example after reset
ends between the two beats, loses that one header and is in step again at the
next beat with ``tlast`` low.

Descriptor
~~~~~~~~~~

=========  ==============  ===========================================================
Bits       Field           Meaning
=========  ==============  ===========================================================
2:0        ``program``     entry table index of the program to run (ordinary packet)
15:3       reserved        passed through
23:16      ``verdict``     ignored on input; the packet's verdict on output
26:24      ``core``        ignored on input; on output the number of the core that
                           carried the packet
31:27      reserved        passed through
39:32      ``address``     configuration: program word, bucket or register address
42:40      ``count``       configuration: way (bits 41:40) or program word count
59:43      reserved        passed through
62:60      ``kind``        configuration: kind of packet, table below
63         ``config``      1 marks a configuration packet
=========  ==============  ===========================================================

On output, ``verdict`` and ``core`` are always written by the block, over
whatever the program stored there. Every other bit of the output is the
context as the program left it.

Header flow
-----------

Dealing and spacing
~~~~~~~~~~~~~~~~~~~

Accepted headers are numbered ``k = 0, 1, 2, ...`` from reset. Header ``k``
goes to core ``k mod CORES`` and leaves over drain lane ``k mod 2``.

A header is accepted only if both hold at its cycle 0:

* the last accepted header started at least ``floor(64/CORES)`` cycles
  earlier (16 with four cores);
* the last header accepted by the same core started at least 64 cycles
  earlier.

Otherwise it is dropped, counted in ``DROPPED``, and produces no output, and
the turn does not advance. The first header after reset is always accepted.
Configuration packets follow the same rule.

Latency
~~~~~~~

Every accepted header, configuration packets included, leaves with beat 0 in
its cycle 80 and beat 1 in cycle 81. No other beats are sent.

Slot cycles inside a core
~~~~~~~~~~~~~~~~~~~~~~~~~

The cycles below are those of an ordinary packet, counted from the header's
cycle 0. Only the issue window and the helper call ``ktime`` (below) make them
visible at the ports; they are stated so that a program's budget is exact.

===========  ==============================================================
Slot cycle   Work
===========  ==============================================================
4            the program counter takes the entry point
4 on         the header is copied into the context memory, one word a
             cycle, except in the second cycle after a load that reads the
             header issues, and also in the third where that load spans two
             8-byte words. The copy ends in cycle 19 unless held.
7            first issue cycle
7 to 19      loads from the context read the header as it entered; context
             stores, and context loads from cycle 20 on, wait until the copy
             has ended
59           last issue cycle
62 to 77     the context is read out over the drain lane
80, 81       the output beats
===========  ==============================================================

A program therefore has 53 issue cycles. At most two instructions issue in a
cycle. A program that has not issued ``exit`` by the end of cycle 59 has
overrun its budget: the packet takes the default verdict, and every store
that issued stays in the context. Results of its lookups and of a multiply or
divide still in flight are discarded, and nothing of the packet reaches the
next packet on that core.

A program word holds two instructions, the one at the even index first. Both
issue in one cycle when the first can issue in that cycle, the second could
issue in it alone, and

* the first is not a jump or ``exit`` (a ``call`` of ``ktime`` is neither,
  so the instruction after it can pair with it),
* the second neither reads nor writes the register that the first writes (a
  store writes none),
* at most one of them is a load or store, and at most one a multiply,
  divide, modulo or lookup,
* the second is not an ALU instruction other than a multiply, divide or
  modulo, nor a call of ``ktime``, in a cycle in which a lookup result of
  the running packet reaches the core. A result reaches the core two cycles
  before the first cycle in which a reader of its register can issue.
  Results of an earlier packet's lookups hold nothing back.

The next word can then issue in the next cycle. Where the two do not pair,
the second issues alone in a later cycle. In release 1.1 a word that holds a
64-bit immediate load issues as one instruction, alone in its cycle. A
program sees pairing only through ``ktime`` and its budget.

Lookups
~~~~~~~

A lookup issues at the earliest two cycles after an ALU instruction, a call
of ``ktime`` or a 64-bit immediate load that writes one of its key
registers, and not in the cycle after a conditional jump. It leaves its core
at the earliest in the cycle after it issues. With no other lookup queued in
any core or in the map engine, a lookup whose key is in its first bucket
returns its value to the core at most 10 cycles after it leaves, and an
instruction that reads the destination register issues at most 12 cycles
after the lookup.

Lookups of several cores that meet in the map engine are served in turn, a
second probe first and then the cores in round-robin order, and their
latency has no stated bound. The bound above holds only for a lookup that
meets no other.

Verdicts
~~~~~~~~

==========================================  ===========================================
Packet                                      Verdict
==========================================  ===========================================
ordinary, program exits                     ``R0[7:0]`` at ``exit``
ordinary, program overruns or meets an      ``DEFAULT_VERDICT``
illegal instruction
ordinary, ``CONTROL.run`` is 0              ``DEFAULT_VERDICT``, context unchanged
configuration                               ``0xFF`` (acknowledgement), context
                                            unchanged except for a register read
==========================================  ===========================================

``DEFAULT_VERDICT`` and ``CONTROL.run`` are taken at the packet's acceptance.

Configuration packets
---------------------

A packet with descriptor bit 63 set is a configuration packet. It takes a
slot and a core like any header, runs no program, and leaves 80 cycles later
with verdict ``0xFF`` and the number of the core that carried it.

====  ===============  ==============================================================
kind  Name             Effect
====  ===============  ==============================================================
0     program write    ``count`` (0 to 7) program words from the header, starting at
                       word ``address``, into the program memory of the core that
                       carries the packet; word ``j`` is bytes ``16j+8`` to
                       ``16j+23`` (context words ``2j+1`` and ``2j+2``)
1     map set          way ``count[1:0]`` of bucket ``address`` gets key
                       ``{word 2, word 1}`` and value word 3, and becomes valid
2     map clear        way ``count[1:0]`` of bucket ``address`` becomes invalid
3     register write   register ``address`` takes word 1
4     register read    word 1 of the outgoing packet is register ``address``
5-7   none             the packet is acknowledged and has no effect
====  ===============  ==============================================================

A program word holds two instructions, the even-numbered one in bits 63:0.
Program word ``a`` holds instructions ``2a`` and ``2a+1``; a program word
address wraps at 256.

A program write reaches only the core that carries it. To load a program into
every core, the loader sends ``CORES`` program write packets back to back,
with no ordinary header between them; each acknowledgement names its core,
so the loader can see whether every core was reached and repeat the set if a
header was dealt in between. A program write never disturbs a program that
is running, because the packet's own core runs no program in that slot. A
core's next packet runs the new program.

Map and register writes are applied once, by the ingress, when the packet is
accepted. A register write is seen by every header accepted after it. A map
write is in the map before any lookup of a header accepted after it, and
lookups of earlier headers see either the old or the new entry of that way,
never a mix.

Map
---

The map holds 1,024 entries of a 128-bit key and a 64-bit value, in 256
buckets of four ways. Each way has a valid bit; reset clears them all. The
loader places an entry with a map set packet, naming the bucket and way
itself, so it must know the hashes. With ``b[i] = key[8i+7:8i]``:

* first bucket: ``b[0] ^ b[1] ^ ... ^ b[15]``
* second bucket: ``0x5a ^ rotl(b[0], 0) ^ rotl(b[1], 1) ^ ... ^ rotl(b[i], i mod 8) ^ ... ^ rotl(b[15], 7)``,
  where ``rotl(x, n)`` rotates a byte left by ``n`` bits

A lookup probes the first bucket. A valid way whose key matches is a hit, and
the lowest-numbered matching way's value is returned. On a miss it probes the
second bucket in the same way, and on a second miss it returns 0. Lookups of
one core can return out of order, which only changes when dependent
instructions issue.

Registers
---------

Registers have 8-bit addresses. Reads of unlisted addresses return 0, and
writes to them are ignored. Every register resets to 0.

=========  ===================  ======  ======  ==========================================
Address    Name                 Width   Access  Function
=========  ===================  ======  ======  ==========================================
0x00       ``CONTROL``          1       RW      bit 0 ``run``: run programs on ordinary
                                                packets
0x01       ``DEFAULT_VERDICT``  8       RW      verdict of overruns, illegal
                                                instructions and packets that run nothing
0x08-0x0F  ``ENTRY0-7``         9       RW      entry point (instruction index) of each
                                                ``program`` value
0x10       ``ACCEPTED``         32      RC      headers accepted
0x11       ``DROPPED``          32      RC      headers dropped by the spacing rule
0x12       ``DISCARDED``        32      RC      beats discarded as not part of a header
=========  ===================  ======  ======  ==========================================

RW registers take the low bits of word 1. The counters (RC) wrap at 2^32, and
a register write to one clears it. A read or write returns or changes the
value as it stands before the packet itself is counted. Counts follow the
stream: a beat discarded before a packet's first beat is counted before that
packet reads or writes a counter.

Instruction set
---------------

Instructions are the eBPF encoding, 64 bits each, in the program memory's
512 instruction slots:

=========  ==========  ===========================================
Bits       Field       Meaning
=========  ==========  ===========================================
7:0        opcode
11:8       dst         destination register
15:12      src         source register
31:16      offset      signed 16 bits
63:32      imm         signed 32 bits
=========  ==========  ===========================================

Registers are R0 to R10, 64 bits each. At every program start R1 is 0 (the
context's address), R10 is 0x400 (the top of the stack) and every other
register is 0. An instruction that names a register above 10 in a field that
it uses is illegal.

Fields that an instruction does not use are ignored: the offset of ALU and
ALU64 instructions, so the standard's signed division and modulo and
sign-extending moves (BPF Instruction Set Architecture, RFC 9669, offsets 1,
8, 16 and 32) run as the unsigned and plain forms, the ``dst``, ``src`` and
``offset`` of a call, and every field of ``exit`` but its opcode.

Arithmetic
~~~~~~~~~~

Classes ALU64 (0x07) and ALU (0x04); bit 3 of the opcode selects the second
operand, ``imm`` sign-extended (K, 0) or ``src`` (X, 1). ALU operations work
on the low 32 bits and zero-extend their result to 64.

======  ======  =================================================================
Code    Name    Result
======  ======  =================================================================
0x00    add     dst + operand
0x10    sub     dst - operand
0x20    mul     dst * operand (low bits)
0x30    div     dst / operand, unsigned; 0 if the operand is 0
0x40    or
0x50    and
0x60    lsh     shift count masked to 6 bits (ALU64) or 5 bits (ALU)
0x70    rsh     logical
0x80    neg     -dst
0x90    mod     dst % operand, unsigned; dst unchanged (ALU: its low 32 bits,
                zero-extended) if the operand is 0
0xa0    xor
0xb0    mov     operand
0xc0    arsh    arithmetic shift right
0xd0    end     byte order; ALU with K (0xd4): to little-endian, ALU with X
                (0xdc): to big-endian, ALU64 with K (0xd7): swap; ``imm`` is
                16, 32 or 64, and the result is zero-extended from that width
======  ======  =================================================================

``end`` with any other ``imm``, ``neg`` with X, and 0xdf are illegal. The
processor is little-endian, so 0xd4 only truncates, and 0xdc and 0xd7 reverse
the bytes of the low ``imm`` bits. An instruction that reads the result of a
multiply issues at the earliest 12 cycles after it, and 35 cycles after a
divide or modulo. Independent instructions issue meanwhile, except another
multiply, divide or modulo, which waits for the unit. The unit takes the
next one at the earliest in the cycle in which a reader of the previous
result could issue.

Jumps
~~~~~

Classes JMP (0x05, 64-bit compare) and JMP32 (0x06, low 32 bits). A taken
jump continues at instruction ``pc + 1 + offset``, modulo 512. Bit 3 selects
``imm`` (K) or ``src`` (X) as the right operand.

======  ======  =============================================================
Code    Name    Condition or action
======  ======  =============================================================
0x00    ja      always (JMP only, K only)
0x10    jeq     ``==``
0x20    jgt     ``>`` unsigned
0x30    jge     ``>=`` unsigned
0x40    jset    ``dst & operand`` is not zero
0x50    jne     ``!=``
0x60    jsgt    ``>`` signed
0x70    jsge    ``>=`` signed
0x80    call    helper ``imm`` (JMP, K only), table below
0x90    exit    end the program with verdict ``R0[7:0]`` (JMP, K only)
0xa0    jlt     ``<`` unsigned
0xb0    jle     ``<=`` unsigned
0xc0    jslt    ``<`` signed
0xd0    jsle    ``<=`` signed
0xe0    lookup  map lookup (JMP, K only, opcode 0xe5)
======  ======  =============================================================

======  ===========  =========================================================
Helper  Name         Action
======  ===========  =========================================================
5       ``ktime``    R0 takes the slot cycle in which the call issues
======  ===========  =========================================================

A call of any other helper is illegal. The target of a taken jump issues at
the earliest in the fourth cycle after the jump.

``lookup`` (0xe5) is this block's extension. It looks up the 128-bit key
``{R[dst], R[src]}`` (``R[dst]`` in bits 127:64) and writes the value to
``R[dst]``, or 0 when no way of either bucket holds the key. Instructions that
do not use ``R[dst]`` keep issuing while the lookup is out. ``offset`` and
``imm`` are ignored.

Memory
~~~~~~

============  ==========  ========  ========  =======================================
Opcode        Class       Size      Source    Action
============  ==========  ========  ========  =======================================
0x71 0x69     LDX         1, 2      memory    ``dst = mem[src + offset]``,
0x61 0x79                 4, 8                zero-extended
0x73 0x6b     STX         1, 2      register  ``mem[dst + offset] = src``
0x63 0x7b                 4, 8
0x72 0x6a     ST          1, 2      ``imm``   ``mem[dst + offset] = imm``
0x62 0x7a                 4, 8
============  ==========  ========  ========  =======================================

An address is the low 10 bits of the sum. Addresses 0x000 to 0x1FF reach the
context, whose 128 bytes repeat four times; 0x200 to 0x3FF reach the 512-byte
stack. Memory is little-endian, and an access may start at any byte; one that
runs past the end of the context or stack wraps to its start. The stack's
contents at program start are undefined. A load or store that spans two
8-byte words holds the memory for two cycles, so the next load or store
issues at the earliest two cycles after it.

Every other opcode is illegal, among them atomic operations, every
instruction of class LD (0x00), and every opcode of classes LDX, ST and STX
that the table does not list, with one exception in release 1.1, the 64-bit
immediate load (0x18) below. In release 1.0, 0x18 is illegal
in every form. An illegal instruction ends the program as an overrun does.

64-bit immediate load
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 executes the 64-bit immediate load of the standard instruction
set (BPF Instruction Set Architecture, RFC 9669, the section on 64-bit
immediate instructions), which the standard toolchain emits for every
constant wider than 32 bits. It fills one program word: the instruction at
the even index holds opcode 0x18 and the lower half of the value, and its
partner at the odd index of the same word holds the upper half.

=========  ===================  ======================
Field      Load (even index)    Partner (odd index)
=========  ===================  ======================
opcode     0x18                 0x00
dst        0 to 10              0
src        0                    0
offset     not checked          0
imm        value bits 31:0      value bits 63:32
=========  ===================  ======================

The load writes ``R[dst] = {partner imm, own imm}``, and neither half is
sign-extended. A load into R10 writes R10, as any other write of R10 does in
release 1.0.

The word issues as one instruction in lane 0, alone in its cycle, and takes
one issue cycle. The partner never issues, and the next word can issue in
the next cycle. Result timing and the scoreboard are those of a 64-bit
``mov`` with an immediate (0xb7). The load waits while a lookup, multiply or
divide is still to write its destination, and an instruction that reads the
destination issues as it would after that ``mov``.

In release 1.1 these forms of 0x18 stay illegal, and each ends the program
as an overrun does, with the default verdict and every store that issued
before it:

* 0x18 at an odd instruction index,
* 0x18 with ``src`` other than 0 (the standard's map and address forms),
* a partner whose opcode, ``dst``, ``src`` or ``offset`` is not 0,
* ``dst`` above 10.

Instruction indices here are absolute slots of the program memory, not
offsets from the entry. A jump to the load's index executes the load. A jump
to the partner's index executes the partner as an instruction of opcode 0,
which is illegal.

Program loader
~~~~~~~~~~~~~~

The toolchain places a 64-bit immediate load at any index, and an entry can
be odd, so its output does not run unmodified on release 1.1: a load that
lands at an odd index ends the program as an illegal instruction. The loader
must pass over every program before it writes it:

* Every 0x18 instruction must land at an even absolute index. Where one would
  land at an odd index, the loader places the no-op ``jlt r10, 0, +0``
  (0x0000000000000aa5) in front of it, which moves the rest of the program
  by one index.
* Every jump offset is re-linked to the moved indices. A jump to a load can
  land on the load or on its no-op.

The no-op writes no register and is never taken, because no value is below
0 unsigned. It is always the second instruction of its word and follows the
pairing rule. It costs no issue cycle where it pairs with the first
instruction of its word, and one issue cycle where it does not. It does not
pair after a jump, ``exit`` or an instruction that writes R10, nor where a
jump lands on it. Like any reader of R10, it waits while a result for R10
is outstanding.

In both releases a result for R10 is outstanding from the cycle in which its
instruction issues, and a reader of R10 issues at the earliest:

=======================================  =================================================
Instruction that writes R10              First cycle of a reader of R10
=======================================  =================================================
ALU instruction, 64-bit immediate load   the next cycle, and a lookup with R10 as a key
                                         register the cycle after that
load                                     3 cycles later, 4 where the access spans two
                                         8-byte words
multiply                                 12 cycles later
divide, modulo                           35 cycles later
lookup                                   the cycle after its value is written, which
                                         section "Lookups" bounds
=======================================  =================================================

A multiply or divide result that is ready in a cycle in which a load writes
its result is written in the first cycle in which no load does, and its
reader waits as long. A store writes no register, so a store through R10
holds back no reader.

Before the header copy has ended, a load or store that addresses the stack
waits for the copy as one that addresses the context does, unless it
addresses the stack through R10 with an offset from -512 to -1 and no
instruction of the packet has yet written R10. Any write of R10 ends this,
even one of the value that R10 holds, so a stack store through R10 after it
waits until the copy has ended (cycle 20 where no load reads the header).

Order and hazards
~~~~~~~~~~~~~~~~~

The result of every program is that of executing its instructions one at a
time in program order. Pairing, the scoreboard, waiting lookups and the
multiply-divide unit change only the cycles. An instruction that writes a
register that a load, multiply, divide or lookup is still to write issues at
the earliest when a reader of that register could.

Reset
-----

There is one clock domain. ``rst_n`` is synchronized to ``clk``, and its
release reaches the logic through a register tree. ``rst_n`` must be low at
one rising edge of ``clk`` at least. A pulse of any such length resets the
block as described here.

* From the third rising edge after ``rst_n`` falls, and while it stays low,
  no beat is sent and no input beat is taken: ``m_axis_tvalid``,
  ``m_axis_tlast`` and ``m_axis_tdata`` are 0. Headers in flight are lost.
  After a pulse low at one or two edges the outputs are 0 from that third
  edge as well. Before that edge, and at power-on before reset, the outputs
  are undefined.
* Reset clears the registers and the map (every way invalid). Program memory
  keeps its contents, but ``CONTROL.run`` is 0, so ordinary packets leave with
  verdict 0 until the loader writes ``CONTROL``. A program write in flight at
  the reset may have written any of its words.
* Let edge 0 be the first rising edge of ``clk`` at which ``rst_n`` is high.
  Beats sampled at edges 0 to 3 are ignored. The beat sampled at edge 4 is
  the first that can start a header, and that header is accepted. Edge 0
  holds where the release of ``rst_n`` meets its bound to ``clk``
  (integration notes, section Reset). A release outside it can be taken one
  edge later.

Outcomes where requests meet
----------------------------

=============================================  ================================================
Case                                           Outcome
=============================================  ================================================
lookup and map write on one bucket             the lookup sees the old or the new entry of the
                                               written way; which is free unless the lookup's
                                               header was accepted after the write
two valid ways of one bucket hold the key      the lowest-numbered way's value is returned
a key stored in both its buckets               the first bucket's value is returned
program write while other cores run            running programs are not disturbed
header closer than the spacing rule            dropped and counted; the turn stays
header exactly at the spacing rule             accepted, leaves at cycle 80
lookup or divide in flight at budget end       discarded; the next packet starts clean
lookups of several cores in the map engine     served in turn, a second probe first, then
                                               the cores in round-robin order
64-bit immediate load into a register that a   the load waits, and the register keeps the
lookup is to write (release 1.1)               loaded value
reset in mid-traffic                           headers in flight are lost
header in the first cycle after reset          accepted
beat 1 without beat 0 after reset              discarded and counted
=============================================  ================================================
