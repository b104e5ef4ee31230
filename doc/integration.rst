Wallaby-TLB integration notes
=============================

Wallaby-TLB is a hard block, one per compute cluster, placed eight times on the GPU die. It runs on ``clk_core`` at
900 MHz, with an AHB-Lite slave on ``clk_fabric`` and full scan on four shift clocks. What is seen at its ports and
registers is given in the interface specification. These notes give what the chip must provide around it, and what
it needs to place, clock, power and test it.

Every measured figure below is of the layout handed off: run 023's (commit 2c1bab7), as the release run 027
(commit 8783239) rebuilt it from a clean checkout, byte for byte (final DEF SHA-256 beginning a2b8c518, netlist
bcdcc10e). The figures come from that build: its sign-off report, its views from ``make views`` with their table of
the timing models against the block, ``make integration-figures`` on those views and on its sign-off folder, and
``make own-checks OWN_STAGE=final``. The kit's SRAM views are typical only, so a figure that rests on a macro's timing
view is marked as an estimate.

Die, abstract and pins
----------------------

The block is a 3:2 rectangle with its core fixed at RTL freeze (see the implementation plan, section Cell count and
area).

=========================  ======================================================================================
Item                       Value
=========================  ======================================================================================
die                        272.16 x 181.44 um (49,381 um2), origin at the south-west corner
core                       267.84 x 178.74 um, 2.16 um in from the west and east edges, 1.35 um from the south and
                           north edges
signal routing             M1 to M7
power only                 M8 and M9, with the bumps landing on M9
pin layers                 M4 on the west edge, M5 on the north and south edges
=========================  ======================================================================================

The abstract blocks M1 to M7 over the whole die. It shows VDD and VSS only as the pieces of the M9 straps under the
bumps, so the rule that no chip wire crosses the block on M8 or M9 must be kept by the chip's own routing settings.

Pins stand on three edges, and positions are given from the die's south-west corner. ``make integration-figures``
lists them by edge from the abstract in ``pins_by_edge.txt`` of the views.

=====  ==============================================  =====  ===============================================
Edge   Ports                                           Pins   Position
=====  ==============================================  =====  ===============================================
north  ``l1_req_*``, ``l1_rsp_*``, 110 pins a port     440    port 0 at x 7.5 to 63.8 um, port 1 at 74.5 to
                                                              130.7, port 2 at 141.4 to 197.7, port 3 at 208.4
                                                              to 264.6
south  ``axi_*``                                       124    x 42.4 to 162.9 um
south  ``shootdown_*``                                 56     x 173.6 to 229.8 um
west   ``scan_in``, ``scan_out``                       32     four groups at y 20.7 to 26.7, 65.4 to 71.4, 110.1
                                                              to 116.2 and 154.8 to 160.8 um, each ``scan_in[c]``
                                                              beside ``scan_out[c]``
west   ``clk_core``, ``clk_fabric``, ``scan_clk0``     10     y 85.4 to 96.1 um, at mid-height
       to ``scan_clk3``, ``core_rst_n``,
       ``fabric_rst_n``, ``test_mode``, ``scan_en``
west   ``ahb_*``                                       86     y 105.0 to 171.1 um
east   none                                            0
=====  ==============================================  =====  ===============================================

The L1 ports face the clusters to the north, and the L2 cache slice abuts the south edge. The exact shapes are in
the abstract and the GDS.

Hand-off views
--------------

``make views`` writes every view from the layout after the ECO round into ``build/views/`` and reads each one back
with the tool that uses it. It fails on a read error and on a pin that one view has and another lacks. Every read-back
passed, and the folder held 33 files.

=================  ============================  =====================================================================
View               File                          Contents
=================  ============================  =====================================================================
GDS                ``wallaby_tlb.gds``           the routed block with its ten macros merged
LEF                ``wallaby_tlb.lef``           abstract with the signal pins on their edges and layers, blockages on
                                                 M1 to M7, and VDD and VSS as the M9 strap pieces under the bumps, one
                                                 port a bump
