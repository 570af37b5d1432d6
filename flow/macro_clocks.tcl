# Macro clock buffers

# Each macro gets a buffer of its own beside its clock pins, on the leaf it
# hangs on. With three bank macros on one leaf and the coefficient store's leaf
# driver 125 um away, u_bank1's rclk saw 312 ps of slew and that leaf's
# registers 123 ps at TT (run 5), against sign-off's limit of 60. A macro whose
# clock net already holds only its own pins is left as it is.
proc buffer_macro_clocks {label} {
    set block [ord::get_db_block]
    set clock_buffer BUFx12_ASAP7_75t_SL
    set buffer_width [[[ord::get_db] findMaster $clock_buffer] getWidth]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set by_net {}
        foreach iterm [$inst getITerms] {
            if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            dict lappend by_net [[$iterm getNet] getName] $iterm
        }
        dict for {net_name iterms} $by_net {
            set others 0
            foreach load [[$block findNet $net_name] getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    incr others
                }
            }
            if {!$others} {
                puts "$label: [$inst getName] has a clock buffer of its own on $net_name"
                continue
            }
            # The pins stand on the macro's left edge, or on its right where the
            # macro is mirrored; the buffer goes just outside that edge.
            set box [[lindex $iterms 0] getBBox]
            set macro [$inst getBBox]
            if {[$box xMin] - [$macro xMin] < [$macro xMax] - [$box xMax]} {
                set x [expr {[$macro xMin] - 2 * $dbu - $buffer_width}]
            } else {
                set x [expr {[$macro xMax] + 2 * $dbu}]
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set pins [get_pins [lmap iterm $iterms {string cat [$inst getName] / [[$iterm getMTerm] getName]}]]
            insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name macro_clock_buffer -net_name macro_clock_net
            puts "$label: [$inst getName] clock pins [lmap iterm $iterms {[$iterm getMTerm] getName}] behind their own buffer on $net_name"
        }
    }
}
