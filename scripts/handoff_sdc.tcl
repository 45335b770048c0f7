set mode_sdc $::env(HANDOFF_MODE_SDC)
set corner   $::env(HANDOFF_CORNER)
set out      $::env(HANDOFF_SDC)
file delete -force $out

# LAYOUT AS SIGN-OFF READS IT
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# BUDGETS AT THIS CORNER
# The mode SDC is read as sign-off reads it, with the budget procedure and the
# tree marked built, and every reference that the procedure returns is kept.
set ::clock_tree_built 1
set ::references {}
proc keep_references {} {
    if {[info commands measured_mean_arrival] ne ""} {
        rename measured_mean_arrival {}
    }
    rename at_mean_arrival measured_mean_arrival
    proc at_mean_arrival {clock} {
        set words [measured_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "the budget procedure gives no reference pin for $clock"
        }
        dict set ::references $clock [get_full_name [lindex $words $at+1]]
        return $words
    }
}

# The SDC sources the procedure again, which would replace the wrapper, so it
# is wrapped anew after each such source.
rename source source_file
proc source {args} {
    set result [uplevel 1 [list source_file {*}$args]]
    if {[lindex $args end] eq $::env(HANDOFF_HELPER)} {
        keep_references
    }
    return $result
}
source $::env(HANDOFF_HELPER)
foreach {name value} [list SIGNOFF_MODE $::env(HANDOFF_MODE) SIGNOFF_CORNER $corner SIGNOFF_ROLE $::env(HANDOFF_ROLE)] {
    set ::$name $value
    set ::env($name) $value
}
uplevel #0 [list source $mode_sdc]
rename source {}
rename source_file source
if {![dict size $::references]} {
    error "$mode_sdc asks the budget procedure for no reference"
}

# RESOLVED TEXT
# Files of the project's constraints are taken in at their source line, the
# procedure's own source line is dropped, and each call is replaced by the
# pin that it returned here.
proc resolved {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set lines {}
    foreach line [split [string trimright $text \n] \n] {
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
            if {$sourced eq $::env(HANDOFF_HELPER)} {
                continue
            }
            if {![string match constraints/* $sourced]} {
                error "$path sources $sourced, which is no file of the project's constraints"
            }
            lappend lines {*}[resolved $sourced]
            continue
        }
        while {[regexp {\[at_mean_arrival (\w+)\]} $line call clock]} {
            if {![dict exists $::references $clock]} {
                error "$path: no reference was measured for $clock"
            }
            set pin [dict get $::references $clock]
            set line [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
            lappend lines "# The register nearest the mean arrival of $clock at this corner"
        }
        if {[regexp {mean_clock_arrival|at_mean_arrival} $line]} {
            error "$path: a call of the budget procedure is left in: $line"
        }
        lappend lines $line
    }
    return $lines
}

set lines [list "# Hand-off constraints of [file rootname [file tail $mode_sdc]] at $corner, written by scripts/handoff_sdc.tcl from $mode_sdc"]
lappend lines {*}[resolved $mode_sdc]
lappend lines "" "# CLOCK TREE" \
    "# The port budgets count from registers of the built tree, so its clocks are propagated." \
    "set_propagated_clock \[all_clocks\]"
set file [open $out.new w]
puts $file [join $lines \n]
close $file
file rename -force $out.new $out
dict for {clock pin} $::references {
    puts "reference $clock $pin"
}