Liberty            ``wallaby_tlb.func.SS.lib``   functional timing model at SS, and likewise at TT and FF
Liberty, shift     ``wallaby_tlb.shift.SS.lib``  shift-mode timing model at SS, and likewise at TT and FF
netlist            ``wallaby_tlb.v``             the final scan-inserted netlist, without fill, decap and tap cells
physical netlist   ``wallaby_tlb.physical.v``    the same with the fill, decap and tap cells and the supply
                                                 connections
SPEF               ``wallaby_tlb.nominal.spef``  parasitics of the final layout, for SS, TT and FF alike, since the
                                                 kit's extraction rules hold one corner
SDC                ``sdc/func.sdc``              one per mode (``func``, ``shift`` and ``capture``), as sign-off reads
                                                 them
chain description  ``wallaby_tlb.chains``        order, length, shift phase and lockup latches of each of the 16
                                                 chains (see Scan test)
IR maps            ``ir/func/``, ``ir/shift/``   the own IR check's voltage at every supply pin of both rails, its
                                                 drop map on a 2 um grid with a picture, the feed points and the
                                                 power report
model table        ``timing_models.rst``         each model's port arcs against the block's own timing
read-back          ``readback.txt``              the verdict of each read-back
manifest           ``manifest.json``             each file with its hash, the database and the run it came from, and
                                                 the commit
=================  ============================  =====================================================================

The three corners are those of the kit's Liberty.

======  =======  ===========  =====================================================================
Corner  Supply   Temperature  Use
======  =======  ===========  =====================================================================
SS      0.63 V   100 C        setup
TT      0.70 V   25 C         power and IR drop, and the only corner of the SRAMs' timing views
FF      0.77 V   0 C          hold
======  =======  ===========  =====================================================================

Each model is written in a session of its own corner, from the mode's constraints without the driving cells, since
the chip's own drivers take their place. The models carry the block's clock latency in their arcs. Capture mode
times as the functional mode does with ``test_mode`` high, so the functional models serve it. The SDCs source the
sign-off command's helper for ``at_mean_arrival``, which the chip's timer needs too, or the mean latencies of the
next section in its place.

Clocks
------

==============================  ============================================  ==============================================
Clock                           Frequency                                     Use
==============================  ============================================  ==============================================
``clk_core``                    900 MHz (1111 ps)                             every port but AHB-Lite, and scan capture
``clk_fabric``                  500 MHz (2000 ps), asynchronous to clk_core   AHB-Lite, and scan capture
``scan_clk0`` to ``scan_clk3``  200 MHz (5000 ps), rising at 0, 1250, 2500    scan shift, one phase each
                                and 3750 ps, high for half the period
==============================  ============================================  ==============================================

Either functional clock may run slower than its figure (``clk_core`` lowered for power, for instance), but
``clk_core`` must not run slower than ``clk_fabric``. The register crossing counts its quiet time (four cycles) and
its closed time-out (six cycles) in fabric cycles, and a slower core can still serve a request after the fabric has
abandoned it. Within that bound the crossing waits for its acknowledge however long that takes.

Every clock enters at the west edge. ``clk_core`` runs on a buffered trunk to four phase roots at the centre, and from
them through root and unit clock gates to the registers and the macros' clock pins. The chip's clock tree treats the
block's ``clk_core`` pin as one sink whose insertion delay is the mean arrival over the block's registers, because the
port budgets count from that mean. The edge must therefore reach the pin earlier than the neighbours' registers by
that mean. The table gives the arrival of the rising edge from the pin.

======  ========================  =================================  ========================
Corner  clk_core registers        clk_core macros' clock pins        clk_fabric registers
        min / mean / max (ps)     min / mean / max (ps, estimate)    min / mean / max (ps)
======  ========================  =================================  ========================
SS      331.8 / 349.3 / 368.9     353.6 / 370.6 / 387.0              173.3 / 185.0 / 196.6
TT      245.3 / 257.9 / 272.4     261.3 / 272.6 / 282.1              128.6 / 137.8 / 145.5
FF      194.8 / 207.6 / 220.0     210.3 / 218.5 / 224.7              103.8 / 111.5 / 117.4
======  ========================  =================================  ========================

