First full pass
===============

The first full pass took the design from synthesis to a routed GDS and ran the whole sign-off on it. It ran
twice. The trial route took the trial netlist (commit deb6eb0) through the new clock-tree and routing stages as
far as detailed routing, to find the faults of the scripts. The pass proper (``pass1``) took the frozen RTL
(commit f6a9697) with the scripts as corrected, from a new synthesis to the GDS, in a build folder of its own,
at eight threads.

Trial route
-----------

Six faults of the new stages showed on the trial netlist, each fixed before the pass proper.

* The FF corner read two releases of the RVT ``SIMPLE`` library, since the glob also matched a later one, and
  OpenSTA warned of arcs missing between them (``STA-1111``). Every library is now read at the platform's
  release.
* The SRAM clock pins first took the nearest tree buffer whose arrival led the registers' mean. Four SRAMs
  landed on one level-4 net, one landed on a gated net of the staging buffers, and a macro's 25 fF clock pin
  slowed the net that it joined, so ``u_tile1`` was clocked 1 ps after the mean instead of 80 ps ahead. Each
  SRAM now has a BUFx8 of its own beside its clock pin, fed from the ungated tree at a tap chosen with the wire
  delay to the macro counted.
* The incremental global route after repair stopped with ``GRT-0116`` (congestion), although the first route
  had no overflow and the repair added only 96 hold buffers. The route is now made again in full, which takes
  33 s.
* ``filler_placement`` stopped with ``DPL-0050`` (no fillers for LVTN), since it was given RVT fill only. It now
  takes fill and decap of all three threshold voltages.
* ``detailed_route -bottom_routing_layer`` is no longer accepted (``DRT-0509``). The layers are now set by
  ``set_routing_layers``.
* The own scan shift check found two drivers on every ``scan_out`` pin of the written netlist. Synthesis had
  put a buffer between the RTL's tie-low and each port, and scan stitching removed only a tie that drove the
  port directly. Stitching now sweeps the buffers and the tie that drive nothing.

The trial route also showed that the outline came out at 44.8% and not 46%, since the core height was rounded
up to the next multiple of 2.16 um. It is now the nearest multiple, 46.4% on the frozen netlist.

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR DPL-0050] No fillers found for LVTN.
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
   failure: chain 0 scan_out[0] has 2 drivers (_108817_/Y of BUFx2_ASAP7_75t_L, u_requant.bias_q[6][14]$_DFFE_PP_/QN of SDFHx1_ASAP7_75t_L)

Pass proper
-----------

The pass ran at commit 41ba9be, whose stage scripts equal those that each stage read when it ran. The frozen netlist came to 63,088 cells (5.6% SLVT) by the flow's count and 60,609 by sign-off's. The outline
was set from it at 46.4% (core 254.88 x 127.44 um, die 259.20 x 131.76 um). The whole flow ran with
``make gds`` at eight threads and took 161 minutes, 150 of them from the start of detailed routing's pin
access to its end.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Result
   * - placement
     - setup -5.9 ps at SS with ideal clocks, 2 endpoints (``slab0_wdata[96]``, ``u_regs.waves_q[31]``); eight
       chains of 1,170 flops
   * - clock tree
     - setup +5.1 ps, hold +9.9 ps (flow constraints, estimated parasitics), 2,714 hold buffers; SRAM clocks
       lead the registers' mean by 47 to 82 ps at FF
   * - global route
     - no overflow, 25.2% of the resources, 726 mm; setup -50.8 ps before repair and +3.3 ps after it, hold
       +5.5 ps, 45 more hold buffers; 72,186 cells, 50.3% of the core
   * - detailed route
     - violations by iteration 21,975, 2,534, 1,577, 40, 4, 4, 0; 597 mm of wire, 797,753 vias; 106,427 fill
       and decap cells
   * - final, own extraction
     - setup -2.0 ps (2 endpoints, ``cmd_active_mask`` into ``u_seq.mask_q``), hold +2.9 ps; GDS of 181 cells
       from KLayout with no cell left empty but the SRAMs

Of the 5,435 buffers on hold paths in the routed database (counted from each chain's first buffer to its
loads), 2,064 feed a scan input, 1,170 the recirculating input of an enable mux and 737 a flop's data pin
directly. The chains are stitched by placement, and a shift path between neighbours has only the clock-to-output
delay against the hold time and the skew.

Sign-off
--------

