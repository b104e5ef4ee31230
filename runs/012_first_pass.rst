012: whole sign-off run, every check passed
===========================================

The whole runs before this one never finished the four constraint audits (clocks, sdc, constrained, exceptions):
in run 010 they stopped at their 60-minute time-out. With ``patience = 8`` in the sign-off configuration, their
partial logs from a rerun on run 011's layout showed what they would have failed on. Both reset inputs had a
``set_max_delay`` but no input delay, so the timer reported them as inputs without a delay, and the first stages of
the three reset synchronizers as unconstrained endpoints::

    unconstrained   input_delay   core_rst_n
    unconstrained   input_delay   fabric_rst_n
    unconstrained   endpoints     u_core_reset.stages[0]$_DFF_P_/D

Commit 2c72bd6 gives each reset an input delay of 0 against its own domain's clock at the ports' mean arrival
(phase 0 in shift). A timing session on the routed block then showed the three paths bounded, with at least 790 ps
of slack at SS. The change also reaches synthesis and the layout, since the flow reads the same interface
constraints.

Run 012 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of 2c72bd6: synthesis to the ECO round on
eight threads (9 minutes), the whole sign-off run on eight (2 hours 5 minutes, of which the shift audit took most),
and then the own scripts. The verdict::

    SIGNOFF PASS wallaby_tlb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the clean checkout has no copy of the locked limits to compare against, and record
because ``--record`` wrote the 31 figures to ``signoff.csv`` instead of comparing them.

.. list-table:: Sign-off slack by mode and corner (ps, TNS 0 everywhere)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func and capture
     - +23.7
     - +189.2
     - +268.0
     - +31.0
     - +18.5
     - +8.7
   * - shift
     - +97.3
     - +278.2
     - +372.7
     - +31.0
     - +17.8
     - +6.3

The worst setup paths at SS run from the L1 inputs into the front end's held flags (``l1_req_vpn[90]`` to
``u_frontend/entry_held[5]``, +23.7 ps), from ``axi_arready`` into the walker's address register (+34.6 ps), and
inside the victim buffer (+34.9 ps). The netlist changed with the constraints, and the worst path came out 13 ps
below run 011's (+37.1 ps).

The audits found, in every mode: no input or output without a delay, no unconstrained endpoint, no clock-less
register, every path between clocks timed or bounded, 17 exceptions each with a reason and matching paths, and no
blanket. Registers on port paths lie within 15.4 ps of their clock's mean arrival at SS (bound 55.6 ps), and the
worst clock-pin slew is 25.3 ps (bound 60).

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - clk_core skew SS / FF
     - 73.4 / 47.7 ps
     - own script
   * - utilization
     - 52.92%
     - own script (sign-off 52.92%)
   * - SLVT share of cells
     - 3.76%
     - own script
   * - hold buffers, share of cell area
     - 1.41%
     - own script
   * - idle power against full load
     - 4.94%
     - own script
   * - IR functional at 1.25x / shift
     - 1.52% / 0.59%
     - own script
   * - IR at 1.0x, worst rail
     - 2.32% (16.3 mV)
     - sign-off
   * - power in the worst window
     - 62.5 mW
     - sign-off
   * - chains
     - 16 of 1,001 to 1,002 flops, 26 lockup latches
     - own script
   * - worst phase share of a bump area
     - 26.0%
     - own script
   * - routed standard cells, area
     - 92,234, 13,750.9 um2
     - sign-off
   * - router violations, DRC
     - 0, clean
     - sign-off
   * - mutants
     - 26 of 30 over all modules, 20 of 20 in control logic
     - sign-off
   * - lines, branches covered
     - 99.6%, 98.8%
     - sign-off

The scan shift and shift-capture-shift simulation, the BIST run and the four-state reset check on the final netlist
all passed. The bench run ``test=walk_type_traffic``, outside the twelve that sign-off runs, still fails (see the
open items in the README).
