Port delay reference of the partition, release 1.0 to 1.2
=========================================================

The constraints count every port delay from the clock arrival of one register, which the sign-off command's helper
``at_mean_arrival`` picks afresh in each timing session. It takes every register of the clock in the level, macros
left out, at its arrival midway between early and late, averages them, and picks the register nearest that mean.
The ``-max`` delays then start at the pick's late arrival and the ``-min`` delays at its early one.

Between release 1.0 and 1.1 the partition lost 4.8 ps of setup in sign-off (+70.2 to +65.4 ps at SS, group
``stream_id``), its input groups down and its output groups up by 4.5 to 5.6 ps alike in ``make fix-ports``, while no
clock arrival at a changed register moved more than 1.25 ps and flat timing through both levels moved by 0.1 ps
(``runs/fix_stages.rst``). The record of the fix stages put this down to the reference. This run names the register
in each release and measures how far the budgets can move with it.

Run
---

``make port-reference`` (``scripts/port_reference.tcl``, one OpenROAD session per corner and mode on core 11, about a
minute each) read the routed database and extraction of each partition of the release 1.1 build (``make signoff`` at
commit ed404f1), with the constraints of its release, as sign-off reads them:

::

   make port-reference PORT_REFERENCE_DIR=<build>/txs_stream PORT_REFERENCE_COMMIT=6caadd2 PORT_REFERENCE_LABEL=1.0
   make port-reference PORT_REFERENCE_DIR=<build>/txs_stream_fix PORT_REFERENCE_COMMIT=373f762 \
     PORT_REFERENCE_LABEL=1.1 PORT_REFERENCE_BEFORE=1.0

``build/txs_stream`` there is the partition of release 1.0 as that run rebuilt it, and ``build/txs_stream_fix`` the
fixed partition that release 1.1 ships. The logs and register lists are in ``build/own_checks/port_reference/1.0``
and ``1.1``. The script's lines for the core clock at SS in mode ``func``:

::

   INFO  1.1   SS func  core_clk reference u_staging.g_word[4].word[34]_reg/CLK at 262.57 ps, mean 262.57 ps over 7444 registers (+0.00 ps)
   INFO  1.1   SS func  core_clk port delays count from 287.25 ps late (-max) and 237.88 ps early (-min)
   INFO  1.1   SS func  core_clk 101 registers within 0.10 ps of the mean: late 281.88 to 287.46 ps (u_pacing.partial[0][11]_reg/CLK to u_staging.g_word[13].word[50]_reg/CLK), early 237.70 to 243.29 ps
   INFO  1.1   SS func  core_clk mean +0.0222 ps against the earlier build (262.54 ps): +0.0226 ps from 3785 registers whose arrival moved by 0.01 ps or more (at most +1.47 ps), -0.0004 ps from 1 added and 0 removed
   INFO  1.1   SS func  core_clk added: u_stream_regs.u_config_crossing.status_loaded_reg/CLK at 259.44 ps
   INFO  1.1   SS func  core_clk earlier reference u_append.offset[1]_reg/CLK at 262.55 ps (262.58 ps now); the port delays' start moved +4.78 ps late, -4.73 ps early

The picks of release 1.1 are the ones in the sign-off command's own timing reports of that run
(``reference core_clk u_staging.g_word[4].word[34]_reg/CLK 0.262567`` at SS, ``u_staging.g_word[13].word[43]_reg`` at
FF, in both modes). The sign-off folder of release 1.0's own run (commit 52a8162) is not kept, so the 1.0 picks come
from this script alone.

Reference registers
-------------------

The pick of ``core_clk`` is the same in ``func`` and ``shift`` at each corner, since both modes time the same tree.

