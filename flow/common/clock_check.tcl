# =============================================================================
# clock_check.tcl
# Fail a stage when any register, latch or memory clock pin has no clock
# =============================================================================
# Sourced with the design, its corners and its SDC loaded. Standalone, it
# reads CLOCK_CHECK_DB with CLOCK_CHECK_SETUP (a script that loads the
# views and the SDC) and writes CLOCK_CHECK_REPORT.

proc check_clocked {report} {
    check_setup -no_clock -verbose > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {[regexp {There are ([0-9]+) unclocked register/latch pins} $text -> count]} {
        error "clock check: $count register, latch or memory clock pins have no clock (see $report)"
    }
    if {[regexp -nocase {error} $text]} {
        error "clock check: check_setup did not run cleanly (see $report)"
    }
    puts "clock check: every register, latch and memory clock pin has a clock"
}

if {[info exists ::env(CLOCK_CHECK_DB)]} {
    read_db $::env(CLOCK_CHECK_DB)
    source $::env(CLOCK_CHECK_SETUP)
    check_clocked $::env(CLOCK_CHECK_REPORT)
}
