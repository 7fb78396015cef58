# Add a short VDD strap on M9 between a VDD and a VSS top strap, where no via reaches it.
{
    print
}
/^    - VDD \( PIN VDD \)/ {
    in_vdd = 1
}
in_vdd && /^      \+ ROUTED / {
    print "      NEW M9 400 + SHAPE STRIPE ( 134626 100000 ) ( 134626 101000 )"
    in_vdd = 0
}
