002: first placement with scan
==============================

The netlist of run 001 was placed in a 270.4 x 180.4 um core (3:2), sized from the synthesized cell area of
11,411 um2 plus 1,158 um2 for the scan swap and 15% growth, and 11,372 um2 of macros, for 53%. After the swap to
scan flops, the phase assignment per 20 um tile and the stitch, utilization was 50.6% before the clock tree and hold
repair.

* 15,889 flops in 16 chains of 985 to 1,010 (2.5% apart), three lockup latches.
* 12,126 flops moved to another phase root, which took 521 clock-gate copies.
* SLVT 5.4% of cells, LVT 17.0%, RVT 77.6%.

.. list-table:: Timing at SS, ideal clocks, 5% derates and the uncertainties
   :header-rows: 1

   * - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - +49.5
     - 0
     - +12.9
   * - capture
     - +49.5
     - 0
     - +12.9
   * - shift
     - +199.1
     - 0
     - +8.5

The five worst functional paths all run from a bank's stage-2 key through the victim-buffer CAM and its priority
fold into the read-queue entry or ``admit`` (+49.5 to +62.7 ps, about 990 ps of logic), apart from one from the
miss queue's valid bits through the drain OR tree into the BIST state (+61.8 ps). These are the paths to watch once
the clock tree is built. Nothing was checked here with real clocks or extracted wires.
