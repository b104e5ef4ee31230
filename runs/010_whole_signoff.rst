010: a whole sign-off run, with the victim-buffer fix and the new bench
=========================================================================

Commit 937e71b (the flow started at 94b6509, which differs only in the pending list) was rebuilt from synthesis to the
ECO round in a clean checkout by ``make signoff SIGNOFF_ARGS=--record`` on eight threads, and the whole sign-off run
followed on the same layout. It holds the victim-buffer fix of commit a3015d0, the bench cases for the second review
and the bank replacement rules, the scan stitch that pairs each synchronizer's stages, the M9 pattern of run 009 and
the cut-back macro drawing. Two earlier starts stopped: one in placement, where the stitch took an inverter that
timing repair had put on the fabric root's select for the select gate (fixed in dc381f4), and one whose crossings
check failed on a lockup latch behind ``u_ahb_slave.u_ack_sync.first_stage`` (fixed in 94b6509).

Synthesis gave 81,346 cells besides the ten macros (sign-off's count), with 16,047 flops. Placement stitched 16 chains
of 1,001 to 1,002 flops with 26 lockup latches, and the router ended with no violation.

The run ended ``SIGNOFF FAIL wallaby_tlb (not signed off): 22 passed; failed: mutants, clocks, sdc, constrained,
exceptions, record``. The whole run, synthesis included, took 1 hour 57 minutes.

* mutants and record failed only on their pending rows. The checks themselves passed: 26 of 30 mutants caught over
  all modules and the control draw above its bar, and 27 figures written to ``runs/signoff.csv``. The rows had been
  removed in commits 32b863e and 937e71b, but the run had read the pending list of 94b6509, under which the flow had
  started:
  ``fail pending/all: nothing fails under the pending row wallaby_tlb:mutants:all: remove the row``.
* The four constraint audits (clocks, sdc, constrained, exceptions) ran into their time-out:
  ``error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)``. They walk the 722
  ports one at a time in each mode; func had done about 300 of its second pass, and shift about 450 of its first.
  ``patience`` is now 8. A rerun of the four on run 011's layout had finished its timing sessions and started
  the func port walk when it was stopped, unfinished, at the end of the session.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and lines
   * - design, size, placement, structure, grid, crossings, lvs, bench, coverage, macros, electrical, parasitics,
       slack, corners, equiv, power, gatesim, routing, rtl, ir, drc, goals
     - pass
     - drc clean in the 107 windows it draws (M4.S.2 gone with the cut-back macro drawing); crossings clean with the
       paired synchronizer stages; gatesim 24 of 24 with the stuck-macro runs; IR VDD 2.32%, VSS 2.27%
   * - mutants
     - fail on its pending row
     - 26 of 30 over all modules; survivors 10, 17, 20, 23 (all) and 111 (control)
   * - record
     - fail on its pending row
     - ``note: 27 figures were written to runs/signoff.csv, not compared``
   * - clocks, sdc, constrained, exceptions
     - error
     - time-out after 60 minutes
   * - lock, frozen, antenna, rebuilt, levels, faults
     - not applicable
     - no lock to compare in a checkout without the shared folder, nothing frozen, no antenna rules in the kit, no
       rebuilt views, hardened blocks or faults listed

.. list-table:: Sign-off slack, worst setup / hold in ps, TNS 0
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func, capture
     - +32.8 / +31.9
     - +186.1 / +19.8
     - +267.6 / +8.6
   * - shift
     - +109.8 / +31.9
     - +290.3 / +12.5
     - +378.8 / +1.5

Static drop at 1.0 times the workload: VDD 2.32% and VSS 2.27% against 2.4%. Sign-off read power over the whole
workload run, since the configuration gave its power check no window: 62.6 mW at TT, idle window included. An earlier
version of this record called that the power of the worst-workload window, which it is not. Its instance list gives
45.8 mW, of which the banks with their macros take 22.8 mW, the walk cache 3.6, the victim buffer 3.5, the response
queue 1.7, the register file 1.1, the miss queue 1.1 and the walker 1.0. Read over the worst window alone (run 014),
run 013's equal layout drew 75.9 mW and dropped 2.77% VDD, so this run's IR figure was not the specification's.

.. list-table:: Own scripts on this layout
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - clk_core skew over every register and SRAM clock pin
     - 104.2 ps at SS, 71.5 ps at FF
     - fail at SS (under 80 ps)
   * - utilization
     - 52.96%
     - pass
   * - SLVT share of cells
     - 2.04%
     - pass
   * - hold buffers, share of cell area
     - 1.34%
     - pass
   * - idle standard-cell power against full load
     - 4.86%
     - pass
   * - IR at 1.25 times the worst workload / shift at 50% toggle
     - 1.65% / 0.59%
     - pass
   * - chains
     - 16, lengths within 0.10%, 26 lockup latches
     - pass
   * - scan shift, shift-capture-shift, BIST and four-state reset on the netlist
     - as expected
     - pass
   * - phase share per bump area
     - 26.0% at worst of 13 areas (bound 31.25%)
     - pass
   * - the workload run on the netlist (two-state, random start, seed 1)
     - passes
     - pass

The skew at SS came from the bank-0 macros: the latest sink was the clock pin of ``g_bank[0].g_way[0]``'s macro at
442.5 ps, against 338.3 ps at the earliest register. The scan phases had moved the registers beside those macros
onto phase copies of their gate, so each macro hung on a leaf of the original gate whose nearest register was up to
145 um away. Run 011 takes the fix.

The workload run on the netlist, which gave one wrong translation on run 005's layout at seed 1, passes here. That
answer was another page's translation in the worst-workload window, which is what the victim-buffer fault of commit
a3015d0 gives, so that fault is the likely cause; it was not re-run on the old netlist to confirm.
