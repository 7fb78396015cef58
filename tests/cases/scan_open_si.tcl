# Scan input of one chain flop left open, in a copy of the release database
read_db $::env(SCAN_LAYOUT)
set open_flop NULL
foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $::env(SCAN_OPEN_FLOP)} {
        set open_flop $inst
    }
}
if {$open_flop == "NULL"} {
    error "no instance $::env(SCAN_OPEN_FLOP)"
}
[$open_flop findITerm SI] disconnect
write_db $::env(SCAN_BAD_LAYOUT)
