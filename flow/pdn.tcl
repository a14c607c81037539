# ============================================================================
# pdn.tcl : rails, M5 straps and an M8/M9 mesh over bumps
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1/M2 rails are joined by the kit's sparse vertical M5 straps, and those
# reach the mesh through via stacks where they cross M8. M8 and M9 carry
# nothing else, and their straps stand 5 um apart, VDD and VSS alternating,
# so every bump of either rail lands on a strap of its own net. A mesh
# offset places a strap's centre, counted from the core origin.
set mesh_pitch 10.0
set mesh_width 1.6
set vdd_offset [expr {fmod($::env(BUMP_VDD_OFFSET), $mesh_pitch)}]
set vss_offset [expr {fmod($::env(BUMP_VSS_OFFSET), $mesh_pitch)}]
if {abs($vss_offset - $vdd_offset - $mesh_pitch / 2.0) > 1e-6} {
    utl::error FLW 931 "VSS bumps must sit half a mesh pitch from VDD bumps"
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] \
    -pitch $mesh_pitch -offset $vdd_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2.0 - $mesh_width}] \
    -pitch $mesh_pitch -offset $vdd_offset -starts_with POWER

# Cut pitches from the deck: V6 needs 45 nm of spacing and V8 74 nm, more
# than pdngen's default arrays give. Where M5 crosses M8 only four rows of
# cuts are stacked, so the M6 and M7 pads stay short and leave those layers
# to the signals, over the macros too.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' M4 supply stripes run horizontally and the core's M5 straps
# cross them. The macro grid connects M5 to M8 only where an M8 strap lies
# wholly over a macro, and the core grid connects nowhere inside a macro
# grid's area. With a halo as wide as the rows', a strap in the 1.08 um gap
# between two maps, or across a macro's edge, was joined to M5 by neither
# grid: in run R5 maps x and y had no stack on VDD within 1 um and the
# drop reached 8.36% of VDD at their pins. Without a halo the core grid
# joins every strap up to the macro's edge (3 stacks per map on each net in
# a trial pdngen on the frozen RTL's floorplan, where x and y had none on
# VDD). Stacks over a macro keep the core's four rows, since the full
# crossing made 1.5 um M6 pads that broke M6.W.2 in run R5.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_64x28}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
