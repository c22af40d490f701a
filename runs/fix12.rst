Tree stage of release 1.2: hold, clock-gate enables, SRAM leads and ``scan_en``
===============================================================================

Run int2 (record Clock tree of release 1.2) took release 1.2's netlist through the new tree to global route with
four misses: setup +6.5 ps at global route on a clock-gate enable, 2,295 hold cells, three SRAM leads under their
window, and chain 7's ``apb_clk`` flops untimed in the mode ``scan_enable``. Run rc1, the full build of that
flow, is recorded apart (record Run rc1). This record finds the cause of each
and follows the fixes through the tree stage and global route. Every run here takes release 1.2's RTL (bc09950)
at eight threads, from a placement equal to int2's; times are UTC on 2026-12-22 and 12-23. The figures are the
flow's own reports and scripts on estimated parasitics; nothing here is signed off.

Runs
----

=========== ======= ================================================================================================
Run         Ended   Flow
=========== ======= ================================================================================================
fix12a      23:06   bc09950's flow, writing the database before the tree stage's hold repair; its tree database
                    equals int2's byte for byte
fix12b      23:49   as fix12a, and clock gates moved for their enables after the setup repair, SRAM leads read
                    again after legalisation
fix12c      00:33   as fix12b, and branches that take data input ports kept ahead of the target
fix12d      01:00   as fix12c, and hold repair with the RVT delay cells (fb9dd31's flow)
fix12d-grt  01:10   fix12d's tree taken through global route
r111b       01:10   fb9dd31's flow (one comment word older) on release 1.1.1's RTL (ee7c26b), from an empty
                    ``build/`` to global route
fix12e      01:42   as fix12d without the port branches' lead, to global route (fix12e-grt, 01:58)
fix12f      02:45   3522ec8's flow with the ``scan_en`` tree's nets renamed (8bd0b60), from placement to
                    global route
r111c       02:50   the same flow on release 1.1.1's RTL, from an empty ``build/`` to global route
=========== ======= ================================================================================================

A run between fix12a and fix12b had its tree script edited while it ran and ended on a Tcl error; it is not
used.

Hold cells by class
-------------------

``flow/hold_classes.tcl`` (``make hold_classes``) reads the tree stage's database before hold repair, with the
stage's state at that point (estimated parasitics, M5 clock wires, the constraints read after the estimate),
and classes each endpoint whose FF hold slack is under the repair's margin of 10 ps by its worst path. It then
reads the stage's output, follows each hold cell forward through buffers, hold cells and logic to the
registers, gates, SRAMs and ports it feeds, and gives the cell the commonest class among those endpoints.
Shift paths end on an ``SI`` pin, within one leaf when both registers hang on one clock net; functional paths
end on a register's ``D``; port paths start at an input port.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 12 10 10 10

   * - Class
     - fix12a endpoints
     - fix12a cells
     - fix12c endpoints
     - fix12c cells
     - fix12d cells
     - fix12e cells
   * - shift, within a leaf
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - shift, between leaves
     - 236
     - 266
     - 211
     - 247
     - 211
     - 230
   * - functional
     - 179
     - 264
     - 282
     - 386
     - 367
     - 267
   * - clock-gate enable
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - SRAM, in or out
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - input port
     - 1,176
     - 1,663
     - 1,187
     - 1,338
     - 585
     - 593
   * - not reached
     - 
     - 6
     - 
     - 3
     - 3
     - 10
   * - all
     - 1,591
     - 2,199
     - 1,680
     - 1,974
     - 1,166
     - 1,100

Input ports are the largest class. Their deficit is 24.5 ps an endpoint on average in fix12a (28,763 ps over
1,176), and the capturing registers sit 3.3 ps before the budgets' reference register at FF, so the cause is
not where the tree puts them. A port's hold counts from the reference register, the one nearest the mean
clock arrival (section Reference of the port budgets of the integration notes), with the early derate of 5% on
its clock path and the late one on the capturing register's, and no common path is credited between the two.
On about 190 ps of insertion at FF that is about 19 ps; with 8 ps of uncertainty, about 4.5 ps of hold time
and the margin of 10 ps, the path from the port needs about 40 ps and has 22 (the driving cell, the port
buffer and the wire). Between two registers the common path's credit removes most of the same derate.

Every cell of the repair was a ``BUFx2_ASAP7_75t_R``, about 7 ps at FF, so a port took two to four. The
repair takes one cell type for a whole run, the one with the most hold delay per area among the buffers of
the least leaky threshold voltage. The global route and eco stages freed the LVT delay cells, which that
rule never reaches, and the tree stage had freed none since 09e06ac, whose diff dropped the line while keeping
its comment. On fix12b's database before hold repair, with the RVT delay cells freed in a scratch session, the
repair took 1,091 ``HB4xp67_ASAP7_75t_R`` in place of 2,158 ``BUFx2_ASAP7_75t_R``. Every stage that repairs hold
now frees the RVT delay cells (``flow/repair_limits.tcl``). fix12d's tree stage ended with 1,166 hold cells, 585
of them on port paths, and fix12e's, without the port lead below, with 1,100, 593 of them on port paths.

Keeping the port branches ahead of the target (fix12c) helped less. The plan named the eight ``u_lat_in`` entry
gates as port heads but found no better tap for them within its four passes; the effect came from the
balancing, which no longer raises the 139 leaves whose registers mostly take ports. The port cells fell from
1,663 to 1,338 and the functional ones rose from 264 to 386, since the entry registers then launch earlier into
the gather. With the delay cells the lead cost more than it saved (fix12d 1,166 cells, fix12e without it
1,100), so it was taken out again (3522ec8).

Shift paths within a leaf all pass, since ``flow/scan_order.tcl`` keeps each leaf's members together and the
common path's credit covers their clocks. Of the steps from one leaf to the next, 236 fail (fix12a), with a
mean skew of +2.1 ps and a 0.8 ps wire from ``QN`` to ``SI``: the two clock paths part near the top of the
tree, so the derates on their separate parts and the 8 ps of uncertainty exceed a register's clock-to-output
delay. The worst are steps into registers clocked 30 to 40 ps after the launching one, such as
``u_stage.g_buf[1].g_row[0].g_quarter[1].quarter_q[32]`` into ``u_gather.slot_shifts_q[1][3]`` (-31.4 ps). Why
the chain order makes those steps was not examined.

The repair's margin
^^^^^^^^^^^^^^^^^^^

The margin of 10 ps at the tree and global route came from run closure (record Estimate against route): 10 ps is
the 99.9th percentile of the error from the global route's estimate to the routed layout at FF. ``make correlation`` on run rc1 (global
route against the final layout, flow bc09950) gives the error again: at FF, 175 endpoints lay within 0 to 12 ps
at the estimate, and the routed layout read them at worst 2.26 ps worse (99th percentile 2.26 ps, median 0.99 ps
better); at SS none lay in that band, and no endpoint was negative after routing at either corner. The error
that set 10 ps (9.82 ps at the 99.9th percentile in run closure) has shrunk to about a quarter, so 5 ps would
cover it. The margin stays at 10 ps: sign-off read hold +5.5 ps at FF on rc1, the eco stage's ECO route took
3.5 ps of the 9 ps that its repair left, and a lower margin at the tree stage and global route has not been
run through routing. A smaller margin is the next lever on the hold cells, and an open item.

