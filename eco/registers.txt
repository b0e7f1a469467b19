u_seq.event_stripe_done$_DFF_PN0_
u_regs.busy_level$_DFF_PN0_
