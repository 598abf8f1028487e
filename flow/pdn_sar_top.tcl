# CORE GRID
# Rails and the M5 and M6 straps feed the standard cells. M7 straps cross the
# whole die, partitions included, and M8 and M9 form the mesh that the bumps
# will feed on a 50 um pitch. The supply pins are on M9. M9 is a resistive
# layer and a bump feeds only the straps under its pad, so the M9 straps are
# dense; the M8 straps are half as dense, because each adds load to the M7
# signal wires below it.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 \
  -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch_m8 / 2 - $mesh_width}] \
  -pitch $mesh_pitch_m8 -offset [expr {$mesh_pitch_m8 / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 and between M8 and M9 at the default pitch stand
# closer than the kit's rules allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

# PARTITIONS
# A partition draws four times the top's current for its area, and its M6
# supply pins take it in only where M7 crosses them. Over each partition the
# M7 straps therefore stand at the partition's own strap pitch, a pair
# centred on the partition, in place of the core's wider pitch.
# The core grid stops at the partitions' halo, where the rows stop too.
# Without it a core M7 strap that straddles a partition's edge met the core
# M6 strap beside the partition in a sliver at the corner, and the two
# grids' vias there broke the V6 cut spacing.
define_pdn_grid -name partitions -macro -cells $hardened_blocks -voltage_domains CORE \
  -halo $macro_halo
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 \
  -pitch $partition_strap_pitch -offset $partition_strap_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

# BANKS
define_pdn_grid -name banks -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
