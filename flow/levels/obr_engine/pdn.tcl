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
# M5 pairs every 5.4 um. At an offset of 0.780 um both pairs of the east
# channel and the west channel's pair lie whole between the grid halos; at
# 0.636 um the east channel's western VSS stripe began 0.038 um inside the
# bank's halo and was cut there.
add_pdn_stripe -grid top_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.780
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
# The top grid stops at each partition's grid halo. With a 2 um halo on
# both sides, the east channel kept 5.9 um between the halos and lost its
# M8 straps between y = 30 and 190 um, so the column 3 clock spine drew
# VSS along the M5 stripes from the strips: VSS 4.95% (obr_engine-27). The
# lanes' grid halo is 0.5 um, which puts an M8 pair across both channels
# every 10 um (VSS 3.03% over the bank, the channel's peak gone in
# obr_engine-30). The bank keeps 2 um: its own M8 straps end at its grid
# halo, and at 0.5 um they ended at the bank's edge, short of the M8 to M9
# vias over the M9 strap that crosses it (42 V8.AUX.1 markers in
# obr_engine-30).
set grid_halo 0.5
foreach master $partition_masters {
  set halo [expr {$master eq "level_bank" ? $macro_halo : $grid_halo}]
  define_pdn_grid -name ${master}_grid -voltage_domains CORE -macro -cells $master \
    -halo [list $halo $halo $halo $halo]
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
