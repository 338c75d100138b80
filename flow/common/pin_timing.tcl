# The worst of a pin's timing properties that have a value: min or max of
# the given properties, empty where none has one (an unconstrained pin
# reports a huge number or nothing)
proc worst_of {pin properties pick} {
    set values {}
    foreach property $properties {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
    }
    if {![llength $values]} { return "" }
    return [tcl::mathfunc::$pick {*}$values]
}
