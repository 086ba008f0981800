# CORE PORT OF A REGISTER
# Registers carry the names of their port, its pins or its request bus; the
# result is the core's number, or "" for any other register.
proc core_port_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_port(?:_reset)?\[(\d)\]\.} $name -> core] || [regexp {^core(\d)_} $name -> core]} {
        return $core
    }
    if {[regexp {^bus_(valid|op|chan|token|slot)\[(\d+)\]} $name -> field bit]} {
        return [expr {$bit / [dict get {valid 4 op 2 chan 9 token 64 slot 4} $field]}]
    }
    return ""
}