``make integration-figures`` measures these in OpenSTA on the hand-off netlist with its SPEF, one corner a session,
and writes them to ``insertion_delay.txt`` of the views. It times under the functional constraints with propagated
clocks and the derates removed, as the own skew check does. The pin is driven by the constraints' driving cell
(``BUFx4_ASAP7_75t_R``). The registers are the 15,941 flops and lockup latches on clk_core (and 103 on clk_fabric),
and the macros are the ten SRAMs, whose pin loads come from their typical-only views, so their figures are estimates.
The walk cache's macro is the earliest of them and way 3 of bank 0 the latest. The figures are late arrivals. The early ones are 23 ps
lower at SS and 11 ps lower at FF, because the timer takes the low end of the Liberty's pin capacitance ranges for
them.

Over the registers and macros together this gives 55.2 ps of skew at SS and 29.9 ps at FF. The own skew check, on
the final DEF with its own extraction, found 55.7 ps and 33.2 ps (limit 80 ps). The spread stays inside
the block and is part of its own timing, so the chip balances to the mean alone. The Liberty models carry the same
latency in their arcs, so a chip timing run with the models needs no latency of its own for the block.

Port budgets
------------

Input and output delays are what the block leaves to the outside, counted from the mean clock arrival at the block's
registers of the port's clock. Every minimum delay is 0 ps, so the neighbours' outputs must not change before the
clock edge.

==============================  ===================  =================  ===============================================
Ports                           Clock                Input / output     The neighbour must
==============================  ===================  =================  ===============================================
``l1_*``                        clk_core, 1111 ps    550 / 500 ps       deliver inputs within 550 ps of the edge, and
                                                                        capture outputs with 500 ps of wire and logic
``axi_*``, ``shootdown_*``      clk_core, 1111 ps    390 / 390 ps       deliver within 390 ps, capture within 390 ps
``ahb_*``                       clk_fabric, 2000 ps  900 / 900 ps       deliver within 900 ps, capture within 900 ps
``scan_in``, ``scan_out``       clk_core, 1111 ps    500 / 500 ps       hold them still outside shift
``core_rst_n``                  clk_core             0 ps, then at      see below
                                                     most 1111 ps
``fabric_rst_n``                clk_fabric           0 ps, then at      see below
                                                     most 1111 ps
==============================  ===================  =================  ===============================================

The L1 budgets are the widest because the clusters are far, while the L2 cache slice abuts the south edge. In shift
mode the scan pins and the functional pins take other budgets, all against the shift clocks.

==================================  ===========================  =================  ================================
Ports in shift                      Clock                        Input / output     The tester must
==================================  ===========================  =================  ================================
``scan_in[c]``, ``scan_out[c]``     ``scan_clk`` c/4, 5000 ps    2.0 / 2.0 ns       drive and strobe each chain on
                                                                                    its own phase
every functional port               ``scan_clk0``                500 / 500 ps       hold the inputs and mask the
                                                                                    outputs
``core_rst_n``, ``fabric_rst_n``    ``scan_clk0``                0 ps, then at      hold both high
                                                                 most 1250 ps
==================================  ===========================  =================  ================================

The resets are asserted asynchronously and pass two-flop synchronizers inside. They are launched at the mean arrival
of their own clock and bounded by a ``set_max_delay`` of one core period (a quarter shift period in shift) that
ignores clock latency, with no hold check, so the release lands within one cycle of the first synchronizer stage.

``timing_models.rst`` compares each model's port arcs with the block's own flat timing at the same corner and mode.
The worst differences outside the resets and ``scan_en``, and the credit that the models give the resets, are
these.

=====  ======  ======================================  ======================================  ======================
Mode   Corner  Worst optimism                          Worst pessimism                         Credit to
                                                                                               ``core_rst_n``,
                                                                                               ``fabric_rst_n``
=====  ======  ======================================  ======================================  ======================
func   SS      +1.6 ps, hold of ``scan_in``            -17.1 ps, hold of ``shootdown_asid``    +324.5 ps, +154.9 ps
func   TT      +0.9 ps, ``l1_rsp_ppn`` clock to        -12.2 ps, hold of ``shootdown_asid``    +244.0 ps, +118.6 ps
               output
func   FF      +0.4 ps                                 -9.0 ps, hold of ``shootdown_asid``     +197.6 ps, +97.4 ps
shift  SS      +33.5 ps, setup of ``l1_rsp_ready``     -17.0 ps, hold of ``shootdown_asid``    +338.8 ps, +319.3 ps
               against ``scan_clk1``
