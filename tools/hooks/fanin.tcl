# The router names the fan-in and fan-out walks get_fanin and get_fanout.
proc all_fanin {args} {
    get_fanin {*}$args
}

proc all_fanout {args} {
    get_fanout {*}$args
}
