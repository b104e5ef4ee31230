008: the frozen outline, routed
===============================

Commit 31e69c9 (RTL freeze, the 267.84 x 178.74 um core, chains that start and end on core flops) was built from
synthesis to the final views in a clean checkout on six cores, without the ECO round and without the sign-off
command. The layout check passed with no misses (0.514 utilization at placement, chains of 1,000 to 1,003).

.. list-table:: Flow timing at the final stage, WNS setup / hold in ps, TNS 0
   :header-rows: 1

   * - Mode
     - SS
     - FF
   * - func, capture
     - +40.0 / +24.0
     - +261.7 / +10.3
   * - shift
     - +174.7 / +32.1
     - +450.0 / +1.8

clk_core latency 318.6 to 375.1 ps at SS (56.5 ps skew over the registers) and 189.9 to 222.8 ps at FF. The routed
block has 92,461 cells and 13,722 um2 of cells at 52.9% utilization of the frozen core, with 2,314 hold buffers
(1.42% of cell area). The own scripts and the sign-off command have not been run on it.
