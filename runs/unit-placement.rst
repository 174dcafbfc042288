unit-placement: where each unit sits in the final layouts
=========================================================

``make unit-picture`` and ``make compact-unit-picture`` (scripts/unit_picture.py) read a final DEF and draw every
placed standard cell, with the flip-flops and clock gates coloured by their unit, the macros, the keep-out and the
pins. doc/placement.png and doc/placement_compact.png are their pictures. The script also prints, for each unit, the
spread and centroid of its flip-flops and the pull on it, which is the mean over the unit's nets of the centre of
whatever else each net reaches (pins, macro pins and other units' cells). Unit names come from the flip-flops'
instance paths. Combinational cells have flat names, so each is given the unit that most of its neighbours have,
through nets of fanout 32 or less. The cell counts and the pull therefore rest on that assignment and are
estimates, while the flip-flop figures are exact.

Both DEFs are release 1.1's clean build (commit 61168f9): revision A's of run release-1.1-a, rebuilt from release
1.1's scripts and byte-identical to release 1.1, and the compact's of run release-1.1-compact. The script is
commit 3bdea4a. Coordinates are in micrometres, the flip-flop spread is the 5th to 95th percentile, and the strip is
x < 640 um, the west quarter of the die.

::

    placed standard cells: 31329, in x < 640 um: 588 (1.9%)        (revision A)
    flip-flops and clock gates: 5747, in x < 640 um: 51
    placed standard cells: 31441, in x < 640 um: 792 (2.5%)        (compact)
    flip-flops and clock gates: 5747, in x < 640 um: 126

Pins
----

The pin placer sets each interface's pins inside the region of its edge. In both layouts they landed here:

========= ====== ===== ========================= =========================
Pins      Edge   Count Revision A                Compact
========= ====== ===== ========================= =========================
line_*    west   20    y 66 to 744               y 66 to 744
clk_line  west   1     y 465                     y 465
grant_*   north  58    x 431 to 515              x 434 to 517
frame_*   east   80    y 543 to 688              y 535 to 638
dbru_*    east   50    y 517 to 925              y 516 to 805
ploam_*   east   35    y 599 to 739              y 574 to 674
reg_*     south  79    x 1,180 to 1,272          x 1,180 to 1,272
scan_*    south  19    x 771 to 2,311            x 771 to 2,311
========= ====== ===== ========================= =========================

line_data and line_valid take y 66 to 125, at the south end of the west edge beside the strip under u_counters0.
Only line_frame_start and line_frame_number (y 740 to 744) and clk_line sit higher. The register pins lie at the
east end of their region (the south edge up to half the die width), below the gap between u_counters1 and
u_context0.

Revision A
----------

========================= ===== =========== ========= ========== ========== =========== ===== ===========
Unit                      Flops x p5-p95    y p5-p95  Centroid   Pull       Strip flops Cells Strip cells
========================= ===== =========== ========= ========== ========== =========== ===== ===========
line_input                34    641-959     78-802    784, 443   752, 427   0           227   76
delimiter_search          177   1,092-1,230 236-471   1,155, 376 1,178, 345 0           1,990 0
burst_aligner             26    1,128-1,196 480-549   1,169, 521 1,176, 509 0           233   0
grant_tracker             513   573-1,090   652-1,145 814, 892   938, 846   51          1,825 320
burst_parser              244   823-1,453   54-906    1,164, 639 1,250, 605 0           1,709 0
gem_delineator            262   839-1,992   35-824    1,512, 644 1,535, 604 0           5,639 0
reassembly                201   1,396-2,119 84-647    1,658, 354 1,818, 579 0           2,579 24
reassembly/u_packer       217   2,008-2,155 623-764   2,091, 691 2,066, 686 0           1,222 0
reassembly/u_write_buffer 248   1,713-2,167 539-647   1,920, 579 1,930, 577 0           1,630 0
reassembly/u_output_queue 643   2,214-2,398 547-724   2,306, 634 2,206, 625 0           2,140 0
ploam_queue               398   1,822-1,973 683-840   1,893, 762 1,953, 715 0           1,516 0
dbru_queue                1,940 1,242-1,447 419-930   1,343, 686 1,522, 676 0           5,689 0
error_counters            343   748-1,148   17-201    928, 83    820, 135   0           1,382 152
reg_file                  267   1,193-1,331 139-420   1,264, 248 1,217, 305 0           1,638 0
reg_bridge                144   1,188-1,519 49-580    1,306, 117 1,355, 206 0           757   0
reg_port                  86    1,180-1,320 24-65     1,251, 39  1,245, 34  0           347   0
reset_line                2     1,142-1,147 55-57     1,144, 56  1,031, 52  0           10    3
reset_reg                 2     1,217-1,222 38-43     1,219, 41  1,217, 31  0           4     0
========================= ===== =========== ========= ========== ========== =========== ===== ===========

Compact
-------

========================= ===== =========== ======== ========== ========== =========== ===== ===========
Unit                      Flops x p5-p95    y p5-p95 Centroid   Pull       Strip flops Cells Strip cells
========================= ===== =========== ======== ========== ========== =========== ===== ===========
line_input                34    604-1,011   75-653   759, 360   714, 370   11          279   111
delimiter_search          177   1,102-1,261 62-270   1,173, 181 1,195, 168 0           2,002 1
burst_aligner             26    1,130-1,248 275-318  1,214, 298 1,198, 297 0           243   0
grant_tracker             513   510-970     528-901  706, 711   842, 665   115         1,798 495
burst_parser              244   767-1,374   24-723   1,114, 430 1,162, 449 0           1,753 0
gem_delineator            262   786-1,959   30-748   1,385, 534 1,442, 488 0           5,701 0
reassembly                201   1,433-2,122 84-626   1,674, 336 1,818, 514 0           2,446 23
reassembly/u_packer       217   1,997-2,160 614-756  2,088, 686 2,049, 665 0           1,430 0
reassembly/u_write_buffer 248   1,688-2,167 537-634  1,919, 572 1,944, 582 0           1,721 0
reassembly/u_output_queue 643   2,212-2,425 544-702  2,318, 621 2,223, 610 0           2,204 0
ploam_queue               398   1,751-1,923 631-783  1,830, 712 1,882, 691 0           1,384 0
dbru_queue                1,940 1,029-1,400 348-767  1,200, 548 1,367, 531 0           5,402 0
error_counters            343   714-1,052   33-106   874, 69    815, 110   0           1,367 145
reg_file                  267   1,187-1,390 49-247   1,303, 131 1,250, 148 0           1,626 0
reg_bridge                144   1,188-1,471 27-495   1,366, 91  1,369, 154 0           766   0
reg_port                  86    1,173-1,423 14-33    1,301, 22  1,277, 22  0           421   0
reset_line                2     1,103-1,113 44-46    1,108, 45  960, 35    0           14    3
reset_reg                 2     1,215-1,226 27-27    1,220, 27  1,218, 23  0           4     0
========================= ===== =========== ======== ========== ========== =========== ===== ===========

Why the units sit there
-----------------------

The flow fences no unit. Global placement is timing driven with a target density of 0.60, so it spreads the cells
only as far as that density needs and otherwise keeps every cell near what it connects to. The fixed anchors are
the pins and the macros, and the units hang from them through their strongest links (nets shared, from the same
run):

::

    u_delimiter_search   u_reg_file 640, u_burst_aligner 146, u_grant_tracker 60, u_gem_delineator 31
    u_line_input         u_grant_tracker 180, u_error_counters 104, u_delimiter_search 45, pins line 20
    u_grant_tracker      u_burst_parser 261, u_line_input 123, u_delimiter_search 69, pins grant 52
    u_reg_port           u_reg_bridge 163, pins reg 79, u_reset_reg 10, u_reg_file 3
    u_error_counters     u_gem_delineator 213, u_burst_parser 93, u_counters1 88, u_counters0 88

- The register pins hold reg_port at the south edge (1,251, 39) and reg_file just above it (1,264, 248). The
  register file holds the delimiter's configuration (cfg_delim_pattern, cfg_delim_mask and cfg_delim_threshold,
  53 flip-flops), and each pattern and mask bit feeds the comparators of all 16 offsets. That is the delimiter
  search's strongest link by a factor of four, and it puts the search at (1,155, 376), with those 53 flip-flops at
  (1,218, 287) in its midst. The front end therefore sits in the column between u_counters1 (east face at
  x 1,090) and u_context0 (west face at x 1,455), rising from the register pins into the band.