shift  TT      +22.3 ps, the same                      -12.1 ps, hold of ``shootdown_asid``    +255.0 ps, +244.7 ps
shift  FF      +15.9 ps, the same                      -9.0 ps, hold of ``shootdown_asid``     +206.5 ps, +201.2 ps
=====  ======  ======================================  ======================================  ======================

A positive difference is optimism of the model. Every port check of the block has its arc in the model, and none
is left untimed. The resets' bound ignores clock latency, which a model cannot carry, so the models credit the
resets with the block's clock latency. At the chip the resets are therefore judged by the block's own figures in
``timing_models.rst`` and not by the models. Against the clock edge at the block's pin, the block needs a setup of 99.8 ps for
``core_rst_n`` and 101.3 ps for ``fabric_rst_n`` at SS (65.7 and 66.9 ps at TT, 50.0 and 51.5 ps at FF).

The functional models follow the block within 1.6 ps of optimism everywhere but at the resets, and the shift models
within 1.7 ps everywhere but at the resets, ``scan_en`` and ``l1_rsp_ready``. At ``l1_rsp_ready`` in shift they are
optimistic by up to 33.5 ps. That arc's worst path in the block ends at the functional data input of a request
front-end flop on phase 1, with 752.7 ps of slack at SS, and passes inside a full adder from its carry output to its
sum output (the CON to SN arc of ``FAx1_ASAP7_75t_R``). The timing-model writer left that path out: the block's next
path to the same flop, which enters the adder's sum directly, has 786.2 ps of slack, the model's figure to within 0.1
ps. In shift the tester holds the port and the flop takes its scan input, so the arc carries no test data. ``scan_en``
is bounded in shift by a ``set_max_delay`` of one shift period that ignores clock latency, and the models credit it
with 308.1 ps at SS as they credit the resets. The test protocol under Scan test holds it still for a shift period
around each change.

What the neighbours must provide
--------------------------------

* Each L1 holds a request stable until it is accepted, and uses no tag twice while its answer is owed (at most six are
  owed per port).
* Each L1 accepts answers without waiting for a shootdown to complete. A shootdown completes only when the answers
  queued before its invalidation have left, so an L1 that holds ``l1_rsp_ready`` low until a shootdown ends deadlocks
  it.
* The shootdown source holds ``shootdown_valid`` and its fields stable until ``shootdown_ready``, which is high for
  one cycle at the completion.
* The AXI slave returns single 8-byte beats, in any order between IDs, for up to eight reads outstanding (one per ID).
* Software writes the contexts again after a core reset, and follows any context change with an ASID shootdown.

Resets
------

Both resets are active low and may be asserted at any time. Each is sampled and synchronized inside by its own clock,
so the clocks must run while a reset is asserted. We ask for at least four cycles of the clock concerned for every
reset, alone or together. The interface specification, section Resets, gives the behaviour at the ports, and the
table below gives what each neighbour sees.

========================  ====================================================================================
Event                     What the neighbours see
========================  ====================================================================================
power-on                  Both ``core_rst_n`` and ``fabric_rst_n`` are asserted together, for at least four
                          cycles of each clock. This is the only event that clears the block's record of AXI
                          reads outstanding, so the chip asserts both together only where the AXI slave holds no
                          read of ours (at power-on, or with the slave reset too).
``core_rst_n`` alone      All core-side state is lost, owed answers and registers included, and the contexts
                          return invalid. ``l1_req_ready``, ``l1_rsp_valid``, ``shootdown_ready``,
                          ``axi_arvalid`` and ``axi_rready`` are low from the third or fourth clk_core edge
                          after ``core_rst_n`` falls until the bank clear ends, 256 cycles after the
                          synchronized reset is released. The answers that were owed never come, and the L1s
                          drop them. AHB transfers in that time end with ERROR. A request offered in the first
                          cycle in which ``l1_req_ready`` is high again is accepted and walks.
