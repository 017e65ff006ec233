source flow/lib/flow.tcl
open_stage pins

# The port that clocks a pin, through buffers, inverters and clock gates; empty where the
# trace meets any other cell.
proc clock_root {pin} {
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB\d|CKINV)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Every flop becomes its scan twin with the same drive and threshold, in the same place and
# under the same name. The twin has extra pins, so the instance is made anew: scan enable
# joins the port, and scan input stays open until the chains are stitched by placement.
# Flops clocked from a port in scan_clock_exclude (the TAP's tck) stay plain, because
# they are never on a chain.
if {![info exists scan_clock_exclude]} {
    set scan_clock_exclude {}
}
set db [ord::get_db]
set chip [ord::get_db_block]
set scan_enable [[$chip findBTerm scan_en] getNet]
set swapped 0
set kept [dict create]
foreach inst [$chip getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $name -> edge drive flavour]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root in $scan_clock_exclude} {
        dict incr kept $root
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
foreach root $scan_clock_exclude {
    puts $report "flops on $root left plain: [expr {[dict exists $kept $root] ? [dict get $kept $root] : 0}]"
}
close $report

save_stage scan
