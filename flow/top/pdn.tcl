# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps stand on a 50 um grid with VDD 25 um off VSS in both directions, so each M9 strap of a net runs
# under a line of its bumps. pdngen lays VSS first, and its offset places the first strap's centre that far
# from the core's corner (an offset less half the strap's width had left each strap's centre 1.6 um west of
# its bumps, so that the bumps stood on the straps' east edges). The first VSS column stands 5 um from the
# die's west edge, so that the columns are symmetric about its middle and the east end of the spine has a
# VSS column 5 um from the edge, where one 47.5 um in had left the volume table's last SRAM 37 um of M8
# from its bumps. The post-grid check (pdn_check.tcl) fails the stage unless every bump column of the
# sign-off configuration stands on the middle of a strap of its net.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double([$block getDbUnitsPerMicron])}]
set bump_pitch 50.0
set bump_offset 5.0
set mesh_width 3.2
set mesh_spacing [expr {$bump_pitch / 2 - $mesh_width}]
set mesh_offset [expr {$bump_offset - $core_x}]
set ::top_bump_columns [list VSS $bump_offset VDD [expr {$bump_offset + $bump_pitch / 2}]]
set ::top_bump_pitch $bump_pitch

# The M9 straps under the bumps are 3.2 um wide, since M9 is as resistive a square as M8 and the
# east end's SRAMs draw their current 25 um along them to the nearest bump. One more VDD strap, over the
# east end's last SRAM, is drawn on the routed layout (east_strap.tcl).

# spine cells: rails on M1 and M2, straps on M5 and M6; M7 crosses the whole die and lands on the
# slices' M6 pins; M9 carries the bump mesh. M8 runs every 10 um, because the thin M7 straps carry a
# slice's current only a few um to it: with M8 on the 50 um bump grid they carried it up to 25 um, and the
# drop inside the slices reached 8.6% against 1.8%. The M8 straps are 0.8 um wide, since at 1.6 um they
# covered a third of the die and added enough coupling to the M7 clock trunk to delay the slices' clock by
# 13 ps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_boundary
set m8_pitch 10.0
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing [expr {$m8_pitch / 2 - 0.8}] \
    -pitch $m8_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch \
    -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's rules want V6 and V8 cuts further apart than pdngen's default arrays place them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: the M7 straps take vias down to their M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vmap_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: their M4 rails take vias from M5 straps that cross them. Over the SRAMs the M5 straps stand
# every 1.44 um and reach the core's M6, since each SRAM draws 3 mW through those vias alone.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.504 -pitch 1.44 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
