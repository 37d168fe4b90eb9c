First mutant runs
=================

The first mutant runs (``signoff run signoff/NAME.toml --only mutants``) on the
RTL of commit 69862c5 passed the bars at the engine and the front end, and
failed at the top before any mutant was drawn::

    ERROR mutants      0 of 1 items passed, 140 s
    error run: with no mutant on, run test=random of ldpc_tb does not pass on the
    RTL as Yosys reads it: BENCH FAIL ring word 50040002 leaves as valid 1 data
    50040000 (mask ffff0007)

Cause
-----

Every threshold register read back 0 on the RTL as Yosys reads it, while the
same RTL passed under Verilator. The ring node selected the threshold field
with a part-select whose index was a product (``thresholds[3 * address[2:0] +: 3]``)
in both the write and the read. Yosys is also the synthesis tool, so the
netlist would have carried the fault.

Fix
---

The ring node now writes each threshold field in a loop over constant indices
and reads it through an explicit case (commit c5d2783). The top then passed
with no mutant on and the bars were met.

====================== ============= =============== ======================
level                  time          bars            survivors
====================== ============= =============== ======================
ldpc_engine            218 s         passed          5
ldpc_frontend          276 s         passed          1
ldpc_top (before fix)  140 s         not run         --
ldpc_top (after fix)   718 s         passed          6
====================== ============= =============== ======================

Better tests
------------

Each survivor got a directed phase in an existing run (commit "Bench: directed
phases for the surviving mutants"), and the three levels were run again
(``--only bench,mutants``). The 11 runs take 18.4 s together.

============= ============= ============ ===========
level         all mutants   control      survivors
============= ============= ============ ===========
ldpc_engine   29 of 30      20 of 20     0
ldpc_frontend 30 of 30      20 of 20     0
ldpc_top      27 of 30      20 of 20     3
============= ============= ============ ===========

The three survivors at the top change nothing at the ports, for the reasons
given in the specification, section "Verification". The high half of the
``ITERS`` counter is reached only after 65,536 iterations (about 140 s of
simulation), so no run within the 40 s allowed can see a fault in its reset.
It did not appear in the second draw.
