# ============================================================================
# pdn.tcl
# Power grid of the top level, M8 and M9 over the partitions
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strips, channels and margins
# ----------------------------------------------------------------------------
# Rails and vertical M5 stripes serve the top's own cells. The strips and
# channels are too narrow for horizontal M6 stripes of the partitions'
# pitch (PDN-0179), so M5 reaches M8 through a via stack.
#
# M9 pairs run every 5 um over the whole die and M8 pairs every 10 um.
# pdngen stops the top grid's M8 at every partition's grid halo, where the
# via stacks from M9 to the partitions' M6 pins pass.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 5.4 um: each channel, 9.9 um wide, holds at least one
# whole pair inside the partitions' grid halos.
add_pdn_stripe -grid top_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.636
add_pdn_stripe -grid top_grid -layer M8 -width 1.6   -spacing 0.4   -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top_grid -layer M9 -width 1.6   -spacing 0.4   -pitch 5.0  -offset 2.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}

# The stock via arrays above M6 break the deck's cut spacing, so every
# connection through V6 to V8 takes a cut pitch of 0.114 um. A stack's
# landing pads on M6 and M7 take the full width of the 1.6 um strap that it
# joins, over the deck's 640 nm limit (M6.W.2, M7.W.2 in obr_engine-14), so
# each array is held to four cuts across the strap (630 nm).
add_pdn_connect -grid top_grid -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# A partition's M6 straps are its supply pins. Each M9 strap that crosses
# them drops onto them through a via stack.
#
# The top grid stops at each partition's grid halo. At the placement halo
# of 2 um, the east channel kept 5.9 um between the halos, its M8 straps
# were dropped between y = 30 and 190 um, and its western VSS M5 stripe
# (x = 239.256 um) began 0.038 um inside the bank's halo and was cut there,
# so the column 3 clock spine drew VSS along one 0.12 um stripe from the
# strips: VSS 4.95% (obr_engine-27). At 0.5 um the grid puts an M8 pair
# across both channels every 10 um and keeps both stripes of each M5 pair.
set grid_halo 0.5
foreach master $partition_masters {
  define_pdn_grid -name ${master}_grid -voltage_domains CORE -macro -cells $master \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
  add_pdn_connect -grid ${master}_grid -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4
}

# The top grid's M8 stops at the partitions, so over the bank only the
# bank's own M6 carried current across between the M9 straps under the VSS
# bumps at 150 and 200 um, and VSS dropped 7.7% at the bank's centre
# (obr_engine-14). M8 straps over the bank join its M9 straps. Each lies in
# the middle of a gap between two of the bank's M6 pairs, alternately VDD
# and VSS, since pdngen drops the M6 to M9 stacks of both rails when an M8
# strap runs within about 1 um of them.
add_pdn_stripe -grid level_bank_grid -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.485
add_pdn_connect -grid level_bank_grid -layers {M8 M9} -cut_pitch {0.114 0.114}