- The line input splits in two. Its data register (li_data, 16 flip-flops) lies at (685, 98) in the strip under
  u_counters1, on the way from the line pins at the south end of the west edge to the delimiter search. Its word
  index and frame number (16 flip-flops) lie at (864, 784) beside the grant tracker, which times the grants from
  them.
- The grant tracker lies under u_portid_map0 and 1 at (814, 892), between the grant pins in the pocket and the
  burst parser. It is the only unit with flip-flops in the strip (51), and 320 of the strip's 588 cells are its own.
- The error counters lie in the strip below their two macros (928, 83), the output queue beside the frame pins
  (2,306, 634), and the packer, write buffer and PLOAMu queue along the east half of the band. The DBRu queue lies
  by the parser that writes it (1,343, 686), because its 1,940 flip-flops take the parser's writes on many nets and
  send only 49 nets to the east edge.

The flip-flop centroid lies within 46 um of the pull for the line input (36 um), delimiter search (39 um), burst
aligner (14 um) and delineator (46 um), and within 92 um for the burst parser. The pull uses the other units' final places, so
it shows that each unit sits where its connections are, and the anchors above show which connections start the
chain.

The west below the keep-out stays nearly empty because nothing fixed pulls logic into it. Its edge carries 22 pins,
18 of them (line_data, line_valid and rst_line_n) below y 126, and the region between the south row's top (y 511) and the keep-out (y 1,272) at
x < 640 um, 0.48 mm2, holds 210 cells. The compact keeps the same pins and the same south row, and its units sit in
the same order in a lower band: the strip holds 792 of 31,441 cells (2.5%), 495 of them the grant tracker's.

