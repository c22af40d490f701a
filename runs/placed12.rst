Placed timing of the 1.2 netlist
================================

Release 1.2's netlist places with a worst setup slack of -215.0 ps (run int2), where release 1.1.1's placed at
-96.3 ps (run r111), and it maps with 222 SLVT cells where 1.1.1's had 1,649. Both runs used the flow of
ca1685e. int2 synthesised the RTL of bc09950 and r111 that of ee7c26b, and the inputs of every stage up to the
tree stage are equal by content apart from the netlist. Placed figures are at SS with ideal clocks, placement
parasitics and the flow's constraints (``scan_en`` free), as the place stage reports them. The tree stage's
repair recovers setup in both runs, to +5.0 ps in r111 at the tree stage and to +6.5 ps in int2 at global
route. This record gives the cause of both differences. Both start in synthesis, and the SLVT count has no
part in the placed slack.

SLVT count
----------

The count is fixed in synthesis. ABC maps the flat netlist for delay at 889 ps, and the synthesis script leaves
buffering to placement, so ABC sees every high-fanout net unbuffered and misses its target by far in both
runs. It maps the cells of the path that it takes as critical in SLVT. In 1.1.1's netlist that path runs
through the staging copy enables. Four nets of 256 loads each, decoded from the ``launch_slot`` compare,
select the staging multiplexer, and 972 SLVT AO21x1 cells hang on them. Of the 1,649 SLVT cells, 991 have a
``quarter_q`` register of ``u_stage`` in their fan-out. Item V4 of the NTD design review takes that compare out
of the copy enable. ABC's critical path then starts at the fanout of ``core_rst`` (770 loads), and the
staging multiplexer is mapped in LVT.

Placement does not add SLVT cells. Its repair sizes cells and buffers nets but runs no timing repair, and each
run loses two SLVT cells there. The count also swings with small edits of the RTL. 1.1.1's RTL with the V8
change alone maps with 6,434 SLVT cells, and with the V4 change alone with 146. The staging registers did not
suffer from the lower count, since their worst placed path has +77.8 ps in int2 against -54.9 ps in r111.

Worst setup slack
-----------------

The placed WNS is set by one gate of the gather's start logic, which neither RTL change touches. The beat-take
condition of ``ntd_gather`` (``latent_take``) joins the abort, reset and active terms, whose registers sit near
the south edge, with the head marks of lanes 1 to 3, whose registers sit under the latent pins at the north
edge. In 1.2's netlist ABC put the abort term and the three head marks into one OR5 cell (``_67597_``), whose
fifth input also comes from a cell at the north edge. Placement put the cell beside those four drivers at
(204.7, 116.5) um. The abort term therefore climbs 107 um from the south edge to this cell and comes back 106 um
to the start logic at y = 10.7 um, through two buffers. From the OR3 output to the AO21 output this takes
339.2 ps (int2)::

   pin                              cell                   x um   y um  arrival ps
   cfg_abort$_SDFFE_PN0P_/QN        SDFHx1_ASAP7_75t_L    212.3   18.8     79.4
   _67594_/Y                        OR3x1_ASAP7_75t_L     172.5    9.0    174.0
   place8111/Y                      BUFx10_ASAP7_75t_L    173.2   10.1    210.8
   _67597_/D                        OR5x1_ASAP7_75t_L     204.7  116.5    253.9
   _67597_/Y                        OR5x1_ASAP7_75t_L     204.7  116.5    329.1
   place8062/Y                      BUFx6f_ASAP7_75t_L    204.3  110.8    368.2
   _67598_/Y                        AO21x2_ASAP7_75t_R    156.9   10.7    513.2
   _70818_/Y                        OA211x2_ASAP7_75t_L   170.6    9.6    675.1
   fanout12045/Y                    BUFx2_ASAP7_75t_L     103.8   13.9    981.0
   u_gather.mask_q[13]$_DFFE_PP_/D  SDFHx1_ASAP7_75t_L     95.3   12.3   1047.9

