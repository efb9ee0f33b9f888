# Cluster power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid: rails, M5 straps, M8 and M9 mesh
# The M5 straps are cut where a lane's obstruction covers M5, so they remain
# in the spine and the channels. M6 and M7 carry no straps and stay free for
# the lane buses.
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.120 -spacing 0.072 -pitch $::env(SPINE_STRAP_PITCH) \
  -offset $::env(SPINE_STRAP_OFFSET)
add_pdn_stripe -grid spine -layer M8 -width $::env(MESH_WIDTH) -spacing $::env(MESH_SPACING) \
  -pitch $::env(MESH_PITCH) -offset $::env(MESH_OFFSET)
add_pdn_stripe -grid spine -layer M9 -width $::env(MESH_WIDTH) -spacing $::env(MESH_SPACING) \
  -pitch $::env(MESH_PITCH) -offset $::env(MESH_OFFSET)
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}

# Bounded via stacks from M8 to M5
# A stack that fills the whole crossing leaves an M6 pad as tall as the M8
# strap, over the 0.64 um that M6 allows (M6.W.2), and an M7 pad as wide as
# the M5 strap. The cut arrays are bounded instead, so that every M6 pad
# stays under 0.64 um tall and every M7 pad under 0.64 um wide, on the
# spine's straps and on the lanes' widest supply pins alike. pdngen's
# default cut arrays break the via spacing rules from V5 up, so the cut
# pitch is set by hand: 0.08 um for V5 to V7, 0.114 um for V8.
add_pdn_connect -grid spine -layers {M5 M8} -cut_pitch 0.080 \
  -max_rows $::env(STACK_ROWS) -max_columns $::env(STACK_COLUMNS)
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# Lane supply pins
# Every M8 strap that crosses a lane gets a via stack down to each lane M5
# pin under it, bounded as in the spine.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dict_lane -orient {R0 MY}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.080 \
  -max_rows $::env(STACK_ROWS) -max_columns $::env(STACK_COLUMNS)
