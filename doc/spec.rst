Lisburn-LDPC decoder specification
==================================

The decoder is the first-pass hard-decision decoder for 2 KiB sectors. It
takes codewords of a rate 8/9 quasi-cyclic LDPC code from the NAND channel,
corrects them by serial bit flipping in four engines of four slots each, and
returns each sector with a status word. Codewords that it cannot correct are
returned marked as failed, for the soft decoder. It is built in ASAP7 at
1.06 GHz (943 ps) as one top, ``ldpc_top``, holding four engine partitions, a
front-end partition and the top logic, about 122,000 cells (est.) and 67 SRAMs.
Ports and registers are specified in "Interfaces and registers".

Code
----

The parity-check matrix H has 16 block rows and 144 block columns of 128 x 128
blocks (N = 18,432, K = 16,384). Block rows form four groups of four, and every
block column has exactly one nonzero block in each group, so the column weight
is 4. The block of column ``c`` in group ``g`` is in block row
``r = 4 * g + R[c][g]`` and is the circulant with shift ``s = S[c][g]``: check
``i`` of block row ``r`` contains bit ``(i + s) mod 128`` of column ``c``.
Block columns 0 to 127 carry the sector, 128 to 143 the parity.

The syndrome of a word ``x`` is 16 rows of 128 bits::

    syn[r][i] = XOR over columns c with a block in row r of x[c][(i + S) mod 128]

The table of ``R`` and ``S`` is found by a seeded search in the model
(``model/``), written to ``tests/cases/matrix.hex`` and compiled into the ROM
module ``ldpc_matrix``. Its format is one 36-bit word per block column, column 0
first, with group ``g`` in bits ``9 g + 8`` to ``9 g`` as
``{R[c][g] (2 bits), S[c][g] (7 bits)}``.

The search accepts a matrix with these properties:

- Every block row holds 36 circulants.
- The Tanner graph has no 4-cycle.
- H and its parity part (columns 128 to 143) both have rank 2,045.

Full rank is out of reach. Each group's 512 checks add up to the all-ones
vector, because every column has one block in each group, so the four groups
give three dependent rows. Note also that with 36 circulants in every row the
all-ones word satisfies every check.

Decoding
--------

A codeword with channel word ``y`` is decoded with the threshold table ``T`` and
limit ``L`` that were in force when its load began, after ``T[i] = max(T[i], 2)``
and ``L = max(L, 1)``. The hard decision ``hd`` starts as ``y`` and the syndrome
``syn`` as the syndrome of ``y``. Columns are visited in order, every iteration::

    for it in 0 .. L-1:
        for c in 0 .. 143:
            if it >= 1 and syn == 0: stop (pass, iters = it if c == 0 else it + 1)
            for every lane j, at once:
                cnt[j] = sum over g of syn[r_g][(j - s_g) mod 128] + (hd[c][j] xor y[c][j])
                f[j]   = cnt[j] >= T[min(it, 7)]
            hd[c] ^= f
            for every g: syn[r_g][i] ^= f[(i + s_g) mod 128]
    stop (pass if syn == 0, iters = L)

The sector is ``hd`` of columns 0 to 127. A codeword that is clean on arrival
still takes one full pass (iters = 1), because the slot's hard-decision RAM is
written during iteration 0 (see "Load and unload" under "Architecture").

The reset values of the thresholds are 4, 3, 3, 3, 2, 3, 3, 3 and of the limit
20. At 64 lanes each column is visited as two halves, lanes 0 to 63 first, with
the stop check before each half and the syndrome updated after each half. The
second half therefore sees the flips of the first, and the model decodes with
either setting of ``LANES``. A stop before the second half of a column counts
that column's iteration as begun, so iters is ``it`` only for a stop before the
first half of column 0.

Codewords for test are made by the model's systematic encoder. Of the 2,048
checks it drops check 0 of block rows 4, 8 and 12 (one dependent row per group
after the first), which leaves 2,045 independent checks on the 2,048 parity
bits. Gaussian elimination over the parity bits in increasing index order gives
a pivot for all but three of them. Those three parity bits are always zero, and
the pivot bits are solved from the syndrome of the sector. The matrix generator
prints the indices of the three with ``--report``.

Levels, clocks and modes
------------------------

================ ==============================================================
item             names
================ ==============================================================
levels           ``ldpc_top`` (top), ``ldpc_engine`` (instances ``u_engine0``
                 to ``u_engine3``), ``ldpc_frontend`` (instance ``u_frontend``)
clocks           ``core_clk`` (943 ps), ``ring_clk`` (10 ns, asynchronous to
                 ``core_clk``)
resets           ``core_rst_n``, ``ring_rst_n``, active low, asynchronous at
                 the pins, synchronized in assertion and release in the top
modes            ``func``, and ``shift`` (scan shift, both clocks at 10 ns,
                 ``scan_en`` = 1, ``scan_mode`` = 1)
corners          SS (0.63 V, 100 C) for setup and hold, FF for hold
sizing parameter ``LANES``, 64 or 128 flip lanes per engine (default 128)
sign-off         ``signoff/ldpc_top.toml``, ``signoff/ldpc_engine.toml``,
                 ``signoff/ldpc_frontend.toml``
================ ==============================================================

Every core flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Only the two reset synchronizers work without one.

Architecture
------------

The decoder is split into three kinds of unit. The cell counts are the
estimates that the outlines are sized from, and they are replaced by the first
synthesis.

========================= ================= ============================================ ===============
unit                      level             content                                      cells (est.)
========================= ================= ============================================ ===============
flip pipeline             ``ldpc_engine``   four slots, 128 lanes, 8 RAMs 256x128,       23,000 each
                                            8 register files 64x64
front end                 ``ldpc_frontend`` input, staging, initial syndrome, sector     20,000
                                            path, status, 3 RAMs 256x128
top logic                 ``ldpc_top``      I/O and bus stations, slot dispatcher,       10,000
                                            register ring and crossings, reset
                                            synchronizers
========================= ================= ============================================ ===============

A unit-by-unit count puts the front end nearer 24,000 cells (est.), because the
accumulators, input rotators and sideband readout alone come to about 20,000.
It is recounted at the first synthesis, and if the figure holds with ``LANES``
set, the planned size is corrected rather than padded or cut.

The first synthesis (the project's flow, hierarchical, ASAP7 LVT and RVT at
the slow corner, before scan) gives these counts:

================= ======= =========== ==============================================
level             planned synthesized largest units
================= ======= =========== ==============================================
``ldpc_engine``   23,000  29,045      8 rotators 14,824, flip unit 3,964, slots 1,836
``ldpc_frontend`` 20,000  34,883      2 accumulators 16,204, 4 rotators 7,240,
                                      sector path 6,596
``ldpc_top``      10,000  7,107       stations, dispatcher, ring node
all levels        122,000 158,000     (four engines, front end and top)
================= ======= =========== ==============================================

The engine is 26% over its estimate and the front end 74%. In both, most of
the excess is in the rotators and accumulators, which the plan sized at a few
cells a bit and which take about 14 cells a bit of a 128-bit rotator with
buffering. No function is cut to reach the estimate, and the outlines are
sized from these counts.

``LANES`` stays at 128. At 64 lanes the engine shrinks by about 650 cells only
(2.7%), because the rotators, rows and most registers stay whole, while the
decode capacity halves to about 72 data bits a cycle, below the 113 that the
specification requires.

Engine turn loop
~~~~~~~~~~~~~~~~

Each engine has four slots, and slot ``s`` has its turn in every cycle whose
count modulo 4 equals ``s``. A turn processes one block column of that slot in
four stages:

===== ============================================================ ===============================
stage work                                                         registered at the end
===== ============================================================ ===============================
P0    column index, matrix ROM, SRAM addresses                     addresses (taken by the macros)
P1    read the 4 syndrome rows (8 macros) and the hd and channel   4 x 128 rotated rows, 128 hd,
      words, rotate each row by its shift                          128 channel bits
P2    count, threshold compare, flips, rows XOR flips, new hd      4 x 128 updated rows, 128 hd
P3    rotate each row back, write the syndrome rows and hd word,   (macro write), row-nonzero flags,
      row-nonzero flags of the four rows, stop rule and next turn  stop rule, turn
===== ============================================================ ===============================

A row read at edge ``t`` is written at edge ``t + 3`` and read again by the same
slot at edge ``t + 4``. The write is therefore in the macro before the next read,
and the loop needs no bypass. No two slots share a syndrome address, so the read
and the write of one cycle (for slots ``s`` and ``s + 1``) never meet on one
word.

The stop check is made at P3 from the next state of the slot's 16 row-nonzero
flags, its iteration count and its limit, and registered with the slot's turn
flag for the next P0. It therefore describes the syndrome after the previous
column, which is what the decoding rule checks, so no extra column is processed
after the syndrome clears. The P0 cycle itself only reads flops, and the
register files' read enables are one OR of the four slots' turn flags
("RTL freeze", changes after the freeze).

P1 carries the tightest path. The register file's clock-to-output is about
240 ps with derate (est.), which leaves about 630 ps of the 943 ps after the
30 ps uncertainty and the flop setup. A 128-bit rotator needs about 560 ps
(est.). P3 has the same rotator ahead of the macro's setup.

At 64 lanes a column takes two turns of half a column. The syndrome rows are
still read and written whole.

Engine memories
~~~~~~~~~~~~~~~

================== ============ ================================= =======================================
macro              per engine   content                           address
================== ============ ================================= =======================================
RAM 256x128        4 (per slot) channel words                     block column (0 to 143)
RAM 256x128        4 (per slot) hard decisions                    block column (0 to 143)
register file      8 (2 per     syndrome rows of one group, bits  ``{00, slot, row in group}``, 16 of 64
64x64              group)       63:0 in one, 127:64 in the other  words used
================== ============ ================================= =======================================

Each slot's RAMs are used by that slot only. The hd RAM is read at the edge
that ends P0 and written at the edge that ends P3, and the slot's turns are four
cycles apart, so its one port is never asked twice in a cycle. The channel RAM
is only read during decoding.

Load and unload
~~~~~~~~~~~~~~~

Loading a slot writes its channel RAM, one block column a cycle, and its
syndrome rows. It does not touch the hd RAM, so it can run while the previous
codeword of the slot is still being unloaded from the hd RAM. Iteration 0 takes
the hard decision from the channel word and writes the hd RAM at P3. The slot's
first turn waits until its unload has ended.

Until iteration 0 has ended, some hd words still hold the previous codeword. A
slot therefore stops no earlier than the end of iteration 0, and a codeword
that is clean on arrival still takes one pass.

The initial syndrome arrives on the 16-bit sideband of the load bus (2,048 bits
over beats 0 to 127). The engine assembles it into 128-bit rows and writes each
row in the loading slot's own P3 cycles, which are free because the slot is not
decoding.

An unload reads hd columns 0 to 127 onto the unload bus, one word per credit
from the front end, and pauses while no credit arrives.

Front end
~~~~~~~~~

- Staging. Input beats are written to one of two staging buffers (RAM
  256x128, address = block column). Each buffer has its own initial-syndrome
  accumulator of 2,048 flops. Four 128-bit rotators on the input turn each beat
  by its shift in each group and XOR it into the rows that the column touches,
  so the syndrome is complete with the 144th beat.
- Load. While one buffer fills, the other drains to its slot over the load
  bus. The dispatcher keeps the next target posted, so a full buffer starts
  draining on the next cycle.
- Sideband readout. During the drain the buffer's accumulator is read out
  16 bits a beat onto ``ld_syn``.
- Skid FIFO. Sector words from the unload bus pass through a 16-word flop
  FIFO on their way to ``sec_out``. The credit round trip is 9 cycles (the
  front end's credit flop, a station, the engine's input flop, its hd RAM read
  and output flop, a station, the front end's input flop, and the FIFO write
  and count update). A FIFO of 10 words covers the round trip alone, but with
  ``sec_out_ready`` low one cycle in 16 every stall then costs an unload cycle,
  and an 800-codeword run fell to 113.23 bits a cycle. At 16 words it held
  113.78.
- Sector buffer. When ``sec_out_ready`` is low, words are written to the
  sector buffer (RAM 256x128), which works as a FIFO. While it holds words, the
  output reads it first and new words are written behind them. Its one port
  cannot read and write in one cycle, so credits are withheld in the cycles in
  which it is read. Once it is empty, words pass straight through again. Only
  the words held back by a stall go through the RAM. Words enter the buffer
  only after the output has refused two edges in a row and every credit is
  outstanding, because each word that passes through it costs a withheld
  credit when it is read back.
