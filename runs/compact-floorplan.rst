compact-floorplan: revision A's rows in the 2:1 outline, chosen from three candidates
======================================================================================

The compact takes revision A's netlist into 5,532 sites by 465 rows, a die of 2,564.96 um by 1,286.56 um
(3,299,975 um2). The height drops by 411 um against revision A, and nearly all of it comes out of the band
between the macro rows, which shrinks from 713 um to 299 um. Before the first compact placement, revision A's
global route (make compact-crossings, on the revision A layout of this build) was cut at x = 800.4 um and
1,642.2 um, both through a map macro and a south macro, on a routing-cell edge. Every guide on met1 or met3 that
reaches across the cut is one horizontal wire.

============================ ======= ======= ======= ======= =========================================
Cut, layer                   rev. A  rev. A  compact compact
                             tracks  demand  tracks  demand
============================ ======= ======= ======= ======= =========================================
x 800.4, met1                2,509   190     1,302   169
x 800.4, met3                1,254   209     650     174     strip under the south row: 91 of 167
x 1,642.2, met1              2,509   591     1,302   262
x 1,642.2, met3              1,254   449     650     208     band: 178 of 439
============================ ======= ======= ======= ======= =========================================

Revision A's busiest cut (x 1,642.2 um, the reassembly spine over u_context0) carries 449 met3 and 591 met1
wires. Set against the compact's tracks at the same cut, that is 69% of met3 and 45% of met1 (53% of met1 after
the 0.15 adjustment). The band alone holds 439 met3 tracks against revision A's 417 band wires there, so the
strip under the south row has to stay: it carries 30 of revision A's met3 crossings at this cut and 80 of 209 at
x 800.4 um, where the register interface runs under the counters. The counts therefore keep two rows with the
100 um strip, and leave the two remedies of the plan that give up strip for band (mirrored counters) or move the
crossing traffic (counters east) to be judged by placement and global route.

Three candidates (runs compact-candidate-1 to 3) were laid out to global route on the work tree of commit ec75167,
whose floorplan script then had the outline and counter parameters of commit 124ef25 but not yet the pin order.
Each had FLOW_CONFIG name a file that sources flow/compact.tcl and sets the override shown.

================================== =================== =================== =================== ===========
Figure                             1: counters west    2: counters west    3: counters east,   revision A
                                   R0 (plan's rows)    MX, 14 um off the   R0, beside the
                                                       south edge          contexts
================================== =================== =================== =================== ===========
override                           none                counter_orient MX   counter_side east
placed worst slack, ss             +0.141 ns           -0.450 ns           -0.021 ns           +0.418 ns
header loop, syndrome to next      +0.961 ns           +0.504 ns           +0.969 ns           +1.041 ns
position, placed
correlator (delimiter search),     +3.571 ns           +3.376 ns           +3.905 ns           +3.589 ns
placed
global route after repair, ss      +0.399 ns           +0.500 ns           +0.514 ns           +0.434 ns
global route overflow              none                2 edges, 2 tracks   1 edge, 1 track     none
tightest area                      116%, 1.5% of die   114%, 1.7%          117%, 2.6%          115%, 1.0%
                                   over 100%
congestion map                     candidate-1         candidate-2         candidate-3         revision-a
================================== =================== =================== =================== ===========

The worst placed path of every candidate is a burst-record counter of gem_delineator (br_hec_corrected,
br_hec_uncorrectable), the same endpoint as revision A's. Mirrored counters give their port-0 pins to the band,
and the placed header loop came out 0.46 ns worse than candidate 1's. Counters moved east free a full-height
column under the keep-out, but the placer left it almost empty, and the crossing demand at x 800.4 um went up
from 172 to 298 met3 wires. Both overflowed at global route, which the flow stops on. Candidate 1 routed with no
overflow and is the compact's floorplan.

The final floorplan is candidate 1 with revision A's pin order (flow/compact.tcl, PIN_ORDER_DEF set to revision
A's final DEF): every pin keeps its edge and its place in the order, the west and east pins shrunk into their
shorter regions and the south pins at revision A's places. The scan pins therefore no longer move under the chain
ends after stitching. Run compact-route-1 (commit b1449bb):

================================== ===================== =====================
Figure                             compact-route-1       revision A (this build)
================================== ===================== =====================
placed worst slack, ss             +0.139 ns             +0.418 ns
header loop, placed                +0.822 ns             +1.041 ns
correlator, placed                 +3.324 ns             +3.589 ns
header loop, global route          +0.692 ns             +0.688 ns
correlator, global route           +3.373 ns             +3.780 ns
global route overflow              none                  none
tightest area                      118%, 1.8% of die     115%, 1.0% of die
detailed route violations          0                     0
routed timing, setup ss / hold ff  +0.301 / +0.109 ns    +0.547 / +0.104 ns
================================== ===================== =====================

The front end's paths come from scripts/front_end_paths.tcl on the placed and globally routed databases, in one
slow-corner session with the functional constraints. The congestion maps (runs/compact-congestion*.png) are
written by scripts/congestion_map.py from scripts/congestion_map.tcl: each routing cell shows the crossings of its
busier edge over the tracks in that direction (white under 50%, yellow to red up to 100%, magenta above, macros
grey). They count tracks without the pins' and rails' blockages, so the router's own overflow figure above is the
one that decides; they show where the demand lies. Free pins gave +0.458 ns of routed setup on the same floorplan
(a first layout of the compact, before the pin order), so revision A's pin order costs about 0.16 ns here.

Not done: the candidates were not taken to detailed routing, and their overflow was not worked on.
