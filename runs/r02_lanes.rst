r02: lane count from the first synthesis
========================================

The full RTL was synthesized hierarchically at both lane counts with the
delay-oriented ABC script (ABC_AREA = 1), and the workload run of the
testbench was repeated at each count.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``LANES = 8``
     - ``LANES = 4``
   * - synthesized cells
     - 79,591
     - 68,164
   * - ``clean_engine`` cells
     - 27,188
     - 15,783
   * - most cycles a tile held a half (workload)
     - 3,436
     - 3,551

Both counts are far above the planned 37,000 placed cells, and both meet the
4,096-cycle limit, so ``LANES`` is 4, the count nearer the plan. The cells of
every unit are in the specification (Size and lane count). The other runs of
the testbench passed at ``LANES = 4`` as well.