``signoff run signoff/ntd.toml --record -j 10`` ran on the final database and GDS in 29 minutes. It ran both
modes (``func`` and ``shift``) at SS, TT and FF, in the run's own checkout, which has no lock folder beside it, so
the lock check had nothing to compare there (it passes in the project's own checkout). The run recorded its
figures in ``signoff.csv``.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 74 s
           fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[13], apb_pwdata[14], apb_pwdata[15] and 14 more
   FAIL  electrical   6 of 13 items passed, 246 s
           fail slew/func/SS: 62 pins over; worst _070121_/A1 0.3595 ns (at most 0.32), _070161_/A1 0.3594 ns (at most 0.32)
           fail slew/func/FF: 95 pins over; worst _070121_/A1 0.3798 ns (at most 0.32), _070161_/A1 0.3797 ns (at most 0.32)
           fail port_buffers: 85 ports meet logic with no buffer or pad between: apb_penable, apb_pready, apb_psel, apb_rst_n, cmd_material[0] and 80 more
   FAIL  slack        35 of 36 items passed, 252 s
           fail output_setup/func/SS: -0.014552 ns (at least 0), _108704_/QN to res_data[0]; 1 of 395 endpoints miss, by 0.01455 ns in all
   PASS  lvs          7 of 7 items passed, 493 s
   PASS  ir           2 of 2 items passed, 961 s
   PASS  routing      6 of 6 items passed, 1247 s
   PASS  gatesim      24 of 24 items passed, 1316 s
   PASS  clocks       16 of 16 items passed, 1458 s
   PASS  drc          3 of 3 items passed, 1459 s
           note: the deck ran on 73 of the die's 364 windows; --seed draws others
   FAIL  rtl          5 of 6 items passed, 1685 s
           fail registers: 97 of 9398 registers' next states differ from the RTL: u_requant.stage1_value_q[1][0], u_requant.stage1_value_q[1][10], ...
   figures: ... setup_slack_ns=-0.014552 hold_slack_ns=0.002063 ... power_mw=57.121 ...
   SIGNOFF FAIL ntd (not signed off): 22 passed; failed: rtl, structure, slack, electrical; open: mutants, goals; not applicable: lock, frozen, antenna, levels, faults, record

Twenty-two checks passed, among them LVS, DRC on the windows that it drew, routing, the grid, IR drop (1.28% on
VDD at the 63 bump feed points of ``signoff/bumps.toml``), power (57.1 mW), clocks, equivalence of the final
netlist with the synthesised one, crossings and the bench on both netlists. Hold is met by 2.1 ps.

The failures and what follows from each:

* ``structure``: the two ignored address bits and the seventeen write-data bits that no register holds are
  unread by design. They are now listed under ``[[allow]]`` with that reason, and ``--only structure`` then
  passed (7 of 7).
* ``slack``: one output, ``res_data[0]``, misses by 14.6 ps at SS. The result FIFO's read select drives 76 loads
  through one BUFx10, 134 ps to the next gate, ahead of the output mux. Open, for an ECO on the routed database.
* ``electrical``: 62 to 95 pins over Liberty's 320 ps slew, the worst on an 82-load net that placement repair
  buffered and routing lengthened, since no repair runs after detailed routing; and 85 ports without a buffer,
  since the flow buffers no port. Open, for the ECO and the next placement.
* ``rtl``: every point that differs is in ``u_requant.stage1_value_q``, which synthesis renamed from eight
  33-bit words into two 132-bit ones. The check appears to pair the netlist's word 1 with the RTL's column 1 by
  name. This is a reading of the names, not a proof; equivalence with the synthesised netlist and the bench on the
  final netlist both pass. Open, for synthesis to keep register names at the next pass.
* ``mutants`` and ``goals`` stay open as listed before (25 of 30, and the four-row wave time).

Each open item stands in ``signoff/pending`` with its figure.

The project's own checks ran on the final database with ``make own_checks`` and all passed, each failing on
its broken copy as it must: scan shift through the eight chains of 1,170 flops, the four-state simulation, SLVT
at 10.6% of 72,186 cells, and 46.4% utilization for the scan-inserted netlist (50.3% with the tree and repair
buffers). The clock report on the extracted layout puts every interface's port registers within 25 ps of the
mean arrival at both corners (limit 30 ps), and the SRAMs 47 to 82 ps ahead of it at FF and 70 to 152 ps at SS.
``make views`` wrote the GDS, the LEF abstract, Liberty at SS, TT and FF (each in a session of its own, without
driving cells), the netlist, the SPEF and the SDC of both modes. Flat timing across levels does not apply to a
block of one level.

After the unread inputs were allowed and the open items listed, ``make signoff`` ran the command again on the
same layout (run pass1-signoff, 09:00 to 09:28 UTC, eight checks at a time, beside a CI run):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 74 s
   OPEN  electrical   6 of 13 items passed, 511 s
   OPEN  slack        35 of 36 items passed, 514 s
   OPEN  mutants      1 of 2 items passed, 1880 s
   OPEN  rtl          5 of 6 items passed, 1976 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN ntd (not signed off): 24 passed; open: mutants, rtl, slack, electrical, goals; not applicable: lock, frozen, antenna, levels, faults

Not checked
-----------

* ``make signoff`` as one command from a clean checkout did not run. The stages ran as ``make gds``, then the
  command, then ``make clock_report own_checks views``, in the same checkout. ``make signoff`` then ran there
  at commit f038047, with the stages already built, and ended as below; the own checks passed again.
* DRC ran on 73 of 364 windows, as the command draws them.
* The hold buffers were not reduced. The flow repairs hold with a 10 ps margin at the tree, which the count
  above reflects.
* The SRAM taps were chosen from only three ungated tree buffers, since the tap search stops at the tree's
  delay buffers (``delaybuf_*``), which it does not recognise. The leads came out within the window all the
  same.
* Power and IR rest on the SRAMs' typical-only views and the requirements' macro power figures, so both are
  estimates.
