source flow/lib/flow.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $kit/lef/asap7sc7p5t_28_[string trimright $vt VT]_1x_220121a.lef
}
foreach lef $extra_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# cells and partitions only, without the supply straps over them
save_image -width 500 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(FLOW_IMAGE)
