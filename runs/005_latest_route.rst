005: route of the latest RTL and scripts, without a whole sign-off
===================================================================

Commit d1c1eb9 (the walk-cache and AHB fixes, kept unit borders in synthesis, the shift phases aligned with the bump
areas and fabric flops on every phase) was taken from synthesis to the ECO round in a clean checkout, on seven cores
beside the sign-off run of run 004. The sign-off command was not run on it. Figures are the flow's own timing at
the slow and fast corners and the own scripts.

.. list-table:: WNS setup / hold in ps after the ECO round
   :header-rows: 1

   * - Mode
     - SS
     - FF
   * - func, capture
     - -10.3 / +31.3 (2 endpoints, TNS -11.3)
     - +271.0 / +5.7
   * - shift
     - +98.7 / +31.3
     - +402.0 / +2.8

Both failing endpoints are ``scan_in`` ports reaching the scan input of an AHB-slave flop on ``clk_fabric`` in func
mode. The new stitch starts chains on fabric flops at the west edge, so the functional-mode budget of the scan input
(0.5 ns against ``clk_core``) now meets the crossing bound of 1111 ps into a ``clk_fabric`` flop, after up to six hold
buffers that shift mode needs. The path is dead in func mode (scan_en is 0), but it is timed, and the fix is in
the stitch: a chain must start and end on a ``clk_core`` flop. Not done yet.

.. list-table:: Own scripts on the final layout
   :header-rows: 1

   * - Check
     - Result
   * - clk_core skew
     - 50.1 ps SS, 34.0 ps FF (pass)
   * - utilization
     - 51.93% against 53% (fail by 0.07 points beyond the 1-point band)
   * - SLVT share
     - 3.31% of cells (pass)
   * - hold buffers
     - 3,097, 1.29% of cell area by the script, 1.88% by the flow's count (pass)
   * - idle power
     - 4.79% of full load, but the workload run on the netlist failed (see below), so the windows are not trusted
   * - IR, functional at 1.25x and shift
     - 1.96% and 0.80% (pass)
   * - chains
     - 16, lengths within 0.20%, 9 lockup latches (pass)
   * - phase balance per bump area
     - 26.7% at worst against 31.25% (pass)
   * - scan shift and shift-capture-shift
     - pass
   * - BIST and four-state reset on the netlist
     - pass

The routed netlist was proved equal to the synthesized one, and the synthesized netlist to the RTL unit by unit
(13 proofs, all accepted). Yet the testbench's workload run on the routed netlist, in the own checks' two-state
simulation from a random start, answered one request in the worst-workload window with another page's translation
(port 3 tag 26, ASID 5, VPN 0x0100d01f0: PPN 0x040000196 in place of 0x040000083) at seed 1, and passed at seeds
2 and 3. The RTL passes at seeds 1 to 4. The cause is not found: a race in the simulation of the kit's cell models
behind gated clocks is the first suspect, since the proofs cover the functional logic, but nothing rules out state
that the proofs take as reset and the simulation does not. It stays a listed miss.

Synthesis gave 82,132 cells (16,044 flops) with the unit borders kept. The routed block has 92,847 cells and
13,859 um2 of cells in the 48,775 um2 core.

At 53% this routed area (standard cells with taps, buffers and the tree, plus 11,372 um2 of macros: 25,329 um2)
gives a 3:2 core of 267.84 x 178.74 um on the site and row grid, against the 270.43 x 180.36 um in use. That is the
outline the floorplan takes at RTL freeze (FLOW_CORE_SIZE in the flow settings), which has not been declared.