``fabric_rst_n`` alone    The AHB slave returns to idle and a transfer in progress is lost. A write whose request
                          had already crossed to the core may or may not take effect. The next transfer starts
                          normally in the first cycle after the reset ends, and its wait states last at least
                          four clk_fabric cycles longer, because the slave raises a request only after four
                          quiet cycles. Core-side state, registers included, is kept, and the L1, shootdown and
                          AXI ports do not notice the reset.
========================  ====================================================================================

The AXI slave (the L2 cache slice) is not reset with the block. Reads that the block issued before a core reset can
still return afterwards, and the block discards them. Two consequences need the interconnect's attention:

* ``axi_arvalid`` can fall at a core reset before ``axi_arready`` is seen, which the AXI4 protocol does not allow. The
  interconnect must tolerate a read address withdrawn at a core reset. If it takes the address on the edge at which
  ``axi_arvalid`` falls, the block counts the read as outstanding and discards its data.
* ``axi_rready`` stays low for the length of a core reset and about 260 cycles of clk_core after its release, and the
  slave must hold its data over that time.

Software writes the contexts again after a core reset. A shootdown source that holds its request through a core reset
has it accepted after the clear, which is harmless because the TLB is empty by then.

Power, bumps and IR drop
------------------------

The block takes power only from C4 bumps over it, on a 50 um grid centred on the die, VDD and VSS alternating as a
checkerboard. Its 15 bump sites hold 7 VDD and 8 VSS bumps, each with a 16 um pad landing on M9, and the chip's
bumps must fall on exactly these sites. M9 and M8 carry the block's VDD and VSS straps and nothing else, M5 to M7
carry straps between the signal tracks, and M1 and M2 the cell rails. The M9 straps are 1.6 um wide, so three VDD
straps lie under each VDD pad and two VSS straps under each VSS pad. The supply is 0.70 V.

The table gives each bump's current in the worst functional window, from sign-off's IR check.
``make integration-figures`` sums the branch currents of its solution that leave each bump's feed points and writes
them to ``bump_current.txt`` of the views. The sign-off folder is named by
``INTEGRATION_SIGNOFF``, and the feed points are those of the sign-off configuration. Each rail's bumps add up to its
105.5 mA, which is the 73.8 mW of that check at 0.70 V. The own IR check writes no figure per bump. Sign-off takes the
macros' power from their typical-only views and adds the plan's figures, so the currents are estimates. Positions are
the pads' centres from the die's south-west corner.

====  ======  ======  =========  ==============  ===============
Rail  x (um)  y (um)  M9 straps  1.0 times (mA)  1.25 times (mA)
====  ======  ======  =========  ==============  ===============
VSS   36.08   140.72  2          10.53           13.17
VDD   86.08   140.72  3          15.60           19.49
VSS   136.08  140.72  2          15.36           19.20
VDD   186.08  140.72  3          15.21           19.02
VSS   236.08  140.72  2          10.03           12.54
VDD   36.08   90.72   3          14.53           18.17
VSS   86.08   90.72   2          15.46           19.33
VDD   136.08  90.72   3          15.42           19.27
VSS   186.08  90.72   2          15.66           19.57
VDD   236.08  90.72   3          14.28           17.85
VSS   36.08   40.72   2          11.72           14.65
VDD   86.08   40.72   3          14.87           18.59
VSS   136.08  40.72   2          14.86           18.58
VDD   186.08  40.72   3          15.56           19.45
VSS   236.08  40.72   2          11.83           14.79
====  ======  ======  =========  ==============  ===============

Sign-off counts the macros at their Liberty power plus the plan's figures (42.5 mW in all), and the own check at the
plan's figures alone (16.8 mW), so the own check's 48.6 mW draws about 69 mA a rail, two thirds of the above. The
bumps at the die's north-west and north-east corners feed few cells and carry the least.

The specification's limit is 3% per rail at 1.25 times the worst functional workload (2.4% at the workload itself), and 3% in scan
shift (half the flops toggling at 200 MHz, every clock gate open). The drop scales with the current. The
block's own static drop from its bumps is this.

==============================================  =======================  =========  ===========  ===========
Case                                            Check                    Power      VDD          VSS
==============================================  =======================  =========  ===========  ===========
functional, worst window, 1.0 times             sign-off                 73.8 mW    1.71%,       1.84%,
                                                                                    12.0 mV      12.9 mV
