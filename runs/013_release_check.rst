013: whole sign-off run of the final bench, record compared
===========================================================

Run 013 repeats run 012 on commit 8ccff13, which adds to it the bench cases for the mutation survivors 17 and 111,
the own check of the root gates in the idle window, the formal proof of survivor 10 and the sign-off figures of run
012 in ``signoff.csv``. No RTL, constraint or layout script changed. It is ``make signoff`` in a clean checkout,
without ``--record``, so that the record check compares the new figures with run 012's. The flow took 9 minutes on
eight threads, the sign-off run 2 hours 7 minutes, and the own scripts followed::

    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS wallaby_tlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks on the final design: 0 of 12 failed

The final DEF and netlist are byte for byte those of run 012, as the flow repeats exactly at a fixed thread count.
Every slack, the cell count and area, the power and the IR drop equal run 012's, and so do the own scripts' figures
(skew 73.4 ps at SS and 47.7 ps at FF, utilization 52.92%, SLVT 3.76%, hold buffers 1.41%, idle power 4.94%, IR 1.52%
and 0.59%). The new own check found every one of the 24 root-gate outputs still in the idle window.

With the new bench cases the mutation run caught 27 of 30 mutants over all modules (90%) and 20 of 20 in control
logic. Survivors 10, 20 and 23 remain for the bench, and each has its answer outside it (the implementation plan's
verification section): the formal proof for 10, the netlist shift simulation for 20 and the idle-gate check for 23.
Lines and branches covered stay at 99.6% and 98.8%.
