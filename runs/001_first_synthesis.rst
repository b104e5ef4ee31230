001: first synthesis at full size
=================================

The whole RTL was synthesized at the slow corner with clock gating inferred, at victim-buffer depths 16 and 22.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Plan estimate
   * - ``tlb_bank`` (two)
     - 13,047 and 12,984
     - 2,827 each
     - 9,500 each
   * - ``miss_queue``
     - 14,119
     - 2,328
     - 5,400
   * - ``walk_cache``
     - 8,919
     - 1,750
     - 5,100
   * - ``victim_buffer`` (depth 16)
     - 8,878
     - 1,535
     - 8,800 at depth 32
   * - ``response_queue``
     - 8,059
     - 1,168
     - 1,500
   * - ``page_walker``
     - 5,857
     - 1,506
     - 3,000
   * - ``register_file``
     - 5,515
     - 1,217
     - 3,500
   * - ``request_frontend``
     - 3,116
     - 518
     - 2,500
   * - ``memory_bist``
     - 1,213
     - 39
     - 1,500
   * - ``shootdown_unit``, ``ahb_slave``, top
     - 323, 233, 150
     - 77, 88, 9
     - 700, 600
   * - total
     - 82,413
     - 15,889
     - about 53,000 at depth 32

At depth 22 the total was 84,628, so one victim-buffer entry costs about 370 cells in place of the plan's 275.
Depth 16 is the nearest to 50,000 that the rule allows, and we set it. The block stays under the specification's
ceiling of 100,000 cells.

The excess over the plan comes from state that ASAP7 can only hold with a flop, an output inverter and a hold mux:
synthesis left 8,413 register bits ungated because their enables are late or are decided per bit (the RRPV array of
2,048 two-bit entries per bank is the largest case). The miss queue is the outlier at 2.6 times its estimate, because
every entry copied its leader's result through a 16-to-1 mux. It also held every one of the 20 worst endpoints
before placement, at -155 to -182 ps, so it is being reworked to keep only the leader's index.