Clock-gate enables
------------------

int2's worst path at global route was the enable of ``u_gather.u_wave_gate`` from ``cfg_abort``. Its launching
register hangs behind ``u_regs.u_config_gate`` and is clocked late, and the plan had left the gate's 68
registers 25 ps before the mean, inside its tolerance, so the gate's own clock came 184 ps before the launch at
SS. Half of the path is one OR5 cell that ABC built of the abort term and the north-edge head marks (record
Placed timing of the 1.2 netlist), which the clock cannot mend.

The plan's slacks before repair say little (the same enable read -250.8 ps at the plan's step in the run that was
not used), so the
tree stage now calls ``plan_gate_enables`` after its setup repair: a gate whose enable has under 30 ps moves to a
later trunk tap by what it lacks, as far as the paths from its registers to the rest of the block keep 30 ps,
and no further than the plan's tolerance past the registers' mean. In fix12b to fix12d it moved
``u_wave_gate`` from ``clknet_leaf_6_core_clk`` to a balancing buffer's net: the enable went from -23.5 to
-7.0 ps after the setup repair, its registers from 290.5 to 302.2 ps at SS, and their paths out of the branch
from 62.1 to 49.9 ps. The two other gates under the bound, ``u_first_word_gate`` (11.7 ps, its registers already
29 ps after the mean) and lane 0's ``u_entry1_gate`` (6.5 ps, a port branch), had no room to move. The tree
stage's worst setup went from -25.6 ps (fix12a) to -12.2 ps (fix12d), now on ``u_regs.errors_q[31]``.
At global route (fix12d-grt) the enable has +19.4 ps, against +6.5 ps in int2.