functional, worst window, 1.25 times            sign-off, scaled         92.3 mW    2.14%        2.30%
functional, worst window, 1.0 times             own check                48.6 mW    1.05%,       1.36%,
                                                                                    7.4 mV       9.5 mV
functional, worst window, 1.25 times            own check                60.7 mW    1.32%        1.70%
shift                                           own check                29.1 mW    0.47%,       0.51%,
                                                                                    3.3 mV       3.6 mV
==============================================  =======================  =========  ===========  ===========

Sign-off puts the worst drop of both rails at the victim buffer's macro (136.1, 122.9 um), with the walk cache's
macro next. The own check, which takes the macros' power from the plan's figures alone, puts it on both rails at a
phase-3 leaf clock buffer at the east end of a row against way 3 of bank 0 (93.3, 64.0 um), which sign-off ranks
third on VSS. The own check's maps in ``ir/func/`` and ``ir/shift/`` of the views show where the drop falls.

The drop in the package, the bumps and the chip's grid adds to the block's, and all of it must stay within the
specification's 3% at 1.25 times. Taking the larger figure of each rail, the levels above have this left.

=====  =========================  ==================  ===============================================
Rail   Block at 1.25 times        Left of 3% (21 mV)  Largest bump current at 1.25 times (estimate)
=====  =========================  ==================  ===============================================
VDD    2.14%, 15.0 mV (sign-off)  0.86%, 6.0 mV       19.5 mA
VSS    2.30%, 16.1 mV (sign-off)  0.70%, 4.9 mV       19.6 mA
=====  =========================  ==================  ===============================================

VSS is the tighter rail, where 4.9 mV at 19.6 mA amounts to about 0.25 ohm from the chip's supply to a VSS bump. In
shift the block leaves 2.49% of 3% on its worse rail.

Memory BIST
-----------

Software runs March C- on the ten macros over AHB-Lite, with these registers of the interface specification's
register map.

=======  ==================  ============================================================================
Address  Register            Use
=======  ==================  ============================================================================
0x004    ``STATUS``          bit 0 is BIST busy
0x00C    ``BIST_CONTROL``    a write of 1 to bit 0 starts BIST, and bit 0 reads 1 while it runs
0x010    ``BIST_STATUS``     bits 9 to 0 fail per macro and bit 16 done, both kept until the next start
=======  ==================  ============================================================================

A start closes the L1 request and shootdown ports (ready low) and waits until every accepted request has been looked
up, every walk has ended and every fill is written, so the AXI port falls quiet. March C- then runs on all ten macros
at once, ten operations on each of the 256 rows (2,560 clk_core cycles, the 32-row macros in the first 32 rows of
each element). BIST then invalidates everything that the block has cached, with the 256-cycle bank clear of a core
reset, and reopens the ports. Answers already owed are still delivered during BIST, and requests after it find an
empty TLB and walk. Once the drain is over, BIST reaches done in about 2,830 cycles (3.1 us at 900 MHz). The drain
lasts as long as the walks in flight, so it follows the AXI slave's latency.

Software starts BIST, polls ``STATUS`` bit 0 until it reads 0, and reads ``BIST_STATUS``, in which bit 16 must be set
and a fail bit names a macro. Bit 4 b + w is way w of bank b (instance ``g_bank[b].u_bank.g_way[w].u_way_ram.u_macro``),
bit 8 the victim-buffer macro (``u_victim_buffer.u_ram.u_macro``) and bit 9 the walk-cache macro
(``u_walk_cache.u_ram.u_macro``). The block has no repair, so the fail bits serve the chip's test program. The
testbench's BIST run passed on the final netlist (own checks).

Scan test
---------

The block has full scan in 16 chains over four shift phases. In functional operation the chip holds ``test_mode``,
``scan_en``, ``scan_in`` and the four shift clocks low. Each phase root inside is a plain AND-OR mux between
``clk_core`` and one shift clock, selected by ``test_mode`` AND ``scan_en``, and the fabric root has one such mux for
each phase. The muxes have no glitch protection of their own, so the test controller must keep to this protocol:

1. ``test_mode`` is raised before the first shift and held high for the whole test. It changes only while every clock
   is low.
