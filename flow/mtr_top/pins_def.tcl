source flow/lib/flow.tcl
read_db $build/pins.odb
write_def $build/pins.def
