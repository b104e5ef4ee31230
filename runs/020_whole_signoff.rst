020: whole sign-off run with the rtl rows pending
==================================================

Run 020 is ``make signoff`` on commit 516efb7 in the checkout of run 019, beside the locked limits: the flow's
stages found their inputs unchanged and were not run again, so the layout is run 019's rebuild (the final DEF's
SHA-256 begins 51240586, byte for byte runs 015 to 019). The whole sign-off run (-j 8) then ran with the rtl
check's two rows in ``signoff/pending``, to try them once more in a whole run, followed by the own checks.

Its verdict line::

    SIGNOFF OPEN wallaby_tlb (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl check failed for the fourth time in four whole runs, the same way, and its list of unproved points is byte
for byte the one of run 019's failing run a::

    OPEN  rtl          4 of 6 items passed, 4784 s
          error registers: 45 of 16049 registers' next states are undecided, with differences elsewhere: ...
          fail macros: 9 of 1220 macro inputs differ from the RTL: u_walk_cache.u_ram.u_macro/clk, ... and 4 more

Every other check passed in 2 hours 22 minutes, lock, the locked goals and the record included (all 44 recorded
figures within 2% of run 016's). The figures equal run 017's: setup at SS +39.0 ps (func and capture) and +112.5 ps
(shift), hold +9.3 ps at FF, TNS 0; power over the worst window 74.46 mW with 1.73% VDD and 2.07% VSS of static
drop; die 272.16 x 181.44 um at 53.00% utilization. The verdict is OPEN, not PASS, since rtl is on the pending list;
the block is not signed off.

``make own-checks OWN_STAGE=final`` then ran on the same layout: 0 of 13 failed, with run 017's figures (clk_core
skew 78.5 ps at SS and 45.8 ps at FF; utilization 53.00%; SLVT 3.46%; hold buffers 1.41%; worst window 49.19 mW,
the highest, idle cells 4.96% of full load; own IR 2.55% at most at 1.25 times in functional mode and 0.58% in
shift; 16 chains with 32 lockups; scan, BIST and reset simulations of the final netlist passed; the final netlist
proved equal to the synthesized one). ``make signoff`` exited 0, since an OPEN verdict does.

The figures of run 017 stand; the record check compares this run's main figures with those that run 016 wrote.