A truncated DEF and a missing one each stop the script (``make unit-picture-bad``)::

    unit_picture: section from line 9 has no END
    unit_picture: cannot read build/flow/bad/missing.def: No such file or directory
    unit picture failed on both bad inputs as expected

Revision C
----------

``make revc-unit-picture`` draws doc/placement_revc.png from revision C's final DEF, the layout that ``make revc``
builds from commit 6c3697b's scripts, with script commit 4610738. On top of the unit colours, ECO 3's cells are
marked in red: the 94 gates named eco3_* and the 33 new flip-flops of u_grant_tracker (next_window, frame_stage1,
next_valid, stage1_next, switched and next_inside_stage1, next_before_stage1 and next_relative_stage1), 127 cells in
all. They lie between x 809 and 1,095 um and y 707 and 862 um, below and east of the grant tracker's flip-flop
centroid (817, 885). The 49 buffers that the ECO's repair added keep the repair's names and are not marked.

::

    marked by '^eco3_': 94 cells, 0 of them flip-flops
    marked by '^u_grant_tracker/(next_window|frame_stage1|next_valid|stage1_next|switched|next_(inside|before|relative)_stage1)(\[|\$)': 33 cells, 33 of them flip-flops
    marked cells: 127
    placed standard cells: 31656, in x < 640 um: 588 (1.9%)
    flip-flops and clock gates: 5798, in x < 640 um: 51

A pattern that matches no placed standard cell stops the script. ``make revc-unit-picture-bad`` gives the same marks
to revision B's final DEF, which holds none of these cells::

    unit_picture: --mark '^eco3_' matches no placed standard cell
    unit picture failed on revision B's DEF as expected

Without marks the script draws as before, and revision A's picture rebuilt byte for byte equal to doc/placement.png.

Not checked
-----------

- The assignment of combinational cells to units is by majority of their neighbours. 792 cells in revision A and
  880 in the compact (mostly the clock trees) reach no unit and are not counted in any unit's cells.
- No placement with the front end fenced below the keep-out was run, so the timing and congestion such a plan
  would give are not known. Revision A's layout passes as placed.
- The low-power derivative has no final layout yet; ``make lp-unit-picture`` stops on its missing DEF.
