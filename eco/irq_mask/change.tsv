# function	near	cell	inputs	output	loads
mask_data	u_cfg_regs.hold$_DFFE_PP_	nor	A=u_cdc_handshake.acc_wdata[2]$_DFFE_PP_/QN B=rebuffer2784/A	mask_data	-
mask	u_cfg_regs.hold$_DFFE_PP_	flop	D=mask_next	-	-
mask_value	u_cfg_regs.hold$_DFFE_PP_	inv	A=mask/QN	mask_value	-
mask_next	u_cfg_regs.hold$_DFFE_PP_	ao	A1=_66856_/A1 A2=mask_data B1=_66856_/B2 B2=mask_value	mask_next	-
ctrl_address_n	u_cfg_regs.hold$_DFFE_PP_	nand	A=_39835_/Y B=_39850_/Y	ctrl_address_n	-
read_keep_n	u_cfg_regs.hold$_DFFE_PP_	oai	A1=_40081_/B2 A2=_40081_/B2 B1=ctrl_address_n B2=mask/QN	read_keep_n	-
read_keep	u_cfg_regs.hold$_DFFE_PP_	inv	A=read_keep_n	read_keep	_40081_/B2
mask_east	u_cfg_regs.hold$_DFFE_PP_	buf	A=mask_next	mask_east	-
irq_next_n	u_pose_emit.irq$_DFFE_PP_	inv	A=u_pose_emit.irq$_DFFE_PP_/D	irq_next_n	-
irq_port_next	u_pose_emit.irq$_DFFE_PP_	nor	A=irq_next_n B=mask_east	irq_port_next	-
irq_port	u_pose_emit.irq$_DFFE_PP_	flop	D=irq_port_next	-	-
irq_port_out	u_pose_emit.irq$_DFFE_PP_	inv	A=irq_port/QN	irq_port_out	output3864/A
