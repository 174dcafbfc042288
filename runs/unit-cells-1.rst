unit-cells-1: cells of each unit against the plan
=================================================

The frozen RTL was synthesized at the slow corner with the units of the plan kept as modules (``make unit-cells``,
the block's own synthesis settings otherwise), to compare each unit with its planning estimate. The block's
netlist itself stays flat; this run only counts.

==================== ========= ============
Unit                 Estimate  Synthesized
==================== ========= ============
line_input           300       109
delimiter_search     2,500     1,627
burst_aligner        400       130
grant_tracker        2,500     1,164
burst_parser         2,500     1,215
ploam_queue          1,000     920
dbru_queue           5,500     3,385
gem_delineator       6,000     4,143
reassembly           6,500     4,991
error_counters       1,200     873
reg_file, reg_bridge 3,000     1,598
reg_port             600       92
top level                      43
Total                32,000    20,290
==================== ========= ============

Every unit is under its estimate. The queues come nearest (ploam_queue at 92%, error_counters at 73%), because their
storage is flip-flops as planned. The estimates for the compare, parse and register logic were two to six times
what the logic needs. The kept borders cost 245 cells against the flat netlist (20,045, run signoff-2). The planned
size of the specification is corrected to about 20,200 cells on the strength of this and runs/dbru-depth.rst.
