Lane mutants: first run
=======================

The first ``signoff run signoff/dict_lane.toml --only mutants`` on the RTL of commit ca4cba3 stopped before
drawing any mutant, because the bench failed on the RTL as Yosys reads it::

    error run: with no mutant on, run test=basic of dict_lane_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL run basic cycle 456: result 14 of stripe 0: got kind 1 last 0 data
    0000000000000000000000000000000a, expected kind 1 last 0 data 0c00040205070a08060103000407030a

The same run passes on the RTL as written. Only the first ID of each index word survived. The index packer
wrote one byte of its word through a variable part-select (``word[8 * count +: 8]``). Yosys turns that into
a shift, and the Verilog that it writes for the shift selects with a negative offset out of an 8-bit
operand, which Verilator evaluates differently from Yosys::

    assign _2573_ = _5759_[$signed(_2572_) +: 64];

The packer and the ID packing now write each byte through a loop of constant part-selects, the RTL means
the same in every tool, and commit 823652f carries the change. The rule for the RTL is to keep variable
part-selects off the left of an assignment.

With that change the mutant run drew its mutants (scratch copy of commit 823652f at width 4):

=========================  ========  ========  =========
Draw                       caught    needed    result
=========================  ========  ========  =========
30 over all modules        25        26        fail
20 in control logic        17        14        pass
=========================  ========  ========  =========

The survivors then got better tests, written from the specification:

* 14 (``credits[2]`` of the output queue stuck at 0) and 91 (the crossing's core-in-reset flag stuck at 0):
  the lane bench now grants four to eight result credits in a burst, checks that credits given equal results
  sent plus credits released whenever the lane is idle, and sends a ring access into the first cycles of a
  minimum-length core reset.
* 19 (the clock of stash entry 12 stuck at 0): the ``stash_full`` case could not show it, because the lost
  entry moves the flag one string earlier and a flagged stripe emits only its status word. The new case
  ``stash_repeat`` fills the four ways and all 24 stash entries and then repeats every string.
* 32 (the sort network's hold load stuck at 1): caught by the new ``merge_shapes`` case.

With the benches of commit b68fe0d and ``NET_WIDTH`` = 2:

=========================  ===================  ===================
Draw                       lane caught          cluster caught
=========================  ===================  ===================
30 over all modules        28 (26 needed)       28 (26 needed)
20 in control logic        18 (14 needed)       18 (14 needed)
=========================  ===================  ===================

Four lane survivors are left, and none changes what the ports show:

* 5, bit 27 of the clear's constant: a way matches only when its valid bit is set, the clear writes valid
  as 0, and every insert rewrites the whole entry, so the fingerprint bits of a cleared entry are never read.
* 13, head B of the merge always ready: head B is empty only in the first cycle of a pass, when head A is
  empty too and the merge waits anyway; after that the read-ahead keeps an entry in it while its bank has
  rows left. A scratch run of the mutated RTL for every distinct count from 1 to 256 at widths 2 and 4, with
  output back-pressure, gave the same results and cycle counts.
* 100, the CRC stage's input-ready: it adds a few cycles after input gaps (493 became 498 in one case) and
  changes no result; the specification gives no exact credit timing to test against.
* 107, the rewrite's ``rows_left != 0`` stuck at 1: each start fetches exactly ceil(rows / 8) index words
  and the last row clears the current word, so a loaded word always has rows left.

These are arguments from the RTL, not proofs; the mutant check's own prover left them undecided.
