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
``flow/lib/views.tcl`` of commit 9bbc4ae. After is the model written from
the same database by ``flow/lib/views.tcl`` of commit 4c5bd4c with the port
context of commit 5ccc304, taken from the same top. The difference is model
minus flat slack, in ps, so a negative figure is pessimistic.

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
     - +12.9 to +95.0, 20 beyond 5 ps
     - -10.2 to +2.6, 4 beyond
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
     - -5.2 to +1.3, 1 beyond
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

The run with the new models ends with ``MODEL VS FLAT FAIL: 105 of 160
paths within 5 ps``; the paths beyond 5 ps are those of the known
differences below. The worst 20 setup inputs at SS, from
``comparison.txt``:

::

   quadrant pin               other end                                       model     flat    diff   before    diff
   u_quad3/wr_select          u_reload_link.beat_addr[8]_reg/QN               -23.1    -25.3     2.2     14.7    40.0
   u_quad3/wr_data[20]        u_store_queue.queue_valid[0]_reg/QN             -17.8    -20.2     2.4     61.4    81.6
   u_quad1/wr_data[20]        u_store_queue.queue_valid[0]_reg/QN             -17.0    -18.8     1.8     62.2    81.0
   u_quad1/wr_select          u_reload_link.beat_addr[8]_reg/QN               -11.5    -10.0    -1.5     28.8    38.8
   u_quad3/wr_way             u_reload_link.beat_addr[8]_reg/QN                -9.3     -2.1    -7.2     13.8    15.9
   u_quad0/rd1_valid          u_store_queue.input_addr[28]_reg/QN              -9.0     -2.3    -6.7     12.9    15.2
   u_quad1/wr_data[170]       u_store_queue.queue_valid[0]_reg/QN              -8.0    -10.6     2.6     52.9    63.5
   u_quad2/rd1_valid          u_store_queue.input_addr[28]_reg/QN              -7.5     -0.5    -7.0     14.4    14.9
   u_quad3/wr_data[170]       u_store_queue.queue_valid[0]_reg/QN              -6.2     -8.0     1.8     54.8    62.8
   u_quad2/rd0_valid          u_store_queue.input_addr[28]_reg/QN              -6.2     -8.2     2.0     22.0    30.2
   u_quad3/wr_data[14]        u_store_queue.queue_valid[0]_reg/QN              -3.3     -5.7     2.4     76.7    82.4
   u_quad1/wr_data[167]       u_store_queue.queue_valid[0]_reg/QN              -3.1     -5.7     2.6     56.7    62.4
   u_quad0/rd0_valid          u_store_queue.input_addr[28]_reg/QN              -1.7     -3.3     1.6     26.4    29.7
   u_quad1/wr_way             u_reload_link.beat_addr[8]_reg/QN                -1.0      9.2   -10.2     22.1    12.9
   u_quad3/wr_data[167]       u_store_queue.queue_valid[0]_reg/QN               0.1     -1.1     1.2     60.0    61.1
   u_quad1/wr_data[14]        u_store_queue.queue_valid[0]_reg/QN               0.4     -0.3     0.7     80.4    80.7
   u_quad3/wr_data[62]        u_store_queue.queue_valid[0]_reg/QN               0.9     -1.6     2.5     93.4    95.0
   u_quad1/rd1_valid          u_store_queue.input_addr[28]_reg/QN               2.6      0.2     2.4     24.5    24.3
   u_quad1/wr_data[62]        u_store_queue.queue_valid[0]_reg/QN               2.8      1.4     1.4     95.3    93.9
   u_quad3/rd1_valid          u_store_queue.input_addr[28]_reg/QN               4.6      2.6     2.0     26.5    23.9
   SS setup input: 20 paths, difference from -10.2 to 2.6 ps, 4 beyond 5 ps

The worst setup path of flat timing, from ``u_reload_link.beat_addr[8]_reg``
to ``u_quad3/wr_select_q_reg``, has -25.3 ps flat. The old model gave it
+14.7 ps, which is why the top's own run passed it. The new model gives
-23.1 ps.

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
``flow/lib/context/``). A first context took one slew per pin for both
edges, the slower one. The top's rising and falling slews at a pin differ
by up to about 30 ps (338 and 309 ps at ``wr_data[14]``), and that left the
model 4.5 to 6.5 ps pessimistic on the slowest pins, so the context now
keeps the edges apart.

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
earliest for hold, so the model is pessimistic on the other copies. Among
the worst setup paths at SS these are ``wr_way`` into ``u_quad1`` and
``u_quad3`` (-10.2 and -7.2 ps) and ``rd1_valid`` into ``u_quad0`` and
``u_quad2`` (-6.7 and -7.0 ps), and among the worst hold paths ``scan_in``
into ``u_quad2`` (-30.8 and -32.5 ps at SS). The model thus shows the
``rd1_valid`` misses deeper than flat does and a miss on ``u_quad1/wr_way``
(-1.0 ps) that flat passes with +9.2 ps.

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
differ in slew, where the model is pessimistic. On the paths that agree the
model is up to 2.6 ps optimistic at SS. The hold difference on outputs is
known and stands.

