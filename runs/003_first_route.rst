003: first clock tree, route and GDS
====================================

The placed block of run 002 (RTL of commit 76d8dc6, before the miss-queue rework) went through the clock tree,
global and detailed routing, fill, the final views and the GDS, then through the sign-off command's slack,
electrical, clocks and routing checks on its own extraction.

.. list-table:: WNS setup / hold in ps, TNS 0 throughout
   :header-rows: 1

   * - Stage
     - func/capture SS
     - func/capture FF
     - shift SS
     - shift FF
   * - clock tree (placement wires)
     - +19.5 / +26.7
     - +254 / +0.6
     - +133.7 / +29.1
     - +431 / +4.2
   * - global route
     - +15.3 / +29.3
     - +268.9 / +7.2
     - +141.5 / +29.3
     - +440 / +10.0
   * - final, sign-off extraction
     - +37.5 / +28.2
     - +271.2 / +5.5
     - +176.4 / +28.2
     - +453.3 / +9.6

Sign-off: routing 6 of 6, electrical 19 of 19 and slack 54 of 54 items passed. The clocks check ran for over
two hours in its port-by-port pass and is still open in this run.

* clk_core skew over the registers: 37.2 ps at SS (340 to 377 ps of latency) and 25.2 ps at FF.
* Phase-root outputs at 121 to 146 ps at SS, unit root gates at 198 to 247 ps, mean register latency under each
  root 358.7 to 365.0 ps. Ten gates that were 15 to 19 ps early got one delay buffer each.
* Root-gate enables (R11): worst slack +436 ps at SS, core_active into the walk gate.
* 2,659 hold buffers (219.5 um2, 1.6% of cell area): 692 on scan inputs, 246 on SRAM inputs, the rest on logic
  and port paths.
* Global route: 47 gcell edges one track over the adjusted capacity, all with free tracks per the router;
  detailed routing finished with 0 violations.
* 93,459 cells, 13,879 um2 without taps, fill and decap, utilization 52.2% of the 48,775 um2 core; clock tree
  1,971 buffers.

The own scripts on this layout: skew 52.4 / 31.9 ps with the SRAM clock pins counted, utilization 52.2%, SLVT 2.1% of
cells, hold buffers 1.3% by name, chains 985 to 1,010 with three lockups, IR 2.24% (VDD) and 1.80% (VSS) at 1.25
times the worst workload and 0.83% / 0.56% in shift, scan shift and the shift-capture-shift sequence clean, BIST and
reset runs clean. Idle power was 17.9% of full load (5.86 of 32.79 mW), above the 15% target: the idle window is
mostly the flops on ungated roots and the clock network to them.

A scripted ECO round on this database found nothing to repair on the sign-off extraction (+33.0 ps setup, +9.6 ps
hold) and its output was not copied over the final files.
