The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a deliberately bad copy of its input, in a scratch folder, and
failed as it should. The bad copies are not kept.

Floorplan check (``scripts/check_floorplan.tcl``)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - output
   * - settings with ``MACRO_HALO = 0.54``
     - ``FAIL keep-outs halo 0.54 um ... (at least 1 um)``, exit 1
   * - settings with ``PIN_LAYER_ENDS = M7`` on the partition
     - ``FAIL layers above M6: PIN_LAYER_ENDS = M7``, exit 1
   * - placed partition with SRAM ``g_slice[1]`` turned from MY to R0
     - ``FAIL srams u_line_fifo.g_slice\[1\].u_sram.u_ram has 0.0 um before its west pins (at least 5.0)``, exit 1
   * - stitched top with the partitions as placed by ``place_macro``
     - ``FAIL`` on ``u_stream2`` standing 12.02 um above the partition below (a real miss, since fixed in the floorplan)

Flow checks (``flow/checks.tcl``, run by ``make flow-ci``)
----------------------------------------------------------

Each bad copy of the partition failed the stage, and the real partition passes:

- a port name in the SDC that matches nothing;
- output delays removed (259 ports reported unconstrained);
- one SRAM moved onto another;
- one cell's VDD pin disconnected;
- the grid's vias to one SRAM removed;
- one scan input disconnected;
- a synchronizer list that names a flip-flop already in the chains.

The orientation test of the top floorplan also caught a real fault: the partition abstract allowed no mirroring, and the
views script now writes ``SYMMETRY X Y`` into it.

Reference model (``tests/test_model.py``)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - break in a copy of the model
     - result
   * - arithmetic shift replaced by truncation toward zero
     - 1 failed, ``test_sampled_fill_worked_examples``
   * - a credit return in the grant's cycle counted toward that grant
     - 6 failed
   * - a queue that empties keeps its deficit
     - 1 failed, ``test_queue_that_empties_loses_its_deficit``
   * - token limit off by one
     - 1 failed, ``test_token_limit_holds_tokens_and_drops_carries``

Bench checks
------------

The partition bench caught 42 of 45 faults planted one at a time in scratch copies of the RTL and models (header bytes,
stuffing, the ready round trip, saturations, urgency and its base-rate threshold, gain shift, clamp rounding, token
limit, rate pairing, reset values, the done bit, frame phase after a ring reset, the configuration commit, an SRAM model
that ORs writes). Not caught: a third outstanding request and a hold-bank valid bit kept through a ring reset, which no
legal input reaches by the reasoning in the specification (not proved); the third was the intended fix itself.

The top bench caught 11 of 12 planted faults (credit accounting, the first credit after reset, urgency, streams before
bulk, DRR deficit, header check byte, the done bit, egress gating in reset and at clock edges, bulk beats without an open
packet). Not caught: DP valid not qualified by the pin's ready at the top, because the partition applies the same rule,
so the pins show no difference.

Scan flush (``make scan-flush``)
--------------------------------

``scripts/scan_flush.py`` traces each chain of the final netlist from ``scan_out`` back to ``scan_in`` over SI pins,
buffers and inverters, through the partitions at the top, and takes each flip-flop's clock. The Verilator bench
``tb/own/scan_flush.sv`` then shifts a different pseudo-random pattern through every chain in mode ``shift`` and
finds the delay and polarity at which each chain's output matches its own pattern. A chain passes when that delay
equals the traced length and the output is inverted exactly when the length is odd. The trace also fails on a scan
flip-flop that is in no chain. Each bad copy below failed, and the intact netlists pass.

.. list-table::
   :header-rows: 1

   * - bad input
     - output
   * - partition netlist with the SI pin of ``u_staging.g_word[2].word[122]_reg`` (chain 3) moved to the output of
       a flip-flop of chain 5
     - ``FAIL chain 3: reaches input scan_in[5]``, ``FAIL 529 scan flip-flops in no chain``, and from the bench
       ``chain 3 carries the pattern of chain 5 after 1031 cycles``, exit 2
   * - partition netlist in which one flip-flop of chain 2 is bypassed (the next one takes its SI net)
     - ``FAIL 1 scan flip-flops in no chain``, exit 2. Shifted with the intact netlist's lengths, the bench gives
       chain 2 ``930`` traced, ``929`` seen, ``FAIL``
   * - placed top netlist with scan inputs 0 and 1 of ``u_stream1`` swapped
     - ``FAIL chain 15: reaches input scan_in[16]`` and the reverse, and from the bench chains 15 and 16 ``FAIL``,
       each carrying the other's pattern after 930 cycles, exit 2

