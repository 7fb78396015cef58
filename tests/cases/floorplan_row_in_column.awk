# Join the first two pieces of the first cut row, so that one row runs through the west column again.
$1 == "ROW" && !joined {
    if (previous != "" && $5 == y) {
        end = $4 + $8 * $12
        $0 = previous
        $8 = (end - $4) / $12
        print
        joined = 1
        previous = ""
        next
    }
    if (previous != "")
        print previous
    previous = $0
    y = $5
    next
}
previous != "" {
    print previous
    previous = ""
}
{
    print
}
END {
    if (!joined)
        exit 1
}
