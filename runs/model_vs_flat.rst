Quadrant timing model against flat timing
=========================================

The top is built and signed off with the quadrant's timing model
(``l1d_quad_{slow,typical,fast}.lib``), so its slack on the quadrant's port
paths is only as good as that model. ``make model-vs-flat`` compares the two
on the same paths: an OpenSTA session of the routed top with the model picks
the worst 20 port paths into the quadrants' input registers and the worst 20
out of their output registers, for setup and for hold, and a flat session
(both routed netlists, the top's SPEF and the quadrant's SPEF with ``-path``
under each copy) times the same start, quadrant pin and end. Both sessions
run at SS and at FF in ``func``. The script fails when a path differs by
more than 5 ps.

Both sessions read the constraints as the model session resolved them
(``write_sdc`` after the tree). The top's port budgets refer to the register
nearest the mean clock arrival, and once the quadrants' flops count, as in
flat timing, that is another register. On the paths from ``scan_in`` and to
``scan_out`` this alone moved the slack by about 10 ps in a first trial.

Runs
----

All runs are on the routed quadrant built from commit 9bbc4ae and the top's
second final build (stage scripts of commit 9c6a100), with their
``6_final.spef``. Before is the model as routed, written by
``flow/lib/views.tcl`` of commit 9bbc4ae. After is the model written by the
same database with ``flow/lib/views.tcl`` of commit 4c5bd4c and the port
context of the same top. The difference is model minus flat slack, in ps,
so a negative figure is pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 31 31

   * - corner
     - check
     - direction
     - before
     - after
   * - SS
     - setup
     - input
     - +14.9 to +95.0, 20 beyond 5 ps
     - -35.1 to +0.9, 9 beyond
   * - SS
     - setup
     - output
     - +11.8 to +16.0, 20 beyond
     - -1.9 to +2.3, none beyond
   * - SS
     - hold
     - input
     - -32.7 to +6.5, 13 beyond
     - -32.5 to -0.7, 5 beyond
   * - SS
     - hold
     - output
     - +2.9 to +5.6, 8 beyond
     - +15.3 to +18.0, 20 beyond
   * - FF
     - setup
     - input
     - +6.9 to +99.4, 20 beyond
     - -5.4 to +1.0, 1 beyond
   * - FF
     - setup
     - output
     - +5.3 to +7.3, 20 beyond
     - -1.2 to +1.5, none beyond
   * - FF
     - hold
     - input
     - -17.9 to +7.6, 14 beyond
     - -12.6 to +0.2, 5 beyond
   * - FF
     - hold
     - output
     - +1.3 to +2.9, none beyond
     - +6.6 to +8.2, 20 beyond

The worst setup path of flat timing, from ``u_reload_link.beat_addr[8]_reg``
to ``u_quad3/wr_select_q_reg``, has -25.3 ps flat. The old model gave it
+14.7 ps, which is why the top's own run passed it. The new model gives
-28.3 ps.

Causes and fixes
----------------

``write_timing_model`` computes every arc without the derates of the
constraints. Setting the derates to 1.0 before writing left the model
unchanged to the last digit. On ``wr_select`` the internal data path (about
123 ps) and the clock latency to its register (about 182 ps) each miss their
5%, about 15 ps together. ``flow/lib/views.tcl`` now measures every setup and hold arc
of an input again with the derates in place, from the port with no input
delay, as data arrival plus the check's margin less the capture clock's
latency, and writes those values into the model.

The model was written with ideal slews at every port, while the top drives
the quadrant's inputs through long spine wires: at SS half of them see more
than 190 ps and the slowest 843 ps. Each input goes first into an
HB4xp67 hold cell, whose delay rises steeply with its input slew. In flat
timing:

::

   Slew  Delay   Time   Description
  124.1   39.6 1394.0 v u_quad3/hold4599/A (HB4xp67_ASAP7_75t_L)
   57.2  129.9 1523.9 v u_quad3/hold4599/Y (HB4xp67_ASAP7_75t_L)

The same cell took 95.4 ps at an ideal slew when the model was written. The
clock pin sees about 50 ps at SS, which adds 13.7 ps to the quadrant's
clock latency and so to every clock-to-output arc. ``scripts/port_context.tcl``
now takes the slews at each quadrant pin from the routed top, the latest of
the four copies for ``-max`` and the earliest for ``-min``, and the model
session sets them with ``set_input_transition``, which adds no driver delay
(``make quad-context``; a copy for a fresh build is kept in
``flow/lib/context/``).

Checked and not a cause here: the port driver, which ``views.tcl`` has passed
over since commit 9bbc4ae, so the 25 ps of the clock port's driving cell is
in neither model. The parasitics, since the model is written from the same
``6_final.spef`` that flat timing reads under each copy, and the kit's single
set of extraction rules serves SS and FF alike. The corners, each model
being written in a session with one corner loaded.

Known differences
-----------------

One model serves four placements whose spine wires differ. An input's
arcs are measured at the latest slew of its four copies for setup and the
earliest for hold, so the model is pessimistic on the other copies. The
largest cases are ``wr_data[225]`` and ``wr_data[252]`` into ``u_quad1`` and
``u_quad3`` (-33 to -35 ps at SS setup) and ``scan_in`` into ``u_quad2``
(-31 to -33 ps at SS hold). These paths pass flat timing with at least
25.9 ps of setup and 149.3 ps of hold slack.

Each output has one clock-to-output arc, from the latest path, which the
top derates by 0.95 for hold and 1.05 for setup. Inside the quadrant the
earliest path runs on smaller slews and is about 5% shorter than the latest
beyond those derates, so the model's hold arrival is 15.3 to 18.0 ps late at
SS and 6.6 to 8.2 ps late at FF. This is the unsafe side for hold at the
top. Before the fix the missing clock pin slew hid most of it. A second,
shorter arc per output was tried in the model, and OpenSTA timed both of an
output's arcs with the first one's tables, so it was left out. The worst
flat hold slack on a quadrant output is +46.1 ps at FF (``u_quad3``,
``res1``), so no hold miss hides behind the difference in this build.

The setup columns now agree within 5 ps on every path but those whose copies
differ in slew, and the model is on the pessimistic side there. The hold
difference on outputs is known and stands.

Not checked
-----------

The typical corner, the ``shift`` mode and the top's own model were not
compared. The port context was taken from the top that was built with the
old model; the top rebuilt with the new one will present slightly
different slews, and the comparison has to run again on the release
build.
