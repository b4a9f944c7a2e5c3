# the figure that signoff/pending lists for one of the project's own keys
# (a row "KEY  FIGURE% ..."), or an empty string when no row has the key
proc pending_figure {key} {
    set path signoff/pending
    if {[info exists ::env(PENDING_FILE)]} {
        set path $::env(PENDING_FILE)
    }
    if {![file exists $path]} {
        return ""
    }
    set channel [open $path]
    set rows [split [read $channel] "\n"]
    close $channel
    foreach row $rows {
        if {[lindex $row 0] ne $key} continue
        if {![regexp {^\S+\s+([0-9]+\.[0-9]+)%} $row -> figure]} {
            puts "FAIL signoff/pending row $key gives no figure: $row"
            exit 1
        }
        return $figure
    }
    return ""
}

# a listed miss passes only at exactly its listed figure, and a row whose
# item is met must go
proc judge_pending {key passed figure message} {
    set listed [pending_figure $key]
    set shown [format "%.2f" $figure]
    if {$listed eq ""} {
        return [expr {$passed ? "PASS $message" : "FAIL $message"}]
    }
    if {$passed} {
        return "FAIL $message, but signoff/pending lists $key at $listed%: remove the row"
    }
    if {$shown ne [format "%.2f" $listed]} {
        return "FAIL $message, and signoff/pending lists $key at $listed%"
    }
    return "PENDING $message, listed in signoff/pending"
}