- Output handshakes. ``sec_out_ready`` and ``sts_out_ready`` drive the output
  stage's advance directly, as the one exception to the rule that every
  partition input is captured by a flop. Capturing them first would make a
  sender with registered outputs either repeat a beat or run at half rate. Both
  come from flops of the top's I/O stations, inside the partition's input
  budget.
- Status. Each grant takes an entry of a four-entry queue that holds the
  status word and the sector's tag. The entry is freed when both the status
  word and the sector's last beat have left. The front end returns the grant
  credit only when it has all 128 words of the previous unload and an entry is
  free, so an unload is granted only with a status entry reserved for it, and a
  long stall of either output stops the grants without losing anything.

Top
~~~

- Dispatcher. It keeps the state and tag of all 16 slots, picks the next free
  slot (engines taken round-robin) and posts it to the front end before a
  staging buffer fills. Done events are queued in arrival order and unloads
  are granted one at a time in that order. After a reset it posts no target until
  the settings are in the core, and it counts each codeword when its unload is
  granted.
- Stations. One flop stage per direction sits in the band beside the front
  end on the ``ld_``, ``ul_``, ``cmd_`` and ``ev_`` paths, so the front end
  reaches an engine in two register stages and back in two, within the four
  allowed. The codeword input and both outputs have two-entry stations, so
  that ready can be registered at the pins without losing a beat.
- Register ring. The ring node runs on ``ring_clk`` and holds the threshold
  table, the limit, ``CTRL`` and the counter snapshot. Settings cross to the
  core with a toggle handshake and are applied to a slot when its load begins.
  Counters cross back on request as a snapshot into hold registers that have
  no reset.
- Crossings after a reset. The handshake flops at both ends are reset by
  either domain's reset, synchronized into each domain. After a reset of either
  domain the ring sends its settings again, and no slot is loaded until they
  have arrived. The snapshot pending flag is kept in the ring domain and
  cleared only by a ring reset or by completion. A request that a core reset
  interrupts is issued again after the reset, so the read returns the counters
  as they are after that reset.
- Reset synchronizers. Each reset pin goes through a two-stage synchronizer on
  its own clock that synchronizes assertion as well as release, so both edges
  of the internal reset are synchronous. The port flops (``cw_in_ready``,
  ``sec_out_valid``, ``sts_out_valid`` and the ring output) are cleared one edge
  before the logic behind them. The edge numbers are given in "Interfaces and
  registers", section "Clocks, resets and test".

Throughput
----------

The input sets the rate. A codeword is 144 beats for 16,384 data bits, so the
input carries at most 16,384 / 144 = 113.8 data bits a cycle, and the
specification's target for the sustained workload is at least 113.

A slot is busy for its load and for ``I`` iterations of 144 turns of 4 cycles.
The unload of its previous codeword runs alongside the load, so at 128 lanes
a slot takes T = 144 + 576 I cycles for one codeword. With 16 slots, one
codeword finishes every ``T / 16`` cycles on average:

- At I = 3, T = 1,872 and a codeword finishes every 117 cycles, 23% faster than
  the 144 cycles of the input.
- Break-even is at 144 + 576 I = 16 x 144, that is I = 3.75 iterations.
- At 64 lanes, T = 144 + 1,152 I. At I = 3 a codeword finishes every 225 cycles,
  which halves the decode capacity to about 70 data bits a cycle (72.8).

The buses have these loads:

========================== ================ ============================
path                       beats a codeword share of the 144 input cycles
========================== ================ ============================
load bus                   144              100%
unload bus, sector output  128              89%
========================== ================ ============================

The load bus is as busy as the input, so a staging buffer must hand over to
the load bus without a gap. Every idle cycle between a full buffer and the
start of its drain holds ``cw_in_ready`` low for one cycle per codeword (a gap
of two cycles gives 146 cycles a codeword and 112.2 bits a cycle). This is why
the next target is posted before the buffer fills.

One staging buffer fills while the other drains. A full buffer that waits for
a slot does not stop the other from filling, and when both buffers are full and
no slot is free, ``cw_in_ready`` stays low (18 codewords are taken with 16
slots busy). Because the input runs at its limit, those cycles are never won
back, even if fast codewords leave slots idle later. The slot pool is
therefore judged on the spread of iterations and not on the mean. The model
simulates the slot pool with errors drawn independently per codeword, and the
design holds only if it shows at least 113 bits a cycle at three iterations on
average. With the reset thresholds a raw bit error rate of 2.93e-3 gives 2.98
iterations on average and a failure rate of about 6e-4 (model, 100,000 codewords). At that rate the
slot pool gives 113.50 data bits a cycle with decode time counted in whole
iterations (model, 19,499 codewords), against the input's 113.78. The sustained
workload (``test=workload``) measures 113.78 on the RTL.

The thresholds were chosen with the same study. The first table, 4, 4, 4, 3,
3, 3, 3, 3, reached three iterations at only 9.5e-4 and gave 112.97 bits a
cycle there, because two errors that share a check cannot flip before
iteration 3. Three errors on a 6-cycle never clear at threshold 3. A single
threshold of 2 in iteration 4 breaks them, and 4, 3, 3, 3, 2, 3, 3, 3 moved the
three-iteration point to 2.93e-3 with six times fewer failures at 9.5e-4.

The output side has 16 spare cycles a codeword. A pause of 8 cycles after each
sector fits into them, as long as the sector buffer lets the words behind the
pause pass straight through once it has emptied.

Floorplan
---------

Utilization is standard-cell area (taps, fill and decap left out) over core
area less macros and their halos. It is 56% for both partitions at RTL freeze,
and no placement region of a partition may exceed about 60% locally. The
figures below are planned (est.). Each outline is set from the trial synthesis
to give 56%, and macro halos, whose width is set in the floorplan script, are
left out of the arithmetic here.

Engine outline
~~~~~~~~~~~~~~

The width comes from the macros. The eight RAMs (16.72 x 84 um) stand in a row
along the edge away from the band. Their pin channels are kept to about 5 um by
routing the RAM buses over the RAMs on M5 and M6, so the row is
8 x 16.72 + 7 x 5 = 169 um long. The eight register files (8.36 x 28 um) stand
at the inner end of the row in a stacked column two macros wide and four high
(16.72 x 112 um), one group to a row, next to the rotators. With a 5 um channel
between the column and the row, the engine is 169 + 5 + 16.7 = 190 um wide.

