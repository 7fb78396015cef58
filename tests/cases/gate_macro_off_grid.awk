# Move lane 2's look-ahead macro up by 10 nm, which takes its M4 pins off their tracks.
/^    - gen_lane\\\[2\\\]\.u_lane\.u_lookahead\.u_lookahead_ram\.u_macro fakeregfile_32x46 \+ FIXED \( / {
    $8 += 10
}
{
    print
}
