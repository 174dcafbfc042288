gtc_deframer integration notes
==============================

The chip carries four gtc_deframer instances, one for each PON port. They are identical hardened blocks and share
nothing with each other. Each one keeps a square keep-out at its northwest corner, one sixth of its width on a side,
with no cells, routing or straps of the block, and you place that port's SerDes PLL there. The ports, fields and
registers are specified in the interface description, and the clocks, resets and floorplan in the specification.

For a smaller slot, gtc_deframer_compact carries revision A's function, ports, pin order, constraints and port
budgets in a die of 2,564.96 um by 1,286.56 um (3,299,975 um2) instead of 2,545.18 um by 1,697.28 um. Its keep-out
is 428.40 um on a side. Everything below holds for it unless a figure of its own is given.

gtc_deframer_lp, the low-power derivative, takes revision A's slot as it is, with the same function, pins and
constraints and about a third less power. It needs its own views, and its differences are collected in the last
section.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Pin
     - Provide
     - Notes
   * - clk_line
     - 77.76 MHz
     - The clock of the port's burst-mode receiver, downstream framer, packet buffer, DBA engine and PLOAMu reader.
       Every traffic interface of the block is timed to it. The pin is on the west edge.
   * - clk_reg
     - 50 MHz
     - The management processor's register clock, asynchronous to clk_line. The pin is on the south edge. It may
       stop while no register access is in flight.
   * - rst_line_n
     - Active low, at least 100 ns
     - Assert at any time, release with clk_line running. The block synchronizes the release itself.
   * - rst_reg_n
     - Active low, at least 100 ns
     - As rst_line_n, in the clk_reg domain
   * - test_mode, scan_en
     - 0 in functional use
     - In shift, both clocks run at 25 MHz from their own pins, in phase from one timing generator. The shift
       constraints time the two clocks together.

Both clocks must run during a reset for the minimum of 100 ns to hold. After rst_line_n is released, the block
initializes its memories for 1,024 cycles (13.2 us), and only then raises grant_ready and looks at the line. It locks to
the line at the next line_frame_start after that.

Port budgets
------------

Each budget is the time that your side of the interface may use in the direction that the signals travel, counted
from the mean clock arrival at the block's registers. An input must be stable within its budget after the clock edge
and must not change before the edge (0 ns minimum). An output leaves the block early enough that your logic has the
whole budget before the next edge. Inputs are assumed driven by sky130_fd_sc_hd__buf_4, and outputs see 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 44 12 14 12

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget
   * - Line
     - line_data, line_valid, line_frame_start, line_frame_number
     - west
     - clk_line
     - 5.1 ns
   * - Grants
     - grant_data, grant_valid, grant_ready
     - north
     - clk_line
     - 6.4 ns
   * - Frames
     - frame_data, frame_valid, frame_sop, frame_eop, frame_error, frame_bytes, frame_context, frame_ready
     - east
     - clk_line
     - 5.8 ns
   * - DBRu
     - dbru_data, dbru_valid, dbru_ready
     - east
     - clk_line
     - 6.4 ns
   * - PLOAMu
     - ploam_data, ploam_last, ploam_valid, ploam_ready
     - east
     - clk_line
     - 7.0 ns
   * - Register
     - reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata
     - south
     - clk_reg
     - 8.0 ns
   * - Test
     - test_mode, scan_en, scan_in, scan_out
     - south
     - both
     - 10 ns

In shift mode every port has 10 ns. Balance the chip's clock tree to the insertion delay that the block's timing view
gives for each clock pin, because the budgets start from the mean arrival inside the block.

What the neighbours must honour
-------------------------------

Every valid/ready pair transfers on a clk_line edge at which valid and ready are both 1. Once valid is raised, the data
is held and valid stays high until the transfer.

Burst-mode receiver
   Deliver one line word every clk_line cycle. Lower line_valid for words whose data is missing, but never use it to
   pause, because the block counts upstream bytes in every cycle. Raise line_frame_start on the word that carries
   upstream bytes 0 and 1, exactly every 9,720 words, with line_frame_number set to the frame number modulo 4.

Downstream framer
   Offer grants in bandwidth-map order, with the frame number modulo 4 in flags[1:0] and start and stop as upstream
   byte positions. Offer a grant no earlier than the frame before its own. Discard grants whose frame has passed
   rather than offering them late, because the block retires any grant that is two or three frames off. Grants that
   the block had accepted are lost when rst_line_n is asserted.

Packet buffer
   frame_ready may be held low, but the line cannot be stalled. When the 8-word output queue is full, the block drops
   words and discards the rest of each packet concerned. FRAME_DROPS counts only the words that found no room. Take
   a frame_sop on a context whose packet is still open as the loss of that open packet's end, and treat frame_error on
   a frame_eop word as a bad packet. A packet that was open at rst_line_n is never closed. The cut-through admission
   may count on at most 12 cycles from a payload byte's line word to its frame word while frame_ready is high.

DBA engine
   The block queues 40 reports (DBRU_DEPTH), the output register included. Drain at least one report every four
   cycles during bursts, or reports are dropped and counted in DBRU_DROPS. At that rate a run of more than 103 such
   reports (39 at DBRU_DEPTH 16) still loses reports.

