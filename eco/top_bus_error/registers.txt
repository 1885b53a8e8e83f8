new u_ctrl.u_regs.write_error
new u_ctrl.u_regs.read_valid
new u_ctrl.u_regs.address_high
new u_ctrl.u_regs.address_gap
new u_ctrl.u_regs.error_second
port ahb_hreadyout
port ahb_hresp
keep u_ctrl.u_regs.ready_base ahb_hreadyout
next u_ctrl.u_regs.valid_next u_ctrl.u_regs.phase_valid
next u_ctrl.u_regs.write_next u_ctrl.u_regs.phase_write
next u_ctrl.u_regs.word_next u_ctrl.u_regs.phase_word
next u_ctrl.u_regs.hold_next u_ctrl.u_regs.phase_hold
