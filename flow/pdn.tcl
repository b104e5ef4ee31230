# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The drop budget is 2.4% of 0.7 V (17 mV) at about 70 mA over the block: 16.8 mW of macros and some 30 mW of
# cells. Bumps sit on a 50 um checkerboard, so each feeds about 8 mA and no point lies more than 35 um from a
# bump of its own rail. M8 and M9 carry that current sideways: 1.6 um straps of each rail every 12.48 um on M8
# and every 6.24 um on M9 keep their share to some 6 mV. M7 (0.544 um every 10.8 um), M6 and M5 (every 5.4 um)
# bring it down to the rails in under 1 um of strap per connection, and M5 also crosses the macros' M4 supply pins.
#
# The bump columns stand 3.8 um past a multiple of 12.48 um from the core's edge. On M9 the VDD straps lie on
# each column and 6.24 um either side of it, and the VSS straps 3.12 um either side, so every 16 um pad of either
# rail lands on two straps or more. With one VDD strap a pad, VDD drop read 2.65% against the 2.4% limit.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.64 -pitch 12.48 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.52 -pitch 6.24 -offset 6.12
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Closer V6 and V8 cuts break the deck's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros' supply pins run across them on M4; the core's M5 straps pass over and drop onto them.
# A 32x46 macro is only 6.08 um wide, so one strap pair of the core's 5.4 um pitch crossed it, and sign-off's
# drop peaked there (16.3 mV against at most 8.2 mV elsewhere, run 013). Its own M5 straps every 1.08 um feed
# each M4 pin from five pairs.
define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells {fakeram_32x46} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
