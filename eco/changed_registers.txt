# Released registers whose next state changes in release 1.1

# STATUS read data, bit 3 is SATURATED
u_bridge.held_read_data[3]$_DFFE_PP_

# ID read data, REVISION 1 becomes 2
u_apb.apb_prdata[8]$_DFFE_PP_
u_apb.apb_prdata[9]$_DFFE_PP_
