# Port reference registers by corner

# Name the register nearest the mean clock arrival at one corner, as '-clock CLOCK -reference_pin PIN'
# With the slow and fast corners in one session, at_mean_arrival takes the register nearest the mean at both,
# while sign-off, one corner a session, takes the one nearest at each. The constraints then give the latest port
# delays the slow corner's register and the earliest the fast corner's, so that setup at the slow corner and hold at
# the fast one count from the same register as sign-off.
proc port_reference {clock corner} {
    if {[info commands ::clock_arrival::sinks] ne ""} {
        set found [::clock_arrival::sinks $clock]
    } else {
        # Regroup the open timer's arrivals by corner
        lassign [::clock_arrival::measure $clock] name pins means
        set found {}
        dict for {pin corners} $pins {
            dict for {scene time} $corners {
                dict set found $scene $pin [sta::time_sta_ui $time]
            }
        }
    }
    if {[dict size $found] < 2} {
        return [at_mean_arrival $clock]
    }
    if {![dict exists $found $corner]} {
        error "port_reference: $clock has no arrivals at corner $corner, only at [dict keys $found]"
    }
    set pins [dict get $found $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    set ranked {}
    dict for {pin time} $pins {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
    }
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts "port_reference: $clock at $corner from [lindex $nearest 1], [format %.2f [lindex $nearest 0]] ps from the mean"
    return [list -clock $clock -reference_pin [lindex $nearest 2]]
}
