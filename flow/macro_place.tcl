# Macro placement from the plan

source $::env(ABALONE_FLOW)/plan.tcl
set plan [plan_geometry]

dict for {pattern place} [dict get $plan macro] {
    lassign $place master x y orient
    set macro [plan_macro $master $pattern]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient
}
