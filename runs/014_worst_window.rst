014: IR over the worst window, a grid trial and a first closure attempt
======================================================================

Runs 012 and 013 read power and static IR drop over the whole workload run, idle window included, because the
sign-off configuration gave its power check no window. Run 014 is the set of runs that followed from that, on the way
to the closure run 015. Each is a partial sign-off run (``--only``) or a layout of the flow, except the last, which was
a whole ``make signoff --record`` stopped once it had failed.

Sign-off over the worst window
------------------------------

With ``[power] from_ns = "worst_start_ns"`` and ``to_ns = "worst_end_ns"`` on run 013's layout, sign-off read::

    PASS  power        4 of 4 items passed, 933 s
    power_mw 75.9 (whole run: 62.5)
    drop/VDD  2.77 % (at most 2.4), at u_victim_buffer/u_ram.u_macro
    drop/VSS  2.71 % (at most 2.4)

so the figure of runs 012 and 013 was not the specification's. The drop map put the worst 16.3 mV at the two 32x46
macros in the centre column, against at most 8.2 mV anywhere else. Each of those 6.08 um macros was crossed by one
pair of the core's M5 straps (5.4 um pitch), with 14 cuts a rail onto its M4 pins. Sign-off counts each small macro at
its Liberty power, about 2.5 mW, where the plan's IR budget takes 0.4 mW.

The own functional script had read 1.22% at 1.0 times on the same layout. Fed with sign-off's instance powers it read
2.70% VDD and 2.61% VSS on the whole run, and 3.28% and 3.16% on the worst window: on the standard-cell pins it agrees
with sign-off within 2 to 4% (8.04 against 8.20 mV, 8.76 against 9.10 mV), and it reads 16% more at the small macros,
where it spreads a macro's current evenly over its cuts while sign-off's solver feeds each M4 pin stripe at its middle.
The factor of two between the two figures came from the power (the own script counts the macros at the plan's 16.8 mW
and read the old worst window), not from the resistances: the old ``set_layer_rc`` of M8 and M9 already gave the 0.4
ohm a square that sign-off reads.

Grid trial
----------

A layout with the 3:2 die, the victim-buffer fix and a macro grid that puts M5 straps every 1.08 um over the 32x46
macros (84 to 90 cuts a rail) routed with no violation, and sign-off read it over the same, old worst window:

============================  ===========  ===========  ===========
Layout                        power        VDD          VSS
============================  ===========  ===========  ===========
run 013                       75.9 mW      2.77%        2.71%
trial, small-macro straps     76.2 mW      1.74%        1.89%
============================  ===========  ===========  ===========

The worst point is still the victim buffer's macro (13.2 mV on VSS), but the worst standard cell now lies close to it
(13.0 mV in bank 0), so the grid is about even.

The trial's slack check failed::

    FAIL  slack  53 of 54 items passed
          fail hold/shift/FF: -0.002112 ns, ahb_haddr[8] to u_ahb_slave/reg_addr[8]$_DFFE_PP_/D; 5 of 34022 endpoints miss

The layout's SDC timed the functional ports only against their own clocks, so no repair saw their hold in shift.
The shift budgets of the functional ports now stand in one file that both the shift mode and the layout's SDC read
(commit 3fb6ef4).

First closure attempt
---------------------

``make signoff SIGNOFF_ARGS=--record`` on commit 7e691ca, in a checkout beside the locked limits (lock judged and
passed), failed in crossings::

    FAIL  crossings    8 of 10 items passed
          fail synchroniser/u_registers.reg_ack: ... stage 1 of 2 (u_ahb_slave.u_ack_sync.first_stage) must feed one
          flip-flop of its own clock and nothing else, and feeds scan_lockup6_1, u_ahb_slave.u_ack_sync.q
          fail reset/core_rst_n: ... u_core_reset.stages[0] ... feeds scan_out[3], u_core_reset.stages[1], ...

The scan script paired a synchronizer's two stages only when both fell into one chain, and its first-stage pattern
missed the reset synchronizers, whose names carry escaped brackets. Runs 012 and 013 passed only because placement
had put those pairs in one chain. Every first stage now takes its second stage's phase and band and stands just
ahead of it (commit 8cfaaee); the placed layout pairs all six. The whole run was stopped after the failure. Its
layout was kept, and the remaining checks that bear on the changes were run on it:

=================================  =================================================================================
Check on the stopped run's layout  Result
=================================  =================================================================================
slack, electrical                  pass, 54 and 19 items; setup +43.6 ps at SS, hold +1.8 ps (shift, FF)
power, over the new worst window   pass, 74.4 mW (over the old worst window, trial layout: 76.2 mW)
ir                                 pass, 1.73% VDD and 1.83% VSS (12.8 mV), at the victim buffer's macro
=================================  =================================================================================

Nothing else was judged on that layout.
