# Routed top parasitics for the ECO

foreach name {LEFS DEF RULES SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: environment variable $name is not set"
    exit 1
  }
}

# Read the routed layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Give the cuts their resistance
# The technology LEF has none. These are the platform's per-cut values, which
# sign-off uses as well.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract and write the network of every net
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
