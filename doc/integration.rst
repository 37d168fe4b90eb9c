Integration notes
=================

The decoder reaches the chip as one hardened block, ``ldpc_top``, of about
400 x 345 um (planned) with 67 SRAMs inside. It has three streaming interfaces
on ``core_clk`` (codeword input on the west edge, sector and status outputs on
the east edge) and a register ring node on ``ring_clk`` on the south edge. The
ports, registers and reset behaviour are specified in "Interfaces and
registers", and the design in "Lisburn-LDPC decoder specification". The
figures below are planned or estimated unless they name a run.

Clocks
------

``core_clk`` (1.06 GHz) and ``ring_clk`` (100 MHz, asynchronous to it) enter on
the south edge. Inside, an H-tree drives the partitions, and the top's port
flops hang on an early branch of it. The planned arrivals behind the
``core_clk`` pin are:

=============================== ====================
flops                           insertion (planned)
=============================== ====================
top port flops                  300 to 350 ps
partition flops                 about 400 ps (est.)
any flop                        at most 600 ps
=============================== ====================

The port budgets are met against the mean clock arrival at the port flops. The
chip's clock must therefore reach those flops at the same time as the
neighbours' flops that face them, within the chip's own skew. This means
driving ``core_clk`` into our pin earlier by the port-flop insertion, or
including that insertion in the chip's balancing. The tap-arrival report and
the Liberty model give the figure.

The insertion is kept at or below about 350 ps so that the outputs still meet
their budgets if the chip does not compensate (for ``cw_in_ready``,
943 - 30 - 425 = 488 ps covers insertion, clock-to-output and the output
buffer). The inputs do not. With a minimum input delay of 0 counted from the
pin, every core-clock input would need about the insertion in hold delay, so
the compensation is required for hold.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be driven
asynchronously. Each is synchronized on its own clock in assertion and release,
and every flop behind it is reset synchronously. The chip must therefore:

- keep both clocks running while either reset is low, because the handshakes
  between the domains are reset from both sides
- hold a reset low across at least two rising edges of its clock, so that the
  synchronizer is sure to see it
- expect no transfer on the ports of that domain for the interval that
  "Interfaces and registers" gives, which starts three edges after the reset
  is first sampled

Either reset may be used alone. What each one keeps and discards is given in
"Interfaces and registers", section "Clocks, resets and test".

Register ring
-------------

The decoder is one node of the chip's register daisy chain. It takes words on
``ring_in_*`` from the previous node and passes every word on ``ring_out_*``
one ``ring_clk`` cycle later, in order. The ring master must allow that cycle
in its round trip. The node serves addresses 0x00 to 0x1F, so no other node may
use them. After a reset of either domain the settings are sent to the core
again, and ``CTRL`` bit 1 reads 1 until they have arrived.

Ports and budgets
-----------------

================================ ======= ============= ==================== ============
interface                        edge    clock         input delay          output delay
================================ ======= ============= ==================== ============
``cw_in_*``                      west    ``core_clk``  0 to 425 ps          0 to 425 ps
``sec_out_*``                    east    ``core_clk``  0 to 380 ps          0 to 380 ps
``sts_out_*``                    east    ``core_clk``  0 to 330 ps          0 to 330 ps
``ring_in_*``, ``ring_out_*``    south   ``ring_clk``  0 to 5 ns            0 to 5 ns
``scan_*``                       south   both, shift   0 to 5 ns            0 to 5 ns
``core_rst_n``, ``ring_rst_n``   south   none          asynchronous,
                                                       synchronized inside
================================ ======= ============= ==================== ============

Every port is driven and loaded in the budgets by ``BUFx4_ASAP7_75t_R`` and
10 fF, the clock pins included. The codeword pins lie on the west edge within
the height of the middle band, and the output pins on the east edge within it.
The exact pin positions come from the floorplan scripts in ``flow/``.

Scan
----

The block has twelve scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``,
numbered as in "Interfaces and registers". The modes are:

========== ============= =============== =============================
mode       ``scan_en``   ``scan_mode``   clocks
========== ============= =============== =============================
``func``   0             0               ``core_clk`` 943 ps
``shift``  1             1               both at 10 ns
========== ============= =============== =============================

In capture ``scan_mode`` stays 1 and ``scan_en`` is 0. Every clock gate is open
during shift. The two reset synchronizers are not on a chain, so both reset
pins should be held high during shift and capture. The chain lengths are
reported by the scan step (planned).

Power and layers
----------------

The block uses M1 to M7 for signals and M8 and M9 for its power straps, which
are fed from a bump array above it. The chip supplies VDD and VSS bumps over the
block and routes no signal across it. The static IR budget of 2.5% per rail
(15.8 mV at 0.63 V) is counted from the bumps and is split into 1.5% for the
top and 1.0% for each partition. The chip's own drop up to the bumps is
outside it.

For IR analysis the block's macros draw 95.6 mW (2.0 mW per RAM 256x128 and
0.8 mW per register file 64x64). Logic power comes from the activity of the
sustained workload run (planned).

Hand-off views
--------------

``make LEVEL-views`` writes a level's views into ``build/views/LEVEL/`` once
the level has been routed, and ``make signoff`` builds every level from a clean
checkout first. The partitions' views were built from runs engine-final1 and
frontend-final2, whose layouts do not pass sign-off yet (``signoff/pending``).
The top was routed once (run top-final1) and its views were not made, since
its tree scripts have been changed after that run.

=============== ================================================================= ====================================
view            content                                                           state
=============== ================================================================= ====================================
GDS             each level, the top with the engine and front-end layouts         partitions built; top routed once
LEF             abstracts of ``ldpc_top``, ``ldpc_engine`` and ``ldpc_frontend``  partitions built
Liberty         timing model of each level at SS, TT and FF                       partitions built
netlist         ``ldpc_top``, ``ldpc_engine`` and ``ldpc_frontend``               partitions built
SPEF            each level at each corner                                         partitions built
SDC             each level in ``func`` and ``shift``, with the partition budgets  in ``constraints/``
H-tree          ``flow/ldpc_top/clock_tree.tcl`` and its tap-arrival report       in the flow, run on routed partitions
flat timing     ``scripts/flat_timing.tcl``, both levels, SS and FF               run on top-final3, misses listed
=============== ================================================================= ====================================

Each Liberty corner is written in a session of its own, because with several
corners loaded every view takes the slow clock-to-output. The SDC used for the
views leaves out the clock port's driving cell, and the view script sets
the output load to zero, because the timing model would otherwise count both
into every arc. With the 10 fF load left in, the front end's fast view read
its ``ld_data`` outputs 12 ps late, so the top passed hold there while flat
timing missed it (``runs/top_clock.rst``). A view keeps one arc per edge, from
the late analysis, so boundary hold at FF reads about 9 ps better in the top's
own sign-off than flat. Flat timing is the check of boundary hold.

Known limits
------------

- The block is not signed off. Figures that rest on the kit's abstract SRAM
  models are estimates.
- The sustained rate of 113 data bits a cycle holds up to about 3.75
  iterations on average at 128 lanes, and bursts of slow codewords cost rate
  that is not won back. At 64 lanes the decoder gives about 70 bits a cycle.
- A codeword that reaches the limit holds its slot for 144 + 576 x 20 =
  11,664 cycles at the reset limit, as long as six codewords at three
  iterations.
- Sectors and status words leave in completion order, so the receiver must
  use the tag.
- A core reset discards every codeword in the decoder, including a sector in
  mid-transfer, so the receiver must discard an unfinished sector when it sees
  ``sec_out_first`` and the DMA must send the lost codewords again.
- While ``ring_rst_n`` is in effect the node passes no words, so ring words for
  other nodes that arrive then are lost.
- The counter snapshot is undefined until the first snapshot has been taken.
- The block is about 1.16:1 rather than 1.2:1 (see the specification, section
  "Floorplan").