The height comes from utilization. The macros cover 8 x 1,404 + 8 x 234 =
13,110 um2. At 190 x 116 um (22,040 um2), 8,930 um2 are left, which at 56% holds
5,000 um2 of cells, about 0.22 um2 a cell for 23,000 cells (est.). The trial
synthesis gives the real cell area, and the height is then
(13,110 + area / 0.56) / 190. An aspect ratio of 1.6 to 1.7 allows 112 to
119 um, that is 4,600 to 5,300 um2 of cells. At 116 um the engine is 1.64:1.

The datapath strip lies between the RAM row and the bus edge, about
116 - 84 - 5 = 27 um tall. It holds most of the logic, including the macros'
interface flops, since the RAM channels have no rows. Because 56% overall leaves little room below
60% locally, the first placement run decides whether the row stays whole. If
placement shows long P1 or P3 wires or a crowded strip, the RAM row is split
to both ends of the engine, which is a change of the architecture.

The first placement showed that the stacked column does not work. The inner
column stood 112 um tall and blocked M1 to M4 over its whole height, so every
rotated row, the flips and the P3 write data had to cross it, and the trial
global route overflowed on every layer (run engine-56 in ``runs/``). With the
register files of groups 0 to 2 facing each other across the slot at the inner
end, about 2,670 nets still crossed from the RAM row to that column against
about 2,300 tracks (run engine-ci, 58,233 overflows).

The RAM row is therefore split to both ends of the engine:

- Slots 0 and 1 stand at the west end and slots 2 and 3 at the east end, each
  pair facing its own 3 um pin channel. Each half is
  2 x (2 x 16.72 + 3) = 72.88 um wide. The buses leave the pins on M4 and
  turn up to M5 over the RAMs, so a channel needs little more than the turn.
- The register files of groups 0 to 2 stand three high between the halves and
  face each other across a 25.6 um slot, which opens into the strip over its
  full width and holds the rotators. The slot has 17.6 um of rows in the
  middle and a 4 um corridor without rows along each column's pin edge, which
  carries the register-file nets and the slot's wiring down to the strip.
- Group 3's low half stands at the west end of the strip and its high half at
  the east end.
- The width is 2 x 72.88 + 2 x (8.36 + 1) + 25.6 = 190.08 um. The height is
  84 + 30.75 = 114.75 um (1.66:1), the outline at 56% of section "RTL
  freeze". It is four rows lower than the 115.83 um of runs engine-final6 to
  engine-final8, and at placement the cells fill 55.4% of the rows, 59.1% in
  the fullest 20 um bin (run engine-final12). The corridors go on 6 um into the
  strip, where the wiring fans out to the strip's cells.

Two RTL changes came with the split. Each slot's channel-RAM write enable is a
flop that captures ``ld_valid`` and the decoded ``ld_slot`` at the port, so the
enable starts beside its RAM. That decode is the only logic between an engine
input and its capture flop. The P1 channel and hd words and the unload word
are ORed slot by slot along each RAM half (slots 0 to 1 and 3 to 2), and only
the two half results meet in the middle. This split and the clock budget were
reviewed as described in "Design review", third review. The 3 um channels
and the slot's corridors came from the detailed routes of runs engine-final6
and engine-channel3, and were reviewed in the fourth review. Run engine-final8 took the corridors
into the strip.

Front-end outline
~~~~~~~~~~~~~~~~~

The front end is 184.086 x 84.78 um. Its three RAMs (16.72 x 84 um) stand the
full height of the block, with 0.39 um to spare at either end, and every row
lies between them. The staging buffers stand at the west edge, near the
codeword input, both facing east: the outer one across a 3 um pin channel
whose wiring turns up to M5 and crosses the inner RAM on M6, the inner one
straight onto the logic. The sector buffer stands at the east edge, near the
outputs, facing west.