2. Every clock (``clk_core``, ``clk_fabric`` and the four shift clocks) is held low while ``scan_en`` changes, and for
   at least one shift period (5 ns) after, so that ``scan_en`` settles at every clock gate and scan flop. With
   free-running clocks a change of ``scan_en`` would cut a runt pulse on the roots.
3. Shift runs with ``scan_en`` high and the functional clocks low, on the four shift clocks at 200 MHz. Phase k rises
   at k x 1250 ps of the 5000 ps period and is high for half of it, so each edge switches a quarter of the flops.
   The resets are held high, the functional inputs are held and the functional outputs are masked.
4. Capture runs with ``scan_en`` low and the shift clocks low, on ``clk_core`` and ``clk_fabric``. The capture paths
   are timed at 1111 ps and 2000 ps, so the capture pulses may come at up to the functional rates.

Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` on shift clock ``scan_clk`` c/4. ``scan_in[c]`` is sampled and
``scan_out[c]`` changes on the rising edge of that phase, within the 2.0 ns budgets given under Port budgets, so the
tester drives and strobes each chain on its own phase. Every flop shifts through its inverting output, so a bit
reaches ``scan_out[c]`` after as many edges as the chain has flops, inverted once per flop. The RTL ties ``scan_out``
to zero, but in the netlist each ``scan_out[c]`` follows the last flop of its chain in every mode, so it toggles in
functional operation and the chip leaves it unused outside test.

A lockup latch stands wherever a chain passes between clk_core and clk_fabric flops. It is clocked by the launching
flop's clock and is open while that clock is low, so the bit waits half a shift period for the other domain's tree.
The fabric flops are spread over all four phases, so chains of every phase hold lockup latches. The chains are
these.

=====  =====  =============  =======  =====  ==============
Chain  Phase  Shift clock    Rises    Flops  Lockup latches
=====  =====  =============  =======  =====  ==============
0      0      ``scan_clk0``  0 ps     1,001  0
1      0      ``scan_clk0``  0 ps     1,002  0
2      0      ``scan_clk0``  0 ps     1,002  2
3      0      ``scan_clk0``  0 ps     1,002  2
4      1      ``scan_clk1``  1250 ps  1,001  0
5      1      ``scan_clk1``  1250 ps  1,001  0
6      1      ``scan_clk1``  1250 ps  1,001  2
7      1      ``scan_clk1``  1250 ps  1,002  2
8      2      ``scan_clk2``  2500 ps  1,001  0
9      2      ``scan_clk2``  2500 ps  1,002  0
10     2      ``scan_clk2``  2500 ps  1,002  2
11     2      ``scan_clk2``  2500 ps  1,002  2
12     3      ``scan_clk3``  3750 ps  1,001  0
13     3      ``scan_clk3``  3750 ps  1,002  0
14     3      ``scan_clk3``  3750 ps  1,002  2
15     3      ``scan_clk3``  3750 ps  1,002  4
=====  =====  =============  =======  =====  ==============

That is 16,026 scan flops and 18 lockup latches, with chains 0.10% apart, so one load takes 1,002 shift cycles
(5.0 us). The own checks found every chain as described, with a lockup latch at each of the 18 clock changes, and the
netlist simulation flushed, loaded, captured once with every clock low around ``scan_en`` and unloaded every chain as
expected. In each of the 12 bump areas with 50 flops or more, no phase holds more than 25.8% of the flops (the ideal
is 25%; of the other three areas, one holds 25 flops and two none), so the shift current under a bump comes in four
steps 1250 ps apart.

The chain description (``wallaby_tlb.chains``) is plain text, and lines that begin with ``#`` are comments. Each
chain begins with a line of seven fields after the word ``chain``::

    chain C PHASE CLOCK SCAN_IN SCAN_OUT LENGTH LOCKUPS
    chain 15 3 scan_clk3 scan_in[15] scan_out[15] 1002 4

LENGTH counts the flops and LOCKUPS the latches. The cells of the chain follow, one a line from ``scan_in`` to
``scan_out``, each indented by two spaces and given as its instance name in the netlist and its kind, ``flop`` or
``lockup``. Names keep the netlist's escapes (``u_walk_cache/entry_asid\[456\]$_DFFE_PP_ flop``). The port buffers at
both ends are not listed.
