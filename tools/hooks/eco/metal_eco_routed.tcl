# opens, dead ends and rings by metal alone, after the changed nets are routed
set faults [check_wiring -verbose]
if {$faults} {
    error "$faults wiring faults after the metal-only change"
}
