004: first whole sign-off run, from a clean checkout
====================================================

``make signoff`` ran in a clean checkout of commit 9fb92a1 (RTL of commit 600aadf with the shootdown start fix, the
root gates for the response queues, registers and BIST, victim-buffer depth 16; the scan stitch with 20 um tiles).
It rebuilt synthesis, placement, the clock tree, routing, the final views and the ECO round in 14 minutes on eight
cores, then started a whole sign-off run with eight jobs. The run had not finished when this record was written:
the constraint audits of the clocks, sdc, constrained and exceptions checks take about 2.5 hours on this layout
(one openroad session per mode, working through 722 ports twice), and mutants, rtl, drc and the project checks
were still running (drc finished later, at 5,041 s, and is included below). So there is no verdict, and the design is not signed off.

Checks finished, from the run's log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 89 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  size         2 of 2 items passed, 105 s
    FAIL  structure    6 of 7 items passed, 122 s
            fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], axi_rdata[54], axi_rdata[55], axi_rdata[56], axi_rdata[57] and 11 more
            note: latches that are listed: 3
    PASS  grid         7 of 7 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 942 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 1213 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: fakeram_256x128, fakeram_32x46
    PASS  crossings    11 of 11 items passed, 1337 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/u_ahb_slave.*
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  bench        5 of 5 items passed, 2384 s
    PASS  macros       11 of 11 items passed, 2720 s
    FAIL  coverage     1 of 3 items passed, 2988 s
            fail lines: 88.444 % (at least 90), 1393 of 1575 covered; not rtl/ahb_slave.sv:116, rtl/ahb_slave.sv:117, rtl/ahb_slave.sv:120, rtl/ahb_slave.sv:121 and 178 more; see /var/cache/wallaby_release_build/signoff/wall
            fail branches: 81.982 % (at least 90), 546 of 666 covered; not rtl/ahb_slave.sv:103 (cond_then), rtl/ahb_slave.sv:110 (cond_else), rtl/ahb_slave.sv:115 (cond_then), rtl/ahb_slave.sv:116 (if) and 116 more; see /va
    PASS  gatesim      2 of 2 items passed, 3232 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  electrical   19 of 19 items passed, 3555 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 3563 s
    PASS  slack        54 of 54 items passed, 3570 s
            note: paths that touch fakeram_256x128, fakeram_32x46 are estimates: the timing views are typical only
    PASS  corners      14 of 14 items passed, 3572 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  power        4 of 4 items passed, 4128 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeram_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 4498 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  ir           1 of 2 items passed, 4660 s
            fail drop/VDD: 2.6546 % (at most 2.4), 18.6 mV at u_victim_buffer/u_ram.u_macro (136.96, 124.512)
            note: static, with ideal supplies: VDD at the 21 points of power.sources; VSS at the 48 points of power.sources
    FAIL  drc          3 of 4 items passed, 5041 s
            fail rule/M4.S.2: 148 of 'Min. horizontal spacing between M4 : 40nm' at (133.97, 122.60) in wallaby_tlb and 145 more; stock blocks have none
            note: the deck ran on 107 of the die's 532 windows; --seed draws others

The lock check is N/A only because the clean checkout stands outside the folder that holds the locked files; it
passes in the working checkout.

.. list-table:: Worst slack of the run's own timing (ps), every mode and corner
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func, capture
     - +24.3 / +25.2
     - +183.2 / +12.2
     - +257.8 / +1.8
   * - shift
     - +135.9 / +25.4
     - +300.8 / +9.7
     - +388.3 / +2.4

What failed and what follows:

* structure: 16 unread input bits (``ahb_htrans[0]``, ``axi_rdata[9:5]`` and ``axi_rdata[63:54]``), which the
  interface specification ignores on purpose. They are now listed under ``[[allow]]`` with that reason; not re-run.
* coverage: 88.4% of lines and 82.0% of branches, at least 90% each. The run's ``design.json`` listed only the
  workload run; the bench now has twelve runs, not yet measured for coverage.
* drc: 148 markers of M4.S.2 (40 nm M4 spacing) in the 107 of 532 windows that the deck ran on. They come in pairs
  24 nm apart at x = 24.88, 95.06, 133.94, 179.10 and 231.38 um, which are the pin edges of the SRAM macros. The kit
  ships no GDS for the fakeram macros, so the flow draws one from the LEF with the pins on M4, and the markers lie
  between those drawn pins and the router's wires at them. The drawing of the pins is the first suspect; not yet
  fixed. The other 14 rules with markers are those that stock
  blocks break too.
* ir: VDD drops 2.65% at 1.0 times the workload (limit 2.4%), at the victim-buffer macro in the centre column. VSS
  passes. The feed points give each VDD bump 3 points on one M9 strap and each VSS bump 6 on two, so VDD is fed
  half as well under each pad. The own script, with its own pad model, read 2.20% at 1.25 times, so it is not a
  stand-in for this check. The fix is in the grid's M9 offset (two straps of each net under every pad) and has not
  been made.

The own scripts on this layout: skew 53.6 ps SS and 33.2 ps FF, utilization 52.12%, SLVT 4.21%, hold buffers 1.48%,
idle power 4.63% of full load (was 17.9% in run 003, before the new root gates), IR 2.20% functional at 1.25 times and
0.79% in shift, 16 chains within 1.91% with 3 lockups, scan shift and shift-capture-shift clean, BIST and reset clean
on the netlist; phase balance failed (34.6% in 2 of 12 bump areas), which the later stitch fixes (run 006).