In 1.1.1's netlist no cell joins the head marks with the abort term, and the path from ``cfg_abort`` to
``u_gather.mask_q[13]`` has +133.4 ps (r111). The registers sit at the same places in both runs: ``cfg_abort``
at (212.3, 18.8) and (210.2, 14.4) um, ``mask_q[13]`` at (95.3, 12.3) and (105.7, 4.5) um, and lane 1's head
mark at (203.8, 118.9) and (205.9, 114.9) um (int2 and r111).

Of int2's 528 failing endpoints, 334 have their worst path through ``_67597_``: the gather's wave registers
(``mask_q``, ``gathered_q``), the lane heads and tails, ``head_tag`` and ``head_age``. They carry -38.4 ns of the
-43.2 ns of TNS. The other 194 endpoints have a worst slack of -102.9 ps and -4.8 ns of TNS, against r111's
-96.3 ps and -10.3 ns over all of its 347. r111's worst paths run from ``next_slot[0]`` to
``u_array.weight_word_q``, and these registers have +17.6 ps in int2.

A smaller part lies in the buffering of the start net, which loads the wave registers. In int2 it reaches 109
sinks through four buffer levels that placement inserted, and the segment from the OA211 output to the AND2
input takes 315.0 ps. In r111 the net that loads the same registers reaches 96 sinks through two levels, in
176.8 ps. Why placement buffered the two nets so differently was not examined.

The logic depth of the worst paths is alike: 10 logic cells and 8 buffers in int2, 10 and 7 in r111. The
difference lies in the wires, with 541.8 um of hops and 146.7 ps of wire delay in int2 against 265.1 um and
53.7 ps in r111, and in the cells that drive the long hops. No cell on either worst path is SLVT.

RTL or synthesis
----------------

The logic of ``latent_take`` and ``start`` is the same in both RTL versions. The V8 change alters only the next
state of a register that ``start`` loads (``candidate_pick_q`` in ``ntd_seq``), and the V4 change only the
staging copy enable and the register ahead of it. To separate the two changes, 1.1.1's RTL was synthesised again
with each change alone. 935c1fa holds the V8 change alone, and the V4 change alone is 52f1f57's RTL change
applied to ee7c26b. Both variants carry the OR5 join of the three head marks on the path from ``cfg_abort`` to
``mask_q[13]``, and 1.1.1's RTL does not. The join is therefore ABC's restructuring of the flat netlist after an
edit elsewhere, not a consequence of either change's logic. The synthesis script, its ABC delay target (889 ps, a
BUFx2 driver and a 3.9 fF load) and the libraries are the same in both runs, and the stage input lists of
floorplan, power grid, scan swap, placement and the tree stage differ only in the netlist.

The tree stage's timing repair removes most of the difference. In int2 it took WNS from -266.8 to -23.5 ps with
propagated clocks (351 cells resized, 267 of them by threshold voltage, 39 buffers, 4 clones), and in r111 from
-227.1 to +5.0 ps (233 resized, 179 by threshold voltage, 11 buffers). int2's worst path at global route, the
enable of ``u_gather.u_wave_gate`` at +6.5 ps (record Clock tree of release 1.2, section Runs), still passes
``_67597_``, now with every cell on it in SLVT.

Figures
-------

Synthesis of each RTL with the flow's script (flat, ``ROWS`` = 3), ABC's own delay estimate from its ``stime``
report, and whether a cell on the path from ``cfg_abort`` to ``mask_q[13]`` takes all three head marks:

================================= ======== ====== ====== ========== ========
RTL                               cells    SLVT   RVT    ABC delay  OR5 join
================================= ======== ====== ====== ========== ========
ee7c26b, release 1.1.1 (r111)     57,668   1,649  838    2,671.8 ps no
935c1fa, V8 alone                 57,697   6,434  3,882  3,247.3 ps yes
ee7c26b with V4 alone             56,433   146    63     1,850.5 ps yes
bc09950, release 1.2 (int2)       56,357   222    64     1,841.4 ps yes
================================= ======== ====== ====== ========== ========

SLVT cells in each database, counted from the cell masters without tap and boundary cells:

================== ================== ==================
Stage              int2               r111
================== ================== ==================
synthesis          222 of 56,357      1,649 of 57,668
placement          220 of 62,996      1,647 of 64,285
tree stage         464 of 66,510      1,800 of 67,683
global route       587 of 66,636      not run
================== ================== ==================

