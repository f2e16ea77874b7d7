# ============================================================================
# check_sdc.tcl
# Stand-alone constraints read without the helper
# ============================================================================

set top       $::env(TOP)
set views_dir $::env(VIEWS_DIR)
set sdc       $::env(CHECK_SDC)
set corners   {slow typ fast}
set stem      [file rootname [file tail $sdc]]

# Runs a step with its output caught, and fails on an error or on any
# warning or error that it prints. The command that catches the output also
# swallows errors, so each step records its own.
proc quiet {label script} {
    set ::step_error ""
    with_output_to_variable text [list step_run $script]
    if {$::step_error ne ""} {
        error "$label: $::step_error"
    }
    set faults [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
    if {[llength $faults]} {
        error "$label: [llength $faults] messages, the first \"[lindex $faults 0]\""
    }
}

proc step_run {script} {
    if {[catch {uplevel #0 $script} message]} {
        set ::step_error $message
    }
}

# ----------------------------------------------------------------------------
# Netlist and parasitics of the hand-off
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    set name [string toupper $corner]
    read_liberty -corner $corner $::env(CELL_LIB_$name)
    foreach lib $::env(MACRO_LIBS_$name) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(VIEW_NETLIST)
quiet link [list link_design $top]
foreach corner $corners {
    quiet "read_spef $corner" [list read_spef -corner $corner $views_dir/${top}_$corner.spef]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\M.*} $text line]} {
    error "$sdc sources another file: \"$line\""
}

quiet read_sdc [list read_sdc $sdc]
foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
        error "$command is defined after reading $sdc"
    }
}

quiet report_checks [list report_checks -path_delay min_max -format end -group_path_count 5]

# ----------------------------------------------------------------------------
# Slacks against the constraints with the helper
# ----------------------------------------------------------------------------

source scripts/sdc_slacks.tcl
write_slacks $views_dir/$stem.check.slacks $corners

proc slack_table {path} {
    set table {}
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
        if {[llength $line] != 4 || ![string is double [lindex $line 3]]} {
            error "$path: cannot read \"$line\""
        }
        dict set table [lrange $line 0 2] [lindex $line 3]
    }
    close $file
    return $table
}

set reference [slack_table $views_dir/$stem.slacks]
set checked   [slack_table $views_dir/$stem.check.slacks]

set differences {}
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $checked]]] {
    if {![dict exists $reference $key] || ![dict exists $checked $key]} {
        lappend differences "$key timed in one set only"
    } elseif {abs([dict get $reference $key] - [dict get $checked $key]) > 0.00005} {
        lappend differences [format "%s: %.4f with the helper, %.4f without" $key \
            [dict get $reference $key] [dict get $checked $key]]
    }
}
puts "Compared [dict size $reference] slacks of $stem.sdc with the helper's"
if {[llength $differences]} {
    foreach difference $differences {
        puts "  $difference"
    }
    error "$stem.sdc: [llength $differences] slacks differ"
}
puts "$stem.sdc: pass"
