# ============================================================================
# layer_rc.tcl  Wire parasitics for the estimates of one session
# ============================================================================
# The level's own per-layer values (LAYER_PARASITICS_FILE, which the flow's
# stages read too) where it sets them, else the platform's.

if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
