007: first mutant run
=====================

``signoff run --only mutants,coverage`` ran in a clean checkout of commit 76f72b9, whose bench had the twelve runs.
Coverage passed (at least 90% of lines and of branches). The bench caught 14 of the 30 mutants drawn over all
modules (46.7%, at least 85% needed) and 15 of the 20 drawn in control logic (75%, at least 70%); three were proved
equivalent and one set aside by rule. The bench was extended afterwards (commit 4c7f45a: stimulus that moves every
address and PPN bit, more shootdown and register cases), and has not been measured against mutants since.

The survivors, each of which needs a better test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
   * - 0
     - all
     - ``rtl/response_queue.sv:78``: bit 22 of 'written | source_rsp[source]' stuck at 0 in 'written = written | source_rsp[source];'
   * - 2
     - all
     - ``rtl/victim_buffer.sv:413``: u_victim_buffer.entry_vpn[385] stuck at 1 (Yosys's $dff, pin Q, bit 25 of 36)
   * - 8
     - all
     - ``rtl/bank_way_compare.sv:35``: g_bank[0].u_bank.g_way[3].u_compare.row[1] stuck at 0 in 'row.kind == ENTRY_WALK'
   * - 9
     - all
     - ``rtl/register_file.sv:154``: 'write_strobe & context_block' stuck at 1
   * - 10
     - all
     - ``rtl/request_frontend.sv:117``: bit 0 of the value after 'above_last <= '0;' inverted
   * - 11
     - all
     - ``rtl/memory_bist.sv:198``: u_bist.busy inverted in 'if (~clear_busy) begin'
   * - 13
     - all
     - ``rtl/bank_victim_choice.sv:23``: 'unprotected != 4'd0' stuck at 1
   * - 16
     - all
     - ``rtl/wallaby_tlb_pkg.sv:115``: g_bank[0].u_bank.sd_scope[13] stuck at 0 in 'vpn == sd.vpn'
   * - 17
     - all
     - ``rtl/sync_cell.sv:12``: core_open stuck at 0 in 'if (reset) begin'
   * - 20
     - all
     - ``rtl/clock_mux.sv:25``: g_root[0].u_root.clk_shift inverted at pin B1 of u_fabric_root.u_mux
   * - 22
     - all
     - ``rtl/bank_rrpv_array.sv:19``: bit 0 of a constant inverted in 'value[2]'
   * - 23
     - all
     - ``rtl/clock_gate.sv:9``: g_root[0].u_root.scan_en stuck at 1 at pin SE of u_gate_control.u_icg
   * - 25
     - all
     - ``rtl/miss_queue.sv:447``: bit 32 of 'done_fault ? '0 : done_ppn' stuck at 0
   * - 26
     - all
     - ``rtl/tlb_bank.sv:284``: '(fill_state == FILL_CHOOSE) && !fill_drop' stuck at 1 as the condition of 'end else if ((fill_state == FILL_CHOOSE) && !fill_drop) begin'
   * - 27
     - all
     - ``rtl/victim_buffer.sv:395``: bit 3 of the value after 'if (reset || clear) begin' stuck at 1
   * - 28
     - all
     - ``rtl/victim_buffer.sv:103``: g_bank[0].u_bank.g_way[0].u_compare.scope[0] stuck at 1 in 'sd_scope.scope != SCOPE_PAGE'
   * - 104
     - control
     - ``rtl/victim_buffer.sv:408``: u_victim_buffer.halve stuck at 0 as the condition of 'entry_hotness[entry] <= entry_hotness[entry] >> 1;'
   * - 106
     - control
     - ``rtl/wallaby_tlb.sv:285``: ``u_victim_buffer.busy`` inverted in the root gates' ``wake``
   * - 107
     - control
     - ``rtl/page_walker.sv:638``: 'state_q[t] != THREAD_DRAIN' inverted in 'fenced_q[t] && (state_q[t] != THREAD_IDLE) && (state_q[t] != THREAD_DRAIN)'
   * - 108
     - control
     - ``rtl/walk_cache.sv:100``: '~entry_level3[entry]' stuck at 0
   * - 111
     - control
     - ``rtl/tlb_bank.sv:368``: 'fill_state == FILL_WRITE' stuck at 0

Several of them change only what the bench never drives: the shift input of a root clock mux and a clock gate's test
enable (scan mode, which the RTL bench cannot shift, since the chains are stitched after placement), and the
wake-up terms of the root gates, where a gate left open changes power and not function. The rest are bits of
stored tags, scope compares and fill and replacement conditions that the directed cases do not yet reach.
