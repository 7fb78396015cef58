eco_connect spare_spine_inv_10 A instance {u_regfile.table_addr_valid$_SDFFE_PP0P_ QN}