Management processor
   PLOAMu messages leave as four beats, the last with ploam_last. The queue holds two messages besides the one being
   delivered (one in revisions A and D, see PLOAMu queue below), and a message that finds no free slot is dropped
   whole and counted. On the register port, raise reg_req
   with reg_write, reg_addr and reg_wdata, and hold all four until the one-cycle reg_ack, which also qualifies
   reg_rdata. reg_rdata is unknown until the first read after a reset. A new access may start in the cycle after
   reg_ack. After rst_line_n every register access waits until the initialization sweep ends, so the first
   acknowledge tells you that the Port-ID map can be programmed. Map several Port-IDs to one context only when they
   share an allocation, because interleaved fragments are caught only by the FCS. Reset the master with rst_reg_n,
   because an access in flight at that reset is given no reg_ack. An access in flight at rst_line_n may be made again
   after the sweep, so do not rely on counts read across a line reset, which clears them anyway.

Power
-----

Sign-off counts 2.5 mW for each of the eight SRAMs on top of their Liberty power, and the grid is sized for about
5.5 mW at each context macro and 4 mW at each other macro. The supply pins are VPWR and VGND, 62 met5 pin shapes
each, and the macros' vccd1 and vssd1 are joined to them inside.

The statement of work allows a static IR drop of 3% per rail, which is 54 mV at 1.80 V. In the chip the drops of
the chip grid and the block grid add, so the 3% is shared between the levels. The block's share below is the drop
that sign-off's ir check found inside the block, with each rail fed over the block's met5 pin shapes as ideal
supplies. It is a static drop at the typical corner with the workload's power. Dynamic drop was not analysed. The SRAM power
behind it rests on the macros' typical-only Liberty views and the 2.5 mW of the specification, so every figure
here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Rail
     - Revision A (run release-1.0-a)
     - Revision B (run release-1.0-revb-release)
     - Compact (run signoff-compact-1)
     - Low-power derivative (run signoff-lp-1)
     - Left for the chip grid
   * - VPWR
     - 0.0136% (0.244 mV)
     - 0.0136% (0.244 mV)
     - 0.0158% (0.285 mV)
     - 0.0129% (0.232 mV)
     - 2.984% (53.72 mV)
   * - VGND
     - 0.0219% (0.394 mV)
     - 0.0219% (0.394 mV)
     - 0.0219% (0.394 mV)
     - 0.0213% (0.383 mV)
     - 2.978% (53.61 mV)

The revision A and B runs are whole sign-off runs of the clean build of release 1.0 (runs/release-1.0.rst), and
the compact's is its first whole sign-off (runs/signoff-compact-1.rst). The derivative's is its whole sign-off on
its final layout (runs/signoff-lp-1.rst). The worst point on VGND is at
u_reassembly/u_context0/u_macro in revisions A and B and the compact, and on VPWR at an input buffer at the
south-west corner in revisions A and B and at u_reassembly/u_portid_map0/u_macro in the compact. In the derivative
both are clk_line clock buffers (clkbuf_2_1_0_clk_line and clkbuf_leaf_43_clk_line). The "left" column holds for all four
layouts: your chip grid must keep its own drop, from the bumps to the met5 pins of each deframer, within 2.978% on
VGND and 2.984% on VPWR while all four deframers draw at once. The compact has 47 met5 pin shapes on VGND and 46 on
VPWR, against 62 each in revisions A and B. Each one takes 49.4 mW on the workload at the
typical corner (49.3 mW for revision A, run release-1.0-a), which is about 27.5 mA a rail, so the four take about
110 mA. If the chip needs a larger share, give the block a fixed budget, and the block's drop is checked again
against it.

Hand-off views
--------------

``make handoff`` writes revision A's views into ``build/flow/handoff`` from the routed database of run route-6, and
``make handoff-revb`` writes revision B's into ``build/eco/revb/layout/handoff``, ``make handoff-revc`` revision C's
into ``build/eco/revc/layout/handoff``, ``make compact-handoff`` the compact's into ``build/compact/handoff``, and
``make lp-handoff`` the low-power derivative's into ``build/lp/handoff``. All five have the same file names. Each
corner's SPEF is written in a session of its own, and each mode's Liberty and SDC at each corner in another, so no
view mixes corners or modes. The clock-to-output of frame_valid in revision A's Liberty views shows it: 4.99 ns at
ss, 2.72 ns at tt and 1.78 ns at ff.

.. list-table::
   :header-rows: 1
   :widths: 13 27 35 25

   * - View
     - Files
     - Made by
     - Read back with
   * - GDS
     - ``gtc_deframer.gds``
     - KLayout merge of the final DEF with the macros' GDS
     - Sign-off's drc and lvs (runs release-1.0-a, release-1.0-eco1, release-1.0-revb-release)
   * - LEF
     - ``gtc_deframer.lef``
     - Abstract of the routed database, written in the slow-corner session, with the keep-out cut out of every
       layer by ``flow/handoff_lef.tcl``
     - OpenROAD, against the final DEF
   * - Liberty
     - ``gtc_deframer_CORNER.lib`` (func) and ``gtc_deframer_shift_CORNER.lib`` (shift) for ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95
     - Timing model of the routed design with the mode constraints, without the input driver, and that corner's
       SPEF
     - OpenSTA, port by port and clock by clock against flat timing, both modes at the three corners
   * - Netlist
     - ``gtc_deframer.v``
     - The routed design without tap and fill cells
     - OpenSTA read-back
   * - SPEF
     - ``gtc_deframer_CORNER.spef`` for the three corners
     - OpenROAD extraction of the final DEF with the corner's rules (max, nominal, min) and the kit's via
       resistances
     - OpenSTA read-back at the three corners
   * - SDC
     - ``gtc_deframer_MODE_CORNER.sdc`` for func and shift at the three corners
     - ``flow/handoff_sdc.tcl`` from the mode constraints on the routed design
     - OpenSTA read-back at the three corners
   * - Mode constraints
     - ``gtc_deframer_common.sdc``, ``gtc_deframer_func.sdc``, ``gtc_deframer_shift.sdc``
     - Copied as they are
     - The project's own runs only

