011: macro clocks from the phase copies of their gate
======================================================

Run 010's layout missed the clk_core skew target at SS (104.2 ps against 80 ps): the clock pin of the bank-0 way-0
macro arrived at 442.5 ps and the earliest register at 338.3 ps. The clock-tree hook hangs each macro on a copy of
the nearest leaf buffer of its own gated clock, but the scan phases had moved the registers beside the bank-0 macros
onto phase copies of that gate, so the nearest leaf of the original gate lay up to 145 um away::

    [INFO FLW-0934] g_bank\[0\].u_bank/g_way\[0\].u_way_ram.u_macro clocked beside clknet_leaf_7__1135_, 145.0 um from its nearest register

Commit c945f0f lets a macro take the nearest leaf among its gate's tree and the trees of the gate's phase copies,
which share the gate's enable and carry clk_core in functional mode. The worst macro now lies 94.1 um from its leaf's
nearest register (bank 0, way 0, at the west edge), and the others 2.4 to 88.8 um. The layout was rebuilt from the
clock tree on four threads, and the sign-off command's layout and timing checks ran on it (``--only`` placement,
size, structure, grid, macros, routing, lvs, drc, equiv, power, ir, gatesim, slack, corners, parasitics and
electrical), with the own scripts. The constraint audits, bench, coverage and mutants were not rerun, since neither
the constraints nor the RTL changed.

.. list-table:: Before (run 010) and after
   :header-rows: 1

   * - Figure
     - 010
     - 011
   * - clk_core skew SS / FF (own script)
     - 104.2 / 71.5 ps
     - 73.4 / 48.1 ps
   * - func setup SS / hold FF (sign-off)
     - +32.8 / +8.6 ps
     - +37.1 / +9.1 ps
   * - shift setup SS / hold FF (sign-off)
     - +109.8 / +1.5 ps
     - +138.5 / +6.5 ps
   * - utilization
     - 52.96%
     - 52.93%
   * - SLVT share of cells
     - 2.04%
     - 2.25%
   * - hold buffers, share of cell area
     - 1.34%
     - 1.36%
   * - idle power against full load
     - 4.86%
     - 4.89%
   * - IR functional at 1.25x / shift (own script)
     - 1.65% / 0.59%
     - 1.50% / 0.59%
   * - worst phase share of a bump area
     - 26.0%
     - 25.6%

The sign-off command passed all 16 checks that it ran (``SIGNOFF PARTIAL wallaby_tlb (not signed off): 16 passed``):
placement, size, structure, grid, macros, routing, lvs, drc (clean in the 107 windows it draws), equiv, power, ir,
gatesim (24 of 24), slack (54 of 54), corners, parasitics and electrical. It took 77 minutes on six threads beside
the whole run of run 010.

Every own script passed: chains (16, within 0.10%, 26 lockups), scan shift and shift-capture-shift, BIST, the
four-state reset check and the workload run on the netlist.