Four-state simulation (``make four-state``)
-------------------------------------------

The Icarus benches ``tb/own/txs_stream_four_state_tb.sv`` and ``tb/own/txs_top_four_state_tb.sv`` run the final
netlists with every flip-flop and SRAM word unknown at power-up. Both resets are held together with the clocks
running and the inputs idle (data unknown while valid is low), then released. From the first cycle after the logic
leaves reset, every control output is checked in every cycle for 300 idle cycles and then under traffic: ring
writes that enable every stream and bulk queue, DP beats, bulk packets, grants at the partition and credits at the
top. ``pkt_data`` and ``egress_data`` are checked too while their valid is low, since they are zero then.
``scan_out`` is not checked in mode ``func``: it shows the last flip-flop of each chain, which is often a data
register without a reset.

Each bad copy has the reset term in the next-state gate of one register tied to its inactive value.

.. list-table::
   :header-rows: 1

   * - bad input
     - output
   * - partition netlist without the reset of ``u_request.outstanding[0]``
     - ``FAIL slot_req unknown in 851 of 1473 checked cycles, first in cycle 772`` and ``FAIL slot_urgent``, exit 2
   * - placed top netlist without the reset of ``u_scheduler.credit[0]``
     - ``FAIL`` on the four ``dpN_ready``, ``bulk_ready``, ``egress_valid``, ``egress_first`` and ``egress_last``,
       unknown from cycle 1122 to the end, and ``FAIL traffic did not reach egress``, exit 2

Both faults passed the idle cycles and showed only once traffic used the register, so the benches keep their
traffic phase. Not every missing reset shows at the pins: with the reset term of the partition's ``dp_ready``
register removed, ``dp_ready`` was still known from cycle 3, because its next value depends only on registers that
are reset.

Flat timing and clock trees (``scripts/flat_timing.tcl``, ``scripts/clock_tree.tcl``)
-------------------------------------------------------------------------------------

Both scripts read the netlists of both levels in OpenSTA as one hierarchy, with the partition's parasitics read once
for each copy (``read_spef -path``), the top's constraints of one mode and one corner in each session. The clock tree
script also reads the partition alone with its own constraints, without derates. On the routed trial partition alone
the script gave the sign-off command's slack (setup +47.7 ps at SS and hold +2.2 ps at FF in both modes), except setup
in shift (3612.4 ps against 3603.7 ps on the ``stream_id`` port path): OpenSTA alone also counts the SRAM clock pins
into the mean clock arrival, so the port delay counts from another register. On the first routed partition run it
gave the flow's own hold figure (-1.0 ps at FF). The hierarchy was tried on the placed top, which
has no clock tree yet, with the routed trial partition. It read without a warning and annotated every driver, and it
failed as it should on the unbuffered clock net. A later run on the top after clock tree synthesis, with placement
parasitics and the first routed partition, timed paths across the partition edge (hold at FF -271.5 ps from
``u_stream1/pkt_data[219]_reg`` to ``u_egress.side_data[475]_reg``) and read 940.8 ps of insertion at SS; these are
estimates and no record of the top.

.. list-table::
   :header-rows: 1

   * - bad input
     - output
   * - placed top without a clock tree, with the routed trial partition
     - ``FAIL  setup SS func  WNS -34868.9 ps, TNS -129310705.8 ps, 10455 of 74365 endpoints negative``, exit 1
   * - partition parasitics with one net removed
     - ``FAIL  read  1 drivers with loads and without all their parasitics: _44728_/Y``, exit 1
   * - a top netlist with 41 scan bits against the 42-bit constraints
     - ``FAIL  read  txs_top.func.sdc: Warning 366: ... port 'scan_in[41]' not found.``, exit 1
   * - trial partition, hold at FF with a margin of 5 ps asked for (``SLACK_MARGIN=5``)
     - ``FAIL  hold FF func  WNS 2.2 ps, TNS 0.0 ps, 0 of 15900 endpoints negative, at least 5 ps asked for``, exit 1
   * - trial partition with ``INSERTION_LIMIT=250`` and ``SKEW_LIMIT=30``
     - ``FAIL  insertion core_clk SS func  latest register 279.5 ps ... (at most 250 ps)`` and ``FAIL  skew core_clk SS
       func  36.9 ps ... (at most 30 ps)``, exit 1
   * - trial partition as routed
     - ``FAIL  clock slew SS func  worst 91.0 ps, 35 of 9730 clock pins over 60 ps: clock_word9_branch2_0/A 91.0``, a
       real miss (below)

