Engine clock tree trial
=======================

A trial of the stock clock tree step on the engine (placement of run
engine-ci rebuilt by ``make ldpc_engine-place``, then ORFS ``do-cts`` with
the engine's settings, 8 threads). It uses none of the clock settings that
the specification plans, and it was run to see where the stock step lands
before the engine's own clock script is written. Its database is not used.

Figures at SS with placement parasitics and propagated clocks, read with the
placement's SDC:

================================ =========================
item                             figure
================================ =========================
latency, flops (max)             247.7 ps
latency, slot RAM clock pins     119.6 ps (min)
skew (setup)                     155.4 ps with uncertainty
WNS after the step's repair      -104.9 ps
hold after the step's repair     0 ps
hold buffers inserted            2,772 (1.2% more area)
================================ =========================

The repair started from 2,014 hold misses, the worst at -329.6 ps on the
settings registers behind ``cmd_thresh``::

    Found 2014 endpoints with hold violations.
    0 |  0 |  0 | 0 | +0.0% | -329.603 | -186647.391 | setting_thresholds[17]$_DFF_P_/D
    Inserted 2772 hold buffers.

Cause. The port budgets count from the mean clock arrival at the registers,
but the stock step keeps the input delays of the ideal clock. Every input
with a minimum delay of 0 then meets a capture clock about 250 ps late, and
the repair pads each one with about that much delay. The SDC must be read
again after the tree (``set ::clock_tree_built 1``, so that ``at_mean_arrival``
adds the reference pin) before timing repair, with the step's own repair
skipped. The stock tree also puts the RAMs on a separate, early branch:
about 120 ps against the planned 40 ps ahead of the flops.

Next: the engine's clock script, with the SDC re-read after the tree, the
RAM clock pins hung on the register tree, and the clock wires on M5.

Branch points moved off the macros
----------------------------------

Run engine-final8 read 104.8 ps of register skew and 1.44% of IR drop on VDD,
the worst at a clock leaf buffer in the south row. The layout of its tree shows
the cause. Over the east half the tree's lower branch points fall on the RAM
row, and the tree builder moves a branch point that lies on a macro to the
nearest free site. Most of the east strip's leaf buffers ended up in the rows
at y = 3.5 um, up to 25 um below their registers::

    [INFO CTS-0201] 3 blockages from hard placement blockages and placed macros will be used.
    clkbuf_leaf_49_core_clk_regs  144.29  3.51  sinks 25  x 141.7-146.6  y 24.3-28.9
    clkbuf_leaf_44_core_clk_regs  156.92  3.51  sinks 27  x 154.2-159.4  y 14.8-17.8

Sixteen BUFx12f leaf buffers stood in 16 um of one row, about 0.5 mW, and fed
the drop there. The long leaf wires made the registers beside them the latest
sinks of the tree.

The tree was rebuilt on engine-final8's placement with the tree builder's own
options, each from the same database:

============================================ ============== ========= ============
trial                                        registers (ps) spread    hold buffers
============================================ ============== ========= ============
as engine-final8                             199.6 to 294.7 95.1 ps   2,580
``-no_obstruction_aware``                    186.1 to 219.4 33.3 ps   1,580
``-sink_clustering_max_diameter 20``, size 16 197.5 to 326.8 129.3 ps —
``-balance_levels``                          199.6 to 294.7 95.1 ps   —
============================================ ============== ========= ============

Without the moves the legalizer places each leaf buffer beside its cluster, and
no row holds more than three of them. The flow now builds the tree with
``-no_obstruction_aware``. On the 114.75 um outline and the registered stop rule
the registers came within 197.0 to 220.6 ps at the tree (run engine-final10),
against 199.7 to 294.7 ps in engine-final8.
