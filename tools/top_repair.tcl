# Hold repair for the top's stages. The router's repair otherwise keeps slack in hand at ends
# that already meet the margin too; on the top's 2,300 message inputs, which start from a hold
# budget of 0 ps, that took 2,400 buffers for 147 ends that missed by at most 5 ps.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