.. list-table::
   :header-rows: 1

   * - corner
     - release
     - register
     - midway (mean)
     - late, ``-max`` delays
     - early, ``-min`` delays
   * - SS
     - 1.0
     - ``u_append.offset[1]_reg``
     - 262.55 ps (262.54)
     - 282.47 ps
     - 242.62 ps
   * - SS
     - 1.1
     - ``u_staging.g_word[4].word[34]_reg``
     - 262.57 ps (262.57)
     - 287.25 ps
     - 237.88 ps
   * - FF
     - 1.0
     - ``u_staging.g_word[11].word[203]_reg``
     - 158.28 ps (158.28)
     - 171.65 ps
     - 144.92 ps
   * - FF
     - 1.1
     - ``u_staging.g_word[13].word[43]_reg``
     - 158.29 ps (158.30)
     - 171.91 ps
     - 144.68 ps

At SS the late arrival rose 4.78 ps, which is the setup that every input group lost and every output group gained
in sign-off (4.8 ps). At FF, where hold is signed off, the early arrival fell 0.23 ps, in line with the at most 0.4 ps
of hold that the groups moved. ``ring_clk`` kept ``u_stream_regs.token_limit_register[3]_reg`` at both corners. Its
late arrival rose 1.27 ps at SS with the arrivals of its tree, which is nothing against the ring's 6,000 ps budget.

Cause
-----

Registers stand dense around the mean: 843 of the 7,444 within 1 ps of it at SS and 101 within 0.1 ps, so the pick is
decided by hundredths of a picosecond. Among those 101, the late arrival spans 5.6 ps, because registers of the same
midway arrival differ in the gap between early and late: 39.9 ps at ``u_append.offset[1]_reg`` on a core leaf, 49.4
ps at ``u_staging.g_word[4].word[34]_reg`` on a staging word's gated leaf. The late arrival is the midway one plus
half that gap, so the budgets move by half the change in the gap at the pick.

The fix moved the mean of ``core_clk`` by +0.022 ps at SS. Nearly all of it (+0.023 ps) came from existing registers
whose arrival differs between the two databases and their extractions, 3,785 of them by 0.01 ps or more and at most
1.47 ps. The one added register of ``core_clk``, the snapshot's flag ``status_loaded_reg`` at 259.44 ps, moved the
mean by -0.0004 ps. The two synchronizer stages ``u_loaded_sync`` are on ``ring_clk`` and cannot move the core clock's
pick at all. The move was enough to pass the pick from a core leaf to a gated leaf of nearly the same midway arrival,
and the port delays' start moved 4.78 ps later with it.

Sensitivity
-----------

.. list-table::
   :header-rows: 1

   * - figure, release 1.1, ``core_clk``
     - SS
     - FF
   * - registers, arrival range
     - 7,444, 249.5 to 285.3 ps
     - 7,444, 145.5 to 178.9 ps
   * - mean move for one register more, at the earliest or latest arrival
     - -0.0018 to +0.0031 ps
     - -0.0017 to +0.0028 ps
   * - mean move for 1 ps at every register of a leaf of 20
     - +0.0027 ps
     - +0.0027 ps
   * - registers within 0.1 ps of the mean
     - 101
     - 103
   * - late arrival among them (-max delays)
     - 281.88 to 287.46 ps (5.6 ps)
     - 169.35 to 171.98 ps (2.6 ps)
   * - early arrival among them (-min delays)
     - 237.70 to 243.29 ps (5.6 ps)
     - 144.61 to 147.16 ps (2.6 ps)
   * - mean move of the release 1.1 fix
     - +0.022 ps
     - +0.014 ps

One register more or a small resize moves the mean by thousandths of a picosecond, and the step from one pick to the
next is as small, so no count of added registers or picoseconds of arrival sets the budgets' move. A move of 0.1 ps,
which any ECO that touches the tree's loads can make, lets the pick land anywhere among about a hundred registers,
and the port delays' start can then move by up to 5.6 ps at SS and 2.6 ps at FF in the partition, with nothing at the
ports changed. The budgets of inputs and outputs move by the same amount in opposite directions.

The same rule picks the top's reference. ``make port-reference PORT_REFERENCE_LEVEL=txs_top PORT_REFERENCE_MODES=func``
on both base tops of the same build, each with the views of its own partition, gave:

.. list-table::
   :header-rows: 1

   * - corner
     - release
     - register
     - late
     - early
     - late spread within 0.1 ps (registers)
   * - SS
     - 1.0
     - ``stream_dp_ctrl[61]_reg``
     - 463.17 ps
     - 404.71 ps
     - 463.01 to 465.64 ps (93)
   * - SS
     - 1.1
     - ``u_scheduler.u_drr.deficit[31]_reg``
     - 465.23 ps
     - 402.94 ps
     - 463.11 to 465.91 ps (82)
   * - FF
     - 1.0
     - ``u_egress.side_data[485]_reg``
     - 293.63 ps
     - 254.66 ps
     - 293.07 to 293.75 ps (37)
   * - FF
     - 1.1
     - ``u_egress.side_data[213]_reg``
     - 293.70 ps
     - 254.75 ps
     - 293.13 to 293.76 ps (44)

The 1.1 rows are the registers and figures of the delivered hand-off constraints of the base (``core_clk_late`` 465.23
and 293.70 ps) and of the sign-off reports. The fix moved the top's mean by +0.14 ps at SS, and the late start of its
port delays by +2.06 ps. ``make fix-ports`` had seen less than 1 ps there because it times the netlist in OpenSTA,
which counts the SRAMs and the partitions as registers of the mean and so picks other registers.

For the chip the move is bookkeeping. The partition's timing models are written without port delays and carry the
clock insertion inside every arc, so the top's timing through the partitions does not depend on the pick (every top
group moved by less than 1 ps in the fix). The same rule picks the top's own reference, whose late and early
arrivals are written into the hand-off constraints as figures. Between releases those figures can move within the
top's spread (about 2.8 ps late at SS and 0.7 ps at FF) even where no path at the pins changed, as they did by 2.06 ps
in release 1.1, so the chip's budgets are to be compared on the timing models and not on those figures.

Release 1.2
-----------

Release 1.2 rebuilds the partition from ``rtl/`` with spare cells, the ring reset's asynchronous assertion and a new
clock tree, so its pick was measured again on the partition of the release run (``make signoff
SIGNOFF_FLAGS=--record`` at commit bf7b2b5, ``runs/make_signoff.rst``) against release 1.1:

::

   make port-reference PORT_REFERENCE_DIR=<release 1.1 build>/txs_stream_fix PORT_REFERENCE_COMMIT=373f762 \
     PORT_REFERENCE_LABEL=1.1
   make port-reference PORT_REFERENCE_DIR=<release 1.2 build>/txs_stream PORT_REFERENCE_LABEL=1.2 \
     PORT_REFERENCE_BEFORE=1.1

The script's lines for the core clock at SS in mode ``func``::

   INFO  1.2   SS func  core_clk reference u_append.offset[2]_reg/CLK at 263.54 ps, mean 263.54 ps over 7496 registers (-0.00 ps)
   INFO  1.2   SS func  core_clk port delays count from 283.75 ps late (-max) and 243.33 ps early (-min)
   INFO  1.2   SS func  core_clk 64 registers within 0.10 ps of the mean: late 282.13 to 288.40 ps (spare_2_SDFHx1_core_1/CLK to u_staging.g_word[12].word[141]_reg/CLK), early 238.55 to 244.79 ps
   INFO  1.2   SS func  core_clk mean +0.9744 ps against the earlier build (262.57 ps): +0.9654 ps from 7437 registers whose arrival moved by 0.01 ps or more (at most +24.63 ps), +0.0090 ps from 52 added and 0 removed
   INFO  1.2   SS func  core_clk earlier reference u_staging.g_word[4].word[34]_reg/CLK at 262.57 ps (267.34 ps now); the port delays' start moved -3.50 ps late, +5.45 ps early

Every pick is the one in the sign-off command's timing sessions of that run (``reference core_clk
u_append.offset[2]_reg/CLK 0.263539`` at SS and ``u_compact.middle_shift[0][30]_reg/CLK 0.159189`` at FF, in both
modes; ``u_stream_regs.rate[16]_reg`` and ``u_stream_regs.rate_high_staged[6]_reg`` for ``ring_clk``).

