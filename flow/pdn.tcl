# ============================================================================
# pdn.tcl : rails, M5 straps, macro straps and an M8/M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1/M2 rails are joined by the kit's sparse vertical M5 straps, and those
# reach the mesh through a via stack wherever they cross an M8 strap of
# their net. M8 and M9 carry nothing else, and both have a strap of each
# net every 5 um, VDD and VSS alternating. With M8 at 10 um the buffer
# macros 20 um from a bump of a rail read 7 to 9% of drop, because the
# horizontal mesh was too thin to carry their current along the edge. The
# 5 um M9 pitch also puts at least one strap of either net wholly over
# every macro. Each VDD bump sits between two VDD M9 straps and each VSS
# bump is centred on a VSS strap. A mesh offset places a strap's centre,
# counted from the core origin.
lassign $::env(BUMP_VDD_OFFSET) vdd_x vdd_y
lassign $::env(BUMP_VSS_OFFSET) vss_x vss_y
foreach shift [list [expr {$vss_x - $vdd_x}] [expr {$vss_y - $vdd_y}]] {
    set shift [expr {fmod($shift + 10 * $::env(BUMP_PITCH), $::env(BUMP_PITCH))}]
    if {abs($shift - $::env(BUMP_PITCH) / 2.0) > 1e-6} {
        utl::error FLW 931 "VSS bumps must sit half a bump pitch from VDD bumps"
    }
}
set m8_pitch 5.0
set m8_width 1.4
set m8_offset [expr {fmod(fmod($vdd_y + $m8_pitch / 2.0, $m8_pitch) + $m8_pitch, $m8_pitch)}]
set m9_pitch 5.0
set m9_width 1.4
set m9_offset [expr {fmod(fmod($vdd_x + $m9_pitch / 2.0, $m9_pitch) + $m9_pitch, $m9_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The strap pair sits 0.216 um apart (six M3 pitches) and 3 nm left of
# the stock position, so that the M3 pads of its via stacks are centred on
# M3 tracks. Off the grid, they overlapped the wire on one neighbouring
# track and stood 3 nm from the other, which gave 76.7% of run R6's M3
# spacing markers within 0.2 um of a strap.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.096 -pitch 5.4 -offset 0.297
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
    -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with POWER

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

# A macro draws up to 8.1 mW through its M4 supply stripes, which run
# horizontally across it. With the core's straps alone a buffer macro had
# one M5 strap on its pins and three M5-M8 stacks a net, and the drop to
# its pins reached 7% in run R6. Each macro grid therefore lays its own M5
# straps across every stripe, joined to the core's M8 by a stack at every
# crossing. The maps are 6 um tall and meet only one or two M8 straps of
# a net, so their M5 straps stand twice as dense as the buffers'. A macro
# grid owns only M5, so the core's M8 runs on over the macros and carries
# the current from the bumps along the edges. Stacks over a macro keep the
# core's four rows, since the full crossing made 1.5 um M6 pads that broke
# M6.W.2 in run R5.
set buffer_m5_pitch 2.16
set map_m5_pitch    1.08

define_pdn_grid -name buffers -voltage_domains CORE -macro -cells {fakeregfile_64x64} -grid_over_pg_pins
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch $buffer_m5_pitch -offset 0.3
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

define_pdn_grid -name maps -voltage_domains CORE -macro -cells {fakeram7_64x28} -grid_over_pg_pins
add_pdn_stripe -grid maps -layer M5 -width 0.12 -spacing 0.072 -pitch $map_m5_pitch -offset 0.3
add_pdn_connect -grid maps -layers {M4 M5}
add_pdn_connect -grid maps -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
