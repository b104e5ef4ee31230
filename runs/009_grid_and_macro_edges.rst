009: new M9 pattern, a whole sign-off run stopped part way
===========================================================

Commit 9bbfc8c (the M9 straps every 6.24 um per rail, sign-off feed points from the frozen outline) was rebuilt from
synthesis to the ECO round in a clean checkout by ``make signoff SIGNOFF_ARGS=--record``, on eight threads. Synthesis
to the routed and ECO'd views took 9 minutes. The whole sign-off run was stopped after 90 minutes, once the bench work
of the same hours had found a wrong translation in the victim buffer (run 010 takes the fixed RTL through a whole run).
The checks that had finished by then:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and lines
   * - design, placement, size, structure, grid, lvs, coverage, bench, macros, electrical, parasitics, slack, corners,
       equiv, power, routing, rtl
     - pass
     - bench 16 of 16 items, with the shootdown case that failed CI now judged as the specification states it
   * - ir
     - fail, only on its pending row
     - VDD 2.32%, VSS 2.25% against 2.4% at 1.0 times the workload (2.65% VDD with one M9 strap a bump, run 004):
       ``fail pending/drop/VDD: nothing fails under the pending row``
   * - drc
     - open
     - 170 M4.S.2 markers in 107 of 532 windows, as in run 004
   * - crossings
     - fail
     - ``fail other/u_ahb_slave.*: u_ahb_slave.*, scan_out*: matches no crossing that an earlier entry has not taken``
   * - gatesim
     - fail
     - the two stuck-macro BIST runs on both netlists: ``register 010 reads 00010000, expected 00010200``
   * - clocks, sdc, constrained, exceptions, mutants, goals, faults, record
     - not finished
     -

.. list-table:: Sign-off slack, worst setup / hold in ps, TNS 0
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func, capture
     - +59.1 / +34.1
     - +199.5 / +18.5
     - +273.6 / +9.2
   * - shift
     - +184.6 / +34.1
     - +375.5 / +12.0
     - +457.3 / +2.5

Causes and fixes, each in a later commit:

* drc: the kit's fakeram LEFs start their M4 supply straps 24 nm from signal pins on the same track, and the flow
  drew the macros' stand-in GDS from those LEFs. The drawing now ends such a strap 40 nm from the pin (no supply via
  lands in the 16 nm cut back). A drc run of the same layout with the new drawing found no M4.S.2 marker in the same
  107 windows (``FAIL drc ... fail pending/rule/M4.S.2: nothing fails under the pending row``), and lvs passed on it.
* crossings: since run 006 no AHB-slave flop ends a chain, so the entry for AHB-slave flops driving scan outputs
  matched nothing. It was removed.
* gatesim: the macro models chose the stuck macro by comparing ``%m`` with the plusarg, and the netlists name the
  macro ``u_g_bank[1].u_bank.g_way[2].u_way_ram.u_macro``, so no macro took the stuck bit. The models now compare
  paths with escapes dropped, '/' read as '.' and an optional ``u_`` ahead of a level. A rebuild of sign-off's gate
  bench of the final netlist with the new models passed both runs at seed 1, and a path that names no macro failed.
* ir: the pending row was removed.

Not checked in this run: the constraint audits, mutants, goals, faults and the record, and the own scripts.
