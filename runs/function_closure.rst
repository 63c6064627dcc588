Function closure: way-disable reset rule, reset tests and mutants
==================================================================

Way-disable mask and resets
---------------------------

The register block cleared WAY_DISABLE at every ``hclk`` edge at which the
fabric domain was in reset and the synchronized core ready flag was low.
That flag rises about four ``hclk`` cycles after ``rst_n``, since it passes
the core's reset synchronizer, three more ``clk`` cycles and a two-flop
synchronizer on ``hclk``. A fabric reset alone asserted in that window
therefore cleared the mask, so a repaired way came back into use and the
walk after the core reset was restarted.

The register block now brings ``rst_n`` into the ``hclk`` domain through an
``l1d_reset_sync`` of its own (``u_regs.u_core_reset_sync``) and counts the
consecutive ``hclk`` edges at which both synchronized resets are low in a
3-bit shift register. The mask is cleared at the fourth such edge. The
synchronized core reset reads low at no more than three edges after
``rst_n`` rises, so a fabric reset alone never reaches four, and an overlap
of both pins of three ``hclk`` cycles always does. The count is a shift of
ones rather than a binary counter so that it leaves an unknown start after
three edges in reset. The core ready flag keeps its other uses.

The new cases in ``test=fabric_reset`` were first run on the old RTL, in a
local Verilator build of the bench (not a sign-off run), walking the delay
of ``hresetn`` after ``rst_n`` down from 5 ``hclk`` cycles. They pass at 5
and 4. At 3 the mask is cleared and the walk restarted, and the mask then
stays cleared for the shorter delays:

.. code-block:: text

   BENCH FAIL cycle 2325: fabric reset 3 hclk cycles after the core reset: walk of 139 cycles, expected 131
   BENCH FAIL cycle 2330: WAY_DISABLE reads 00000000, expected 20

With the fix every case passes, and two hand-made changes of the clear
condition (three edges instead of four, and the oldest count bit held at 1)
are caught by the case with both resets seen at three edges. ``make
four-state`` passes on the new RTL (32 control outputs known for 528
``clk`` and 294 ``hclk`` cycles after reset).

New bench runs
--------------

The bench keeps its twelve runs, the most that sign-off allows, so the new
cases went into existing runs.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Run
     - Commit
   * - Fabric reset asserted 0 to 5 ``hclk`` cycles after ``rst_n`` rises
       with way 5 disabled: mask kept, walk as long as after a core reset
       alone
     - ``test=fabric_reset``
     - 29c3fbf
   * - Both resets seen at three ``hclk`` edges (mask kept) and at four
       (mask cleared)
     - ``test=fabric_reset``
     - 29c3fbf
   * - Address phases at the first and second ``hclk`` edges after
       ``hresetn`` rises are ignored
     - ``test=fabric_reset``
     - 5d8ee36
   * - Every bit of both halves of every way inverted twice by stores, with
       loads of the half in the cycles around each store (write forwarding)
     - ``test=stores``
     - 7da9dbf
   * - Two parity count reads back to back on AHB-Lite, the second waiting
       for the first acknowledge to fall
     - ``test=parity``
     - 561bc79
   * - Quadrant port rules: held write-bus fields with ``wr_valid`` low,
       last beats with no held row, port 0 in a bank shared with port 1 in
       another row
     - ``l1d_quad_tb +test=ports``
     - 74709ca

The reset cases that were already covered (core reset alone in traffic,
every port in the first cycle after it, fabric reset alone in traffic with
a pending access, the first AHB-Lite transfer served after it, and a long
reset of both domains) are listed with their runs in the Interface
Specification, section Resets.

Mutants and coverage
--------------------

The figures before are those of the last whole sign-off runs of each level
(recorded in commits 7f41861 and 0a73995). The figures after are from
``signoff run signoff/l1d_quad.toml --only bench,mutants,coverage --out
build/so_fn_quad`` and ``signoff run signoff/l1d.toml --only
bench,mutants,coverage --out build/so_fn_top``, both on commit 5d8ee36.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - quadrant before
     - quadrant after
     - top before
     - top after
   * - mutants, all (of 30)
     - 93.3% (28)
     - 96.7% (29)
     - 100% (30)
     - 96.7% (29)
   * - mutants, control (of 20)
     - 80% (16)
     - 80% (16)
     - 100% (20)
     - 100% (20)
   * - lines
     - 100%
     - 100%
     - 99.0%
     - 99.0%
   * - branches
     - 100%
     - 100%
     - 97.2%
     - 97.6%

