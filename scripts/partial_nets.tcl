# ============================================================================
# partial_nets.tcl
# Routed nets that extraction leaves partly unjoined
# ============================================================================

# Sign-off extracts the DEF with this extractor, so the same reading finds
# the nets that it would call open, whatever the router reports.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
}
read_def $::env(PARTIAL_DEF)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PARTIAL_SPEF)
read_spef $::env(PARTIAL_SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

# Drivers listed under the partly unannotated heading, one net each
set nets {}
set partial 0
set found 0
foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial 1
        set found $count
        continue
    }
    if {[regexp {^Found } $line]} {
        set partial 0
        continue
    }
    if {$partial && [regexp {^ (\S+)$} $line -> pin]} {
        lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
}
if {[llength $nets] != $found} {
    error "partial_nets: $found partly unannotated drivers reported, [llength $nets] read"
}

set out [open $::env(PARTIAL_OUT) w]
foreach net $nets {
    puts $out $net
}
close $out
puts "Partly unannotated nets: [llength $nets]"
