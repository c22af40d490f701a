Runs rel15 and rel15b
=====================

Runs rel15 and rel15b find where the tip's hold cells come from and take the count under the clock report's
goal of at most 1,200. rel15 is the tip's build from an empty folder, up to global route; rel15b is the same
placed database through a tree stage whose far-register leaf buffers stand beside their old leaf's driver, and
on to sign-off.

Run rel15
---------

``make drt`` in a clean clone of ``main`` at 6aaf6a4, ``build/`` linked to an empty folder under /var/cache,
eight threads, started at 04:16 UTC on 2026-12-25. Synthesis gave 56,337 cells and placement -173.5 ps, as in
rel14. The tree stage hung the same two far registers on leaf buffers of their own and read +5.1 ps of setup
with 1,173 hold cells; global route read +15.1 ps of setup and +10.1 ps of hold with no overflow and 1,214 hold
cells, the count that rel14 had before its eco stage. The run was stopped in its detailed route at 05:40, so
that rel15b's could have the memory.

Hold cells by the registers that they feed (``flow/hold_endpoints.tcl``; the ten largest groups of rel15's
global-route database)::

     512 u_lat_in.g_lane[].entry0_data_q[]$_DFF_P_/D u_lat_in.g_lane[].entry1_data_q[]$_DFF_P_/D
     161 u_gather.rotate_selects_q[]$_DFF_P_/D
      99 u_array.weight_word_q[]$_DFFE_PP_/D
      94 u_stage.g_buf[].g_row[].g_quarter[].quarter_q[]$_DFF_P_/SI
      43 shm_out_data[]$_DFF_P_/D
      42 head_tag[]$_DFFE_PP_/D u_lat_in.g_lane[].tail_tag_q[]$_DFFE_PP_/D
      32 u_seq.mask_q[][]$_DFFE_PP_/D
      25 u_lat_in.g_lane[].entry1_data_q[]$_DFF_P_/SI
      23 u_lat_in.g_lane[].entry0_data_q[]$_DFF_P_/SI
      14 u_array.g_row[].g_col[].u_mac.acc_q[]$_DFF_P_/SI

Cause
^^^^^

On rel15's tree each far register's BUFx4 stood at the register and was fed from the net that feeds its old
leaf, so that net carried the 80 to 100 um wire to it: ``clknet_0_u_gather.first_word_clk``, first_word's root
net, loaded 41.7 fF at the tree stage's hold repair against 25.0 fF with the buffer beside the old leaf's driver
(rel15b). The plan balances the gated branches on the nets as they stand, and the two trees differ from the first
word gate up: ``first_word[96]`` was clocked at 154.5 ps at FF in rel15 and 168.2 ps in rel15b, and the scan
order, made against the built tree, differs too. The hold cells into ``u_array.weight_word_q``, which hangs on
the ungated register tree, fell from 99 to 34 with the buffer moved; which of these differences moved those paths
was not separated. At the tree stage every other group of more than ten cells changed by at most five.

Run rel15b
----------

A second clone of ``main`` at 1a5c4aa, with rel15's synthesis, floorplan, power grid, scan swap and placement
copied in (their inputs are equal by content, so ``make`` kept them), eight threads. 1a5c4aa moves the far
registers' BUFx4 beside the old leaf's driver (``flow/clock_plan.tcl``). The tree stage ran from 04:35 to 05:14,
and global route from 05:20 to 05:42:

================================= ============ ============
Tree stage and global route       rel15        rel15b
================================= ============ ============
Setup at the tree stage           +5.1 ps      +4.9 ps
Hold cells at the tree stage      1,173        1,108
Setup, hold at global route       +15.1, +10.1 +15.2, +10.1
Overflow at global route          none         none
Hold cells at global route        1,214        1,149
================================= ============ ============

By class (``flow/hold_classes.tcl`` on rel15b's tree stage, 1,615 endpoints under the 10 ps margin at FF
before repair): input ports 1,201 endpoints, shift steps between leaves 222, functional 192; cells after repair
618 on port paths, 223 on shift steps, 266 functional, 1 reaching no endpoint that was under the margin.

With the buffer beside the driver, the far registers' clock pins sit at the end of the long wire alone. On
rel15b's global-route database, estimated, ``first_word_slab`` read 93.7 ps of clock slew at SS and 72.5 ps at FF
and ``u_gather.weight_slab`` 75.5 and 56.0 ps, against sign-off's 60 ps at TT; sizing the buffer up to BUFx24
left ``first_word_slab`` at 65.5 ps at SS, since the wire's own RC dominates. The eco stage (c63f356) therefore
hangs a register clock pin that reads more than 60 ps at SS on the routed parasitics and lies more than 40 um from
its net's driver on a BUFx4 repeater beside it, before its repairs. Tried on the global-route database with
estimated parasitics, it caught the two far registers and no other pin, and they read 14.2 and 13.5 ps at SS.
While the tree stage of rel15b ran, a ``make hold_classes`` with ``THREADS=4`` on the command line changed the
stamps' thread count and started to rebuild the clone from the floorplan; it was stopped before its tree stage
wrote a database, and the floorplan to placement were copied again from rel15, so rel15b's databases are the
eight-thread ones.

