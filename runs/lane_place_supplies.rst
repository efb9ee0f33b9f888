Lane placement: buffers without supplies
========================================

The first placement of the lane passed legalization, and the placement check
failed on the supply pins:

.. code-block:: text

   PASS placement: check_placement is clean
   FAIL supplies: place13704/VDD is unconnected
   FAIL supplies: place13704/VSS is unconnected
   FAIL supplies: 13698 supply pins unconnected

``check_power_grid`` passed, because it only sees instances that are on a
supply net. The 6,849 cells without supplies were those that repair added
during placement (buffers named ``place*``). The stock flow applies the global
connection rules again only at later stages.

A hook after detailed placement (``POST_DETAIL_PLACE_TCL``, which runs
``global_connect``) now joins every added cell to VDD and VSS. The next run
passed the check with every supply pin connected.

=========================  ==========  =========
Placement check            Before      After
=========================  ==========  =========
unconnected supply pins    13,698      0
check_power_grid           pass        pass
=========================  ==========  =========
