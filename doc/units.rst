Units and their interfaces
==========================

The top ``catalpa`` holds one ``ingress``, ``CORES`` instances of ``core``,
one ``map_engine``, one ``egress`` and one ``csr``, with the clock mux and
the reset synchronizer. Every unit is clocked by the mux output. Shared
constants are in ``catalpa_pkg``.

Reset tree
----------

``rst_n`` enters ``reset_sync`` (two stages, asynchronous assertion,
synchronized release, bypassed in scan mode). Its output feeds one root
register in the top, and every unit registers the root once more at its
input (port ``reset``, active high, synchronous). So with edge 0 the first
edge that samples ``rst_n`` high, the units leave reset after edge 3, and the
first beat that can start a header is sampled by the ingress input register
at edge 4. A unit's ``clock_gate`` instances open while the unit is in reset.

Deal bus (ingress to cores)
---------------------------

The ingress output register drives a shared 512-bit bus and one select per
core. Beat 0 is on the bus in slot cycle 2 and beat 1 in slot cycle 3. The
core captures both into its header buffer, which holds the whole header from
slot cycle 4.

==================  =====  =================================================
Signal              Width  Meaning
==================  =====  =================================================
``deal_valid``      1      per core: a beat for this core
``deal_last``       1      beat 1
``deal_data``       512    the beat, word 1 already replaced for a register read
``deal_mode``       2      with beat 0: pass, run or program write (package)
``deal_entry``      9      with beat 0: entry point
``deal_verdict``    8      with beat 0: the default verdict (run, pass) or the
                           acknowledgement (configuration)
``deal_lane``       1      with beat 0: drain lane, header number mod 2
==================  =====  =================================================

Beat 0 is dealt before the ingress has seen beat 1. A core starts a slot only
when a beat with ``deal_last`` follows its beat 0 in the next cycle; the
ingress sends beat 1 only for a well-formed header, so a lone beat 0 is
dropped by the core. The spacing rule guarantees that the core's previous
header no longer needs the buffer when a beat 0 arrives.

For ``DEAL_PROGRAM`` the core writes ``count`` program words from its header
buffer (descriptor fields of the interface specification) in slot cycles 6,
8 and so on to 18, word ``j`` with context word ``2j+2``, since the copy and
the program write share the header buffer's read port. It runs nothing. For ``DEAL_PASS`` it runs nothing. Either way it
drains the context with ``deal_verdict``.

Drain lanes (cores to egress)
-----------------------------

The core's drain register drives word ``w`` of the context in slot cycle
``64+w`` (w = 0 to 15) with its index, lane and the verdict. The top merges
the cores onto two lanes and adds the core number; the egress registers each
lane at its input (slot ``65+w``), collects words in one 1024-bit buffer per
lane, loads output beat 0 at the end of slot 79 and beat 1, with word 15
taken straight from the lane register, at the end of slot 80.

==================  =====  =================================================
Signal              Width  Meaning
==================  =====  =================================================
``drain_valid``     1      a context word
``drain_lane``      1      lane
``drain_index``     4      word number
``drain_word``      64     the word
``drain_verdict``   8      the packet's verdict, valid with every word
==================  =====  =================================================

Lookups (cores to map engine and back)
--------------------------------------

Each core sends at most one request a cycle from its lookup queue, and only
while it holds a credit; it starts with ``LOOKUP_CREDITS`` credits, spends
one per request and gets one back per ``lookup_credit`` pulse. The map engine
registers the request at its input into a buffer of ``LOOKUP_CREDITS``
entries per core and returns the credit when the entry leaves the buffer.

==================  =====  =================================================
Signal              Width  Meaning
==================  =====  =================================================
``lookup_valid``    1      per core, from the core's output register
``lookup_key``      128    ``{R[dst], R[src]}``
``lookup_tag``      5      the core's pending table index
``lookup_credit``   1      per core, from the map engine's register
``result_valid``    1      per core, from the map engine's output register
``result_tag``      5      shared by all cores
``result_value``    64     value, 0 on a miss
==================  =====  =================================================

The core registers the result at its input, reads its pending table entry
(destination register, packet generation) and writes the register; a
dependent instruction issues in the next cycle. A result whose generation is
not the running packet's is dropped, and its tag freed. The write takes
lane 1's register write port, so in the cycle a result arrives the issue
stage holds back a lane 1 ALU instruction. The generation is read from the
pending table only in the next cycle, so the core marks every tag still
outstanding when a packet starts, and only a result whose tag is not marked
holds lane 1.

Map engine
----------

Arbitration each cycle: a second probe first, then a held configuration
write, then the cores' buffers in round-robin order. A probe hashes its key,
reads the four key and four value macros at the bucket together with the
bucket's four valid flops, compares the keys into a registered hit vector,
keeps the lowest-numbered hit, and selects that way's value in the next stage.
A miss on the first hash re-enters with the second hash; a miss on the second
returns 0.

Hashes over the key bytes ``b[i] = key[8i+7:8i]``, i = 0 to 15:

* first bucket: ``b[0] ^ b[1] ^ ... ^ b[15]``
* second bucket: ``rotl8(b[0], 0) ^ rotl8(b[1], 1) ^ ... ^ rotl8(b[15], 15 mod 8)``,
  where ``rotl8(x, n)`` rotates the byte left by ``n`` bits, then XOR ``0x5a``

Configuration writes from the ingress:

==================  =====  =================================================
Signal              Width  Meaning
==================  =====  =================================================
``write_valid``     1      one write, held by the map engine until it is served
``write_set``       1      1 set the way (key, value, valid), 0 clear it
``write_bucket``    8
``write_way``       2
``write_key``       128
``write_value``     64
==================  =====  =================================================

Registers (ingress and csr)
---------------------------

The ingress decodes configuration packets at acceptance and gives the
``csr`` unit one write or read a packet, and one count pulse each for
accepted, dropped and discarded. The ``csr`` unit returns ``run``, the
default verdict and the entry table.
