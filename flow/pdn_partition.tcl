# ============================================================================
# pdn_partition.tcl
# Power grid of a partition, supply pins on M6
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# The M6 straps become the block's supply pins, which the top reaches from
# M9 through via stacks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Memory supply straps run on M4 across the macro, and the core's M5
# stripes drop onto them. The register file draws 4 mW through 280 um2,
# over 1.4 W/mm2, so its grid takes M5 stripes three times as dense, each
# tied up to the M6 straps that are the block's pins. The SRAMs draw about
# half that density and keep the core's stripes, since M5 is the only
# vertical layer that signals have over them.
set dense_masters {fakeregfile_128x64}
set memory_masters {}
set dense_memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  } elseif {$master in $dense_masters} {
    lappend dense_memories $master
  } else {
    lappend memory_masters $master
  }
}
set memory_halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {[llength $memory_masters]} {
  define_pdn_grid -name memory_grid -voltage_domains CORE -macro \
    -cells [lsort -unique $memory_masters] -halo $memory_halo
  add_pdn_connect -grid memory_grid -layers {M4 M5}
}
if {[llength $dense_memories]} {
  define_pdn_grid -name dense_memory_grid -voltage_domains CORE -macro \
    -cells [lsort -unique $dense_memories] -halo $memory_halo
  add_pdn_stripe -grid dense_memory_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
  add_pdn_connect -grid dense_memory_grid -layers {M4 M5}
  add_pdn_connect -grid dense_memory_grid -layers {M5 M6}
}
