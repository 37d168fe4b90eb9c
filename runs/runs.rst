Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with
30 ps setup uncertainty and 5% derates, ideal clocks and placement parasitics
unless a row says otherwise. Utilization is standard-cell area over the row
area, which leaves out macros, halos and the blocked pin channels. Overflow is
the trial global route's total over M2 to M6. No run has reached detailed
routing yet, so no DRC count exists.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - outline (um)
     - util. (%)
     - record
   * - engine-56
     - ldpc_engine
     - placement
     - -357.6
     - -123,287
     - -0.4
     - 419,805
     - --
     - 189.0 x 116.6
     - 59.3
     - `Engine floorplan`_
   * - engine-35
     - ldpc_engine
     - placement
     - +113.5
     - 0
     - +3.2
     - 22,069
     - --
     - 204.0 x 127.4
     - 35.3
     - `Engine floorplan`_
   * - engine-f1
     - ldpc_engine
     - placement
     - -58.3
     - -61
     - -5.1
     - 24,423
     - --
     - 190.1 x 116.6
     - 53.9
     - `Engine floorplan`_
   * - engine-f3
     - ldpc_engine
     - placement
     - -56.6
     - -95
     - -6.4
     - 69,510
     - --
     - 187.9 x 116.6
     - 57.2
     - `Engine floorplan`_
   * - engine-f2
     - ldpc_engine
     - placement
     - -472.6
     - -27,563
     - -5.3
     - 240,245
     - --
     - 187.9 x 116.6
     - 58.2
     - `Engine floorplan`_
   * - engine-main
     - ldpc_engine
     - placement
     - -57.8
     - -230
     - -5.5
     - 75,702
     - --
     - 190.1 x 116.6
     - 52.7
     - `Engine floorplan`_
   * - mutants-1
     - all levels
     - RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - `First mutant runs`_

.. _Engine floorplan: engine_floorplan.rst
.. _First mutant runs: mutants_first.rst
