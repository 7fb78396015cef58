read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FINAL_DEF)

# PHYSICAL-ONLY CELLS
# Fill, tap, decap and antenna cells have no Liberty view, so write_verilog -remove_cells cannot
# name them. They are deleted from the block in memory instead, and the block is never saved.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP*}
set removed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach pattern $physical_types {
        if {[string match $pattern [$master getType]]} {
            dict incr removed [$master getName]
            odb::dbInst_destroy $inst
            break
        }
    }
}
dict for {name count} $removed {
    puts "removed $count $name"
}

write_verilog $::env(NETLIST_OUT)
