Fix stages of release 1.1
=========================

The status snapshot fix (``runs/status_snapshot_fault.rst``) was applied as a functional ECO on the routed databases
of release 1.0, built afresh from an empty build folder on this machine (partition 32 minutes, top 76 minutes on
cores 0 to 7). Each stage synthesizes the patched RTL with the frozen synthesis script, adds the flag and its two
synchronizer stages beside the request register and the request's synchronizer (``eco/registers.tcl``), copies the
fan-in cones of the changed registers from that netlist (``eco/cone_extract.tcl``, ``eco/cone_apply.tcl``), legalizes
the new and resized cells with every other cell held, and routes the changed nets incrementally (``eco/fix.tcl``).
The partition's stage ran with the scripts of commit 91be3b4, the top's with those of commit 19a8ad1, which differ
only in that resized cells are legalized too (the top's first run stopped at fill on a resized inverter that
overlapped a register, DPL-0033).

.. image:: txs_top_fix_routed.png
   :width: 400

The fixed base top after its stage, drawn by ``flow/routed_picture.py`` from ``build/txs_top_fix/final.gds``; the
change is a few hundred cells and does not show at this scale.

Cells touched and timing
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - added
     - resized
     - moved
     - removed
     - touched (ceiling)
     - stage run time
   * - partition
     - 159
     - 0
     - 0
     - 93
     - 252 (500)
     - 8.0 min, views 5.0 min, 8 threads
   * - base top
     - 137
     - 2
     - 0
     - 75
     - 214 (500)
     - 15.3 min, 8 threads

Of the added cells, 3 are the new registers at each level, 8 at the top are the reset buffers, and the rest are the
copied cones; 60 cone gates in the partition and 49 in the top were taken from equal cells of the base. ``make
fix-touched`` and ``make fix-frozen`` agree: 0 of the partition's 1,054 and the top's 977 clock-tree cells differ
once the new registers' clock pins are set aside, each level's 3 new registers stand on a leaf of the tree, and no cell
outside the lists moved (30,883 and 36,729 cells compared). The routes closed in one router run with 0 violations,
and the clock tree's cells and pins were unchanged by them.

The stages' own sessions (both corners loaded, sign-off extraction before, the stage's extraction after):

.. list-table::
   :header-rows: 1

   * - level
     - setup before
     - setup after
     - hold before
     - hold after
     - clock arrival at the changed registers
   * - partition
     - +65.5 ps
     - +65.5 ps
     - +5.7 ps
     - +5.5 ps
     - moved by at most +1.25 ps (45 registers)
   * - base top
     - +51.2 ps
     - +51.3 ps
     - +5.7 ps
     - +5.8 ps
     - moved by at most +0.36 ps (36 registers)

The new registers take the arrival of the register beside them: 279.4 ps against 279.5 ps for the partition's flag
and 132.0 ps for both synchronizer stages, 465.1 ps against 465.0 ps for the top's flag and 372.0 ps for its
synchronizer.

The moved cell of the base top
------------------------------

In the release 1.1 run (``make signoff`` at commit ed404f1) the sign-off command's ``frozen`` check of ``txs_top``
gives ``cells_moved`` 1, beside 137 added, 2 resized and 75 removed, where the table above has none moved. The
check's own listings of the two databases (``frozen/start.txt`` from ``build/txs_top/final.odb`` and
``frozen/final.txt`` from ``build/txs_top_fix/final.odb``), compared by instance name, master, place and orientation
with fill left out, differ in one cell of the start besides the added, removed and resized ones, and it is one of the
two resized cells::

   _35505_   INVx4_ASAP7_75t_R    247.806  124.47  MX    build/txs_top
   _35505_   INVx13_ASAP7_75t_R   247.806  124.20  R0    build/txs_top_fix

