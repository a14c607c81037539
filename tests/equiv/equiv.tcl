# ============================================================================
# equiv.tcl : register equivalence of one module against the base RTL
# ============================================================================

set checks [file dirname [info script]]

set params {}
foreach param $::env(EQUIV_PARAMS) {
  lappend params -G $param
}

# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

# The clock gates and RAM macros are blackboxes turned into ports, so their
# enables and inputs are proven and their outputs, the gated clocks among
# them, are inputs common to both sides. A clock gate modelled as logic
# would let the proof load every gated register at every step.
proc load {name dir} {
  set files {}
  foreach file $::env(EQUIV_FILES) {
    lappend files $dir/$file
  }
  yosys read_slang {*}$::params $::checks/blackboxes.sv {*}$files --top $::env(EQUIV_TOP)
  yosys hierarchy -top $::env(EQUIV_TOP)
  yosys proc
  yosys flatten
  yosys expose -evert t:ICGx1_ASAP7_75t_R t:fakeram7_64x28 t:fakeregfile_64x64 %u %u
  yosys opt_clean

  # Registers matched by name
  yosys select -set regs t:\$dff t:\$adff t:\$dffe %u %u %x:+\[Q\] w:* %i
  yosys rename -hide w:* @regs %d x:* %d

  yosys rename $::env(EQUIV_TOP) $name
  yosys design -stash $name
}

load gold $::env(EQUIV_OLD)
load gate $::env(EQUIV_NEW)

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# One step only, so each register is proven on its next state from a common
# present state. A longer proof or an induction would again assume that
# every register loads at every edge.
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys async2sync
yosys select -assert-min 1 t:\$equiv
yosys equiv_simple -seq 1
yosys equiv_status -assert