Not checked
-----------

The typical corner, the ``shift`` mode and the top's own model were not
compared. The port context was taken from the top that was built with the
old model; the top rebuilt with the new one will present slightly
different slews, and the comparison has to run again on the release
build.

Release 1.2
-----------

In release 1.2's run (commit 8762bc8) the comparison failed with 76 of 160
paths within 5 ps. The model was written with the port context kept in
``flow/lib/context/``, taken from a top built with spine repeaters on
release 1.0's quadrant (commit e633ac9's scripts). Beside the known hold
difference on the outputs, the model was optimistic on the setup of some
inputs, by up to 25.7 ps at SS:

::

   u_quad1/wr_data[224]       u_store_queue.queue_valid[0]_reg/QN              50.1     24.4    25.7
   SS setup input: 20 paths, difference from -67.0 to 25.7 ps, 15 beyond 5 ps

A diagnosis run took the port context from release 1.2's own routed top
instead: in a copy of the release's build folder and a checkout of the
same scripts, ``make quad-context``, ``make THREADS=6 quad-models`` and
``make model-vs-flat`` (the top itself was not rebuilt on the new models):

::

   SS setup input: 20 paths, difference from -14.9 to 2.8 ps, 4 beyond 5 ps
   SS hold input: 20 paths, difference from -22.2 to -1.4 ps, 15 beyond 5 ps
   SS setup output: 20 paths, difference from -2.4 to 0.5 ps, 0 beyond 5 ps
   SS hold output: 20 paths, difference from 15.1 to 18.6 ps, 20 beyond 5 ps
   FF setup input: 20 paths, difference from -21.8 to 1.0 ps, 10 beyond 5 ps
   FF hold input: 20 paths, difference from -8.3 to -0.4 ps, 10 beyond 5 ps
   FF setup output: 20 paths, difference from -0.8 to 1.1 ps, 0 beyond 5 ps
   FF hold output: 20 paths, difference from 6.8 to 8.7 ps, 20 beyond 5 ps
   MODEL VS FLAT FAIL: 81 of 160 paths within 5 ps

With the release's own slews the optimistic setup differences of the inputs
are gone (at most +2.8 ps), so they came from the stale context. What is
left beyond 5 ps is pessimistic on the inputs, and optimistic only on the
hold of the outputs, the known cause above. The new context is not in
``flow/lib/context/`` and release 1.2's top was built on the old models:
taking it changes the quadrant's views and so rebuilds the top, which was
not done in this release.

Tables over the port slew and an early derate
---------------------------------------------

Commit 368699b changes how ``flow/lib/views.tcl`` writes the quadrant's
models, for the two causes above.

Inputs. Each setup and hold arc is now measured at twelve port slews, from
10 to 1000 ps, and written as a table over the constrained pin's
transition (``lu_table_template(port_slew)``). The top then looks up each
copy at the slew of its own spine wire, so the four placements no longer
share one slew, and the port context matters only at the clock pin.

Outputs. The kit's input pins have a capacitance range
(``rise_capacitance_range (1.64356, 2.25465)`` on ``BUFx16f_ASAP7_75t_L``
at SS), and OpenSTA takes its low end on early paths. Inside the
quadrant the early path from the clock pin to an output is therefore
shorter than the 0.95 and 1.05 derates alone make it. Timed in the
quadrant's own session at SS, the early arrival at an output is at
least 0.8605 of the late one (``res0_data[156]``, rising), against 0.905
from the derates. All 528 outputs start at a register. A first
measurement, which paired each output's worse late edge with its worse
early edge, put them between 0.853 and 0.875 at SS and between 0.866 and
0.880 at FF. A model arc has only one
delay, so the session now writes the lowest ratio of each corner beside
the model (``l1d_quad_{slow,typical,fast}_early.tcl``: 0.8605, 0.8638 and
0.8671). The top's constraints give the copies ``u_quad0`` to ``u_quad3``
an early cell derate of 1.05 times that ratio (0.904 at SS, in place of
0.95), where the quadrant is read as a model. Flat timing reads it as a
netlist, and the derate on the hierarchical copies leaves it unchanged:
on the 73 paths at SS and 70 at FF that both runs below timed, flat slack
is the same to 0.1 ps.

The ratio is measured over rise and fall edges apart. The time taken
rose from about half a minute to about five minutes a corner.

Run on release 1.2's routed top, not rebuilt: in a copy of its build
folder and a checkout of commit 368699b's scripts, ``make quad-models``
with the context now kept in ``flow/lib/context/`` (written from that
top), then ``make model-vs-flat``:

::

   SS setup input: 20 paths, difference from 2.5 to 2.8 ps, 0 beyond 5 ps
   SS hold input: 20 paths, difference from -1.7 to -0.8 ps, 0 beyond 5 ps
   SS setup output: 20 paths, difference from -2.4 to 0.5 ps, 0 beyond 5 ps
   SS hold output: 20 paths, difference from -1.1 to 2.1 ps, 0 beyond 5 ps
   FF setup input: 20 paths, difference from 0.9 to 1.5 ps, 0 beyond 5 ps
   FF hold input: 20 paths, difference from -1.2 to 0.3 ps, 0 beyond 5 ps
   FF setup output: 20 paths, difference from -0.8 to 1.1 ps, 0 beyond 5 ps
   FF hold output: 20 paths, difference from -1.0 to 0.6 ps, 0 beyond 5 ps
   MODEL VS FLAT PASS: 160 of 160 paths within 5 ps

The worst hold paths on outputs at SS, which differed by 15.1 to 18.6 ps:

::

   quadrant pin               other end                                       model     flat    diff
   u_quad3/res1_data[113]     u_response.g_port[1].data[113]_reg/D             83.9     82.1     1.8
   u_quad3/res1_data[105]     u_response.g_port[1].data[105]_reg/D             84.6     84.6     0.0
   u_quad3/res1_data[94]      u_response.g_port[1].data[94]_reg/D              84.7     83.0     1.7

Input setup at SS stays 2.5 to 2.8 ps optimistic on all 20 paths; the
cause was not traced. The top in this run was built on the earlier
models, so the comparison has to be made again on a top built with these.

Release 1.3
-----------

Release 1.3 (commit ee7e37c) is the top built again from synthesis on
these models (run record Top closure: the quadrant rows balanced after
route). In its ``make signoff`` run (run record Release run, section
Release 1.3) the comparison passes:

::

   SS setup input: 20 paths, difference from 2.5 to 3.1 ps, 0 beyond 5 ps
   SS hold input: 20 paths, difference from -2.3 to -1.6 ps, 0 beyond 5 ps
   SS setup output: 20 paths, difference from -2.7 to -1.6 ps, 0 beyond 5 ps
   SS hold output: 20 paths, difference from -2.9 to 2.3 ps, 0 beyond 5 ps
   FF setup input: 20 paths, difference from 1.1 to 1.9 ps, 0 beyond 5 ps
   FF hold input: 20 paths, difference from -1.4 to 0.1 ps, 0 beyond 5 ps
   FF setup output: 20 paths, difference from -0.9 to 1.7 ps, 0 beyond 5 ps
   FF hold output: 20 paths, difference from -1.5 to 0.8 ps, 0 beyond 5 ps
   MODEL VS FLAT PASS: 160 of 160 paths within 5 ps

The worst setup paths into the quadrants at SS:

::

   quadrant pin               other end                                       model     flat    diff
   u_quad3/rd0_valid          u_store_queue.input_addr[32]_reg/QN              30.6     27.5     3.1
   u_quad1/wr_way             u_reload_link.beat_addr[6]_reg/QN                32.6     29.9     2.7
   u_quad0/rd1_valid          u_store_queue.input_addr[32]_reg/QN              33.6     31.1     2.5

Input setup at SS is 2.5 to 3.1 ps optimistic on all 20 paths, as on
release 1.2's top; the cause was not traced, and it lies within the 5 ps
of the comparison. The port context in ``flow/lib/context/`` comes from
release 1.2's top; this top presents its own clock pin slews, which were
not written back (``make quad-context``), since that would change the
models and so the top once more.

Not checked: the typical corner and the ``shift`` mode.

Release 1.4
-----------

Release 1.4 (commit db00125) changes the quadrant only in its ECO stage
(run record Quadrant closure: late captures trimmed after route), and the
top was built again from synthesis on the quadrant's new models. In its
``make signoff`` run (run record Release run, section Release 1.4) the
comparison passes:

::

   SS setup input: 20 paths, difference from 2.2 to 2.8 ps, 0 beyond 5 ps
   SS hold input: 20 paths, difference from -1.4 to -0.7 ps, 0 beyond 5 ps
   SS setup output: 20 paths, difference from -2.2 to -1.0 ps, 0 beyond 5 ps
   SS hold output: 20 paths, difference from -0.7 to 1.8 ps, 0 beyond 5 ps
   FF setup input: 20 paths, difference from 0.6 to 1.0 ps, 0 beyond 5 ps
   FF hold input: 20 paths, difference from -1.1 to 0.5 ps, 0 beyond 5 ps
   FF setup output: 20 paths, difference from -0.6 to 1.2 ps, 0 beyond 5 ps
   FF hold output: 20 paths, difference from -1.1 to 0.4 ps, 0 beyond 5 ps
   MODEL VS FLAT PASS: 160 of 160 paths within 5 ps

Input setup at SS stays 2.2 to 2.8 ps optimistic on all 20 paths; the
cause was not traced. Not checked: the typical corner and the ``shift``
mode.
