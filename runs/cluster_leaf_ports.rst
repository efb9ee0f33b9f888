Cluster trial E14a: lone clock pins and page_in port buffers
============================================================

E14a tries two changes of the cluster flow on lane run 29, from synthesis
to the global-route stage's repairs, at 8 threads. The lane views were
written again from run 29's final database, with the lane's stages held as
built (``make -o`` on the lane's final stamp). It was
neither routed nor signed off, so every figure here is the flow's own, with
placement or global-route parasitics, and an estimate. The flow scripts are
those of commit 2a629b5.

Lone clock pins
---------------

Cluster run E13 failed sign-off on one port register:
``u_distributor/pin_column[5]`` was clocked 50.2 ps after the mean of the
port registers at SS, against 47.2 ps. The tree stage had given the
register, which had no leaf of its tree within 40 um, a leaf buffer of its
own on its old leaf's input net, whose driver stood 146 um away; the long
branch then took a repeater, so the register passed one buffer more than
the rest of its tree (66.6 ps in the repeater, 44.9 ps in the new leaf).

The tree stage (``flow/dict_cluster/cts_finish.tcl``) now

* hangs a lone pin's new leaf on the leaf-feeding net of the same tree whose
  driver, a buffer with as many buffers above it as the old leaf's input
  has, is nearest the pin, and
* tries the repeater of such a leaf on the net one level above its own,
  placed halfway from that net's driver, and keeps the place whose arrival
  at the slow corner is nearer the tree's mean.

In E14a the register stood farther out (the page_in port buffers moved the
placement): the nearest leaf-feeding net's driver was 176.6 um away, the
repeater came back, and lifting it took the register from 47.0 ps after
the tree's mean to 18.5 ps before it. The other five lone pins hang on nets
36.7 to 73.8 um away and took no repeater.

Report lines::

  Clock sinks: clock_sink_leaf_1 hangs on clknet_2_3_0_clk_local_0, whose driver is 176.6 um away
  Clock branches: repeater clock_repeater_1 on clknet_2_3_0_clk_local_0 to clock_sink_leaf_1, 176.8 um
  Clock branches: clock_repeater_1 lifted from clknet_2_3_0_clk_local_0 to clknet_0_clk_local_0, its pins from +47.0 to -18.5 ps of clk_local_0's mean
  Clock balance: every tree within 13 ps of its target

page_in port buffers
--------------------

The page_in ports had been kept from port buffering since E9, when they had
11.9 ps of setup and a buffer took about 19 ps (run record *Cluster trial
E9a*). With the lane's page_in budget of 580 ps they kept at least +41.5 ps
in flat timing (E13 with lane run 29), and sign-off counted 73 of them
against the electrical check as ports that meet logic with no buffer. They
are now buffered with every other input: port buffering inserted 778 input
buffers (514 in E13).

Results
-------

=============================================  ===========  ===========
Figure                                         E13          E14a
=============================================  ===========  ===========
input port buffers                             514          778
tree stage, setup and hold after its repair    not read     -0.3, +4.7
global-route repair start, setup and TNS       not read     -40.9, -662.2
after round 1, setup and hold                  not read     -7.9, +8.0
after round 2, setup and hold                  +2.0, +8.0   +5.2, +8.0
scan-shift hold after its repair               not read     +8.0
global-route overflow                          0            0
=============================================  ===========  ===========

E13's figures after the global-route repair are those of its run record.

Not done
--------

E14a was not routed: the lane's detailed route ran beside it, and the two
do not fit in memory together. Port register skew and the page_in setup
with a buffer are therefore not known on a routed cluster, and the cluster
has to be built again on the views of the next lane run in any case.
