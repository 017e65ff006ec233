source flow/lib/flow.tcl
open_stage spares

# Netlist of the placed block with its spares for equivalence with the RTL, in a copy that is not saved.
# Scan inputs that are still open join scan enable, which the comparison holds at 0, so they
# take no part in it. Scan outputs are left out, because the RTL ties them low.
set chip [ord::get_db_block]
set scan_enable [[$chip findBTerm scan_en] getNet]
foreach inst [$chip getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        $scan_input connect $scan_enable
    }
}
foreach term [$chip getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells {TAPCELL*} $build/place_compare.v