SRAM leads
----------

The leads of the SRAM clock pins changed after each SRAM's own search: in fix12a ``u_act0`` measured 63.5 ps at
its hook-up and 52.1 ps at the end of the stage, since the later hook-ups load the nets above its tap and
legalisation moves the buffers that stand beside a tap's driver. The leads are now read again after
legalisation, and an SRAM outside the window searches again, for two rounds at most. In fix12d the leads were
71.2, 65.0, 58.3, 55.2, 62.7 and 65.3 ps (``u_act0``, ``u_act1``, the slabs, the tiles). The slabs stand in
the die's corners, 121 and 128 um from the earliest trunk buffer, and two BUFx12 from it give at most 60 ps;
no hook-up of the search reaches the window there.

``flow/sram_paths.tcl`` (``make sram_paths``) reads each SRAM's worst setup and hold slack into its inputs and
out of its read data at SS and FF, and the lead range that keeps all of them at the flow's margins (setup 5 ps,
hold 10 ps). On fix12a's tree database, estimated, every SRAM allowed 50.5 to 110.0 ps at FF, bound below by
``u_act1``'s input hold (25.8 ps at FF at a lead of 66.3 ps). On run rc1's routed and extracted layout
(``make sram_paths`` on its final database) the leads were 60.1 to 71.1 ps at FF, every SRAM path kept the
margins (the least: ``u_act1``'s input hold at FF, 26.0 ps), and the six macros together allowed 45.1 to
112.9 ps. The window is therefore derived again from these paths, as 50 to 105 ps at FF (NTD specification,
section Clock tree), and the clock report judges it there; the tree's search keeps aiming at 60 to 72 ps. On
that record the row of ``signoff/pending`` for the tree-stage miss is closed: rc1's clock report on the final
database read 60.1 to 71.1 ps, inside the old window as well.

``scan_en`` into chain 7
------------------------

In the mode ``scan_enable`` ``scan_en`` now counts from ``apb_clk`` as well as from ``core_clk``, with the same
440 ps budget, and its change is timed at chain 7's 65 ``apb_clk`` flops on ``apb_clk`` at 10 ns (2599af7).
The ``core_clk`` reference into the ``apb_clk`` flops and the ``apb_clk`` reference into the ``core_clk`` flops
and gates are false paths, each being the change that the other reference times on the capturing clock. On
int2's global-route database with estimated parasitics, all 65 paths are timed: setup +8,900.8 ps at SS, hold
+139.6 ps at FF and +219.1 ps at SS.

Sign-off refused both ways of bounding the cross references. With the false paths (2599af7), on rc1's
layout, its ``constrained`` check failed: ``crossings/scan_enable: core_clk to apb_clk: no bound on the paths
to apb_addr[10]$_DFFE_PP_/SE, apb_addr[11]$_DFFE_PP_/SE and 63 more; apb_clk to core_clk: no bound on the paths
to _99703_/SE, _99704_/SE and 9353 more``. With a bound of one 10 ns tester period on them (5adfc1d), on rc1n's
layout, ``constrained`` passed and its ``sdc`` check failed: ``limits/scan_enable: set_max_delay: 10 (at most
0.889)``. The command holds every crossing bound to the functional 0.889 ns in the test mode too, where both
clocks run at 10 ns and no tree can meet 0.889 ns on top of the 440 ps budget. The item is a ``tool:`` row in
``signoff/pending``, and ``make chain7_report`` (``flow/chain7_report.tcl``) stands in: on rc1's routed layout
and SPEF, one corner a session, all 65 paths timed on ``apb_clk``, setup +8,947.6 ps at SS, hold +175.7 ps at
SS and +110.6 ps at FF. In the mode ``func`` it fails (0 of 65 timed), as ``make chain7_report_fails`` shows.

Correction: the bar of 0.889 ns on every ``set_max_delay`` came from the specification's limits file, which
applied the functional crossing bound in every mode, and not from a fault of the command, so the ``tool:``
reason of the two rows was not true. The limits file has dropped that bar; the rows, ``make chain7_report``
and ``flow/chain7_report.tcl`` are gone, and sign-off times the 65 paths itself. The figures above stay as
recorded.

Global route
------------

Global route of the 1.2 netlist, fix12d-grt against int2 (the flow's reports at the stage's end: setup with the
global route's estimate, hold over both corners):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - int2
     - fix12d-grt
     - fix12e-grt, fix12f
   * - setup, worst
     - +6.5 ps
     - +15.4 ps
     - +15.0 ps
   * - worst path
     - ``cfg_abort`` to the enable of ``u_gather.u_wave_gate``
     - ``event_errors[0]`` to ``u_regs.errors_q[31]``
     - into ``u_array.g_row[1].g_col[4].u_mac.product_q[14]``
   * - enable of ``u_wave_gate``
     - +6.5 ps
     - +19.4 ps
     - over +20 ps (not among the worst 40)
   * - worst into ``u_stage`` (item V4)
     - +18.9 ps
     - +19.8 ps
     - over +20 ps (not among the worst 40)
   * - hold, worst
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
   * - overflow
     - 0
     - 0
     - 0
   * - wire length
     - 736,893 um
     - 737,373 um
     - 732,905 um
   * - cells
     - 65,921
     - 64,847
     - 64,774
   * - hold cells
     - 2,295
     - 1,224
     - 1,153

fix12f, the final flow of this record (the ``scan_en`` nets renamed), gave the same figures as fix12e at global
route. The goal of +15 ps at global route is met, with no margin in fix12e; no clock-gate enable from where the
plan hung its gate is among the worst paths (``u_first_word_gate``'s enable is the worst gate, +18.6 ps, its
registers clocked 28 ps after the mean by the plan). The hold cells are 1,153 at global route against the goal of
1,200 in the final database, which leaves 47 for the eco stage (it added 51 in rc1): the goal is at risk.

Robustness on release 1.1.1's netlist
--------------------------------------

Release 1.1.1's netlist through fb9dd31's flow (r111b), from an empty ``build/``: setup +15.5 ps and hold +9.9 ps
at global route, no overflow, 745,772 um of wire, 66,272 cells with 1,385 hold cells (1,213 at the tree stage).
Through the final flow (r111c): setup +15.0 ps (into ``head_age[17]``) and hold +10.0 ps at global route, no
overflow, 744,738 um, 66,281 cells with 1,420 hold cells (1,199 at the tree stage); its worst gate enables are
those of two ``u_stage`` quarter gates, +15.9 and +16.4 ps. The clock report of r111c's tree stage meets every
goal: insertion 328.5 ps mean and 83.2 ps spread at SS, SRAM leads 57.6 to 71.9 ps at FF (window 50 to 105),
1,199 hold cells (goal 1,200), none on SRAM read data, no register on an upper net and no single-load cell ahead
of a tenth of the registers. On 1.2's netlist (fix12f) the same report reads 315.3 ps and 83.5 ps, leads 55.8 to
71.9 ps, 1,100 hold cells, and meets every goal. The latent group lies 38.2 ps from the mean at SS in r111c
(17.6 in fix12f), within sign-off's 44.45 ps.