Detailed route (``make drt``, 05:44 to 07:47) took eight passes (20,423, 3,180, 2,197, 102, 2, 1, 1, 0) and 113
min by the router's count, peak 29.7 GB; other runs shared the machine during its first hour. ``make signoff``
then ran in the same clone at c63f356, which adds the eco stage's clock repeaters and changes no earlier stage's
input, so it started at the eco stage. The eco stage ran from 07:48
to 08:48 (ECO route 48 min, peak 31.8 GB); its report (``build/ntd/eco/eco.rpt``, the repeaters' net names
shortened here)::

   routed   setup 6.0 ps (scan_en low), tns 0.0 ps, hold -1.7 ps, slew, capacitance and fanout violators 2
   clock repeater clkbuf_rep_0_..._first_word_clk: register clock pins 1, worst clock slew 82.0 ps at SS before
   clock repeater clkbuf_rep_1_clknet_leaf_9_u_gather.slot_clk: register clock pins 4, worst clock slew 63.7 ps at SS before
   clock repeater clkbuf_rep_2_..._u_weight_gate.gated_clk: register clock pins 1, worst clock slew 62.1 ps at SS before
   late leaf clkbuf_rep_0_..._first_word_clk: BUFx4_ASAP7_75t_L 52.5 ps after the mean, BUFx4_ASAP7_75t_L 52.5 ps
   late leaf clkbuf_leaf_11_core_clk_regs: BUFx8_ASAP7_75t_L 40.9 ps after the mean, BUFx12_ASAP7_75t_L 39.6 ps
   late leaf clkbuf_rep_1_clknet_leaf_9_u_gather.slot_clk: BUFx4_ASAP7_75t_L 49.0 ps after the mean, BUFx4_ASAP7_75t_L 49.0 ps
   late leaf clkbuf_rep_2_..._u_weight_gate.gated_clk: BUFx4_ASAP7_75t_L 49.0 ps after the mean, BUFx4_ASAP7_75t_L 49.0 ps
   repaired setup 24.1 ps (scan_en low), tns 0.0 ps, hold 9.0 ps, slew, capacitance and fanout violators 2
   cells changed, added or moved 44, nets routed again 115
   final    setup 24.4 ps (scan_en low), tns 0.0 ps, hold 9.2 ps, slew, capacitance and fanout violators 2

Besides the two far registers, the repeater step caught four registers of a ``slot_clk`` leaf that lie more than
40 um from its driver and read 63.7 ps at SS. The six registers behind the repeaters arrive 49 to 52.5 ps after the
mean; none is a port register, so sign-off's bar on port registers does not take them, and the late-leaf step,
which sizes only the leaf buffers of its list, leaves the BUFx4 repeaters as they are and reports them. The eco
stage added 19 hold cells: the final database holds 1,168 (``flow/hold_endpoints.tcl``; rel14b 1,262).

Sign-off
^^^^^^^^

The sign-off command ran from about 09:02 to 09:44 (other runs shared the machine), with ``signoff/pending`` empty::

   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every goal of ``signoff/ntd.toml`` passed: setup +24.4 ps at SS, hold +9.2 ps at FF and +15.2 ps at SS, 44.67 mW,
65,339 placed cells, lines and branches 100%, mutants 93.3% and control mutants 100% with the access bench. The
clock slew at TT is 44.2 ps (``u_lat_in.g_lane[1].tail_tag_q[6]``), the worst data slew 293.8 ps at SS, the port
registers 35.1, 37.6 and 39.1 ps from the mean at SS, TT and FF (the same tail tag, late; bar 44.45), static IR
drop 1.47% (10.3 mV), router, DRC and LVS clean. The eco stage's last line equals sign-off's setup and hold to
within 0.05 ps.

The clock report on the final database met six of its eight goals and missed two, so ``make signoff`` exits with
an error after the verdict:

- hold buffers 1,168 (at most 1,200), met; none on SRAM read data;
- register insertion mean 312.4 ps at SS (at most 360), met; spread 106.8 ps (at most 95), missed: 284.5 to
  391.3 ps. Which register arrives at 391.3 ps was not read; the six behind the repeaters arrive 49 to 52.5 ps
  after the mean at their worse corner;
- SRAM leads 62.3 to 93.6 ps at FF (window 50 to 105), met;
- registers on nets above the leaves: 20, missed. ``clknet_leaf_9_u_gather.slot_clk`` drives its 20 other
  registers and the repeater ``clkbuf_rep_1`` that took four of them. The repeater step moves only the pins over
  its aim, which leaves a leaf net with a tree cell on it when not all of its registers are moved.

Neither miss was mended: either needs the eco stage and sign-off again, about 1.5 hours. The own checks and the
hand-off ran after it: every own check passed with its failing twin (eight chains shift their full length, no
control output unknown after both resets, SLVT 0.8% of 65,339 cells, 45.4% of the core for the scan-inserted
netlist), the hand-off views were written from this layout and read back in 11 checks, and the hand-off read
the verdict PASS and the bench's figures (a wave 3,168 cycles, the turnaround 5, the pass-through 2). ``make
signoff`` exited with 2, on the clock report alone.

Not run
-------

- The release bars (``signoff run --release``) on rel15b.
- A build of the tip (4f7e535 and later) from the tree stage: those commits change comments of
  ``flow/clock_plan.tcl``, a tree-stage input, and a build would start there.
- rel15's detailed route, eco stage and sign-off (stopped at 05:40).