The Liberty views are written without the input driver, so that the timing model does not count the driver into
every arc. The layout tool's timing model leaves out exceptions given with ``-to``, which in the func constraints
bound only paths between the clocks and into the synchronizers.

Abstract
~~~~~~~~

The abstract has the die's size, 2,545.18 um by 1,697.28 um, and the shape of an L. The northwest keep-out,
from (0, 1,271.6) to (425.68, 1,697.28) um, is free on every layer, so you can place the SerDes PLL there and route
to it. The rest of the die is covered by obstructions on every layer that the block uses.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Statement
     - Contents
   * - ``SIZE``
     - 2545.18 BY 1697.28, the whole die, because LEF gives a block one rectangle
   * - ``OBS``, for nwell, pwell, li1 and met1 to met5
     - Two rectangles on each layer, (0, 0) to (2,545.18, 1,271.6) below the keep-out and (425.68, 1,271.6) to
       (2,545.18, 1,697.28) east of it
   * - ``OBS``, ``LAYER OVERLAP``
     - The same two rectangles, the block's outline, last among the obstructions
   * - ``PIN``
     - 348 pins with 470 shapes, on met2 (south and north edges), met3 (west and east edges) and met5 (VPWR and
       VGND, 62 straps each)

The layout tool writes the abstract with every used layer blocked over the whole die, keep-out included.
``flow/handoff_lef.tcl`` takes the keep-out from the final DEF, where it is the layer blockage at the die's
northwest corner, cuts it out of every obstruction and adds the outline. The kit's technology LEF defines no
OVERLAP layer. Add one (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``) to your technology LEF if your tools should
see the L. Without it, OpenROAD drops only the outline, with one warning (ODB-0176), and keeps every other
obstruction, because the outline comes last. A tool that ignores the outline sees the block as its whole
rectangle and may report the PLL as overlapping it. Keep the usual spacing between the PLL and the keep-out's
edges, because the block's obstructions reach up to them.

Timing model
~~~~~~~~~~~~

Each Liberty view is one cell with tables over the clock pin's slew and the data pin's slew or the output load.
An input has setup and hold tables against its clock. An output has a clock-to-output table in two timing groups,
the late one plain and the early one with an ``sdf_cond``. Make sure that your timer reads both, because hold at
the outputs needs the early one. Each clock pin has its insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``), its pulse width and a minimum period.

The setup and hold tables already hold the block's 5% derates, and the clock-to-output tables hold none. Time the
view under the derates of the hand-off SDC (``set_timing_derate -early 0.95`` and ``-late 1.05``), which then
reach the clock-to-output arcs, and set no ``-cell_check`` derate on the block. With the derates left off at both
levels, the setup slack of an input through the view read up to 0.39 ns lower than flat timing (frame_ready at ss,
revision A), while the outputs kept within 9 ps.

The view leaves out:

- the paths between the block's own registers, except as the minimum period of each clock (12.3135 ns for clk_line
  at ss, within 1 ps of the period less the flat slack of 0.547 ns)
- in the func views, scan_en and test_mode, which the func constraints hold at 0, so no arc starts at them. The
  shift views have scan_en's arcs (see Shift mode below).
- the bounds of the resets, which ignore clock latency. The reset arcs count from the clock pin, latency included.
- the exceptions given with ``-to``, as above
- the resistance of the port nets, which each pin carries only as a capacitance
- crosstalk, which neither the view nor the block's sign-off analyses
- power and leakage
- a view of its own for the SRAMs at ss and ff. Their typical views with a 10% derate stand in, so the arcs
  through them are estimates.

Shift mode
~~~~~~~~~~

The shift views are written with the shift constraints, in which both clocks run at 40 ns, test_mode is held at 1
and scan_en is left free, so that the shift and the slow capture are both timed. Each holds the setup and hold
arcs of scan_en against clk_line and against clk_reg, and every other port's arcs under the shift budgets. Read a
shift view with the shift SDC of the same corner. Its port arcs are as faithful as the func view's (see Timing
models against flat timing below).

One part of shift timing cannot be carried by any Liberty view. The shift constraints time clk_line and clk_reg in
phase, as the tester drives them, so the block's own paths between the two clocks (the register bridge's holding
registers and the slow capture) are ordinary paths with a hold check. A view has no arc between two of its clock
pins, so your timer does not see these paths, and their slack moves with the skew that the chip puts between the
block's clk_line and clk_reg pins. In shift mode, clk_reg must reach the block's pin within the bounds below of
clk_line's arrival at its own pin:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Corner
     - clk_reg later than clk_line by at most
     - clk_reg earlier than clk_line by at most
   * - ss_100C_1v60
     - 2.855 ns
     - 1.271 ns
   * - tt_025C_1v80
     - 1.522 ns
     - 0.708 ns
   * - ff_n40C_1v95
     - 0.977 ns
     - 0.427 ns

Each bound is the worst hold slack between the two clocks' registers with both pins in phase, the 0.05 ns hold
uncertainty included. The first is set by the read data path into the register port (clk_line to clk_reg) and the
second by the write data and address path into the register bridge (clk_reg to clk_line). Setup on the same paths
has 35 ns or more to spare. The figures are revision C's, from run handoff-views-2, and the read-back prints each
layout's own on its ``registers`` lines.