Placement's repair, from the logs of the two stages. The place stage runs ``repair_design`` only, and no
``repair_timing``:

====================================== ================================ ================================
Step                                   int2                             r111
====================================== ================================ ================================
timing-driven pass 1                   2,935 buffers in 937 nets,       3,047 buffers in 935 nets,
                                       416 cells resized                415 cells resized
timing-driven pass 2                   707 buffers in 517 nets          765 buffers in 535 nets, 8 resized
``repair_design`` before legalizing    458 buffers in 306 nets,         474 buffers in 318 nets,
                                       20 resized                       10 resized
placer's worst slack, both passes      -4e-09                           -4e-09
====================================== ================================ ================================

Placed timing (the worst 20 endpoints of both runs are kept beside this record as its path excerpt):

====================================== ========================= ===========================
Figure                                 int2                      r111
====================================== ========================= ===========================
WNS                                    -215.0 ps                 -96.3 ps
TNS                                    -43.2 ns                  -10.3 ns
failing endpoints                      528                       347
failing endpoints under -100 ps        243                       0
worst path                             ``cfg_abort`` to          ``next_slot[0]`` to
                                       ``u_gather.mask_q[13]``   ``u_array.weight_word_q[90]``
logic cells, buffers on it             10, 8                     10, 7
cell delay, wire delay                 901.3 ps, 146.7 ps        874.6 ps, 53.7 ps
hops                                   541.8 um                  265.1 um
SLVT cells on it                       0                         0
``cfg_abort`` to ``mask_q[13]``        -215.0 ps                 +133.4 ps
worst into ``u_gather.mask_q``         -215.0 ps                 -20.2 ps
worst into ``head_tag``                -179.8 ps                 +21.9 ps
worst into ``u_array.weight_word_q``   +17.6 ps                  -96.3 ps
worst into the staging registers       +77.8 ps                  -54.9 ps
enable of ``u_gather.u_wave_gate``     -7.6 ps                   +42.5 ps
====================================== ========================= ===========================

Cell delay counts the launching register's clock to output and the drivers' delay into their wires' load,
wire delay the interconnect alone. Hops are the Manhattan distances between the cells of consecutive stages.

Runs and commands
-----------------

The stage reports, logs and input lists of int2 and r111 were read: synthesis logs and summaries, the place
stage's log, placer log and timing reports, and the tree stage's log and timing report. The placed figures
come from ``flow/placed_compare.tcl``, run once on each placed database from the repository root with the
constraints of ca1685e. ``THROUGH`` names the pin whose failing endpoints are counted (``_67597_/Y`` in int2)::

   DB=<build>/ntd/place/ntd.odb OUT=<folder> THROUGH=_67597_/Y PLATFORM=$FLOW_HOME/platforms/asap7 \
     MACROS="fakeram7_64x256 fakeram_256x128 fakeram7_128x64" THREADS=2 SDC=flow/constraints/ntd.sdc \
     openroad -no_splash -exit flow/placed_compare.tcl

Its WNS and TNS equal the place stage's own report in both runs. The cell positions, the drivers of
``_67597_`` and the sinks below the start net were read with short OpenROAD queries on the same databases, and
the SLVT counts by stage with a loop over the instances' masters. The fan-out cones of the SLVT cells and the
cells that join the head marks with the abort term were found by a short Python reading of the synthesised
netlists.

The synthesis variants ran ``flow/synth.tcl`` of ca1685e with the Makefile's settings in a scratch folder, on
the RTL of ee7c26b, bc09950 and 935c1fa and on ee7c26b's RTL with the change of 52f1f57 applied. The runs on
ee7c26b and bc09950 wrote netlists equal byte for byte to r111's and int2's.

Not checked
-----------

* The variants were synthesised only. Their placed timing is not known, and neither is the reason inside ABC
  for the join, beyond its appearing with either change.
* The timing-driven placer's net weights were not read, and the worst slack of -4e-09 that both placer logs
  print was not traced.
* No fix was tried. The tree stage's repair already meets setup at global route in int2, and the join stays
  on its worst path there.
* r111 stopped after the tree stage. Its global route folder holds a database older than its placement, from
  an earlier run in the same folder, and was not used.
* Hold, routing, sign-off and the power cost of the SLVT cells were not examined.
