# Add a 10 nm square of M3 to net _012175_ on the east side of its wire at x = 77.733 um, 8 nm from
# the wire of _012142_ on the next track.
{
    print
}
/^    - _012175_ / {
    in_net = 1
}
in_net && /^      \+ ROUTED / {
    print "      NEW M3 ( 77733 51490 ) RECT ( 9 0 19 10 )"
    in_net = 0
}