The routed trial partition misses the clock slew limit at both corners (91.0 ps at SS, 87.0 ps at FF), and so does the
first routed partition run (99.2 ps at SS, 92.1 ps at FF, 34 pins over 60 ps at SS). The worst pins are the inputs of
the branch buffers behind the staging clock gates (``clock_wordN_branch2_M/A``), on the long nets that the gates' top
buffers drive. The sign-off command reads clock slew at the typical corner and at register clock pins only, where the
trial gave 39.9 ps, so it does not show this. The first routed partition run also misses the partition's skew budget at
SS (43.4 ps against 40 ps, between two staging words) and, alone, hold at FF by 1.0 ps on two staging paths, as its
own timing report says too.

The top's constraints name the configuration crossing's synchronizer stages as ``stage?0?*``. OpenROAD reads that
name as ``stage[0][0]_reg`` and OpenSTA, from the netlist, as ``stage\[0\]\[0\]_reg``, so the pattern matched nothing
in the first flat runs and left the crossing untimed. The flat sessions now try a pattern that finds nothing again
with each ``?`` standing for an escaped character too, and any warning while the constraints are read fails the run.

Targets (``scripts/targets.tcl``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - output
   * - placed top of the first floorplan run
     - ``FAIL  partition gaps txs_top  ... u_stream1-u_stream2 12.02 um ... (at most 12.0 um)``, the miss already found
       by the floorplan check
   * - copy of the placed top with the die 0.054 um wider
     - ``FAIL  square txs_top  die 345.654 x 345.600 um``, exit 1
   * - copy of the placed top with stream 3 moved onto stream 2
     - ``FAIL  partition gaps txs_top  ... u_stream2-u_stream3 overlap (at most 12.0 um)``, exit 1
   * - trial partition with ``UTILIZATION_BAND=0.5``
     - ``FAIL  utilization txs_stream  54.8% of a 14165 um2 core ..., 54% within 0.5 points``, exit 1
   * - trial partition with ``ASPECT_TOLERANCE=0.01``
     - ``FAIL  aspect txs_stream  die 232.416 x 66.420 um, 3.499, 3.5 within 0.01%``, exit 1
   * - both levels with ``SLVT_LIMIT=5``
     - ``FAIL  slvt txs_stream  7.1%, 2067 of 29106 cells (at most 5%)``, and the top and the total, exit 1
   * - both levels with ``CELL_TOLERANCE=5``
     - ``FAIL  cells total  139773, top 23349 and 4 x 29106, +8.9% against the planned 128300 (within 5%)``, exit 1
   * - a missing top database
     - ``FAIL  read  ... is missing``, and the partition's items alone, exit 1

A limit given in the environment can only tighten the planned one: ``PARTITION_GAP=13`` still failed the 12.02 um
gap.

IR shares (``scripts/ir_shares.py``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - output
   * - the trial partition's report as both levels, ``IR_LIMIT=0.4``
     - ``FAIL  ir VSS  0.463% (txs_stream 0.232%, txs_top 0.232%), at most 0.4%``, exit 1
   * - a report without the ``drop/VSS`` item
     - ``FAIL  ir VSS  no figure for txs_top``, exit 1
   * - a ``drop/VDD`` item whose text holds no figure
     - ``FAIL  read  ...: no figure in drop/VDD: 'n/a'``, exit 1
   * - a report of a run that left out ``ir``
     - ``FAIL  read  build/signoff/txs_top/report.json: the run left out ir``, exit 1
   * - a missing report
     - ``FAIL  read  ...: No such file or directory``, exit 1

Feed points (``scripts/feed_points.tcl``, ``make feed-points``)
---------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - output
   * - the first routed top, whose M7 straps stand 10.8 um apart, against the points of the 5.4 um grid
     - ``FAIL  feed points in signoff/txs_top.toml differ from the power grid (make feed-points-write)``, exit 2
   * - the top on the final scripts (a good input)
     - ``PASS  feed points in signoff/txs_top.toml match the power grid``

``make signoff``
----------------

The steps were run with the level builds replaced by ``true`` and the sign-off command by a stub that writes a report
with a chosen verdict. Every step ran after earlier ones failed, and the summary decided at the end: a ``FAIL`` or
``ERROR`` verdict or a failed own check failed make, an ``OPEN`` verdict or an own check named in ``signoff/pending``
passed it as not signed off, and a pending row whose check passed failed it.
