# Faults in the band, the keep-outs, the blockages and the pins of a placed layout, one of each kind.
# Fields of a placed component: $2 name, $3 master, $7 x, $8 y, $10 orientation.
# Run with -v last_lane=N, the highest lane number.

function macro(lane, part) {
    return section == "COMPONENTS" && $1 == "-" && $2 == "gen_lane\\[" lane "\\].u_lane." part ".u_macro"
}

/^(COMPONENTS|PINS|BLOCKAGES) / {
    section = $1
}
/^END / {
    section = ""
}

function bank(lane, number) {
    return macro(lane, "u_cal_read.gen_bank\\[" number "\\].u_cal_ram")
}

# MACROS
bank(3, 2) {
    $10 = "N"                                    # column 2 loses its single orientation
}
bank(last_lane, 3) {
    $7 += 8                                      # column 3 loses its single x
}
bank(0, 1) {
    $8 += 43000                                  # out of lane 0's stripe, onto lane 1's macro
}
bank(2, 0) {
    column_0_x = $7
}
bank(2, 1) {
    $7 = column_0_x                              # onto lane 2's macro in column 0, so column 1 lacks lane 2
    $10 = "FN"
}
bank(1, 0) {
    sub(/HALO 2000 0 2000 0/, "HALO 2000 0 1000 0")
}
macro(1, "u_lookahead.u_lookahead_ram") {
    sub(/HALO /, "HALO SOFT ")
}
macro(last_lane, "u_lookahead.u_lookahead_ram") {
    $10 = "FN"
}

# STANDARD CELLS
# The first placed cell after lane 0's column-2 macro goes into the gap above that macro, and the first
# one after lane 0's look-ahead macro into that macro's east halo (the macro is 6.08 um wide).
bank(0, 2) {
    gap_x = $7 + 5000
    gap_y = $8 + 42300
    print
    next
}
macro(0, "u_lookahead.u_lookahead_ram") {
    halo_x = $7 + 7000
    halo_y = $8 + 5000
    print
    next
}
section == "COMPONENTS" && gap_x && $5 == "PLACED" && $3 !~ /^fake/ {
    $7 = gap_x
    $8 = gap_y
    gap_x = 0
    moved++
}
section == "COMPONENTS" && halo_x && $5 == "PLACED" && $3 !~ /^fake/ {
    $7 = halo_x
    $8 = halo_y
    halo_x = 0
    moved++
}

# BLOCKAGE
section == "BLOCKAGES" && /^ *- PLACEMENT RECT/ && !softened {
    sub(/PLACEMENT RECT/, "PLACEMENT + SOFT RECT")   # column 0's blockage
    softened = 1
}

# PINS
section == "PINS" && $1 == "-" && ($2 == "hclk" || $2 == "rail_clk") {
    pin = $2
}
pin && $2 == "PLACED" {
    $4 = pin == "hclk" ? 95000 : 10000           # hclk over the band, rail_clk west of the spine
    pin = ""
}

{
    print
}

END {
    if (moved != 2 || !softened || last_lane == "")
        exit 1
}
