source flow/lib/flow.tcl
open_stage pins

# Every flop becomes its scan twin with the same drive and threshold, in the same place and
# under the same name. The twin has extra pins, so the instance is made anew: scan enable
# joins the port, and scan input stays open until the chains are stitched by placement.
set db [ord::get_db]
set chip [ord::get_db_block]
set scan_enable [[$chip findBTerm scan_en] getNet]
set swapped 0
foreach inst [$chip getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $name -> edge drive flavour]} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    set instance_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $chip $twin $instance_name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set report [open $build/scan.txt w]
puts $report "flops swapped to scan flops: $swapped"
close $report

save_stage scan
