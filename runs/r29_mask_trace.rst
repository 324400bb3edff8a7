Trace of 3.1 before the metal-only change (run r29)
===================================================

Release 3.2 builds CTRL.IRQ_MASK from 3.1's spares. Before the change was
drawn we timed every end that it touches on 3.1's routed database, listed the
spare clusters nearest to the logic it joins, and counted M1 wiring on every
net that it cuts or joins (design review E2). We also compared the 3.2 RTL,
synthesized again with the grade's script, with the netlist of the unchanged
RTL that 3.0 and 3.1 share.

``make mask-trace`` runs ``scripts/mask_trace.tcl`` in the layout tool on
``build/ghz/final.odb`` (digest ``d7079d5b``) with sign-off's extraction of
3.1 (run r27), one corner a run. The change table (``eco/irq_mask/change.tsv``)
names the nets by the pins of the released netlist and the anchors that the
spares go near. ``make mask-cones`` runs ``scripts/netlist_cone_diff.py``.

Ends of 3.1
-----------

The pending flag's D stands for the port register's D, since the port
register takes the flag's next value through two more gates. ``hold``'s D
stands for the mask register's D, which has the same select and reset.

======================================  ==========  ==========  ==========================================
End                                     SS setup    FF hold     Start (SS)
======================================  ==========  ==========  ==========================================
``u_pose_emit.irq`` D                   +153.9 ps   +85.7 ps    ``pose_tready``
``irq``                                 +362.4 ps   +23.8 ps    ``u_pose_emit.irq`` QN
``u_cfg_regs.acc_rdata[2]`` D           +416.7 ps   +32.2 ps    ``u_cdc_handshake.acc_addr[11]``
``u_cfg_regs.hold`` D                   +426.1 ps   +35.9 ps    ``u_cdc_handshake.acc_addr[11]``
``u_cfg_regs.table_loaded`` D           +423.8 ps   +39.2 ps    ``u_cdc_handshake.acc_addr[11]``
======================================  ==========  ==========  ==========================================

A spare gate costs 35 to 40 ps at SS with a 20 um connection (plan, section
Cost of a spare gate), so the port register's D keeps over 70 ps with two
gates, and the register block's ends keep over 300 ps with the mask's
connection to the east edge.

Clusters
--------

==============================  =======  ===========  ==================
Anchor                          Cluster  Distance um  Unit
==============================  =======  ===========  ==================
``u_cfg_regs.hold``             10       3.3          ``u_cfg_regs``
\                               25       22.7         ``u_sequencer``
\                               26       23.7         ``u_prosac_sampler``
``u_pose_emit.irq``             54       3.0          ``u_pose_emit``
\                               01       7.3          ``u_pose_emit``
\                               51       28.9         ``g_lane[2]``
==============================  =======  ===========  ==================

Every cluster is whole (2 INV, 2 NAND2, 2 NOR2, XOR2, 2 flops, AOI22, OAI22,
AO22, BUF). Clusters 10 and 54 each hold what their part of the change needs,
so no second cluster is used.

M1
--

No net of 3.1 carries an M1 wire: the router reached every pin with a VIA12
from M2, and the DEF has only V1 vias on M1 (193,997 of them). The nets on every pin that
the table names, and the tie nets of the ten candidate clusters,
count 0 M1 shapes (``M1 shapes in all: 0``), so no spare is passed over.

Registers and cones against 3.0
-------------------------------

::

  registers only in the second: 2
    u_cfg_regs.irq_mask
    u_pose_emit.irq_port
  registers whose suffix changed: 1
    u_pose_emit.irq  (u_pose_emit.irq$_DFFE_PP_ -> u_pose_emit.irq$_DFF_P_)
  registers whose cell changed: 32
  registers whose data cone differs in function: 0
  registers whose data cone reads other leaves, same function on every pattern: 88

The two new registers are the mask and the port register. The pending flag
keeps its function; its RTL now names its next value, and synthesis mapped it
without the enable form. ``acc_rdata[2]`` reads the mask in 3.2 and is among
the 88 that read other leaves; the other 87 (84 lane registers of the special
value path and 3 in the sequencer) are in logic that the patch does not
touch. The script finds no difference in function for them on 4,096 random
patterns a leaf, which is not a proof; equivalence of the routed change with
the 3.2 RTL stands on sign-off and the project's own proof (run r30). Synthesis
also rebuilt 5,124 cones with the same leaves and function (a shared net of
the core reset and ``test_mode`` became BUFx12 of AO21 and NOR2 where 3.0 had
INVx8 of AO22), and changed the size of 32 register cells. None of this
reaches the layout, which keeps 3.1's netlist and adds the spares. The ``irq``
port's cone differs in function, as it should.

Not checked here: the nets' slew and antenna after the change, which sign-off
judges on the routed change.
