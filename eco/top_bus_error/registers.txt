new u_ctrl.u_regs.error_phase
new u_ctrl.u_regs.error_second
port ahb_hreadyout
port ahb_hresp
keep u_ctrl.u_regs.ready_base ahb_hreadyout
