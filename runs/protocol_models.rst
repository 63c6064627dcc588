=====================
Protocol model checks
=====================

``make model`` was run with rumur 2025.02.02 and gcc 12.4 (``-O2 -mcx16``)
on two threads. It decided three rules of the reload and store protocol,
which the Design Specification now states (section Store and reload).

Poison across a core reset
==========================

With the poison state cleared by a core reset, as every other core-domain
flop is, the message model installs a stale line after ten steps.

::

   Rule "store accepted", kind: 2 fired.
   Rule "store slot" fired.
   Rule "gather entry closes" fired.
   Rule "gather entry drains" fired.
   Rule "first beat presented", line: 0, half: 0 fired.
   Rule "write-through beat accepted" fired.
   Rule "core reset" fired.
   Rule "tag clear walk ends" fired.
   Rule "first beat accepted" fired.
   Rule "last beat accepted" fired.
   Assertion failed: ...: stale fill installed valid

The L2 built the reload before it took the store's beat, which the L2 side
of the poison rule allows, and the store was held in the cache while the
first beat waited, so the fill had to be poisoned. The reset forgot that.
In the pipeline model the same trace needs ``rl_ready`` held low by a
waiting way-disable change. The fix is that a core reset sets the poison
state, so the first fill completed after each reset is installed invalid.
The spine's poison unit still clears it in reset, so the testbench case in
``+test=core_reset`` is expected to fail until the spine follows.

Mask applied before its walk
============================

With ``cfg_way_disable`` following the synchronized mask at once, the
two-set pipeline model returns a stale byte after twelve cycles: a line
valid in way 1, a store to it that misses because way 1 was disabled just
before its tag compare, a fill of the other set that holds the walk back,
and way 1 enabled again before the walk. The spine already loads the
applied mask only when the walk starts, which the model confirms.

Fill guard in every set
=======================

With the fill's victim way guarded against stores of every set, the same
model returns a stale byte after twelve cycles: a store to a line in set 0
way 0 is dropped while a fill of set 1 with victim way 0 is open. The
guard now applies only to stores of the fill's own set, in the spine and in
the reference model.

Model size
==========

The first pipeline model, with two sets, both events, two stores in flight
and a gather buffer and write-through queue of two places each, did not
finish within 300 s. The gather buffer and write-through queue became one
FIFO of one place, whose order is checked at the message level, and the
model runs in two configurations.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - States
     - Time
     - Result
   * - Pipeline, first form
     - over 13,600,000
     - over 300 s
     - Not finished
   * - ``links_gather1``
     - 1,286,372
     - 16 s
     - Pass
   * - ``links_gather2``
     - 1,573,028
     - 24 s
     - Pass
   * - ``pipeline_two_sets``
     - 2,973,750
     - 128 s
     - Pass
   * - ``pipeline_one_set``
     - 2,388,545
     - 99 s
     - Pass
   * - ``links_reset_clears_poison``
     - 77,198
     - 0 s
     - Rejected as required
   * - ``pipeline_mask_at_once``
     - 350,600
     - 7 s
     - Rejected as required
   * - ``pipeline_guard_every_set``
     - 1,012,780
     - 24 s
     - Rejected as required

Not checked by the models: the second load port and bank conflicts, load
sizes and alignment, the second tag copy and parity, array accesses, the
AHB-Lite port and throughput. The pipeline model's walk has one row per
set of the model.
