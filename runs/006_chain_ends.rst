006: chains that start and end on core flops
============================================

The two failing endpoints of run 005 were ``scan_in`` ports reaching clk_fabric flops at the head of a chain. The
stitch now moves the nearest core flop to each end of a chain that would start or end on a fabric flop or on a
synchronizer's first stage (9 ends in 7 chains). The block was rebuilt in a clean checkout from synthesis to the
final views, without the ECO round and without the sign-off command.

.. list-table:: WNS setup / hold in ps at the final stage
   :header-rows: 1

   * - Mode
     - SS
     - FF
     - run 005, SS
   * - func, capture
     - +35.7 / +30.1
     - +269.2 / +7.5
     - -10.3 / +31.3
   * - shift
     - +134.6 / +30.1
     - +395.3 / +8.5
     - +98.7 / +31.3

The worst functional path is now ``l1_req_vpn[54]`` into a skid-buffer flop. All 16 ``scan_in`` paths end on a
core flop's scan input (worst +265.3 ps setup, +53.0 ps hold at SS) and all 16 ``scan_out`` ports are driven by core
flops. Chains are 1,000 to 1,002 flops with 18 lockup latches (a chain that holds fabric flops now changes clock at
least twice), skew 35.5 ps at SS and 32.3 ps at FF, and the phase balance 26.2% at worst against 31.25%.
