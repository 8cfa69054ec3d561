ECO revision of the top
=======================

The ECO revision is built by ``eco/txs_top_eco.tcl`` on the base top's routed and filled database. The run recorded
here used the scripts of this commit on a copy of the best routed top (the database of commit 5e8339a, with its
extraction and its partition views), in the build folder ``build/h_ecorev/eco``. It was started as
``make -f Makefile -f flow/eco_revision.mk LEVEL=txs_top eco-revision`` with ``ECO_BASE_DIR`` and ``ECO_DIR`` pointed
at copies and the partition's views taken from the same build as the base, on two cores.

Stage
-----

The stage reads the base database with its sign-off extraction and the constraints of mode ``func_eco``, and removes
the fill. The 260 egress and credit pins are moved to the north edge by the rules of the base pin order, in the order
of ``flow/pins/txs_top_eco.pins`` (0.72 to 0.99 of the edge, 248.8 to 342.1 um, credit first and then the egress bus in
bit order, west to east). Each port buffer follows its pin to the row along the core's north edge. The registers stay
in the north-east of the strip, and every other cell is locked while the moved and new cells are legalized. The moved
nets are estimated from their new placement, and ``repair_design``, ``repair_timing -setup`` (20 ps margin, mode
``func_eco``) and ``repair_timing -hold`` (5 ps, both modes) run on the whole top. Buffer removal and pin swaps are
left out, since they change nets without changing a cell. The nets of every added, resized or moved cell and of the
moved pins are routed again by ``eco_route``, the fill is placed again, and the stage writes the database, DEF,
netlist and extraction.

Estimates and the repair refusal
--------------------------------

The first trial stopped at ``repair_design``:

::

   [ERROR EST-0104] inconsistent parasitics state

Moving pins and cells through the database marks their nets' parasitics invalid, and the repair commands refuse to
start with such nets pending. The stage now estimates every net once, which clears the marks, reads the base extraction
again, and then estimates only the moved nets from their new placement. Timing reported right after the move had also
stayed at the base's figures, since the delays were not invalidated by the estimate of a single net; in this order
the moved nets show their real state (egress -364.2 ps before repair, see below).

With a setup margin of 0 the repair left the egress outputs at +1.3 ps on placement estimates. The worst path
(``egress_data[9]``) runs 110 um from its register to its pin through a ``BUFx3``, an ``INVx3`` and two ``BUFx16f``
repeaters. The margin of 20 ps (``ECO_SETUP_MARGIN``) covers the difference between these estimates and the extracted
wires, and it cost ten more cells.

Figures
-------

.. list-table:: worst slack per port group, setup at SS and hold at FF, mode ``func_eco``
   :header-rows: 1

   * - group
     - base, extracted
     - pins and buffers moved, estimated
     - after repair, estimated
     - ECO, extracted
   * - DP ingress (580)
     - +462.8 / +13.8
     - +462.8 / +13.8
     - +462.8 / +13.8
     - +462.8 / +13.8
   * - DP ready (4)
     - +472.6 / +42.6
     - +472.6 / +42.6
     - +472.6 / +42.6
     - +472.6 / +42.6
   * - bulk ingress (262)
     - +147.2 / +4.7
     - +147.2 / +4.7
     - +147.2 / +8.6
     - +147.2 / +8.6
   * - bulk ready (8)
     - +305.0 / +100.0
     - +305.0 / +100.0
     - +305.0 / +100.0
     - +305.0 / +100.0
   * - egress (259)
     - +138.6 / +49.5
     - -364.2 / +84.9
     - +20.1 / +84.9
     - +57.8 / +75.7
   * - credit return (1)
     - +259.5 / +37.2
     - -23.3 / +231.6
     - +54.0 / +169.1
     - +139.7 / +112.2
   * - whole top
     - -4.6 / +4.7
     - -364.2 / +4.7
     - +20.1 / +7.5
     - +19.5 / +7.5

The base column is the base layout timed against the ECO's budgets, with the egress pins still on the east edge.

Cells touched: 246 added, 115 resized, 258 moved and none removed, 619 against the limit of 2,500. The moved cells are
the port buffers (the two others were resized as well), the added ones are 245 repair buffers and one hold buffer,
and 22 of the resized cells changed threshold voltage only.

The clock tree is not touched. The 260 registers behind the moved ports keep their clock arrival of 456.6 to 465.0
ps (mean 460.3 ps) at SS.

Checks
------

``make eco-touched`` (``scripts/eco_touched.tcl``) lists every cell added, resized, moved or removed against the base
and fails above 2,500. ``make eco-frozen`` (``scripts/eco_frozen.tcl``) traces the clock trees from ``core_clk`` and
``ring_clk`` in both databases and compares every buffer, inverter and clock gate (master, place, orientation and the
pins it drives), and it compares every cell that the stage does not list as touched. On the stage's global-route
database both passed:

::

   PASS  touched        609 cells added, resized, moved or removed (limit 2500): 242 added, 107 resized, 260 moved, 0 removed
   PASS  clock-tree     987 clock-tree cells and ports with 6600 driven pins in the base, 0 differ in the revision
   PASS  placement      36032 cells not listed as touched, 0 of them differ from the base; 609 listed

Both failed on a bad input, a copy of that database with one clock leaf buffer and 2,000 registers shifted by one
site:

::

   FAIL  touched        2610 cells added, resized, moved or removed (limit 2500): 242 added, 107 resized, 2261 moved, 0 removed
   FAIL  clock-tree     987 clock-tree cells and ports with 6600 driven pins in the base, 1 differ in the revision: clock_core_strip_leaf_522 changed
   FAIL  placement      36032 cells not listed as touched, 2001 of them differ from the base: beat_select\[0\]_reg ...

