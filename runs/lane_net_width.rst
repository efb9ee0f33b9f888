Lane sort network width
=======================

The sort network width ``NET_WIDTH`` is chosen among 2, 4 and 8 as the one whose lane comes nearest the
planned 25,000 cells. All three widths were synthesized by ``make lane-synth`` (flow settings of commit
05b78d4 onwards, RTL of commit 823652f, the package's width changed in a scratch copy for 2 and 8), and the
lane bench was run at widths 2 and 4 with ``signoff run signoff/dict_lane.toml --only design,bench``.

=========  ==================  ====================  ===================
Width      cells (synthesis)   std-cell area (um2)   stripe_cycles
=========  ==================  ====================  ===================
2          45,201              6,079                 10,298
4          49,408              6,638                 10,038
8          55,905              7,614                 not run
=========  ==================  ====================  ===================

The macros add 10,672 um\ :sup:`2` at every width. Every width is well above the planned 25,000 cells, so
width 2 is nearest and is set in the lane's package. Its stripe takes 10,298 cycles in the lane bench
against the 10,500 of the specification, 260 more than width 4, which matches one more merge pass. The
cell count of the lane is close to twice the plan: the largest groups are the input queue of flops (5,510
cells at width 4), the two merge head queues (4,311 each) and the sort network (7,295 at width 4).

Elaboration check
-----------------

``scripts/check_net_width.sh`` elaborates the lane with Verilator at widths 2, 4 and 8, which must pass,
and at 3, 5 and 6, which must stop on the missing module ``NET_WIDTH_must_be_2_4_or_8``. On the RTL of
commit 823652f it printed ``6 passed, 0 failed``. With the generate branch that instantiates the missing
module deleted in a scratch copy, it printed::

    elaborating NET_WIDTH = 5
    FAIL width 5 elaborates
    elaborating NET_WIDTH = 6
    FAIL width 6 elaborates
    3 passed, 3 failed

so the check fails when the width check is gone.
