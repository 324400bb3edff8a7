# function	register	stored
mask	u_cfg_regs.irq_mask	true
irq_port	u_pose_emit.irq_port	true
