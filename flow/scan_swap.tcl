# Scan flops in place of the plain ones, before placement

source $::env(ABALONE_FLOW)/plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Flops left out of the chains
# The divider flops stay plain. The reset synchronizers have an asynchronous
# reset, so they have no scan twin and stay out by their master.
set excluded [lmap inst [plan_divider_flops] {$inst getName}]
puts "scan_swap: divider flops left out: $excluded"

# Some ICGs come from synthesis with SE tied low. SE joins scan_en, so that
# shift clocks every register behind them.
proc drop_orphan_tie {net} {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_en} continue
    $enable disconnect
    $enable connect $scan_en
    drop_orphan_tie $net
    incr gates
}
puts "scan_swap: $gates clock gates joined to scan_en"

# DFFHQNxN becomes SDFHxN
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} $master_name -> drive flavor]} continue
    if {$name in $excluded} continue
    set scan_master [$db findMaster SDFH$drive$flavor]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFH$drive$flavor for $name"
    }
    set scan_flop [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan_swap: $swapped flops swapped for scan flops"
