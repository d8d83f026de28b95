# ============================================================================
# canonicalize.tcl  Top synthesis: lane instances without parameters
# ============================================================================

# Without the lane's views the lane is read from its RTL as a black box, which
# keeps the default of N_BFLY on every instance. A parameter on a black-box
# instance does not read back in timing, and the hardened lane has none.
setparam -unset N_BFLY t:bd_lane

# Each bank's crossbar select keeps its own hierarchy, so that synthesis
# cannot merge the selects of different banks and the placer puts every
# select beside its bank.
setattr -mod -set keep_hierarchy 1 xbar_select*
