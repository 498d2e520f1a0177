# Design loading and saving

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "environment variable $name is not set"
    }
  }
}

proc read_libraries {} {
  require_env {TECH_LEF CELL_LEFS SLOW_LIBS}
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  if {[info exists ::dont_use_cells]} {
    set_dont_use $::dont_use_cells
  }
}

# Read the constraints so that a query matching nothing stops the stage.
# The timer only warns there, and an empty object list would silently drop
# the constraint around it.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "constraint query matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $sdc} message options]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$status} {
    return -options $options $message
  }
}

proc set_parasitics_model {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Open the previous stage's database with libraries, constraints and wire model
proc open_stage {} {
  require_env {INPUT_DB SDC}
  read_libraries
  read_db $::env(INPUT_DB)
  read_constraints $::env(SDC)
  set_parasitics_model
}

proc stage_file {name} {
  require_env {OUT_DIR}
  file mkdir $::env(OUT_DIR)
  return [file join $::env(OUT_DIR) $name]
}

proc save_stage {args} {
  set design [[ord::get_db_block] getName]
  write_db [stage_file $design.odb]
  if {"-def" in $args} {
    write_def [stage_file $design.def]
  }
  if {"-verilog" in $args} {
    write_verilog [stage_file $design.v]
  }
}

# Normalise an instance name for pattern matching: unescaped, levels joined by dots
proc plain_name {name} {
  return [string map {\\ {} / .} $name]
}

proc name_matches {name patterns} {
  set plain [plain_name $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}
