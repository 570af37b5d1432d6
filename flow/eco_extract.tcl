# Procedures for the ECO scripts. Extraction: OpenRCX with the kit's rules
# and the via resistances per cut layer, in ohms, that sign-off's extraction
# sets, so that the repair sees the wires that sign-off times. Every loaded
# corner reads the one extraction.

proc eco_extract {spef} {
    set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    dict for {layer ohms} $cut_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_summary {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    set report $::env(REPORTS_DIR)/eco_electrical_[string map {" " _} $label].rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set count [regexp -all {VIOLATED} [read $handle]]
    close $handle
    puts "eco: $label: $count slew and capacitance violations, in $report"
}

# The SLVT master of an LVT or RVT cell, which shares its footprint and pins;
# NULL for any other cell.
proc slvt_twin {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
        return [[ord::get_db] findMaster ${stem}SL]
    }
    return NULL
}
