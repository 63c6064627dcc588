Register block resets
=====================

Two faults in the reset handling of the register block (``l1d_regs``) were
found at the ports, both with legal input at the rated clocks. Neither
touches the quadrant.

Core-domain access cut by a short core reset
--------------------------------------------

The fabric learned of a core reset only through ``core_ready``, which the
core drops at the first ``clk`` edge after ``rst_n`` falls and which reaches
``core_ready_sync`` two or three ``hclk`` edges later. In that window the
PREPARE state still raised ``request``. After a reset of two or three
``clk`` edges the core left RELEASE before the late request had crossed,
took it in IDLE as a new access and carried it out after the tag clear
walk, although the fabric had answered it with ERROR. A tag row written
back this way made a line valid again after the walk.

The fabric now raises no request, and ends a pending or waiting access with
ERROR, while either ``core_ready_sync`` or its own synchronizer of ``rst_n``
on ``hclk`` (``u_regs.u_core_reset_sync``, which asserts at once) reads the
core domain in reset. The synchronizer reads reset at every ``hclk`` edge
from the fall of ``rst_n`` up to the second edge after its rise, and
``core_ready_sync`` reads it from at most three edges after the first
``clk`` edge of the reset until STATUS[0] rises, so the two leave no edge
between them.

Fabric reset in the data phase of a WAY_DISABLE write
-----------------------------------------------------

The WAY_DISABLE write was not qualified by the fabric reset, and
``write_pending`` still held its address-phase value at the first edge of
the reset. The mask took the aborted write and a walk started. The write is
now qualified by ``fabric_rst_n``.

Bench runs
----------

``test=core_reset`` now ends with 24 short core resets (two and three
``clk`` edges low, address phases 0.07 to 2.99 ns after ``rst_n`` falls)
under a data word write, a tag row write and a PARITY_CLEAR each.
``test=fabric_reset`` ends with 18 fabric resets 0.20 to 1.90 ns into the
data phase of a WAY_DISABLE write, held for two to four ``hclk`` cycles.
Both runs were first made on the old RTL (``signoff run signoff/l1d.toml
--only design,bench``):

::

   BENCH FAIL cycle 18503: data write cut by a core reset: carried out against its answer in 9 of 24 cases (offset ns/clk edges: 0.89/2 1.03/2 1.38/2 1.74/2 1.87/2 2.23/2 2.37/2 2.02/3 2.37/3)
   BENCH FAIL cycle 18503: tag row write cut by a core reset: row set after the walk in 9 of 24 cases (offset ns/clk edges: 0.91/2 1.05/2 1.40/2 1.54/2 1.90/2 2.03/2 2.39/2 2.04/3 2.39/3)
   BENCH FAIL cycle 8784: WAY_DISABLE took a write cut by a fabric reset in 18 of 18 cases (delay ns/hclk cycles: 0.20/2 ... 1.90/4)
   BENCH FAIL cycle 8784: walk after a fabric reset cut a WAY_DISABLE write in 18 of 18 cases (delay ns/hclk cycles: 0.20/2 ... 1.90/4)

.. list-table::
   :header-rows: 1

   * - case
     - old RTL
     - new RTL
   * - data write answered ERROR and carried out
     - 9 of 24
     - 0 of 24
   * - tag row set after the walk
     - 9 of 24
     - 0 of 24
   * - WAY_DISABLE changed by a cut write
     - 18 of 18
     - 0 of 18
   * - walk after a cut WAY_DISABLE write
     - 18 of 18
     - 0 of 18

With the new RTL all twelve runs end in BENCH PASS. The simulated time of
``test=core_reset`` grew from 6 to 20 us, almost all of it in the 24 walks.

Weakness
--------

A PARITY_CLEAR carried out after the release lands during the walk, while
the counts are still zero from the reset and before any lookup can count an
event, so it cannot be seen at the ports. The bench checks only its answer
and the next count read. A build of the bench that looked inside the old
RTL (not part of the project) showed 10 of its 24 cut clears carried out,
in the same window as the writes, so this case of the fault is caught only
through the writes that share its path.

Layout
------

The change is in the spine, so the top was built again from synthesis in a
release run (run record Release run).
