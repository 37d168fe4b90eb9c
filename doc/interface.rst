Interfaces and registers
========================

The decoder is seen from outside through four interfaces on ``core_clk`` (codeword
input, sector output, status output, and test), and the register ring on
``ring_clk``. This note gives what is seen at every port of every level, and the
outcome wherever two requests can meet on one address or resource. The code and
the decoding rule are in the specification, sections "Code" and "Decoding".

Conventions
-----------

- A transfer on a valid/ready interface completes at a rising edge of
  ``core_clk`` at which both valid and ready are high.
- A pulse is high for exactly one cycle and means one event.
- Bit ``j`` of a 128-bit word is lane ``j`` of a block column, so codeword bit
  ``128 * c + j`` is bit ``j`` of column ``c``.
- Block row ``r`` (0 to 15) is row ``r mod 4`` of group ``r / 4``.
- Every partition output is driven by a flop and every partition input is
  captured by a flop. In the engine, ``ld_valid`` and ``ld_slot`` also pass a
  2-to-4 decode ahead of the four channel-RAM write-enable flops, and in the
  front end ``sec_out_ready`` and ``sts_out_ready`` drive the output stage
  directly (specification, "Front end"). Latencies below count register stages
  between levels.

Top level (``ldpc_top``)
------------------------

Codeword input (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ==================================================
port                dir   width meaning
=================== ===== ===== ==================================================
``cw_in_valid``     in    1     a beat is offered
``cw_in_ready``     out   1     the decoder takes the beat
``cw_in_first``     in    1     this beat is block column 0 of a codeword
``cw_in_data``      in    128   channel hard bits of one block column
``cw_in_tag``       in    8     codeword tag, read on the first beat only
=================== ===== ===== ==================================================

A codeword is 144 accepted beats, block column 0 first. The first beat has
``cw_in_first`` set and carries the tag. Tags may repeat, and the decoder only
returns them. The channel words of columns 128 to 143 are the parity. Rules for
broken framing:

- A first beat that arrives before the 144th beat of the codeword in progress
  discards the partial codeword and starts a new one.
- A beat without ``cw_in_first`` that does not belong to a codeword in progress
  (after a reset, or after a completed codeword) is accepted and dropped.

``cw_in_valid`` may fall before its beat is taken, and a beat that is not
taken has no effect. ``cw_in_ready`` may be low in any cycle. At the full input
rate (valid always high) it is low for no cycle in steady state while a decoder
slot is free when a staging buffer fills.

Sector output (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ==================================================
port                dir   width meaning
=================== ===== ===== ==================================================
``sec_out_valid``   out   1     a sector beat is offered
``sec_out_ready``   in    1     the receiver takes it
``sec_out_first``   out   1     beat 0 of a sector
``sec_out_last``    out   1     beat 127 of a sector
``sec_out_data``    out   128   final hard decisions of block column 0 to 127
``sec_out_tag``     out   8     the codeword's tag, on every beat
=================== ===== ===== ==================================================

Each codeword gives one sector of 128 beats, block column 0 first, whether it
passed or failed. Sectors leave in completion order, which is not the input
order. A sector's beats are contiguous: no beat of another sector comes between
its first and last beat. Once ``sec_out_valid`` is high it stays high, with the
same beat, until the beat is taken. A receiver that sees ``sec_out_first`` while
a sector is unfinished must discard the unfinished one (this only follows a core
reset).

Status output (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ==================================================
port                dir   width meaning
=================== ===== ===== ==================================================
``sts_out_valid``   out   1     a status word is offered
``sts_out_ready``   in    1     the receiver takes it
``sts_out_tag``     out   8     the codeword's tag
``sts_out_pass``    out   1     1: syndrome zero at the stop; 0: iteration limit
``sts_out_iters``   out   6     iterations begun, 1 to 63
=================== ===== ===== ==================================================

Status words leave in the same order as the sectors, one for each codeword. A
status word may leave before, during or after its sector, and the two streams
stall independently. While one output is held, the other delivers at most seven
codewords ahead of it. A valid status word is held until taken.

Register ring (south edge, ``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ==================================================
port                dir   width meaning
=================== ===== ===== ==================================================
``ring_in_valid``   in    1     a ring word arrives
``ring_in_data``    in    32    the word
``ring_out_valid``  out   1     a ring word leaves
``ring_out_data``   out   32    the word, served or passed on
=================== ===== ===== ==================================================

Every word leaves exactly one ``ring_clk`` cycle after it arrives, in order.
Idle cycles (valid low) pass as idle cycles with ``ring_out_data`` zero. A word
has this format:

======= ======== ===========================================================
bits    field    meaning
======= ======== ===========================================================
31      ``WR``   1: write, 0: read
30      ``ACK``  0 on a request; set to 1 by the node that served it
29:24   --       passed unchanged
23:16   ``ADDR`` register address
15:0    ``DATA`` write data; on a served read, the register value
======= ======== ===========================================================

The decoder serves every word with ``ACK`` = 0 and ``ADDR`` below 0x20. It sets
``ACK``, and for a read replaces ``DATA``. A write leaves ``DATA`` unchanged. A
served address without a register reads 0 and ignores writes. Other words pass
unchanged.

Registers
~~~~~~~~~

=========== ============= ====== ================ ======================================
address     name          access reset            content
=========== ============= ====== ================ ======================================
0x00-0x07   ``THRESH0-7`` RW     below            bits 2:0, flip threshold of iteration
                                                  0 to 7; iteration 7 and later use 7
0x08        ``LIMIT``     RW     20               bits 5:0, iteration limit
0x09        ``CTRL``      RW     0; bit 1 reads 1 write bit 0 = 1: request a counter
                                 after a reset    snapshot; read bit 0: snapshot
                                 until the        pending, bit 1: the latest settings
                                 settings arrive  not yet in the core
0x0A, 0x0B  ``PASSED``    R      --               codewords passed, bits 15:0, 31:16
0x0C, 0x0D  ``FAILED``    R      --               codewords failed, bits 15:0, 31:16
0x0E, 0x0F  ``ITERS``     R      --               iterations of all codewords, bits
                                                  15:0, 31:16
=========== ============= ====== ================ ======================================

Reset values of ``THRESH0`` to ``THRESH7`` are 4, 3, 3, 3, 2, 3, 3, 3 (the
model's choice, see the specification, section "Decoding"). Registers read back
what was written to their fields. Bits outside a register's fields read 0 and
ignore writes. A write to ``CTRL`` acts only through bit 0 = 1. The core uses
``max(THRESHi, 2)`` and ``max(LIMIT, 1)``, because a threshold of 0 flips every
bit (the all-ones word satisfies every check, so an inverted sector would pass)
and a threshold of 1 undoes corrections through the channel mismatch alone.

Settings. Every write to ``THRESHi`` or ``LIMIT`` marks the settings as changed,
and the ring domain then sends the whole set to the core. A set that changes
while one is in flight is sent again when the first has arrived. ``CTRL`` bit 1
reads 1 from the write until the last set has arrived. A codeword is decoded
with the settings that were in the core when its load began, so codewords
already loaded keep theirs. After a reset of either domain the ring domain
sends its settings again, and no codeword is loaded until they have arrived.
While a changed set is in flight, loads go on with the set already in the core.
Only after a reset do loads wait for the settings.

Counters. The core counts each codeword when its unload is granted:
``PASSED`` or ``FAILED`` by one, and ``ITERS`` by its iteration count. The
counters wrap at 2^32. A write of 1 to ``CTRL`` bit 0 requests a snapshot: the
core copies all three counters at once into the snapshot registers, which the
ring then reads. ``CTRL`` bit 0 reads 1 from the write until the snapshot has
been taken. Reads of the counter addresses return the snapshot registers, whose
content is undefined before the first snapshot, and read 0 while ``CTRL`` bit 0
is 1, because the core may be writing them then. A reset of either domain
leaves the snapshot registers as they are. A request that is pending when the
core is reset is served after the reset ends, with the counters that the reset
cleared, so it never hangs and never returns a stale snapshot as new.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ==================================================
port                dir   width meaning
=================== ===== ===== ==================================================
``core_clk``        in    1     1.06 GHz core clock
``ring_clk``        in    1     100 MHz ring clock, asynchronous to ``core_clk``
``core_rst_n``      in    1     core reset, active low, asynchronous at the pin
``ring_rst_n``      in    1     ring reset, active low, asynchronous at the pin
``scan_en``         in    1     scan shift enable
``scan_mode``       in    1     test mode, 1 in scan shift and capture, read
                                by no logic
``scan_in``         in    12    scan chain inputs
``scan_out``        out   12    scan chain outputs
=================== ===== ===== ==================================================

Each reset pin is sampled at the rising edges of its own clock by a two-stage
synchronizer, in assertion and in release, so both edges of the internal reset
are synchronous. Let edge ``k`` be the first clock edge that samples the pin low
and edge ``m`` the first that samples it high again.

- Transfers may complete up to edge ``k + 2``. No transfer completes on
  ``cw_in``, ``sec_out`` or ``sts_out`` (``core_rst_n``), or on the ring
  (``ring_rst_n``: no word is served, and ``ring_out_valid`` is low), at any edge
  from ``k + 3`` through ``m + 2``. The port flops are cleared one edge before the
  logic behind them, so no transfer is accepted while that logic is in reset.
- The logic is in reset from edge ``k + 3`` through ``m + 2``. After a core
  reset, ``cw_in_ready`` is high again by edge ``m + 8``.
- On the ring, words that arrive at edges ``k + 2`` through ``m + 1`` leave as
  idle words, and the word that arrives at ``m + 2`` passes unserved. A write
  that arrives at ``k + 2`` is not acknowledged and its effect is cleared by the
  reset. The first word served is the one that arrives at ``m + 3``.
- The ring reset must be held low for at least four ``ring_clk`` cycles while
  ``core_clk`` runs, so the reset notice between the domains is defined. The
  core reset has no minimum length, and one ``core_clk`` edge that samples it
  low resets the core domain.
- Either clock may stop while both resets are high. A transfer between the
  domains completes once it runs again.

A core reset alone discards every codeword in the decoder, including a partial
input codeword and a sector in mid-transfer (whose ``sec_out_last`` then never
comes). Ring registers, the pending snapshot request and the settings are kept,
and the settings are sent again. A ring reset alone returns the ring registers
to their reset values and clears a pending snapshot request. Codewords in the
core keep their settings and finish, new loads wait until the reset values have
arrived, and the core's counters keep counting.

Scan chains: 0 to 7 are the engines' (two each, ``u_engine0`` first), 8 and 9
the front end's, 10 the top's core flops, and 11 the top's ``ring_clk`` flops.
In ``func`` mode ``scan_en`` and ``scan_mode`` are 0. In ``shift`` mode both are
1, both clocks run at 10 ns, and every clock gate is open.

Partition interfaces
--------------------

Both partitions have ``core_clk``, ``core_rst_n`` (the top's synchronized core
reset, active low, synchronous), ``scan_en``, ``scan_mode``, ``scan_in[1:0]``
and ``scan_out[1:0]``. Between levels, one pipeline station in the top (a flop
stage) sits on every ``ld_``, ``ul_``, I/O and event path, so the front end
reaches any engine in two register stages and back in two.

Front end (``ldpc_frontend``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Its ``cw_in_*``, ``sec_out_*`` and ``sts_out_*`` ports have the top's names and
meaning. The top places a two-entry station on each of these interfaces.

===================== ===== ===== ============================================
port                  dir   width meaning
===================== ===== ===== ============================================
``ld_valid``          out   4     one-hot: the beat is for engine ``e``
``ld_slot``           out   2     slot within that engine
``ld_first``          out   1     beat 0 of a load
``ld_data``           out   128   channel word of block column ``k`` at beat ``k``
``ld_syn``            out   16    initial syndrome sideband
``ul_valid``          in    1     an unload word arrives
``ul_data``           in    128   hard decisions of block column ``k`` at word ``k``
``ul_credit``         out   4     one-hot: engine ``e`` may send one more word
``cmd_ld_valid``      in    1     pulse: next load target posted
``cmd_ld_engine``     in    2     its engine
``cmd_ld_slot``       in    2     its slot
``ev_ld_start``       out   1     pulse: a load to the posted target began
``ev_ld_tag``         out   8     the loaded codeword's tag
``cmd_ul_valid``      in    1     pulse: unload granted
``cmd_ul_engine``     in    2     engine to unload
``cmd_ul_tag``        in    8     tag of the codeword
``cmd_ul_pass``       in    1     its pass flag
``cmd_ul_iters``      in    6     its iteration count
``ev_ul_credit``      out   1     pulse: the front end can take one more grant
===================== ===== ===== ============================================

Engine (``ldpc_engine``)
~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ===== ============================================
port                  dir   width meaning
===================== ===== ===== ============================================
``ld_valid``          in    1     a load beat for this engine
``ld_slot``           in    2     slot being loaded
``ld_first``          in    1     beat 0 of a load
``ld_data``           in    128   channel word
``ld_syn``            in    16    initial syndrome sideband
``cmd_thresh``        in    24    threshold register values, iteration ``i`` in
                                  bits 3i+2:3i. The engine applies
                                  ``max(T, 2)``.
``cmd_limit``         in    6     limit register value. The engine applies
                                  ``max(L, 1)``.
``cmd_ul_valid``      in    1     pulse: unload of ``cmd_ul_slot`` granted
``cmd_ul_slot``       in    2     slot to unload
``ul_credit``         in    1     may send one more unload word
``ul_valid``          out   1     an unload word is sent
``ul_data``           out   128   hard decisions of one block column
``ev_done_valid``     out   1     pulse: a slot has stopped
``ev_done_slot``      out   2     that slot
``ev_done_pass``      out   1     1: syndrome zero; 0: iteration limit reached
``ev_done_iters``     out   6     iterations begun
===================== ===== ===== ============================================

The top drives engine ``e``'s ``ld_*`` from one station register fed by the
front end's ``ld_*`` (``ld_valid`` from bit ``e``), its ``ul_credit`` from bit
``e`` of the front end's ``ul_credit``, and the front end's ``ul_*`` from one
station register that takes the OR of the four engines' ``ul_valid`` and
``ul_data``. An engine drives ``ul_valid`` and ``ul_data`` to zero when it sends
nothing. The engine's outputs are low from the second edge that samples
``core_rst_n`` low, and it takes a load beat at the edge after the one that
samples ``core_rst_n`` high.

Load
~~~~

The front end starts a load in the cycle after a staging buffer has received
its 144th beat, provided a target is posted, and sends the 144 beats on 144
consecutive cycles. It pulses ``ev_ld_start`` with the tag when beat 0 leaves.
The dispatcher posts at most one target at a time (``cmd_ld_valid``) and posts
the next only after ``ev_ld_start``. It posts a target only for a slot that is
neither loading nor decoding, and after a reset only once the settings have
arrived. A changed set in flight does not hold it back.

Beat ``k`` of a load carries the channel word of block column ``k``. For ``k``
from 0 to 127, ``ld_syn`` carries bits ``16 * (k mod 8) + 15`` down to
``16 * (k mod 8)`` of the initial syndrome of block row ``k / 8``. Beats 128 to
143 carry zero on ``ld_syn``.

The engine takes the settings on ``cmd_thresh`` and ``cmd_limit`` into the slot
at the beat with ``ld_first``. A slot may be loaded while its previous codeword
waits for or is in its unload: the load writes only the channel RAM and the
syndrome rows. The slot begins decoding once its load is complete and the
unload of its previous codeword has ended.

Decode and done
~~~~~~~~~~~~~~~

When a slot stops, the engine pulses ``ev_done_valid`` with slot, pass flag and
iteration count, once for each load. The dispatcher queues done slots in the
order of the events (engine 0 first among events of one cycle) and grants
unloads one at a time in that order.

Unload
~~~~~~

The dispatcher grants an unload by pulsing ``cmd_ul_valid`` to the engine and,
in the same cycle, to the front end with the engine number, tag, pass flag and
iteration count. It holds one grant credit, given back by ``ev_ul_credit``, and
grants only while it holds it. The front end returns the credit when it has
received all 128 words of the previous unload and a status entry is free for
the next.

The front end sends exactly 128 pulses on ``ul_credit`` to the granted engine,
and at most one outstanding pulse per free word of its skid FIFO. The engine
sends one word per credit, column 0 first, in credit order. It counts credits
that arrive before the grant has reached it. The front end sends the words on to
``sec_out`` in order. When ``sec_out_ready`` is low, words are written to the
sector buffer. While the sector buffer holds words, the output reads it first
and incoming words are written behind them. The sector buffer has one port, so
the front end withholds credits in cycles in which it reads the buffer.

In the engine, a credit sampled at edge ``k`` gives a word on ``ul_data`` after
edge ``k + 2``, and a grant sampled at edge ``k`` gives its first read at edge
``k + 2`` at the earliest. The engine takes a grant in any cycle after the done
event and the previous unload's last word. With the two stations this makes a
credit round trip of 9 cycles from the front end's credit flop to its FIFO
count.

Meeting points
~~~~~~~~~~~~~~

================================ ==============================================
requests meeting                 outcome
================================ ==============================================
syndrome row read and write in   never on one address: the write is for the
one cycle                        slot whose turn was three cycles ago, and no
                                 two slots share an address
hd RAM: decode and unload of one the unload ends before the slot's first
slot                             turn, so the port is never asked twice
channel RAM: load and decode     a slot is loaded only while it is not decoding
sector buffer: read and write    read first, credits withheld that cycle, so
                                 no incoming word needs the port
settings change while slots      loaded slots keep their settings; the change
decode                           applies from the next load
two engines done in one cycle    both queued, lower engine number first
core reset during a snapshot     served after the reset, with cleared counters
request
================================ ==============================================