``_35505_`` drives ``core_partition_reset_n``, the channel net to the partitions' core reset buffers. The stage
resized it (``Reset driver _35505_: INVx4_ASAP7_75t_R, now INVx13_ASAP7_75t_R, 261.5 ps at its buffers' inputs``).
An ``INVx13`` is 0.81 um wide against 0.324 um, and the register ``u_egress.side_data[393]_reg`` starts 0.486 um east
of the inverter in its row, so the resized cell overlapped it, as a resized inverter did in the top's first run,
which stopped at fill on DPL-0033. The stage has legalized resized cells with the new ones since commit 19a8ad1, and
the legalizer put ``_35505_`` one row (0.27 um) lower at the same x, on fill, where the row is R0. The other
resized driver, ``_35501_`` on ``ring_partition_reset_n``, had room and kept its place.

The project's count (``scripts/eco_touched.tcl`` as ``make fix-touched`` ran it, and the stage's own count in
``eco/fix.tcl``) puts each cell in one kind, and a cell whose master changed is resized whatever else changed, so
``build/own_checks/fix_touched_txs_top.tsv`` lists ``_35505_`` as resized at its new place. The command counts each
kind on its own, so the cell is in ``cells_resized`` and in ``cells_moved``. Both figures are right for what they
count. The stage touched 214 cells, one of the two resized ones also moved, and the sum of the command's four figures
(215) counts ``_35505_`` twice, as the ECO revision's 488 counts its three resized and moved port buffers twice
against the script's 485. The ceiling of 500 holds either way. Whether the cell of the first run was ``_35505_`` was
not established, since that run's logs are not kept.

Port slack by group
-------------------

``make fix-ports`` times each level's netlist and extraction alone, mode ``func``, setup at SS and hold at FF, the
1.0 databases with the 1.0 constraints and the fixed ones with the patched constraints; the top reads the partition
views it was built with. Every top group moved by less than 1 ps. The partition's groups moved by 4.5 to 5.6 ps of
setup, inputs down and outputs up alike, since the port delays count from the mean clock arrival at the registers and
the reference moved. Hold moved by at most 0.4 ps. The worst groups:

.. list-table::
   :header-rows: 1

   * - level, group
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - partition, ``stream_id``
     - 70.1 ps
     - 65.5 ps
     - 13.4 ps
     - 13.2 ps
   * - partition, ``dp_ready``
     - 162.3 ps
     - 166.9 ps
     - 106.9 ps
     - 107.0 ps
   * - partition, ``core_rst_n``
     - 199.3 ps
     - 194.7 ps
     - 9.2 ps
     - 9.0 ps
   * - top, ``scan_in``
     - 140.3 ps
     - 139.7 ps
     - 10.3 ps
     - 10.2 ps
   * - top, ``bulk_queue``
     - 261.4 ps
     - 260.7 ps
     - 15.7 ps
     - 15.8 ps
   * - top, ``egress_data``
     - 284.4 ps
     - 285.1 ps
     - 62.4 ps
     - 62.3 ps

Partition reset inputs
----------------------

The top drove each partition's ``core_rst_n`` and ``ring_rst_n`` from one inverter per reset across the west
channel, and the pins saw 233 to 350 ps of transition at SS in release 1.0. The top's stage puts a ``BUFx4`` beside
each pin and resizes each driver to the smallest inverter that keeps its buffers' inputs within the limit, or the
largest. After the extraction:

::

   u_stream0/core_rst_n: 20.6 ps, 123.1 ps at its driver's input
   u_stream2/ring_rst_n: 27.7 ps, 243.8 ps at its driver's input
   u_stream3/ring_rst_n: 28.0 ps, 249.3 ps at its driver's input
   worst 28.0 ps, limit 100.0 ps

The pins are well inside the limit. The drivers went from ``INVx4`` and ``INVx3`` to ``INVx13`` and still leave the
far buffers' inputs at up to 249.3 ps, since the distribution wire itself is slow: inside the cells' tables (up to
320 ps), but over the 100 ps that the drivers were sized for. A repeater halfway along the channel would bring it
down. It was not built.