Of the six quadrant survivors, the stores run now catches mutant 9 (bit 60
of the forwarding mask of way 0, line bank 2). The other five need inputs
that the spine never presents to a quadrant, so no run of the top's bench
can catch them:

* 28 (fill data written on a last beat with no held row) and 95 (the held
  row never released by a last beat) need a last beat with no first beat
  before it. The spine drops such a beat.
* 108 (port 1 not yielding a shared bank) needs both ports in one bank with
  different rows, which the spine replays on port 1.
* 109 (an array read decoded with ``wr_valid`` low) needs ``wr_kind`` 3
  without ``wr_valid``. The spine drives that code only with an array grant,
  which also raises ``wr_valid``.
* 94 (way 1 of bank 7 read whenever ``wr_bank`` is 7) only adds reads whose
  data no output uses, since every load reads each bank that it touches.

The quadrant port bench ``tb/l1d_quad_tb.sv`` drives the quadrant's pins
directly and checks the port rules behind 28, 95, 108 and 109. Run on the
mutant netlist of the last whole quadrant run in a local Verilator build,
it passes with no mutant and fails with each of the four:

.. code-block:: text

   28: BENCH FAIL cycle 232: last beat with no held row: way 1 bank 4 row 40 reads deadbeef0badf00d, expected a5c3010428721496
   95: BENCH FAIL cycle 224: last beat with no held row: tag row 40 copy 0 reads 74560028e3450030, expected ceef0028cdef0028
   108: BENCH FAIL cycle 360: port 0 load of bank 3 way 0 row 10 beside port 1 in row 20: hit 01 data a5c300031e440396, expected a5c300030a500396
   109: BENCH FAIL cycle 29: after an array read: port 0 hit 00 perr 00 data ...a5c300000c560096 with no operation

It is not yet named as an extra bench in the quadrant's sign-off
configuration, so the figures above do not count it. Sign-off counts an
extra bench for mutants and coverage but not at a release. No test is
possible for 94.

At the top, the new register logic moved the draw. It now holds mutant 14,
which inverts ``array_accept`` in the term of ``array_finish`` for the
ISSUE state. The changed term differs only when ``array_done`` is high in
ISSUE, and ``array_done`` follows each grant by four cycles, after the
state has left ISSUE, so no input reaches it. Its bounded proof stopped at
eight cycles, too few to show this. Mutants 0 and 92 of the new draw, in the
new clear logic, are caught by ``test=fabric_reset``.

Lines and branches still not reached at the top
-----------------------------------------------

.. code-block:: text

   rtl/l1d_gather_buffer.sv:43  cond_else  assign youngest = (tail == 2'd0) ? 2'(ENTRIES - 1) : tail - 2'd1;
   rtl/l1d_gather_buffer.sv:44  cond_else  assign head_next = (head == 2'(ENTRIES - 1)) ? 2'd0 : head + 2'd1;
   rtl/l1d_gather_buffer.sv:45  cond_else  assign tail_next = (tail == 2'(ENTRIES - 1)) ? 2'd0 : tail + 2'd1;
   rtl/l1d_regs_core.sv:143     elsif      if (array_finish) begin
   rtl/l1d_regs_core.sv:147     if, else   if (request_sync && !abandoned) begin

The gather buffer arms are switched off by ``GATHER_ENTRIES`` = 1, whose
pointers never leave 0. The two ``l1d_regs_core`` branches finish an array
access in the cycle it is granted, for the same reason as mutant 14. The
register block's wait for a late acknowledge (``l1d_regs.sv``, PREPARE) is
now reached by the back-to-back reads.

Not run
-------

The crossings check was not run, because it reads the final database. The
new path from ``rst_n`` to ``u_regs.u_core_reset_sync`` is a reset crossing
that the configuration's reset entry does not list yet. A synthesis of the
top on the new RTL (``make top-synth``, with the quadrant's views of the
last build) gives 15,737 cells against 15,666 before, and names the two new
flops ``u_regs.u_core_reset_sync.stage1_reg`` and ``stage2_reg``, both
DFFASRHQNx1 like the other reset synchronizers. On that netlist,
``signoff run signoff/l1d.toml --only gatesim --out build/so_gates`` passes
all twelve runs from three random starts and from all ones, and errs only
on the final netlist, which does not exist yet. Equivalence and the layout
checks were not run on the new RTL.