Note that a chip tree that places each clock pin at the insertion delay of its view, as the port budgets ask in
func mode, leaves clk_reg about 0.93 ns after clk_line at ff (1.31 ns against 0.38 ns), within 0.05 ns of the
bound. Therefore either give shift mode its own check of the skew between the two pins against the table, or time
shift with the netlist, the SPEF and the shift SDC, which carry these paths. The func views are not affected,
because the two clocks are asynchronous in func mode and every path between them is bounded without clock latency.

Constraints
~~~~~~~~~~~

The mode constraints count every port budget from the mean clock arrival at the block's registers through
procedures that the sign-off command supplies, and stop with a Tcl error when the synchronizers are missing, so your timer cannot read
them. Use the hand-off SDC files instead. Each was written by OpenSTA's ``write_sdc`` after the mode constraints
were read on the routed design with that corner's SPEF, and the budgets were then resolved to numbers by adding the
clock arrival of the reference register (late for ``-max``, early for ``-min``). That arrival differs by corner
(about 3.4 ns at ss and 1.4 ns at ff for clk_line), so each mode has one file a corner. Read the file of the corner
that you time.

Each file holds the clocks with their uncertainty, propagated, the case analysis of its mode, the port delays,
loads and driving cells, the 5% derates and the SRAMs' 10%, the 0.5 ns slew limit and the crossing exceptions.
Times are in ns and capacitances in pF (``set_units``). The SRAM derates name the kit's SRAM views by their library
name (``sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C_lib`` and its 32x256 twin), so read those views under that
name.

Read-back
~~~~~~~~~

Both make targets end by reading the views back in fresh sessions: the netlist, SPEF and SDC in OpenSTA, the timing
models in OpenSTA against that flat timing, and the abstract in OpenROAD against the final DEF. Each read-back stops
the target when it fails. The scripts take the layout folder as their only input (``FLOW_DIR``), so they serve
revision A (``build/flow``), revision B (``build/eco/revb/layout``) and any later layout folder alike.

Netlist, SPEF and constraints
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The netlist, the corner's SPEF, the kit's cell Liberty of that corner, the SRAMs' Liberty and each SDC are read
for both modes at each of the three corners. The read-back fails on any warning or error while the views and
the SDC are read, because a name that matches nothing is only a warning to the timer, which then drops the
constraint. It also fails on any command that is not plain SDC, and on any endpoint whose setup or hold slack
differs by more than 1 ps from a session on the same views with the mode constraints. No endpoint differed, and the
worst slacks equal sign-off's wherever sign-off recorded them.

.. list-table::
   :header-rows: 1
   :widths: 8 8 16 17 17 17 17

   * - Rev.
     - Mode
     - Corner
     - Read-back setup
     - Read-back hold
     - Sign-off setup
     - Sign-off hold
   * - A
     - func
     - ss_100C_1v60
     - +0.547
     - +0.482
     - +0.547
     - +0.482
   * - A
     - shift
     - ss_100C_1v60
     - +7.667
     - +0.482
     - +7.667
     - +0.482
   * - A
     - func
     - ff_n40C_1v95
     - +1.794
     - +0.104
     - +1.794
     - +0.104
   * - A
     - shift
     - ff_n40C_1v95
     - +10.948
     - +0.104
     - +10.948
     - +0.104
   * - B
     - func
     - ss_100C_1v60
     - +0.197
     - +0.484
     - +0.197
     - +0.485
   * - B
     - shift
     - ss_100C_1v60
     - +7.641
     - +0.484
     - +7.641
     - +0.485
   * - B
     - func
     - ff_n40C_1v95
     - +1.794
     - +0.104
     - +1.794
     - +0.104
   * - B
     - shift
     - ff_n40C_1v95
     - +10.938
     - +0.104
     - +10.938
     - +0.104

All figures are in ns. Revision A's read-back figures come from ``make handoff`` in the clean build of release 1.0
(commit 02f0d62), and sign-off's from that build's run release-1.0-a (runs/release-1.0.rst). Revision B's come from
``make handoff-revb`` on its layout with ECO 5 (commit 09caf0c) and from run signoff-revb-4, which read +1.428 /
+0.209 ns in func and +9.959 / +0.209 ns in shift at tt_025C_1v80, as its read-back did. Run handoff-views-2 read revision C's views back at all three corners, with no endpoint
differing, and gave +1.429 / +0.210 ns in func and +9.970 / +0.210 ns in shift at tt_025C_1v80.

