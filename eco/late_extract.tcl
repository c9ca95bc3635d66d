# Parasitics of a routed database on the late kit's extraction rules
#
# LATE_DB is read, extracted with LATE_RULES and written to LATE_SPEF.

foreach name {LATE_DB LATE_RULES} {
    if {![file exists $::env($name)]} {
        error "late_extract: no $name $::env($name)"
    }
}
read_db $::env(LATE_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LATE_RULES)
write_spef $::env(LATE_SPEF)
puts "late_extract: $::env(LATE_DB) extracted with $::env(LATE_RULES)"