The height is set by the RAMs and the top. The band is as tall as the front
end, so the top is 2 x 114.75 + 2 x 9.72 + h tall and 389.88 um wide ("Top
outline"), and for 1.16:1 the front end may be at most 87.2 um tall. The RAMs
need 84 um, so the block is 314 rows of 0.27 um, and no strip of rows runs
under or over the RAMs.

The width keeps the die area of the outline at RTL freeze, within the goal of
15,610 um2: 184.086 x 84.78 um is 15,607 um2. The rows between the RAMs are
166.37 - 37.44 = 128.93 um long, 10,889 um2 in all, against 10,700 um2 in the
taller outline, because the pin channel between the staging buffers is 2 um
narrower. The placed cells of run frontend-final7 take 55.9% of them.

The side pins need no rows and no channel of their own. The codeword pins lie
on M6 at the west edge over the staging buffers, and the sector and status
pins on M6 at the east edge over the sector buffer, because the RAMs block
only M1 to M4. Each column runs from 9.74 to 75.09 um, one band channel from
either corner, so that the top's wires come straight across the band to every
pin, and keeps 0.3 um from the M6 supply straps. The load bus is on the north
edge and the unload bus on the south edge, both on M5 between the RAMs. The
clock pin is at the middle of the south edge (92.03 um), under the top's
centre channel.

============================ ===== ===== ===== ===============
pins                         edge  layer count span (um)
============================ ===== ===== ===== ===============
``cw_in_*``                  west  M6    139   9.74 to 75.09
``sec_out_*``, ``sts_out_*`` east  M6    157   9.74 to 75.09
load bus and its commands    north M5    165   40.00 to 164.36
unload bus and its commands  south M5    152   94.04 to 164.36
clock                        south M5    1     92.03
reset and test               south M5    7     84.06 to 90.06
============================ ===== ===== ===== ===============

The global placer leaves the rotators' region, west of the middle between 36
and 62 um high, at 44 to 52% of its rows in every trial without the blockages
below, and the rest of the
block at up to 61.6%, over the local limit (run frontend-low1). The crowded
bins hold the load and unload flops along the north and south edges and the
skid FIFO and the accumulators' east ends beside the sector buffer. Partial
blockages that take a tenth of every part of the rows but the rotators' region
move cells into it during global placement, and are removed before the
detailed placement, which would treat them as full blockages. The worst 20 um
bin is then at 59.8% (runs frontend-low12 and frontend-final7,
``runs/frontend_route.rst``).

Top outline
~~~~~~~~~~~

A band across the middle holds the front end at its center and the top logic
on either side, and is as tall as the front end. Two engines stand above the
band and two below, placed R0 (upper left), MY (upper right), MX (lower left)
and R180 (lower right), so that one abstract serves all four and every bus
edge faces the band. Channels are at most 10 um. The centre channel between
the engines is 9.72 um and carries the clock trunk. The band channels between
the engines and the band are 9.72 um as well, because every engine bus bit
runs along them to pins that mostly face the front end, and at 5 um the trial
global route overflowed there.

The outline follows from the partitions' abstracts and these channels, on the
row and site grid:

- width = 2 x 190.08 + 9.72 = 389.88 um
- height = 2 x 114.75 + 84.78 + 2 x 9.72 = 333.72 um
- aspect ratio = 389.88 / 333.72 = 1.168:1

The top does not reach 1.2:1 because its height is fixed by parts that cannot
shrink. The engines' size is set by their macros and their cell area, and the
band by the front end's 84 um RAMs. At 389.88 um wide, 1.2:1 would need a
height of 324.9 um, which means band channels of 5.3 um, about the 5 um that
overflowed, or engines 110.3 um tall (1.72:1, over 1.7 and over 56%). At
333.72 um tall it would need 400.5 um of width, 10.6 um of it unused. The engines stay between 1.6 and 1.7:1 and the band channels at 9.72 um, and the
ratio is what they give.

The top's codeword pins lie on its west edge and its sector and status pins on
its east edge, each at the heights of the front end's own side pins, so that
the station wires run straight across the band. Placed on the partitions'
placed views, the top is 389.88 x 333.72 um with no channel wider than 9.73 um
(run top-low3).

Pins
~~~~

=========== ===================== =============================================================
level       edge                  pins
=========== ===================== =============================================================
top         west, within the band ``cw_in_*``
top         east, within the band ``sec_out_*``, ``sts_out_*``
top         south                 ``core_clk``, ``ring_clk``, resets, ``ring_*``, ``scan_*``
engine      band edge             every pin, the bus pins near the inner end
front end   north and south       ``ld_*``, ``ul_*``, ``cmd_*``, ``ev_*``, clock, reset, scan
front end   west                  ``cw_in_*``
front end   east                  ``sec_out_*``, ``sts_out_*``
=========== ===================== =============================================================

The engine pins are given in the R0 frame on its south edge. The four
orientations then bring every engine's pins to the band.

Clocking
--------

A scripted H-tree on the top's M6 and M7 runs from ``core_clk`` on the south
edge up the centre channel to the band and branches to five taps, one clock pin
per partition. The four engine taps are symmetric, and the front-end branch is
given matching delay. The targets are:

====================================== ======================
item                                   target
====================================== ======================
arrival spread across the five taps    at most 20 ps at SS
any tap from the five taps' mean       at most 10 ps at SS
insertion behind a partition's tap     about 250 ps (planned)
root to any flop                       at most 600 ps
core-domain skew across the hierarchy  at most 100 ps
====================================== ======================

Both partition types aim at the same insertion behind their taps. SRAM clock
pins are taken from the register tree about 40 ps early, so that the macros'
50 ps Liberty hold (55 ps with derate) needs at most two delay cells an input.
``ring_clk`` has its own small tree in the top.

The H-tree's wires are laid by the flow, not left to the global router, whose
congestion passes moved an arm onto M2 to M4 and whose tap wires took M5. The
trunk runs up the centre channel on M7 and along the mouth's rows on M6. Each
arm runs along the lower band channel on M6 and up to its node on M7. Each node
stands in the band's middle, halfway between its two engines, and drives a
tap buffer on the channel row nearest to each engine's pin over about 50 um of
M7. The tap buffer's output crosses only the channel, about 2 um, onto the
partition's M5 pin. The front-end branch starts at the mouth, where its own
tap buffer stands about 5 um from the front end's pin, and gets delay cells
until its tap arrives 6 ps after the mean of the engines' taps on the tree's
estimate (``CLOCK_BRANCH_LEAD`` of -6 ps), because the estimates part on this
cell-driven branch. With a lead of 16 ps (trial top-tapbuf1), the tree put the
engines' taps at 162.3 ps and the branch at 146.3 ps, and sign-off's extraction
read the engines 20.9 to 24.3 ps later and the branch 16.1 ps later, so the
branch gains about 6.5 ps on the engines from the tree to sign-off.

Clock-pin edge budget
~~~~~~~~~~~~~~~~~~~~~

The edge at a partition's clock pin sets how late its registers clock behind
the pin, so the partitions' hold at their ports and the views that the top
reads are only as good as the edge that they assume. Every partition clock pin
therefore has an edge budget, which the top must meet and each partition is
closed against:

=========== ====== ================================== ================== ==================
corner      edge   where it is used                   top-tapbuf1 (est.) top-final12
=========== ====== ================================== ================== ==================
SS          45 ps  slow view, tap report              31.6 ps            29.9 ps
TT          35 ps  typical view, tap report           24.2 ps            22.8 ps
FF          30 ps  fast view, tap report              20.5 ps            20.6 ps
every       10 ps  tap report (floor)                 --                 15.0 ps
=========== ====== ================================== ================== ==================

The first three rows are ceilings, the slowest edge that the top may give a
partition's pin at that corner. The last row is a floor, the sharpest edge at
any corner. The fourth column is the worst engine pin on the global-route
estimate of trial top-tapbuf1. The last is release 1.1 on sign-off's
extraction (run taps-top12): the worst engine pin at each corner, and for the
floor the sharpest edge of any pin, the front end's at FF.

- Sign-off holds a register's clock pin to 60 ps at TT, and a partition's pin
  gets no looser an edge. The budget at TT is 35 ps, which leaves the tap
  buffer room for wire and pin load that a later floorplan may add.
- A BUFx12f driving an engine's 22.9 fF pin over 2 um gives about 30 ps at SS,
  20 ps at FF. The SS and FF figures carry that and about 13 ps and 10 ps of
  margin for the difference between the estimate and extraction.
- A Liberty view is written at one clock edge, its own corner's ceiling
  (``CLOCK_EDGE_SS``, ``_TT`` and ``_FF`` in ``flow/flow.mk``), and make
  writes the views again when any figure changes. The input checks are then
  timed on the slowest edge allowed. The output arcs are timed on an edge
  slower than the real one, which by the estimate of the H-tree change's
  review ("Design review", fifth review, item H1) makes them 1.5 to 3 ps late at FF, so
  the top's hold at a partition's outputs through the views is optimistic by
  that much. Flat timing, which reads the partitions' netlists, is the check
  for it.
- The partitions' own constraints do not carry the budget. The
  specification's limits put the ``BUFx4_ASAP7_75t_R`` driver on every input,
  the clock included, and with a driving cell on a port OpenSTA ignores a
  ``set_input_transition`` there (read in ``sta`` on a one-buffer netlist:
  the pin's edge stayed at the driver's 19.7 ps). Each partition is therefore
  closed on the edge that this driver gives its clock port, and a trial that
  gave the port 45 ps and 10 ps by ``set_input_transition`` in place of the
  driver failed sign-off's constraint check on both partitions. On the
  release 1.1 databases the driver gives the engine's clock port 78.9, 54.2
  and 40.7 ps at SS, TT and FF, and the front end's 59.6, 40.8 and 30.9 ps,
  each slower than the corner's ceiling, since the port drives the wire to
  the tree's first buffers (run edge-final20, ``scripts/clock_port_edge.tcl``
  on the sign-off netlists and parasitics). The slower edge delays every
  register of the partition, and the port budgets count from the partition's
  mean register arrival under the same driver. How much of the difference
  reaches a port's slack has not been measured. The views, timed at the
  ceilings, and flat timing, which reads the top's own edge, are the checks
  for it. The item is open in ``signoff/pending``.
