Cluster runs E1 to E5: the trunk on the outline of RTL freeze
=============================================================

These are the first cluster runs on the outline of RTL freeze (371.592 x
966.330 um) with the clock trunk, the bounded via stacks and the collector
with its restructured grant select. They read lane views written from lane
run 22's clock tree database (``LANE_VIEW_ODB``), ran with 4 threads, and
stopped after global routing. No detailed route and no sign-off run were
made, so every cluster sign-off figure in the README still comes from C11.

Clock trunk and balance
-----------------------

The trunk script built 32 buffers and left 21 nets to the tree builder. The
lane's slow view gives its registers' mean clock arrival as 355.9 ps (236.9
ps at the fast corner), now written with the view. The spine's
trees were balanced to the lane pins plus that insertion, at about 870 ps:

=====================  ========  ===============  ===============
Tree                   Sinks     Pass 0 deficit   Final error
=====================  ========  ===============  ===============
``clk_gates_1``        2,144     165.4 ps         -5.5 ps
``clk_local_0``        724       210.3 ps         -12.2 ps
``clk_local_1``        2,434     178.0 ps         3.4 ps
``clk_local_2``        408       204.7 ps         2.0 ps
``ring_clk_local_0``   22        245.3 ps         -3.1 ps
=====================  ========  ===============  ===============

E3 stopped on the new balance check, because ``clk_local_0`` ended 12.2 ps
late against a 12 ps tolerance, with a delay step of about 25 ps. The
balance now takes back a buffer from a tree more than half a step late, and
the tolerance is half a step (13 ps). The lane pins are reached at about
800 ps in the placement estimate (eight ``BUFx16f`` of about 97 ps each on
the clock wire model), which the routed trunk on M7 should lower (item
CT-6 of the *Maxixe-DICT design review*, not yet measured).

Global routing
--------------

With M6 as the lowest clock layer (E1), global routing stopped with
GRT-0229 (edge usage 65,258 against 3,400), because every register tree was
held on M6 and M7. With the platform's clock layers the cluster routes with
no overflow and 9% use, but the router put the trunk on M3 at minimum width
(for example ``clk_trunk_5``: 122 um of M3). E5 moves the trunk's guides
onto M6 and M7 after global routing (66 guides of 32 nets lifted), with
guide stacks at each pin and bend, and routed with no overflow. Whether the
detailed router honours the lifted guides without violations has not been
run.

Timing in the flow's view
-------------------------

=========================  ==========  ==========  =============
Stage                      Setup (ps)  Hold (ps)   Hold buffers
=========================  ==========  ==========  =============
C11, after the tree        -406.9      -103        8,795
E2, placement              -49.9       -49.5
E4, after the tree         -63.2       -45.6       1,562
=========================  ==========  ==========  =============

These figures use placement parasitics and lane views with a typical-only
SRAM model, so they are estimates.

The worst setup path after the tree runs from ``u_lane_0`` through
``res_out_request`` into the collector's grant logic
(``u_collector/entry_reserved[10]``, -68.6 ps at SS). It spends 593 ps
inside the lane view, 190 ps in three repeaters along the spine, and about
480 ps of grant logic, against 943 ps less the 30 ps uncertainty. The
restructured select removed the 1,353 ps path of the quick synthesis, but
the request arrives from the lane pin unregistered, so the lane's output
budget and the spine's wire share the cycle with the grant. The worst hold
miss is at the lane input ``u_lane_7/page_in[121]`` (-45.6 ps), which repair
left after 1,562 buffers (RSZ-0064). Both are open.

Report lines
------------

From the flow logs of E1, E4 and E5::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (325, 646) usage=65258 limit=3400
  Clock balance: 41 delay buffers
  Clock balance: every tree within 13 ps of its target
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 1562 hold buffers.
  worst slack max -63.2
  worst slack min -45.6
  M6             3889282          7101            0.18%             0 /  0 /  0
  M7             6614550         73314            1.11%             0 /  0 /  0
  Total         18579290       1723311            9.28%             0 /  0 /  0
  Clock trunk: 66 guides of 32 nets lifted onto M6 and M7
