handoff-revd-1: revision D's timing model reads line_frame_start's hold 32 ps low
=================================================================================

``make revd-handoff`` wrote revision D's hand-off views on commit 6347fb4 and stopped in the first model read-back,
func at ss_100C_1v60:

::

    model func ss_100C_1v60 input hold: worst difference -0.0323 ns at line_frame_start rise at clk_line
    Error: handoff_model_check.tcl, 158 1 port slacks differ by more than 0.020 ns or are timed on one side only, first: line_frame_start hold rise at clk_line: slack 1.4193 from the model against 1.4516 flat

The analysis ran in ``build/try/handoff_revd``, with revision D's final database linked and its hand-off views read
in place, so nothing in ``build/revd`` was written. Every timing session ran on four threads, one at a time.
Revision C's views came from the copy in ``build/try/handoff/layout`` that run handoff-views-2 used.

Cause
-----

The model is written by the layout tool, and the read-back compares it with OpenSTA's flat timing of the hand-off
netlist, SPEF and SDC. The two timers differ in one gate on line_frame_start's hold path. Inputs A1 and B1 of
``_29318_`` (a22o_1), which feeds ``u_line_input/li_frame_number[1]``, both carry line_frame_start, one through an
extra inverter (``rebuffer12543``). The layout tool times inputs of a gate that carry one signal as switching
together, and by default shortens the early B1 to X rising arc by 30.2 ps before derate. OpenSTA times each input
alone. Both read the same table value (0.2471 ns at 0.1283 ns and 0.0024 pF):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``_29318_`` B1 to X, rising, early
     - OpenSTA
     - Layout tool
   * - Delay after the 0.95 derate
     - 0.2347 ns
     - 0.2061 ns
   * - Slew at X
     - 0.0702 ns
     - 0.0662 ns

That makes the data 28.6 ps earlier in the model session, and the lower slew moves the flip-flop's hold by a
further 1.2 ps. The other 1.3 ps of the 31.1 ps in the rising hold table is the table's ordinary error, which the
falling table shows as well.

The slew tables were ruled out first. With the drivers of clk_line and line_frame_start replaced by ideal slews,
OpenSTA's flat hold margin was taken at all 36 index points of the model's hold tables. The rising table lies
31.09 to 31.18 ps above flat timing at every point, and the falling table 1.39 to 1.48 ps. A constant offset
leaves neither interpolation nor the choice of index points as the cause. The worst endpoint is the same
flip-flop on both sides (``li_frame_number[1]``, on clock leaf ``clkbuf_leaf_78_clk_line``), so the model's single
clock pin latency and endpoints on other leaves play no part. The path reaches no synchronizer, so none of the
exceptions that the model leaves out applies either.

Revision C has the same effect on a smaller scale. Its worst input hold difference at ss moves from -4.0 to
-2.4 ps when the model session times each input alone. In revision D, both polarities of line_frame_start meet in
one gate on that port's shortest hold path, so the effect reaches a port slack in full.

Fix proposed
------------

The model session should time the inputs of a gate one at a time, as OpenSTA does, so that the model holds the
same gate delays as the flat timing that it is checked against and that the chip's timer gives the hand-off
netlist. The setting is a command of the layout tool, so it cannot go into ``flow/handoff.tcl``, which keeps to
OpenROAD's commands. It needs two changes, which were not applied:

- A hook under ``tools/`` that turns the joint timing of inputs off, named by a variable that ``tools/tools.mk``
  exports, with a line in ``tools/README.rst``, in a commit of its own.
- A line in ``flow/handoff.tcl`` that sources that hook after the SPEF is read and before the model is written,
  and fails when the variable is missing.

The tolerance stays at 0.020 ns.

Figures
-------

Each model was written in the copy folder from the final database and the hand-off SPEF, once as the flow writes it
and once with each input timed alone, and then read back with ``flow/handoff_model_check.tcl``. The flat port
slacks of revision D were written by ``flow/handoff_check.tcl`` for every mode and corner, because ``make
revd-handoff`` had stopped before them. Each read-back matched the project's constraints at every endpoint:

::

    read-back func ss_100C_1v60 setup 0.505 hold 0.489
    compared 12695 endpoints with the project's constraints: largest difference 0.0000 ns
    read-back shift ss_100C_1v60 setup 9.000 hold 0.509
    read-back func ff_n40C_1v95 setup 1.813 hold 0.125
    compared 18539 endpoints with the project's constraints: largest difference 0.0000 ns

The table gives the worst input hold difference of the model from flat timing in ps, and the worst difference of
any kind. Both modes gave the same figures at every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Revision
     - Corner
     - As written (input hold, worst)
     - Inputs timed alone (input hold, worst)
   * - D
     - ss
     - -32.3 (line_frame_start rise), fails
     - +9.3 (grant_data[0] rise), 10.8
   * - D
     - tt
     - -15.1 (line_frame_start rise), 15.1
     - +6.0 (grant_data[0] fall), 6.9
   * - D
     - ff
     - -8.5 (line_frame_start rise), 8.5
     - +4.1 (grant_data[0] fall), 4.7
   * - C
     - ss
     - -4.0 (line_frame_number[1] fall), 9.2
     - -2.4 (line_data[14] fall), 9.2
   * - C
     - tt
     - -1.9 (line_frame_number[1] fall), 4.7
     - -1.0 (reg_wdata[14] fall), 4.7
   * - C
     - ff
     - -0.7 (line_frame_number[1] fall), 2.8
     - -0.6 (line_data[0] fall), 2.8

Timing each input alone changed only the rising hold tables of line_frame_start, line_frame_number[0] and
line_frame_number[1]. It moved five of revision D's 1,332 func slacks at ss by more than 0.5 ps, each towards flat
timing. line_frame_start's rising hold reads 1.4491 ns through the model against 1.4516 ns flat. The func model at
ss was also written again in the copy folder as the flow writes it, and it is identical to the one in
``build/revd/handoff``.

Revision D's worst remaining differences are grant_data[0]'s hold, 9.3 ps optimistic at ss, and grant_data[0]'s
input setup and dbru_data[39]'s output setup, each 10.8 ps pessimistic. They are the same in both models, so
they do not come from the joint timing of inputs. Like the 9.2 ps of earlier layouts, they lie in the tables and
leave about half the tolerance.

Not run or not checked
----------------------

- The proposed change is not applied, so ``make revd-handoff`` still fails at func ss_100C_1v60, and shift
  ss_100C_1v60 fails in the same way. The read-back in the copy folder is the only evidence for the fix.
- ``make revd-handoff`` stopped before the abstract read-back, which was not run on revision D's LEF.
  ``make handoff-check-bad`` was not run on revision D's views.
- With each input timed alone, the 28.6 ps that the layout tool gives ``_29318_`` when its inputs switch together is
  carried by neither the model nor OpenSTA's flat timing. The hold slack at that port is +1.45 ns at ss, so it
  cannot matter there, but a chip timer that reads the model sees the block as OpenSTA does, not as the layout tool
  does.
- The SPEF, netlist, SDC and abstract were not written again for either revision.

Applied
-------

The view-writing session now sources tools/handoff_timing.tcl (named by HANDOFF_TIMING_HOOK), which times each gate
input on its own. ``make revd-handoff`` then passed on revision D's signed-off layout: every read-back at ss, tt
and ff in both modes, with the worst model difference +9.3 ps at ss (grant_data[0] hold), +6.0 ps at tt and +4.1 ps
at ff, and the abstract read-back. Revision C's and the other configurations' views are written again with the
setting in the release build; on the copy above revision C's worst difference stayed 9.2 ps.
