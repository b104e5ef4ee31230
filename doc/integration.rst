Wallaby-TLB integration notes
=============================

Wallaby-TLB is a hard block, one per compute cluster, placed eight times on the GPU die. Its core is a 3:2 rectangle of
267.84 x 178.74 um, fixed at RTL freeze from the measured routed area (see the implementation plan), inside a die of
272.16 x 183.06 um,
with pins on the north, south and west edges. It
runs on ``clk_core`` at 900 MHz, with an AHB-Lite slave on ``clk_fabric`` and full scan on four shift clocks. What is
seen at its ports and registers is given in the interface specification. These notes give what the chip must provide
around it.

Clocks and scan test
--------------------

==============================  ============================================  ==============================================
Clock                           Frequency                                     Use
==============================  ============================================  ==============================================
``clk_core``                    900 MHz (1111 ps)                             every port but AHB-Lite, and scan capture
``clk_fabric``                  500 MHz (2000 ps), asynchronous to clk_core   AHB-Lite, and scan capture
``scan_clk0`` to ``scan_clk3``  200 MHz (5000 ps), rising at 0, 1250, 2500    scan shift, one phase each
                                and 3750 ps, high for half the period
==============================  ============================================  ==============================================

Either functional clock may run slower than its figure, at any ratio to the other (``clk_core`` lowered for power,
for instance). The register crossing waits for its acknowledge however long that takes, and a transfer ends in ERROR
only when it meets a core reset, as the interface specification states.

Every clock enters at the west edge. Inside, each phase root is a plain AND-OR mux between ``clk_core`` and one shift
clock, selected by ``test_mode`` AND ``scan_en``. The mux has no glitch protection of its own, so the test controller
must keep to this protocol:

1. ``test_mode`` is raised before the first shift and held high for the whole test. It changes only while every clock is
   low.
2. Every clock (``clk_core``, ``clk_fabric`` and the four shift clocks) is held low while ``scan_en`` changes.
3. Shift runs with ``scan_en`` high, on the four shift clocks at 200 MHz, a quarter period apart.
4. Capture runs with ``scan_en`` low, on the functional clocks. The capture paths are timed at 1111 ps and 2000 ps, so
   the capture pulses may come at up to the functional rates.

With free-running clocks a change of ``scan_en`` would cut a runt pulse on two roots, which is why rule 2 stands.

The 16 chains hold 985 to 1,010 flops each (the chain description gives the figures). Chain c runs from ``scan_in[c]``
to ``scan_out[c]`` on shift clock ``scan_clk`` c/4, and the phase-0 chains also hold the clk_fabric flops behind three
lockup latches. ``scan_in[c]`` is sampled and ``scan_out[c]`` changes on the phase of chain c, so the tester
drives and strobes each chain on its own phase. ``scan_out`` reads zero in functional mode.

Resets
------

Both resets are active low and may be asserted at any time. Each is sampled and synchronized inside by its own clock,
so the clocks must run while a reset is asserted. We ask for at least four cycles of the clock concerned for every reset,
alone or together.

========================  ====================================================================================
Event                     What the chip must know
========================  ====================================================================================
power-on                  Both ``core_rst_n`` and ``fabric_rst_n`` are asserted together, for at least four
                          cycles of each clock. Only this clears the block's record of AXI reads outstanding,
                          so the chip asserts both together only where the AXI slave holds no read of ours (at
                          power-on, or with the slave reset too).
``core_rst_n`` alone      All core-side state is lost, owed answers and registers included. The L1, shootdown
                          and AXI ready outputs stay low through the reset and the 256-cycle bank clear after
                          it. AHB transfers in that time end with ERROR. ``axi_arvalid`` may fall without a
                          handshake.
``fabric_rst_n`` alone    The AHB slave returns to idle and a transfer in progress is lost. Core-side state is
                          kept. The first transfer after it waits at least four more clk_fabric cycles, because
                          the slave raises a request only after four quiet cycles.
========================  ====================================================================================

The AXI slave (the L2 cache slice) is not reset with the block. Reads that the block issued before a core reset can
still return afterwards, and the block discards them. Two consequences need the interconnect's attention:

* ``axi_arvalid`` can fall at a core reset before ``axi_arready`` is seen, which the AXI4 protocol does not allow. The
  interconnect must tolerate a read address withdrawn at a core reset. If it takes the address on the edge at which
  ``axi_arvalid`` falls, the block counts the read as outstanding and discards its data.
* ``axi_rready`` stays low for about 260 cycles of clk_core during a core reset and the clear after it, and the slave must
  hold its data over that time.

Power and bumps
---------------

The block takes power only from C4 bumps over it, on a 50 um grid with VDD and VSS alternating as a checkerboard. The
bumps land on M9, and M9 and M8 carry the block's VDD and VSS straps. These two layers carry nothing else, and signals
stay on M1 to M7, so no chip wire may cross the block. The chip's bumps must fall on the sites shown in the block's IR
maps (15 of them).

The IR figures are measured from those bumps. Our limit is 3% per rail at 1.25 times the worst functional workload, and
3% in scan shift (50% toggle at 200 MHz, every clock gate open). The drop in the package and the bumps adds to ours and
comes out of the chip's own share.

