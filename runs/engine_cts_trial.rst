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
