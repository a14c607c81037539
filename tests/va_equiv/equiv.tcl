# ============================================================================
# equiv.tcl : register equivalence of one check against the base RTL
# ============================================================================

set checks [file dirname [info script]]

# A queue check takes its queue count as a parameter
set params {}
if {$::env(EQUIV_QUEUES) ne ""} {
  set params [list -G QUEUES=$::env(EQUIV_QUEUES)]
}

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

# Only ports and register outputs keep their names, so that the registers
# are matched by name and every other net is left to the proof
proc load {name dir define} {
  set files {}
  foreach file $::env(EQUIV_FILES) {
    lappend files $dir/$file
  }
  yosys read_slang {*}$define {*}$::params $::checks/icg_comb.sv {*}$files $::checks/$::env(EQUIV_TOP).sv --top $::env(EQUIV_TOP)
  yosys hierarchy -top $::env(EQUIV_TOP)
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys select -set regs t:\$dff t:\$adff t:\$dffe %u %u %x:+\[Q\] w:* %i
  yosys rename -hide w:* @regs %d x:* %d
  yosys rename $::env(EQUIV_TOP) $name
  yosys design -stash $name
}

load gold $::env(EQUIV_OLD) {-D OLD_RTL}
load gate $::env(EQUIV_NEW) {}

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys async2sync
yosys equiv_simple -seq 2
yosys equiv_induct -seq 4
yosys equiv_status -assert
