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
  yosys select -assert-none t:\$dlatch t:\$adlatch t:\$dffsr t:\$aldff t:\$sr %u %u %u %u
  yosys select -set regs t:\$dff t:\$adff t:\$dffe %u %u %x:+\[Q\] w:* %i
  yosys rename -hide w:* @regs %d x:* %d

  # Clock of every register bit
  yosys design -push-copy
  yosys simplemap t:\$dff t:\$adff t:\$dffe %u %u
  yosys tee -q -o $name.clocks dump t:\$_DFF*
  yosys design -pop

  yosys rename $::env(EQUIV_TOP) $name
  yosys design -stash $name
}

load gold $::env(EQUIV_OLD)
load gate $::env(EQUIV_NEW)

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

proc read_clocks {name} {
  set clocks [dict create]
  set channel [open $name.clocks]
  foreach line [split [read $channel] \n] {
    regexp {^\s*connect \\C (.*)$} $line -> clock
    regexp {^\s*connect \\Q (.*)$} $line -> register
    if {[regexp {^\s*end$} $line] && [info exists register]} {
      dict set clocks $register $clock
      unset register
    }
  }
  close $channel
  return $clocks
}

# The proof ignores the clock pin of a register, so a register moved to
# another clock is caught here instead. Every register bit must exist on
# both sides with a name, on the same named clock.
set gold_clocks [read_clocks gold]
set gate_clocks [read_clocks gate]
set mismatches 0
foreach register [lsort -unique [concat [dict keys $gold_clocks] [dict keys $gate_clocks]]] {
  set gold_clock none
  set gate_clock none
  if {[dict exists $gold_clocks $register]} {
    set gold_clock [dict get $gold_clocks $register]
  }
  if {[dict exists $gate_clocks $register]} {
    set gate_clock [dict get $gate_clocks $register]
  }
  if {$gold_clock ne $gate_clock || ![string match {\\*} $register] || ![string match {\\*} $gold_clock]} {
    yosys log "Clock mismatch: $register on $gold_clock in gold, $gate_clock in gate"
    incr mismatches
  }
}
yosys log "Compared the clocks of [dict size $gold_clocks] register bits, $mismatches mismatches"
if {$mismatches > 0} {
  error "Found $mismatches register bits with different clocks"
}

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