- The tap report gives each pin's slower edge at SS, TT and FF against the
  ceiling and its sharper edge against the floor, and fails any pin outside
  them.

Driven straight from the node over 52 um of M7, with the front end's pin 24 ps,
the engines' pins saw 87 to 90 ps at SS (run top-final11). A node buffer for
each engine, with the same wire, still left 69 to 70 ps at the global route
(trial top-taps1), so the wire after the last buffer was the cause.

The top's own flops hang on two roots at the mouth, one for the 433 flops on
the streaming ports' paths and one for the rest, and both roots get one
insertion, the later of the two trees' mean arrivals once each is levelled
(about 405 ps on the placement estimate, run top-h2). The port budgets set
this. Sign-off counts them from the mean clock arrival of all the top's
core-clock flops and holds the port flops within 5% of the period (47.2 ps)
of that mean. The port flops are about a quarter of the top's flops, so a
window of their own moves them away from the mean by three quarters of its
distance from the other flops. An early branch at 370 ps with the other flops
at about 420 ps put the earliest port flop 63.8 ps ahead of the mean (run
top-final6).

The partitions' registers lie at their tap plus their own insertion (a mean of
247.7 ps in the engine and 238.8 ps in the front end at their sign-off, runs
engine-final1 and frontend-final4), close to the top's flops. Their target
behind the tap is the top's insertion less the tap arrival, about 225 ps on
the placement estimate of run top-h2. Any difference between the two comes out
of the partition budgets below, as setup in one direction across a boundary
and hold in the other.

Counted from the ``core_clk`` pin, ``cw_in_ready`` leaves 943 - 30 - 425 =
488 ps for the flop's insertion and its output path, which takes 92.7 ps in LVT
with derate. That allows at most 376 ps of insertion, and the port flops now
sit near 410 ps. The chip must therefore bring its clock to the top's port flops
together with the neighbours' flops, as set out in "Integration notes",
section "Clocks". It must do so for hold in any case: every core-clock input
has a minimum input delay of 0, and counted from the pin each of the 140
inputs would need as much hold delay as its flop's insertion. Counted from the
mean arrival, an input's hold check sees only its flop's offset from that
mean, which the common insertion keeps small, so hold at the inputs is met by
the clock rather than by hold buffers.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port meets a flop of a top station across a channel of at
most 10 um, so both partitions get one set of budgets, counted from the
partition's own mean register arrival:

- The top's side of an input is the station flop's clock-to-output at SS
  (about 90 ps with derate), its driver and at most about 40 um of wire (about
  30 ps), and the skew between the taps (about 20 ps), about 140 ps in all.
- On an output the top needs the wire, the station flop's setup (about 55 ps)
  and the skew, about 110 ps.
- Both directions get 200 ps, which leaves the partition
  943 - 200 - 30 = 713 ps.
- In ``shift`` mode the budget is 6 ns, the top pins' 5 ns and up to 1 ns of
  wiring in the top.

The minimum delays come from hold. A boundary path's hold depends on how far
the station flop's clock stands from the partition's mean register arrival,
and on every term between the two flops, so each minimum is derived from flat
timing of the final databases, pin by pin (``scripts/port_budgets.tcl``, make
target ``port-budgets``, run at SS and FF in ``func`` mode):

- The flat run gives each boundary pin's hold slack, with the 5% derate on
  cells and wires (OCV) and the top's tree as built, tap buffers included.
- The partition is timed alone from its sign-off netlist and SPEF with its
  own constraints, on the same clock and reference register, with every
  port's minimum set to 0. The port's hold slack there is its slack alone.
- The pin's derived minimum is the flat slack less the slack alone, the
  minimum at which the partition's own check equals the flat check. It holds
  every term of the boundary: the station flop's clock-to-output or hold
  time, the wire and any gate of the top after the pin (the OR of the four
  unload buses), the output stage's lower delay into the real load than into
  the 10 fF of the budget, the insertion difference and the derate on both
  clock paths below the common trunk. The 8 ps hold uncertainty is in both
  checks, so the partition's own check keeps it.
- Each group takes its lowest pin over the four engines. Its SDC minimum
  covers it when it is at or below that figure.

The minima are derived on the tree as built, not on the worst place of the
clock plan, since the tap report holds the built tree to the plan's spread
and offset. A group moves when its SDC minimum lies above its lowest pin less
5 ps, to that figure rounded down to 5 ps, so that a later build has room.
On release 1.0's databases (run budgets11) that moved the engine's events at
SS to -130 ps, and on the front end the status output to -30 ps at FF, the
sector output at FF to -40 ps, the load bus to -120 ps at SS and -85 ps at FF,
and ``cw_in_ready`` at FF to -5 ps. On the tree with tap buffers (trial
top-tapbuf2, run budgets12) it moved the engine's unload bus at SS to -85 ps,
and on the front end the status output at SS to -35 ps, the events at SS to
-80 ps and the unload bus input at FF to -5 ps. The project checks derive
every group again and fail a group that its SDC minimum does not cover.

