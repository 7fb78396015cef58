# Drop the wiring of the hresp port net and keep its connections.
/^    - hresp \( PIN hresp \)/ {
    in_net = 1
}
in_net && /^      (\+ ROUTED|NEW) / {
    if (/;$/) {
        print "      ;"
        in_net = 0
    }
    next
}
in_net && /;$/ {
    in_net = 0
}
{
    print
}
