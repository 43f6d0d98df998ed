# =============================================================================
# check_common.tcl : counting and inputs shared by the layout checks
# =============================================================================

set passed 0
set failed 0

proc expect {condition item detail} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $item: $detail"
        incr ::passed
    } else {
        puts "FAIL $item: $detail"
        incr ::failed
    }
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} { error "$path is missing" }
    return $path
}