The station flop's clock-to-output mostly exceeds the insertion difference,
so the inputs keep a minimum of 0, the highest that the partitions' limits
allow, except the front end's unload bus at FF, whose lowest pin (+3.7 ps in
run budgets12) leaves less than 5 ps. Where a station flop clocks early and
stands close to its pin, the top adds the delay instead. Its ECO stage gives
every partition input at least the hold slack at FF that the input had in its
partition alone with its minimum, plus 5 ps, and puts ``BUFx2_ASAP7_75t_R``
delays at the pin's driver where it is short. ``u_engine3/ld_valid`` derived
-3.4 ps without them (run budgets14) and +15.9 ps with two (run budgets15).
The outputs get
negative minima, one figure for SS and one for FF. A flow session that loads
both corners takes the FF figures, because the partition's own paths are
shortest there; an SS figure is held by the partition's SS sign-off. The
figures of each group are in "Integration notes", section "Partition
budgets".

Power and layers
----------------

Partitions route signals and power on M1 to M6, with M5 and M6 straps and their
power pins on M6. The top routes signals on M1 to M7 and carries M8 and M9
straps fed from a bump array, with via stacks down to the partitions' M6 pins.

The drops of the two levels add, so the static IR budget of 2.5% per rail is
divided between them:

========== ====== ===================
level      share  at 0.63 V (SS)
========== ====== ===================
top        1.5%   9.5 mV
partition  1.0%   6.3 mV
total      2.5%   15.8 mV
========== ====== ===================

For IR analysis each RAM 256x128 draws 2.0 mW and each register file 64x64
0.8 mW. An engine's macros then draw 8 x 2.0 + 8 x 0.8 = 22.4 mW and the front
end's 6.0 mW, 95.6 mW in all. Logic power comes from the activity of the
sustained workload.

Memory models
-------------

The kit's Verilog models of both macros OR each write into the old word, so
syndrome bits would never clear and a refilled slot would hold the old word ORed
with the new. The register file's model also has single-port pins. The wrappers
(``ldpc_ram_256x128``, ``ldpc_rf_64x64``) therefore use the project's own
behavioural models, which have the Liberty pin names, plain writes (masked for
the register file), read data the cycle after a read, and a read and a write to
different addresses in one cycle. No design rule depends on a read and a write
to one address in one cycle.

Test
----

The design has full scan. Synthesis maps to ASAP7 SDFH flops, and the project's
script stitches them by location. Each partition has two chains, and the top
has one for its core flops and one for its ``ring_clk`` flops, twelve in all.
Every chain reaches its own pin pair at the top, numbered as in "Interfaces and
registers". In ``shift`` mode both clocks run at 10 ns and the port budgets are
5 ns. The partitions' ``shift`` constraints hold ``scan_en`` at 1. The top's
time it as a port with its 5 ns budget on ``core_clk``, and on ``ring_clk`` for
the ring flops of chain 11, so that its setup and hold are checked at every
scan enable and partition ``scan_en`` pin.

Clock gates sit behind the ``ldpc_clock_gate`` wrapper, and their test input is
driven by ``scan_en``, so every gate is open during shift. The two reset
synchronizers are left out of scan, and every other flop is on a chain.

Verification
------------

The model comes before the RTL. The top-level testbench is self-checking and
is written from this specification and "Interfaces and registers", not from the
RTL. Each run is chosen by the plusarg ``test``:

==================== ==========================================================
run                  must show
==================== ==========================================================
``test=random``      sectors, tags, pass flags and iteration counts equal to
                     the decoding rule for random codewords and error patterns
``test=workload``    the sustained rate at errors that give three iterations on
                     average, drawn independently per codeword, printed as
                     ``FIGURE data_bits_per_cycle`` (target at least 113), and
                     the activity for power
``test=limit``       codewords that reach the limit still deliver their
                     sector, marked failed, with the limit as iteration count
``test=settings``    settings written over the ring apply from the next load,
                     read back as written, and match the settings in use
``test=stall``       no loss and the rate held with ``sec_out_ready`` low one
                     cycle in 16, and with ``sts_out_ready`` low for 2,000
                     cycles
``test=pause``       the rate held with ``sec_out_ready`` low for 8 cycles
                     after each ``sec_out_last``
``test=core_reset``  a core reset alone in mid-traffic: the edge rule at the
                     pins, ``sec_out_first`` after the reset, settings sent
                     again, a pending snapshot served with the cleared
                     counters, and an access in the first cycle after
``test=ring_reset``  a ring reset alone in mid-traffic: the edge rule at the
                     ring pins, registers back at reset values, codewords in
                     the core finished, and an access in the first cycle after
``test=refill``      clean codewords, and codewords that clear inside the
                     first pass, each after another codeword in the same slot,
                     and no ready gap at a handover
``test=framing``     early first beats, beats outside a codeword, and a first
                     beat in the first cycle after a reset
``test=threshold``   thresholds 0 and 1 acting as 2, and ``LIMIT`` 0 as 1
==================== ==========================================================

The model has its own tests:

- rank of H and of its parity part (2,045)
- no 4-cycle
- zero syndrome of every encoded codeword
- decode cases, with thresholds and limit below their clamps
- the ROM and ``tests/cases/matrix.hex`` equal to a fresh generation
- the slot-pool simulation of section "Throughput"

Mutants are run from the first landing at which the testbench passes, and
coverage from RTL freeze. The first mutant runs left survivors, and each got a
directed phase in an existing run:

- ``test=limit`` sends codewords whose syndrome sits in one block row, which
  never flip a bit and must fail at the limit, with the row moving through all
  16 in every slot. It also lets clean codewords overtake two that run to the
  limit while the status output is held, so the completion queue wraps.
- ``test=threshold`` uses a table with 4 in later iterations, so that bits
  with three unsatisfied checks and a channel mismatch flip back.
- ``test=stall`` holds ``sec_out_ready`` low for 1,500 cycles in mid-sector,
  which fills the sector buffer, and then checks that everything drains.

Two mutants of the top survive its draw on the RTL changed after the freeze
(run top-stopflag), and they change nothing at the ports. The settings
registers loaded during a core reset are overwritten by the settings sent
after it before any load starts. The accumulator's ``fresh`` flag of block
row 2, with ``!row_hit`` stuck at 1, is loaded only on a column 0 beat, and
column 0 of the matrix touches rows 0, 7, 9 and 14, so ``row_hit`` of row 2 is
always 0 there. This one rests on the matrix: a matrix whose column 0 touched
row 2 would make the mutant visible in the sector data. A trace of every
output port at every edge of both clocks, over all eleven runs of the bench,
was the same with and without each of these mutants on the frozen RTL (a
scratch probe, not kept in the repository). Both are also
proved by k-induction (SymbiYosys) in ``formal/``, with the mutated register
placed beside the design's, and ``make mutant-proofs`` runs the proofs (run
mutant-proofs1, under 10 s, outside CI):

