# Released registers whose next state changes in release 1.3

# STATUS bit 3, SATURATED, masked by OVERFLOW of the same cycle
u_regs.status[0][3]$_DFF_P_
u_regs.status[1][3]$_DFF_P_
u_regs.status[2][3]$_DFF_P_
u_regs.status[3][3]$_DFF_P_

# ID read data, REVISION 2 becomes 3
u_apb.apb_prdata[8]$_DFFE_PP_
