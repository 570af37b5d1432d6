# Set-up shared by the cell ECO's deciding and checking sessions

# ABALONE_ECO_CORNER is slow or fast, ABALONE_ECO_MODE func or shift
set ::env(CORNERS) $::env(ABALONE_ECO_CORNER)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(ABALONE_ECO_MODE)
set corner $::env(ABALONE_ECO_CORNER)
read_db $::env(RESULTS_DIR)/$::env(ABALONE_ECO_IN)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
switch $mode {
    func    { source $::env(ABALONE_SDC) }
    shift   {
        source $::env(ABALONE_SHIFT_SDC)
        # OpenSTA passes no rising edge through an ICG whose test enable is
        # held at 1, which leaves the gated registers untimed in shift. We
        # free scan_en, as the shift hold repair does, and time a superset.
        unset_case_analysis [get_ports scan_en]
    }
    default { error "eco_session: ABALONE_ECO_MODE is $mode; func or shift" }
}
source $::env(ABALONE_FLOW)/eco_extract.tcl