Pins
----

=====  =================================================================  =====  =============================
Edge   Ports                                                              Pins   Order
=====  =================================================================  =====  =============================
north  ``l1_req_*``, ``l1_rsp_*``                                         440    port 0 west to port 3 east
south  ``axi_*`` (124), ``shootdown_*`` (56)                              180
west   ``ahb_*`` (86), ``clk_core``, ``clk_fabric``, ``scan_clk0`` to     128
       ``scan_clk3``, ``core_rst_n``, ``fabric_rst_n``, ``scan_in``,
       ``scan_out``, ``scan_en``, ``test_mode``
east   none                                                               0
=====  =================================================================  =====  =============================

Port budgets
------------

Input and output delays are what the block leaves to the outside, counted from the mean clock arrival at the block's
registers. The chip clock tree balances the block's clock pins with the latency that the Liberty view gives.

==============================  ===================  =================  ===============================================
Ports                           Clock                Input / output     The neighbour must
==============================  ===================  =================  ===============================================
``l1_*``                        clk_core, 1111 ps    550 / 500 ps       deliver inputs within 550 ps of the edge, and
                                                                        capture outputs with 500 ps of wire and logic
``axi_*``, ``shootdown_*``      clk_core, 1111 ps    390 / 390 ps       deliver within 390 ps, capture within 390 ps
``ahb_*``                       clk_fabric, 2000 ps  900 / 900 ps       deliver within 900 ps, capture within 900 ps
``scan_in``, ``scan_out``       own phase, 5000 ps   2.0 / 2.0 ns       deliver within 2.0 ns, capture within 2.0 ns
==============================  ===================  =================  ===============================================

The minimum delays are 0 ps, so the neighbours' outputs must not change before the clock edge. The L1 budgets are the
widest because the clusters are far, while the L2 cache slice abuts the south edge.

What the neighbours must provide
--------------------------------

* Each L1 holds a request stable until it is accepted, and uses no tag twice while its answer is owed (at most six are
  owed per port).
* Each L1 accepts answers without waiting for a shootdown to complete. A shootdown completes only when the answers
  queued before its invalidation have left, so an L1 that holds ``l1_rsp_ready`` low until a shootdown ends deadlocks it.
* The shootdown source holds ``shootdown_valid`` and its fields stable until ``shootdown_ready``, which is high for one
  cycle at the completion.
* The AXI slave returns single 8-byte beats, in any order between IDs, for up to eight reads outstanding (one per ID).
* Software writes the contexts again after a core reset, and follows any context change with an ASID shootdown.

Hand-off views
--------------

``make views`` writes every view from the layout after the ECO round into ``build/views/`` and reads each one back
with the tool that uses it. It fails on a read error and on a pin that one view has and another lacks.

=================  ============================  =====================================================================
View               File                          Contents
=================  ============================  =====================================================================
GDS                ``wallaby_tlb.gds``           the routed block with its ten macros merged
LEF                ``wallaby_tlb.lef``           abstract with the signal pins on their edges and layers, blockages on
                                                 M1 to M7, and VDD and VSS as the pieces of the M9 straps under the
                                                 bumps
Liberty            ``wallaby_tlb.func.SS.lib``   functional timing model at SS, and likewise at TT and FF
Liberty, shift     ``wallaby_tlb.shift.SS.lib``  shift-mode timing model at SS, and likewise at TT and FF
netlist            ``wallaby_tlb.v``             the final scan-inserted netlist
physical netlist   ``wallaby_tlb.physical.v``    the same with the fill, decap and tap cells and the supply
                                                 connections
SPEF               ``wallaby_tlb.nominal.spef``  parasitics of the final layout, for SS, TT and FF alike, since the
                                                 kit's extraction rules hold one corner
SDC                ``sdc/func.sdc``              one per mode (``func``, ``shift`` and ``capture``), as sign-off reads
                                                 them
chain description  ``wallaby_tlb.chains``        order, length, shift phase and lockup latches of each of the 16
                                                 chains
IR maps            ``ir/func/``, ``ir/shift/``   static drop per point of each rail, functional and shift, with the
                                                 bump sites
manifest           ``manifest.json``             each file with its hash, the database and the run it came from, and
                                                 the commit
=================  ============================  =====================================================================

Each model is written in a session of its own corner, from the mode's constraints without the driving cells, since
the chip's own drivers take their place. The models carry the block's clock latency in their arcs. The abstract blocks
M1 to M7 only, so the rule that no chip wire crosses the block on M8 or M9 is kept by the chip's own routing
settings.

``timing_models.rst`` in the same folder compares each model's port arcs with the block's own timing at the same
corner and mode. On the layout of run 013 the models were, outside the resets, at most 2 ps optimistic and up to
23 ps pessimistic against the block (hold of ``shootdown_asid`` at SS). The resets are bounded by a ``set_max_delay``
that ignores clock latency, which a model cannot carry. The models credit the resets with the block's clock latency
(190 to 320 ps), so at the chip the resets are judged by the block's figures in that table and not by the models.
