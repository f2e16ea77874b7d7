# ============================================================================
# write_sdc.tcl
# Stand-alone constraints with the clock arrival in place
# ============================================================================

set top        $::env(TOP)
set views_dir  $::env(VIEWS_DIR)
set source_sdc $::env(VIEW_SDC)
set corners    {slow typ fast}
set stem       [file rootname [file tail $source_sdc]]

# ----------------------------------------------------------------------------
# Routed block at three corners
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(VIEW_DEF)

define_corners {*}$corners
foreach corner $corners {
    set name [string toupper $corner]
    read_liberty -corner $corner $::env(CELL_LIB_$name)
    foreach lib $::env(MACRO_LIBS_$name) {
        read_liberty -corner $corner $lib
    }
}
foreach corner $corners {
    read_spef -corner $corner $views_dir/${top}_$corner.spef
}

# ----------------------------------------------------------------------------
# Constraints with the helper
# ----------------------------------------------------------------------------

# The chip times the block with the test inputs held low, as the tester does,
# while the layout stages leave them free
unset -nocomplain ::env(TEST_INPUTS_FREE)
set ::clock_tree_built 1
read_sdc $source_sdc

file delete $views_dir/${stem}_latency.rpt
source scripts/sdc_slacks.tcl
write_slacks $views_dir/$stem.slacks $corners
foreach corner $corners {
    report_clock_latency -scenes $corner -digits 3 >> $views_dir/${stem}_latency.rpt
}

# ----------------------------------------------------------------------------
# Text of the constraints
# ----------------------------------------------------------------------------

# Items of a Tcl text, as pairs of kind (blank, comment, command) and text
proc split_commands {text} {
    set items {}
    set pending ""
    foreach line [split [string trimright $text "\n"] "\n"] {
        if {$pending eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq ""} {
                lappend items blank $line
                continue
            }
            if {[string index $trimmed 0] eq "#"} {
                lappend items comment $line
                continue
            }
            set pending $line
        } else {
            append pending "\n" $line
        }
        if {[info complete "$pending\n"]} {
            lappend items command $pending
            set pending ""
        }
    }
    if {$pending ne ""} {
        error "unfinished command: [lindex [split $pending "\n"] 0]"
    }
    return $items
}

proc dedent {text} {
    set lines [split [string trim $text "\n"] "\n"]
    set indent 1000
    foreach line $lines {
        if {[string trim $line] ne ""} {
            regexp {^ *} $line spaces
            set indent [expr {min($indent, [string length $spaces])}]
        }
    }
    return [join [lmap line $lines {string range $line $indent end}] "\n"]
}

# Drops the comment lines at the end of a list of output lines, which belong
# to a branch that is left out
proc drop_comment {lines} {
    while {[llength $lines] && [string index [string trim [lindex $lines end]] 0] eq "#"} {
        set lines [lrange $lines 0 end-1]
    }
    return $lines
}

# The words of the helper's edge, as SDC text with a variable for the pin
proc edge_words {variable clock corners} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
        error "$clock has no reference pin (\"$words\"): the block has no built clock tree"
    }
    set pin [get_full_name [lindex $words 3]]
    set means [lmap corner $corners {
        format "%s %.3f" $corner [mean_clock_arrival $clock $corner]
    }]
    puts [format "%-8s reference %s, mean arrival %s ns" $clock $pin [join $means ", "]]
    set lines {}
    if {!$::propagated_written} {
        lappend lines \
            "# The clocks are timed through the routed tree" \
            "set_propagated_clock \[all_clocks\]" \
            ""
        set ::propagated_written 1
    }
    lappend lines \
        "# Register of $clock nearest its mean arrival at every corner" \
        "# (mean [join $means {, }] ns)" \
        "set ${variable}_pin \[get_pins {$pin}\]"
    return [list $lines "-clock $clock -reference_pin \$${variable}_pin"]
}

# Output lines of a constraint text: the helper's source line goes, each
# edge it gave is written out, and a branch on the environment is resolved
proc stand_alone {text corners} {
    upvar #0 edge_map edge_map
    set lines {}
    foreach {kind body} [split_commands $text] {
        if {$kind ne "command"} {
            lappend lines $body
            continue
        }
        set word [lindex [regexp -inline {^\s*(\S+)} $body] 1]

        if {$word eq "source"} {
            lappend lines "# Each is set against the register that the tree clocks nearest that mean"
            continue
        }

        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $body -> variable clock]} {
            lassign [edge_words $variable $clock $corners] edge_lines words
            lappend lines {*}$edge_lines
            lappend edge_map "{*}\$$variable" $words
            continue
        }

        if {$word eq "if"} {
            if {[catch {llength $body} count] || $count != 3} {
                error "only a plain if with one branch can be resolved: [lindex [split $body "\n"] 0]"
            }
            if {[uplevel #0 [list expr [lindex $body 1]]]} {
                lappend lines {*}[stand_alone [dedent [lindex $body 2]] $corners]
            } else {
                set lines [drop_comment $lines]
            }
            continue
        }

        lappend lines [string map $edge_map $body]
    }
    return $lines
}

# The helper times every clock through its tree once it is asked for an
# edge, and the text must say so in its place
foreach clock [all_clocks] {
    if {[$clock is_virtual] || ![$clock is_propagated]} {
        error "[$clock name] is virtual or ideal after reading $source_sdc"
    }
}
set propagated_written 0
set edge_map {}
set file [open $source_sdc]
set text [read $file]
close $file

# The source's banner is replaced by one of its own
set items [split_commands $text]
set first_blank [lsearch -exact $items blank]
if {$first_blank < 0 || $first_blank % 2} {
    error "$source_sdc has no banner ended by a blank line"
}
set body_text [join [lmap {kind line} [lrange $items [expr {$first_blank + 2}] end] {set line}] "\n"]
set description "Constraints of $top"
foreach {kind line} [lrange $items 0 [expr {$first_blank - 1}]] {
    if {![regexp {^#\s*(=+|-+)?$} $line] && ![string match "*[file tail $source_sdc]" $line]} {
        set description [string trim [string trimleft $line "#"]]
    }
}

set out_lines [list \
    "# ============================================================================" \
    "# $stem.sdc" \
    "# $description, stand-alone" \
    "# ============================================================================" \
    "" \
    "# Written by scripts/write_sdc.tcl from $source_sdc on the routed" \
    "# block, with its clock tree and parasitics, and read without any helper." \
    ""]
foreach line [stand_alone $body_text $corners] {
    if {[string trim $line] ne "" || [string trim [lindex $out_lines end]] ne ""} {
        lappend out_lines $line
    }
}
set out_text "[join $out_lines "\n"]\n"

# Nothing of the helper or of the environment may remain
foreach pattern {{\msource\M} at_mean_arrival mean_clock_arrival clock_tree_built {::env} {\{\*\}}} {
    if {[regexp -line "^\[^#\]*$pattern" $out_text line]} {
        error "the stand-alone constraints still hold \"$line\""
    }
}

set file [open $views_dir/$stem.sdc w]
puts -nonewline $file $out_text
close $file