- ``ring_bridge_settings``: the ring bridge's settings registers equal a copy
  whose clock gate ignores the core reset, from the first arrival of settings
  after a core reset on (depth 1). That the settings arrive before any load
  starts is the bridge's protocol and is not part of the proof.
- ``accumulator_fresh``: the ``fresh`` flag of block row 2 in staging buffer
  1's accumulator equals a copy whose ``!row_hit`` is stuck at 1, from the
  first column 0 beat after the first edge on (depth 2). Before that beat the
  flags hold their power-up contents, and the proof says nothing of them.

Each proof has a task ``wrong`` with a property that does not hold, which must
fail: the bridge's copy compared through later core resets, and the flag of
block row 0, which column 0 touches. In run mutant-proofs1 both proofs passed
and both ``wrong`` tasks failed with a counterexample, and the target fails on
any other result. The top's draw catches 28 of 30,
two above its limit. On the frozen RTL it stood at 26 of 30. Its other two
survivors were in the load-built row flags, which are gone, and in the
``decoding`` flop of slot 1, which was read only in its own turn cycles, so
that inverted it toggled outside them and read its correct value in every
turn cycle. The registered turn now reads that flop in the slot's P3, and
``test=framing`` catches the inversion.

The engine's mutant run on the frozen RTL (run engine-route) left one survivor,
``syndrome_row_start`` stuck at 1 in the load unit. It changed only the row
flags that the load built from the sideband, and iteration 0 rewrites every
one of those flags before the stop check can read them, because every block
row holds 36 circulants. That logic did no work and was removed after the
freeze (section "RTL freeze"). The engine's draw on the changed RTL (run
engine-stopflag) catches 30 of 30 mutants and 20 of 20 in control, with all
375 lines and 247 branches covered.

The project's own scripts add what ``signoff`` does not measure:

============================ ===================================================
script                       checks
============================ ===================================================
``scripts/scan_shift``       every chain of every level shifts a random stream
                             with its traced length and polarity (Verilator,
                             layout netlist)
``scripts/four_state``       no control output of the top is X or Z after
                             reset (Icarus, RTL)
``scripts/flat_timing.tcl``  setup and hold of the whole hierarchy at SS and FF
                             in both modes, root to flop, core skew, hold across
                             partition boundaries (sta, sign-off netlists and
                             parasitics)
``scripts/tap_spread.tcl``   arrival spread at the five partition clock pins
``scripts/cell_mix.tcl``     hold-buffer area and SLVT share of each level
============================ ===================================================

RTL freeze
----------

The RTL is frozen at commit 139d5e1, the engine's registered load enables and
chained word selects. Every level has been through its clock tree and global
route on this RTL (runs engine-grt, frontend-grt and top-grt). The detailed
routes and the full sign-off runs were still under way at the freeze. Any later
RTL change needs a reason from a report, a review or a failing test, and is
recorded here.

The placed standard-cell areas, and the outlines that give 56% at the same
macro arrangement, are:

============== ====== ========== =================== ====== ====================
level          cells  area (um2) outline (um)        util.  outline at 56% (um)
============== ====== ========== =================== ====== ====================
ldpc_engine    29,028 3,591      190.08 x 115.83     54.6%  190.08 x 114.75
ldpc_frontend  36,402 6,004      152.064 x 102.60    55.9%  152.064 x 102.60
============== ====== ========== =================== ====== ====================

The engine's width is set by its macros. Its height sets the strip below the
RAMs, where each 0.27 um row is about 171 um long (46 um2), so 56% is reached
four rows lower, at 56.2% (1.66:1). The front end's outline already gives
56%. The top's outline follows from the partitions' and the channels'.

Changes after the freeze:

- ``ldpc_frontend_staging``: the select of each beat is registered from
  ``cw_in_first`` as the beat is captured (``beat_select``, 84 flops), instead
  of being chosen from ``beat_first`` in the beat's own cycle. Reason: the
  sign-off of run frontend-final2 missed setup by 20.3 ps on 114 endpoints
  behind the 116-load ``beat_first`` net. The outputs are the same cycle for
  cycle.
- ``ldpc_engine_slot``: the stop rule, the syndrome-zero flag and the turn
  are registered (``finish``, ``rows_zero`` and ``turn``) from the next state
  of the 16 row-nonzero flags, the iteration, the limit and ``decoding``,
  instead of being decoded from those registers in P0. The turn takes the
  slot ring's P3 copy (``next_select``) as its next turn cycle. The read enable
  of the eight syndrome register files is then one OR of four flops. The load
  no longer builds row flags from the sideband, so the load unit's
  ``syndrome_row``, ``syndrome_row_start`` and ``syndrome_nonzero`` outputs are
  gone. Reason: the sign-off of run engine-final8 missed setup at SS by
  17.9 ps on 5 endpoints, worst from ``row_nonzero[7]`` through the 16-input
  OR and the stop rule to a register file's ``ren_in``. On the same routed
  database the path from the ring flop ``turn_select[0]`` to that pin had
  21.0 ps of slack, so the turn is registered as well. The mutant report of
  that sign-off left ``syndrome_row_start`` stuck at 1 as its one survivor,
  which showed that the load-built flags were never read. A slot stops no
  earlier than the end of iteration 0, and every block row holds 36
  circulants, so P3 writes each of the 16 flags during iteration 0 before any
  stop check reads it, with two turns a column at 64 lanes as well. The
  outputs are the same cycle for cycle, since a slot is loaded only while it
  is not decoding. A comparison of the frozen slot, with its sideband inputs
  held idle, against the new one over 400,000 cycles of random inputs and
  resets, at 128 and at 64 lanes, found no difference at any output (a
  scratch probe, not kept in the repository).

The front end's outline was then changed to 140.292 x 111.24 um with the same
row area, so that its side pins start one band channel (9.72 um) above its
lower corners. That outline made the band 111.24 um tall and the top 1.076:1.
The outline is now 184.086 x 84.78 um (15,607 um2), with the RAMs standing the
full height and the side pins on M6 over them, which brings the top to
1.168:1 with the engine's outline at RTL freeze ("Front-end outline",
``runs/frontend_route.rst``).

