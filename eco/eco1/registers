u_write.error_count[0]$_SDFFE_PP0P_
u_write.error_count[1]$_SDFFE_PP0P_
u_write.error_count[2]$_SDFFE_PP0P_
u_write.error_count[3]$_SDFFE_PP0P_
u_write.error_count[4]$_SDFFE_PP0P_
u_write.error_count[5]$_SDFFE_PP0P_
u_write.error_count[6]$_SDFFE_PP0P_
u_write.error_count[7]$_SDFFE_PP0P_
u_write.error_count[8]$_SDFFE_PP0P_
u_write.error_count[9]$_SDFFE_PP0P_
u_write.error_count[10]$_SDFFE_PP0P_
u_write.error_count[11]$_SDFFE_PP0P_
u_write.error_count[12]$_SDFFE_PP0P_
u_write.error_count[13]$_SDFFE_PP0P_
u_write.error_count[14]$_SDFFE_PP0P_
u_write.error_count[15]$_SDFFE_PP0P_
u_write.error_seen$_SDFFE_PP0P_
u_write.error_set[0]$_SDFFE_PP0P_
u_write.error_set[1]$_SDFFE_PP0P_
u_write.error_set[2]$_SDFFE_PP0P_
u_write.error_set[3]$_SDFFE_PP0P_
u_write.error_set[4]$_SDFFE_PP0P_
u_write.error_set[5]$_SDFFE_PP0P_
u_write.error_set[6]$_SDFFE_PP0P_
u_write.error_set[7]$_SDFFE_PP0P_
u_write.error_way[0]$_SDFFE_PP0P_
u_write.error_way[1]$_SDFFE_PP0P_
u_write.error_way[2]$_SDFFE_PP0P_
u_write.error_way[3]$_SDFFE_PP0P_
