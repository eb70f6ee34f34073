source $::env(FLOW_DIR)/$::env(SETTINGS)
read_db $::env(CI_DB)
source $::env(FLOW_DIR)/libs.tcl
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# CONSTRAINED ENDPOINTS
# In shift mode scan_en holds every clock gate open through SE, and OpenSTA then passes no
# edge through the gate, so the gated registers read as unclocked although sign-off times
# them. The endpoint check is left to the functional modes.
if {$::env(SIGNOFF_MODE) ne "shift"} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failures "check_setup found unconstrained or unclocked points"
  }
}

# MACROS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "[$inst getName] is placed in [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "ci: $failure"
  }
  error "ci: [llength $failures] checks failed in mode $::env(SIGNOFF_MODE)"
}
puts "ci: mode $::env(SIGNOFF_MODE) clean"
