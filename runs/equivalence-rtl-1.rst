equivalence-rtl-1: equivalence of the stitched netlist
======================================================

The first proof of the stitched netlist against the RTL ended without an answer: no relation between the
registers was found, and the prover asked for the reset to be named, suggesting rst_line_n=0 and rst_reg_n=0
(the log lines are in tools/log_excerpts.rst).

Without a reset, the registers without one (the holding registers of the register bridge, the queue
storage) may start in states that the RTL cannot reach. The job now names both resets. A second try with
registers paired one to one then failed on an open bit of the reference: the reference findings name an x,
from a read in ``reassembly_output_queue.v`` that can pass the end of its array, where the netlist may
hold any value. The job now lets an x of the reference take any value whenever the findings name one, and
the proof passed in under a minute. The check also failed, as it must, on a copy of the netlist with one
NAND gate turned into a NOR gate.