The sign-off command's ``frozen`` check passed on the same database (ports, logic, clock tree and outline against
the base), and counted 611 cells touched (it counts the two port buffers that were moved and resized twice).

Sign-off
--------

``signoff run signoff/txs_top_eco.toml`` ran once on the stage's result, with ``-j 2`` on two cores and the build
folders given by ``-D build``, ``base``, ``partition`` and ``partition_report`` (the partition's own passing run of
the same build). Every check that had reported when this record was written passed: lock, size, design, structure,
equiv, frozen, rtl, lvs, coverage, bench, crossings, grid, placement, macros, power, electrical, parasitics, corners,
slack (36 items), gatesim (24 runs, the top bench on the revision's netlist), exceptions, clocks, constrained, sdc,
ir and routing. The worst setup path at SS in mode ``func_eco`` is +18.8 ps, from ``scan_in[40]`` into stream 3:
the setup repair's 20 ps margin also swapped the threshold voltage of five scan input buffers, so the base's -6.0 ps
there is gone in this revision.

::

   PASS  frozen       4 of 4 items passed, 815 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  rtl          6 of 6 items passed, 1600 s
   PASS  slack        36 of 36 items passed, 4704 s
   PASS  gatesim      24 of 24 items passed, 4818 s

The stage itself ran 95 minutes on a loaded machine, nearly all of it in the detailed route, which went over the
whole top twice (1,041 violations after its first pass, none after the third) and peaked at 11.9 GB.

Not run or not finished
-----------------------

- DRC, mutants, levels, goals and record had not reported when this record was written. The record check will fail
  until the revision's figures are recorded in ``runs/signoff.csv``.
- The flat timing, clock-tree, scan-flush and four-state scripts were not run on the revision.
- No hand-off views (abstract, Liberty) of the revision are built yet.
- The revision was built on the best routed top of commit 5e8339a, not on a base built from this commit's scripts.

The revision in make signoff at f092265
---------------------------------------

``make signoff`` at commit f092265 (``runs/make_signoff.rst``) made the revision from that run's base top (1,450 s on
cores 0 to 7, eight threads) and signed it off with the rest::

   ECO cells: 241 added, 114 resized, 257 moved, 0 removed
   ECO route: 873 touched nets, 632 of them routed before
   ECO route: 1 runs, 0 violations, clock tree unchanged
   SIGNOFF PASS txs_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The sign-off command counted 616 cells touched (``eco_cells_touched``), the project's script 612; the command also
counts the port buffers that were both moved and resized. The project's checks::

   PASS  touched        612 cells added, resized, moved or removed (limit 2500): 241 added, 114 resized, 257 moved, 0 removed
   PASS  clock-tree     931 clock-tree cells and ports with 6544 driven pins in the base, 0 differ in the revision
   PASS  placement      36226 cells not listed as touched, 0 of them differ from the base; 612 listed in build/txs_top_eco/eco_cells.txt
   PASS  feed points in signoff/txs_top_eco.toml match the power grid

Port slack by group, the worst over the group's ports in flat timing (both netlists, each level's extraction), from
the hand-off correlation of that run: the base in mode ``func``, the revision in mode ``func_eco``, whose budgets
differ where the pins moved (bulk inputs 555 ps against 445, egress outputs 611 ps, ``credit_return`` 555 ps).

.. list-table::
   :header-rows: 1

   * - group
     - setup SS, base (ps)
     - setup SS, revision
     - hold FF, base
     - hold FF, revision
   * - DP ingress in
     - 449.5
     - 444.7
     - 9.3
     - 9.5
   * - DP ready out
     - 500.3
     - 505.0
     - 52.0
     - 51.8
   * - bulk in
     - 230.3
     - 115.6
     - 9.5
     - 8.2
   * - bulk ready out
     - 354.3
     - 359.1
     - 96.9
     - 96.7
   * - egress out
     - 315.2
     - 84.8
     - 55.9
     - 73.8
   * - credit in
     - 371.3
     - 98.8
     - 34.4
     - 133.4
   * - ring in
     - 5546.8
     - 5546.9
     - 43.6
     - 43.6
   * - ring out
     - 5478.9
     - 5478.9
     - 152.8
     - 152.8
   * - scan in
     - 165.3
     - 160.6
     - 4.3
     - 11.9
   * - scan out
     - 194.7
     - 199.4
     - 82.9
     - 82.7
   * - resets in
     - 921.6
     - 921.6
     - not timed
     - not timed

Sign-off figures of the two: setup +55.1 ps at SS in both (an internal path, untouched by the ECO), hold +3.0 ps
(base) and +6.6 ps (revision) at FF, port skew 36.3 and 36.1 ps at SS, placed cells 28,730 and 28,971.

Clock arrivals at the registers of the moved ports, from the stage's log (SS, extracted)::

   Registers of the moved ports before the ECO: 260 registers, clock arrival 446.3 to 468.1 ps, mean 454.1 ps
   Registers of the moved ports after the ECO: 260 registers, clock arrival 446.8 to 468.1 ps, mean 454.5 ps

The revision moves no register, and ``eco-frozen`` found every clock-tree cell and the pins it drives unchanged; the
0.4 ps on the mean lies in the extracted clock wiring, which the router may move beside rerouted nets. Which wires
moved was not traced.

Still not run on the revision: the flat timing, clock tree, scan flush and four-state scripts. Its hand-off views
miss the specification's tolerance on ``bulk ready out`` (+10.1 ps), ``scan out`` (+5.5 ps) and the reset pins
(``runs/handoff_views.rst``).