Abstract against the layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``flow/handoff_lef_check.tcl`` reads the final DEF and then the abstract, with a run-time copy of the kit's
technology LEF that defines the OVERLAP layer, and fails on any message of the reading. It takes the keep-out from
the layout, as the box at the die's northwest corner that is blocked on every routing layer, and compares it with
``floorplan.rpt`` where the layout folder has one (revision A does, revision B's ECO folder does not). It then
fails unless:

- every pin of the layout is in the abstract, and no other, with the same direction, use, layers and shapes in the
  same place
- no pin shape and no obstruction enters the keep-out, on any layer
- the outline and the obstructions of every routing layer (li1 and met1 to met5) cover exactly the die less the
  keep-out
- the outline comes last among the obstructions

In run handoff-views-1 both revisions passed, with the keep-out at (0, 1,271.6) to (425.68, 1,697.28) um, equal to
revision A's floorplan record, 348 pins and 470 pin shapes matched, and an L of 4,138,680 um2. The compact's
abstract passed the same read-back (make compact-handoff on the layout of signoff-compact-1), with the keep-out at
(0, 858.16) to (428.40, 1,286.56) um, equal to its floorplan record, 348 pins and 439 pin shapes matched, and an L
of 3,116,448 um2. Its timing models lay within 9.4 ps of flat timing at ss and 3.5 ps at ff.

Timing models against flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each read-back session also writes the worst setup and hold slack of every port, for a rising and a falling edge at
the port and for each clock that captures its paths. ``flow/handoff_model_check.tcl`` then wraps the timing model of
the same mode and corner in a netlist with the same ports, applies the commands of the hand-off SDC that bind to
ports and clocks (clocks, uncertainty, port delays, loads, drivers, case analysis and derates), and times every port
through the model. A port's setup slack measures its input
setup or its late clock-to-output, and its hold slack its input hold or its early clock-to-output. The read-back
fails when the model's pins differ from the netlist's ports, when a port or one of its clocks is timed on one side
only, or when any slack differs from the flat one by more than 0.020 ns (``HANDOFF_MODEL_TOLERANCE``). It leaves out
the clock ports, whose slack is that of the inner paths, and the resets, whose bound ignores clock latency. The
comparison is made clock by clock because scan_en in shift mode is timed against both clocks, and its clk_reg arcs,
with 2.3 ns more setup slack at ss than its clk_line arcs, would otherwise hide behind them.

The tolerance is twice the largest difference measured (9.2 ps at ss). Most of that difference sits in the model's
tables. At their own index points (a clock slew of 0 and the table's load), frame_data[48] read 6.2 ps later
through the model than flat, of which 1.7 ps is the layout tool's flat timing of that path against OpenSTA's.
Interpolation between the clock-slew points (0, 0.224 and 0.499 ns), at the 0.088 ns that the buf_4 driver gives,
adds about 2 ps. The error grows with the length of the arc, to about 0.2% of a clock-to-output delay, which is
why ff reads closer than ss. A layout whose port paths are somewhat longer therefore stays within the tolerance,
while a table that is 20 ps off fails.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Slack
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Input setup
     - +0.0022 (line_data[14] fall)
     - +0.0009 (reg_wdata[14] fall), shift -0.0011 (scan_en rise)
     - +0.0006 (line_data[0] fall)
   * - Input hold
     - -0.0040 (line_frame_number[1] fall)
     - -0.0019 (line_frame_number[1] fall)
     - -0.0007 (line_frame_number[1] fall)
   * - Output setup
     - -0.0092 (dbru_data[27] fall)
     - -0.0047 (dbru_data[41] fall)
     - -0.0028 (dbru_valid fall)
   * - Output hold
     - +0.0029 (frame_data[56] fall)
     - -0.0034 (dbru_data[24] rise)
     - -0.0015 (dbru_data[27] rise)

The table gives the worst difference of the model's slack from the flat one in ns, at the port named, over 1,332
slacks of 342 ports in func and 1,340 in shift at each corner. A negative figure means that the model is
pessimistic. The figures are revision C's, from run handoff-views-2, and both modes gave the same ones except where
shift is named. Revisions A and B gave the same func figures at ss and ff in run handoff-views-1, except -0.0016 ns
for the output hold at ff on revision A.

Bad inputs
^^^^^^^^^^

``make handoff-check-bad`` shows each read-back failing on the views of the layout folder (``FLOW_DIR``, revision
A's by default), and passes only if every read fails, the SDC and model reads with the reason expected. It renames
frame_ready in the func SDC at ss (``tests/cases/handoff/unmatched_port.sed``), feeds the mode constraints
themselves, and reads each mode's ss SDC as its tt SDC. It rebuilds the abstract as the layout tool writes it, with
every layer blocked over the whole die (``full_die_obstruction.awk``), and moves the frame_ready pin by 1 um
(``moved_pin.awk``). It lowers the rising setup table of line_valid against clk_line in the func model at ss and
that of scan_en against clk_reg in the shift model at ss by 0.1 ns (``altered_arc.awk``), and reads each mode's ss
model as its tt model. In run handoff-views-2, on a copy of revision C's layout:

::

    abstract read-back of build/try/handoff/layout/bad/full_die.lef
    Error: handoff_lef_check.tcl, 199 obstruction nwell (0.000 0.000) (2545.180 1697.280) enters the keep-out
    abstract read-back failed as expected
    abstract read-back of build/try/handoff/layout/bad/moved_pin.lef
    Error: handoff_lef_check.tcl, 159 pin frame_ready of the abstract lacks the layout's shape met3 (2544.380 559.150) (2545.180 559.450)
    abstract read-back failed as expected
    model read-back of build/try/handoff/layout/bad/altered_arc_ss_100C_1v60.lib in func at ss_100C_1v60
    Error: handoff_model_check.tcl, 158 1 port slacks differ by more than 0.020 ns or are timed on one side only, first: line_valid setup rise at clk_line: slack 4.3996 from the model against 4.2979 flat
    model read-back failed as expected
    model read-back of build/try/handoff/layout/bad/altered_arc_shift_ss_100C_1v60.lib in shift at ss_100C_1v60
    Error: handoff_model_check.tcl, 158 1 port slacks differ by more than 0.020 ns or are timed on one side only, first: scan_en setup rise at clk_reg: slack 17.7910 from the model against 17.6908 flat
    model read-back failed as expected
    model read-back of build/try/handoff/layout/handoff/gtc_deframer_ss_100C_1v60.lib in func at tt_025C_1v80
    Error: handoff_model_check.tcl, 158 1284 port slacks differ by more than 0.020 ns or are timed on one side only, first: dbru_data[0] setup rise at clk_line: slack 2.5301 from the model against 5.0215 flat
    model read-back failed as expected
    model read-back of build/try/handoff/layout/handoff/gtc_deframer_shift_ss_100C_1v60.lib in shift at tt_025C_1v80
    Error: handoff_model_check.tcl, 158 1292 port slacks differ by more than 0.020 ns or are timed on one side only, first: dbru_data[0] setup rise at clk_line: slack 26.0702 from the model against 28.5615 flat
    model read-back failed as expected
    read-back of build/try/handoff/layout/bad/unmatched_port.sdc in func at ss_100C_1v60
    Error: handoff_check.tcl, 35 reading the views and build/try/handoff/layout/bad/unmatched_port.sdc gave 3 messages, first: Warning 366: unmatched_port.sdc line 16, port 'frame_ready_late' not found.
    read-back failed as expected
    read-back of constraints/gtc_deframer_func.sdc in func at ss_100C_1v60
    Error: handoff_check.tcl, 27 constraints/gtc_deframer_func.sdc: source is no plain SDC command of this hand-off
    read-back failed as expected
    read-back of build/try/handoff/layout/handoff/gtc_deframer_func_ss_100C_1v60.sdc in func at tt_025C_1v80
    Error: handoff_check.tcl, 72 dbru_data[0] setup slack 6.602698 against 5.021487 with the project's constraints
    read-back failed as expected
    read-back of build/try/handoff/layout/handoff/gtc_deframer_shift_ss_100C_1v60.sdc in shift at tt_025C_1v80
    Error: handoff_check.tcl, 72 dbru_data[0] setup slack 30.142702 against 28.561487 with the project's constraints
    read-back failed as expected

PLOAMu queue
------------

Revisions A and D hold one whole PLOAMu message besides the one being delivered, where the interface description
asks for two, so while ploam_ready is low the third message in a row is dropped whole and counted in PLOAM_DROPS and
BURST_STATUS bit 8. Neither can take a change:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Configuration
     - Why the queue is not changed
   * - Revision A
     - It is the frozen base of the changes after netlist freeze, whose RTL and scripts stay as they are.
   * - Revision D
     - It is the base on which later fixes are made in metal alone, and its base layers stay.

ECO 1 and revisions B, C and D1 carry ECO 5, and the compact and the low-power derivative the four-buffer queue.
Both hold two messages besides the one being delivered. With ECO 5 a message that begins while three are held is
dropped even if a slot frees before its CRC byte (interface description, PLOAMu messages).

With revision A or D, keep ploam_ready high during bursts. A message then leaves in four cycles after its commit,
and the next one cannot commit sooner than six cycles later, because its 13 bytes take 6.5 line words, so no
message finds a message waiting. This follows from the rule above and was not run as a case of its own.

Revisions
---------

Revision A and revision B have the same pins, outline, macros, power grid and clock tree, so one LEF fits both. The
differences are functional, and the ID register reads the same in both. The compact behaves as revision A and has
its ports on the same edges in the same order, but it needs its own LEF, Liberty and SPEF, because its outline,
keep-out, clock tree and wiring are its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Behaviour
     - Revision A
     - Revision B
   * - Header with 2 corrected errors in PRE-SYNC
     - Confirms SYNC, frame delivered
     - Restarts PRE-SYNC, frame not delivered
   * - Correctable header in SYNC whose frame overruns the allocation
     - Frame delivered truncated and its packet marked in error, GEM_OVERRUNS counts it
     - Not delivered, HUNT; counted in hec_uncorrectable and GEM_OVERRUNS, BURST_STATUS bits 5 and 10
   * - BURST_STATUS bit 12
     - Reads 0
     - Set when a burst's delimiter offset is greater than +8 bytes
   * - Burst record to the per-ONU counters, BURST_STATUS bit 2
     - As specified
     - One clk_line cycle later

Revision C
----------

Revision C is revision B with ECO 3, made on revision B's routed database for the next stepping. It takes revision
B's slot as it is. Its abstract equals revision B's byte for byte, with the same 348 pins and 470 pin shapes, the
same obstructions and keep-out and the same pin antenna figures, so the LEF that fits revisions A and B fits it too.
That comparison was made in run handoff-revc-1 on revc-layout-6, the earlier layout of ECO 3 that signoff-revc-1
signed off. On the current layout, revc-layout-8 (signoff-revc-2), the release 1.4 build found the abstract equal to
revision B's again, in 2,950 lines with no pin antenna figure different (runs/release-1.4.rst).
ECO 3 adds 163 cells to revision B's layout and resizes one (the delineator's buffer after syndrome[6], at drive
4), moving or removing none: 127 edits beside the grant tracker, 33 of them flip-flops, and 36 buffers from repair. The macros, pins, power grid and clock tree are revision B's, but
the netlist, timing models, SPEF and GDS are revision C's own, and you must take all four from revision C's views.

Function
~~~~~~~~

Every port, the register map and the ID register are revision B's. ECO 3 changes only how the grant tracker searches
for the delimiter after it retires a grant, as the interface description gives under Revision C:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Behaviour
     - Revision B
     - Revision C
   * - Delimiter in the first one to three words of a window that opens two line words or fewer after a window with
       no burst
     - Not found, and that grant is retired as missed too (DELIM_MISSED counts both)
     - Found, and the burst is delivered with its LAST_BURST offset from its own grant's start
   * - Grant whose window passes with no match
     - Retired on the line word after the window's last word
     - Retired on the window's last word, so its pop, the DELIM_MISSED update and grant_ready come one clk_line
       cycle earlier

After back-to-back retires of late, stale or impossible grants, the pops, grant_ready and the retire and miss
counters can also lead revision B's. For the chip this means that the downstream framer can see grant_ready rise
one cycle earlier after a missed window, so the framer must take grants by the valid/ready handshake alone and must
not count on the cycle in which grant_ready rises. In the lock-step comparison of the two revisions' RTL (run
lockstep-revc) that was the only difference on the existing bench runs: 63 grant_ready edges one cycle earlier in
the errors run, with every frame, DBRu, PLOAMu and register read equal.

Timing model
~~~~~~~~~~~~

Time the chip with revision C's own Liberty views. Each clock pin's min and max clock tree path lies within 5 ps of
revision B's at every corner, so a chip tree balanced to revision B needs no change. Most port arcs moved by a few
picoseconds. The largest change is at line_frame_start and line_frame_number, whose hold slack at ss is 0.10 ns lower
and setup slack 0.09 ns higher (0.04 ns and 0.03 ns at ff). Twelve of ECO 3's flip-flops joined the two clock leaves
of the line input's frame number and word index registers, whose fanout went from 4 and 6 to 11 each, so the clock
reaches those registers 0.10 ns later at ss. Their hold slack stays at +0.67 ns or more at ss and +0.17 ns at ff.
grant_ready's clock-to-output is 23 ps later at ss. The worst port slack of each kind (setup and hold, rise and fall)
lies within 10 ps of revision B's at ss and ff. These figures come from run handoff-revc-1 on revc-layout-6, the
earlier layout of ECO 3. The views of the current layout, with ECO 5 (``make handoff-revc`` at commit 09caf0c), read
back within 20 ps of flat timing at every port, 9.2 ps at worst, at ss in both modes. Inside the block, setup at ss
is +0.235 ns against revision B's +0.197 ns (signoff-revc-4, signoff-revb-4).

Views
~~~~~

The views are written by the scripts that write revision B's, from revision C's routed database, and read back the
same way. The figures below come from the views of the layouts with ECO 5 (commit 09caf0c), written and read back
by ``make handoff-revb`` and ``make handoff-revc``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - Made by
     - Read back on the layout with ECO 5 (commit 09caf0c)
   * - GDS
     - ``make revc``, KLayout merge of the final DEF with the macros' GDS
     - Not read back. Sign-off's drc and lvs passed on it in the whole sign-off signoff-revc-4.
   * - LEF
     - ``make handoff-revc``, with the keep-out cut out by ``flow/handoff_lef.tcl``
     - Against revision C's final DEF and, by ``make revc-abstract-check``, against revision B's abstract and final
       DEF: 348 pins and 470 shapes matched, keep-out (0, 1,271.6) to (425.68, 1,697.28) um free, an L of
       4,138,680 um2, and all 2,950 compared lines equal, with no pin antenna figure differing
   * - Liberty
     - ``make handoff-revc``, as for revision A
     - 1,332 slacks of 342 ports within 9.2 ps of flat timing at ss and 2.8 ps at ff, the same worst figures as
       revision B
   * - Netlist, SPEF, SDC
     - ``make handoff-revc``, as for revision A
     - The table below, with no endpoint differing from the mode constraints (12,644 endpoints in func, 18,443 in
       shift)

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Corner
     - Revision B setup / hold
     - Revision C setup / hold
   * - func
     - ss_100C_1v60
     - +0.197 / +0.484 ns
     - +0.235 / +0.488 ns
   * - shift
     - ss_100C_1v60
     - +7.641 / +0.484 ns
     - +7.641 / +0.488 ns
   * - func
     - ff_n40C_1v95
     - +1.794 / +0.104 ns
     - +1.793 / +0.104 ns
   * - shift
     - ff_n40C_1v95
     - +10.938 / +0.104 ns
     - +10.938 / +0.104 ns

These read-back figures are those of ``make handoff-revb`` and ``make handoff-revc`` on the layouts with ECO 5
(commit 09caf0c). They equal the routed timing of those layouts within 1 ps, and the whole sign-offs signoff-revb-4
and signoff-revc-4 gave the same worst setup and hold. Run handoff-views-2 ran the hand-off bad inputs on revision
C's views before ECO 5 (see Read-back above).
``make revc-abstract-bad`` shows the abstract comparison and its read-back failing on revision C's abstract with
frame_ready moved by 1 um.

Revision D
----------

Revision D has revision C's function before ECO 5 and is a new layout in revision C's slot, for a stepping that takes
later fixes in metal alone. Its abstract equals revision C's, with the same 348 pins and 470 pin shapes, the same
obstructions and keep-out. Only the pin antenna figures differ (771 of them), because they follow each layout's own
wiring, so the chip's antenna check must read revision D's own LEF. Every other view (netlist, Liberty, SPEF, GDS) is
revision D's own. The ID register reads 0x47544301 as in revisions A to C, and the lock-step of its RTL with revision
C's before ECO 5 finds every output equal in every cycle (run lockstep-revd-1).

The base carries 23 groups of spare cells (368 cells, of them 46 scan flip-flops in the chains) and a stepping
number in metal. A later revision made from it, such as revision D1, changes only mcon to met3 and keeps every cell,
pin and the clock tree, so its abstract and clock pins stay as revision D's.

Insertion delay
~~~~~~~~~~~~~~~

Revision D's clk_line tree has 13 levels and 865 buffers against 12 and about 750 in revisions A to C, because the
layout is its own, and its clock arrives later than revision C's. The clock tree paths of the timing models differ by
more than the 0.1 ns that a chip tree balanced to revision C could absorb:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - clk_line, min and max paths
     - clk_reg
     - Mean clk_line arrival at the flip-flops
   * - ss_100C_1v60
     - +0.37 to +0.52 ns
     - +0.02 to +0.05 ns
     - 3.86 ns (revision C 3.41 ns)
   * - tt_025C_1v80
     - +0.23 to +0.27 ns
     - 0.00 to +0.03 ns
     -
   * - ff_n40C_1v95
     - +0.16 to +0.18 ns
     - 0.00 to +0.02 ns
     -

If you move from revision C to revision D, rebalance the chip's clk_line tree to revision D's Liberty views, which
carry these paths, and time the port paths again. The figures come from ``make revd-clock-paths`` on the views of
revision D's signed-off layout (signoff-revd-1).

Revision D1
-----------

Revision D1 is revision D with ECO 4 and ECO 5, made in metal alone: BURST_STATUS bit 13, the ID 0x47544302 and
the PLOAMu queue's three slots, as the interface description gives them. Every cell, pin, the clock tree and the
scan chains are revision D's, and only mcon, met1, via, met2, via2 and met3 change, so revision D's abstract fits it
and its clock pins keep revision D's insertion delay. Take the netlist, Liberty views and SPEF from revision D1's own
views (``make revd1-handoff``), because the two ECOs change the connections of 68 nets, use 26 spare cells and five
cells of revision D's own logic, and lay out again the wiring of 172 nets, sign-off's count of nets rerouted. Against
revision C, which carries ECO 5 as well, the lock-step of the RTL finds only reads of BURST_STATUS bit 13 and of ID
different (run lockstep-revd1-2). Software that reads ID tells revision D1 from revisions C and D by its low byte.

Revision D1 as built at release 1.4 (commit 7537fc8) carried ECO 4 alone, with the one-message queue and the same ID.
If you took its views, take them again.

Low-power derivative
--------------------

gtc_deframer_lp is revision A with the clocks of its macro ports and of its long-held registers gated. Its ports,
pins, port budgets, mode constraints, modes, resets, initialization sweep and register map are revision A's, so
everything above holds for it except the figures given here. It has its own synthesis, scan chains, placement,
clock tree and routing in revision A's outline, keep-out, macro places and power grid. Its sign-off configuration
is signoff/gtc_deframer_lp.toml, and its final layout is run lp-layout-2 (runs/lp-layout.rst).

``make lp-layout`` builds the layout in ``build/lp``, and ``make lp-handoff`` writes its views into
``build/lp/handoff`` and reads them back as for revision A. ``make lp-abstract-check`` compares its abstract with
revision A's, and ``make lp-clock-paths`` its clock tree paths.

Views
~~~~~

The abstract equals revision A's in every statement except 641 pin antenna figures, which follow the derivative's
own wiring. The chip can therefore place either block in the same slot with the same pins, obstructions and
keep-out, but your antenna check must read the derivative's own LEF when it sits in the slot. The read-back
against revision A's final DEF matched all 348 pins and 470 shapes.

The Liberty, SPEF, netlist and GDS are the derivative's own, and the figures here are those of run lp-layout-2. Its
timing models lay within 0.020 ns of its flat
timing at every port (worst 11.4 ps at ss and 4.8 ps at ff), and its hand-off SDC read back with sign-off's slacks:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - func setup / hold
     - shift setup / hold
   * - ss_100C_1v60
     - +0.444 / +0.515 ns
     - +6.957 / +0.515 ns
   * - ff_n40C_1v95
     - +1.768 / +0.125 ns
     - +10.837 / +0.125 ns

Scan has revision A's nine chains and lengths (eight of 692 or 693 flip-flops on clk_line, 86 on clk_reg), with
scan_en as the test enable of every clock gate. The chains are stitched on the derivative's own placement, so
generate its test patterns from its own netlist.

Insertion delay
~~~~~~~~~~~~~~~

Each clock pin's min and max clock tree path in the derivative's Liberty differs from revision A's by the figures
below, in ns (derivative less revision A, the largest over each table, ``make lp-clock-paths`` on the views of
signoff-lp-2's layout).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Corner
     - clk_line max rise
     - clk_line min rise
     - clk_line max fall
     - clk_line min fall
     - clk_reg, largest
   * - ss_100C_1v60
     - +0.144
     - +0.180
     - +0.065
     - +0.215
     - +0.133
   * - tt_025C_1v80
     - +0.127
     - +0.080
     - +0.062
     - +0.099
     - +0.067
   * - ff_n40C_1v95
     - +0.085
     - +0.047
     - +0.044
     - +0.061
     - +0.045

The registers' mean latency lies within 0.1 ns of revision A's at ss and ff (clk_line +0.080 and +0.030 ns, clk_reg
+0.039 and +0.008 ns), but the timing models' paths at ss and tt reach up to 0.180 ns later on the rising edge and 0.215 ns on the
falling edge's min path. A
chip tree balanced to revision A's views therefore needs a rebalance, or the port paths timed again, at ss. Time the
chip with the derivative's own Liberty views, which carry these paths.

Power
~~~~~

On the workload at tt_025C_1v80 the derivative takes 33.58 mW (run signoff-lp-1) against revision A's 49.32 mW
(run release-1.1-a), so four instances take about 134 mW instead of 197 mW. Each draws about 18.7 mA a rail.
The saving rests on the macros' typical-only Liberty views, which charge energy on clock edges alone, so a port
whose clock stops in deselected cycles draws nothing in them. A deselected port of the real macro still draws some
power, and glitch power is left out, so the figure is an estimate. The static IR drop is in the table under Power
above, within revision A's on both rails, and the chip grid keeps the same share.

runs/power-lp.rst splits the power by group, SRAM port and unit against revision A's.