.. list-table::
   :header-rows: 1

   * - clock, corner
     - register
     - midway (mean)
     - late
     - early
     - late spread within 0.1 ps
     - start moved against 1.1
   * - ``core_clk``, SS
     - ``u_append.offset[2]_reg``
     - 263.54 ps (263.54)
     - 283.75 ps
     - 243.33 ps
     - 282.13 to 288.40 ps (64)
     - -3.50 ps late, +5.45 ps early
   * - ``core_clk``, FF
     - ``u_compact.middle_shift[0][30]_reg``
     - 159.19 ps (159.19)
     - 170.92 ps
     - 147.46 ps
     - 170.36 to 172.86 ps (170)
     - -0.99 ps late, +2.78 ps early
   * - ``ring_clk``, SS
     - ``u_stream_regs.rate[16]_reg``
     - 131.76 ps (131.76)
     - 143.30 ps
     - 120.22 ps
     - 143.13 to 143.39 ps (10)
     - +9.98 ps late, +7.49 ps early
   * - ``ring_clk``, FF
     - ``u_stream_regs.rate_high_staged[6]_reg``
     - 81.74 ps (81.70)
     - 88.45 ps
     - 75.04 ps
     - 88.33 to 88.48 ps (4)
     - +9.81 ps late, +7.68 ps early

The mean of ``core_clk`` rose by 0.97 ps at SS and 0.90 ps at FF. Nearly all of it came from the rebuilt tree, whose
arrivals moved by up to 24.6 ps at 7,437 registers, and 0.01 ps from the 52 spare registers of ``core_clk``, which
the mean counts like any register (one of them, ``spare_2_SDFHx1_core_1``, is among the 64 registers within 0.1 ps
of it). The pick moved from ``u_staging.g_word[4].word[34]_reg`` to ``u_append.offset[2]_reg``, and the late start of the port delays fell
by 3.50 ps at SS: every input group of the partition gains that much setup and every output group loses it, with
nothing at the pins changed. At FF the early start rose by 2.78 ps, which moves hold of the inputs and outputs by
that much in opposite directions. The late spread around the mean is 6.3 ps at SS and 2.5 ps at FF, about what it was
in release 1.1, so the bookkeeping move stays within those spans in later releases too.

``ring_clk`` moved more: its 30 spare registers (ten each of ``SDFHx1``, ``DFFHQNx1`` and ``DFFASRHQNx1``) raise its
mean by 1.1 ps, since they arrive later than most (the latest ``ring_clk`` register at SS is the spare
``spare_13_DFFHQNx1_ring_0``, at 152.4 ps in the clock tree script), and the rebuilt tree by 6.0 ps. The ring's budgets are 6,000 ps, so the 10 ps move is bookkeeping there as well.

Not checked
-----------

- The typical corner, which sign-off times too, was not run.
- The ECO revision (modes ``func_eco`` and ``shift_eco``) and the top in ``shift`` were not run.
- Why gated leaves show a larger gap between early and late arrival than core leaves of the same midway arrival was
  not analysed.
- In ``shift`` OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the script holds the
  gates' test enables at 0 before the constraints are read, as the flat timing script does. Without that it counts
  3,348 registers instead of 7,444 and picks another register. With it every pick of release 1.1 matches sign-off's.
- The script names no miss and passes nothing. It fails when it cannot run: on a partition folder without a
  database (``FAIL  ... final.odb is missing``), and on the partition's constraints with the ``at_mean_arrival``
  lines taken out (``FAIL  txs_stream.func.sdc takes no port delay from at_mean_arrival after the clock tree``), both
  with exit status 1.
- An OpenSTA session on the netlist, which counts the four SRAMs as registers, picked ``pkt_data[246]_reg`` (late
  282.52 ps) for release 1.0 at SS instead of ``u_append.offset[1]_reg`` (282.47 ps), another example of the near ties.
