Hand-off views of both top revisions
====================================

``make handoff`` (``flow/handoff.mk``) writes the hand-off views of the base revision and of the ECO revision into
``build/handoff/txs_top`` and ``build/handoff/txs_top_eco``. Each folder holds the GDS, the LEF abstract, the pin order,
a Liberty model at SS and at FF, the netlists of the top and of ``txs_stream``, the parasitics of both for each corner,
the constraints of both modes, and ``MANIFEST.txt``, which the target writes last and which lists every file with its
size, MD5 and content. ``make handoff-correlation`` then holds each revision's Liberty models to flat timing of its
layout.

Inputs
------

The runs recorded here used the scripts of this commit on copies in ``build/h_handoff/in``, with ``HANDOFF_BASE_DIR``,
``HANDOFF_ECO_DIR``, ``HANDOFF_PARTITION_DIR`` and ``HANDOFF_ECO_PARTITION_DIR`` pointed at them and ``HANDOFF_DIR``
at ``build/h_handoff/handoff``:

.. list-table::
   :header-rows: 1

   * - revision
     - top
     - partition
   * - base
     - the top built on the rebuilt partition with the scripts of commit 0cbab35, from the build folder
       ``s5_build/txs_top`` (``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``)
     - the rebuilt partition of the same build (``s5_build/txs_stream``), with the views that the top was built on
   * - ECO
     - the revision recorded in ``runs/txs_top_eco.rst`` (``build/h_ecorev/eco``), made on the base top of commit
       5e8339a
     - the partition views and GDS of ``build/h_ecorev/partition``, and the netlist and extraction of the clean-checkout
       partition build, whose GDS, LEF and views are byte for byte those of ``build/h_ecorev/partition``

Make was run as ``make -f Makefile -f flow/handoff.mk`` with those variables, one target group per core (``CORES`` of
6 to 10, ``THREADS`` 1). The two revisions were correlated by two runs of ``make handoff-correlation`` with
``HANDOFF_REVISIONS`` set to one revision each.

Views
-----

The Liberty models are written by ``flow/views.tcl``, the partition's own view script, in a session of its own for each
corner with only that corner's libraries, the bulk buffer's SRAM view and the partition's view of the same corner. The
script reads the revision's functional constraints (``func`` or ``func_eco``) without driving cells, loads and port
delays, so that no port's driver or load is counted into an arc. Every setup and hold arc is measured again with the
constraints' derates and written as a table over the input transition, and the fast model's clock-to-output arcs are
moved to the earliest arrival. Both apply to the top as they do to the partition, because the chip, like the top,
derates no check of a model and binds hold at the fast corner. The clock tree path delay of ``core_clk`` in the slow
model of the base is 458.0 ps (rise, latest register) and 395.5 ps (rise, earliest).

Each view took 1,421 s of CPU and 2.0 GB, mostly in the 904 inputs' check arcs at six transitions. A first run of the
base's slow view by hand and the one that the target wrote came out byte for byte the same.

The abstract and pin order come from ``flow/handoff_abstract.tcl``, which writes the LEF with every routing layer taken
as occupied and without a ``SYMMETRY`` statement (the partition's abstract allows mirroring, the top is placed once),
and lists the 1,237 signal pins of each revision by edge, in order, with direction, layer and place. The base has 602
pins on the west edge, 357 on the south, 260 on the east and 18 on the north, and the ECO revision 584, 393, none and
260. The GDS, netlists and constraints are
copies.

ASAP7 has one set of RC rules, so each revision has one extraction (``extract_parasitics`` with ``rcx_patterns.rules``
in ``flow/finish.tcl``), and the SS and FF parasitics are that file under two names, for the top and for the partition
alike. The manifest says so at each of the four files.

Correlation
-----------

``scripts/handoff_correlation.tcl`` runs, for each mode and corner, flat timing of the revision
(``scripts/flat_design.tcl``: both netlists, each copy of the partition with its own extraction, the mode's
constraints) and then the revision's model of that corner in a harness, a netlist ``chip`` with the top's ports that
holds ``txs_top`` as one cell. The harness reads the mode's constraints without the sign-off helper and without the
commands that name cells inside the block. Every port delay is moved by the clock arrival at the register that flat
timing counts it from (``at_mean_arrival``), which the flat session prints. For each port group, the worst setup slack
at SS and the worst hold slack at FF of the harness is compared with flat timing, within the limits of the
specification (Balancing across levels): at most 5 ps above flat timing and at most 10 ps below. A group without a
figure, a figure that does not parse, a missing reference or a failed session fails the script. The reset pins have no
hold check in the constraints, so their hold rows are listed as not timed.

The first harness moved an output's delay by the reference register's early arrival for setup. Flat timing takes the
late one at inputs and outputs alike, for setup, and the early one for hold::

      0.8 1577.2 ^ u_stream0/u_pacing.partial[2][7]_reg/CLK (SDFHx1_ASAP7_75t_L)
    -33.0 1544.2   clock uncertainty
      0.0 1544.2   clock reconvergence pessimism
   -390.0 1154.2   output external delay

(1577.2 - 1111.0 = 466.2 ps, the reference's late arrival at SS, against 403.8 ps early.) Every output group then read
44 to 59 ps low. The harness now takes the late arrival for setup and the early one for hold at every port.

Slack in ps, setup at SS and hold at FF, each revision in its own modes (``func`` and ``shift`` for the base,
``func_eco`` and ``shift_eco`` for the ECO revision, given here as func and shift). A view above flat timing reads
optimistic. Each run took about 8 minutes on one core and at most 2.2 GB. Both ended with exit code 1, the base on 8
misses of 40 rows and the ECO revision on 6::

   FAIL  txs_top view correlation: 8 misses (view at most 5.0 ps above flat, 10.0 ps below)
   FAIL  txs_top_eco view correlation: 6 misses (view at most 5.0 ps above flat, 10.0 ps below)

.. list-table::
   :header-rows: 1

   * - group
     - mode
     - check
     - base flat
     - base view
     - base difference
     - ECO flat
     - ECO view
     - ECO difference
   * - DP ingress in
     - func
     - setup
     - 450.4
     - 449.5
     - -0.9
     - 459.8
     - 458.9
     - -0.9
   * - DP ingress in
     - func
     - hold
     - 21.3
     - 21.3
     - +0.0
     - 12.6
     - 12.6
     - +0.0
   * - DP ingress in
     - shift
     - setup
     - 5734.7
     - 5733.8
     - -0.9
     - 5747.7
     - 5746.8
     - -0.9
   * - DP ingress in
     - shift
     - hold
     - 22.6
     - 22.7
     - +0.1
     - 13.0
     - 13.0
     - +0.0
   * - DP ready out
     - func
     - setup
     - 528.9
     - 532.1
     - +3.2
     - 475.6
     - 478.8
     - +3.2
   * - DP ready out
     - func
     - hold
     - 36.8
     - 37.3
     - +0.5
     - 43.8
     - 44.4
     - +0.6
   * - DP ready out
     - shift
     - setup
     - 5802.6
     - 5805.7
     - +3.1
     - 5745.7
     - 5748.9
     - +3.2
   * - DP ready out
     - shift
     - hold
     - 35.4
     - 35.9
     - +0.5
     - 43.4
     - 44.0
     - +0.6
   * - bulk in
     - func
     - setup
     - 213.6
     - 210.0
     - -3.6
     - 144.2
     - 140.6
     - -3.6
   * - bulk in
     - func
     - hold
     - 7.7
     - 8.0
     - +0.3
     - 7.4
     - 7.6
     - +0.2
   * - bulk in
     - shift
     - setup
     - 5553.0
     - 5549.3
     - -3.7
     - 5597.1
     - 5593.4
     - -3.7
   * - bulk in
     - shift
     - hold
     - 9.1
     - 9.3
     - +0.2
     - 7.7
     - 7.9
     - +0.2
   * - bulk ready out
     - func
     - setup
     - 324.2
     - 335.0
     - +10.8 (miss)
     - 308.0
     - 314.4
     - +6.4 (miss)
   * - bulk ready out
     - func
     - hold
     - 94.9
     - 87.4
     - -7.5
     - 101.2
     - 96.8
     - -4.4
   * - bulk ready out
     - shift
     - setup
     - 5652.8
     - 5663.6
     - +10.8 (miss)
     - 5633.1
     - 5639.5
     - +6.4 (miss)
   * - bulk ready out
     - shift
     - hold
     - 93.5
     - 86.0
     - -7.5
     - 100.8
     - 96.4
     - -4.4
   * - egress out
     - func
     - setup
     - 303.8
     - 312.5
     - +8.7 (miss)
     - 60.8
     - 63.9
     - +3.1
   * - egress out
     - func
     - hold
     - 56.2
     - 55.2
     - -1.0
     - 76.9
     - 77.5
     - +0.6
   * - egress out
     - shift
     - setup
     - 5632.4
     - 5641.2
     - +8.8 (miss)
     - 5551.9
     - 5555.1
     - +3.2
   * - egress out
     - shift
     - hold
     - 54.8
     - 53.8
     - -1.0
     - 76.5
     - 77.1
     - +0.6
   * - credit in
     - func
     - setup
     - 369.5
     - 368.5
     - -1.0
     - 136.7
     - 135.8
     - -0.9
   * - credit in
     - func
     - hold
     - 33.1
     - 33.3
     - +0.2
     - 111.0
     - 111.1
     - +0.1
   * - credit in
     - shift
     - setup
     - 5708.8
     - 5707.9
     - -0.9
     - 5589.6
     - 5588.7
     - -0.9
   * - credit in
     - shift
     - hold
     - 34.5
     - 34.7
     - +0.2
     - 111.4
     - 111.5
     - +0.1
   * - ring in
     - func
     - setup
     - 5614.2
     - 5613.3
     - -0.9
     - 5449.8
     - 5448.9
     - -0.9
   * - ring in
     - func
     - hold
     - 23.3
     - 23.3
     - +0.0
     - 33.2
     - 33.3
     - +0.1
   * - ring in
     - shift
     - setup
     - 5614.2
     - 5613.3
     - -0.9
     - 5449.8
     - 5448.9
     - -0.9
   * - ring in
     - shift
     - hold
     - 23.3
     - 23.3
     - +0.0
     - 33.2
     - 33.3
     - +0.1
   * - ring out
     - func
     - setup
     - 5486.2
     - 5489.4
     - +3.2
     - 5280.5
     - 5283.7
     - +3.2
   * - ring out
     - func
     - hold
     - 170.6
     - 171.0
     - +0.4
     - 194.7
     - 195.2
     - +0.5
   * - ring out
     - shift
     - setup
     - 5486.2
     - 5489.4
     - +3.2
     - 5280.5
     - 5283.7
     - +3.2
   * - ring out
     - shift
     - hold
     - 170.6
     - 171.0
     - +0.4
     - 194.7
     - 195.2
     - +0.5
   * - scan in
     - func
     - setup
     - 97.9
     - 97.6
     - -0.3
     - -27.3
     - 15.6
     - +42.9 (miss)
   * - scan in
     - func
     - hold
     - 21.4
     - 21.5
     - +0.1
     - 13.6
     - 13.7
     - +0.1
   * - scan in
     - shift
     - setup
     - 5437.2
     - 5436.9
     - -0.3
     - 5315.5
     - 5358.5
     - +43.0 (miss)
   * - scan in
     - shift
     - hold
     - 22.8
     - 22.9
     - +0.1
     - 14.0
     - 14.0
     - +0.0
   * - scan out
     - func
     - setup
     - 21.8
     - 28.1
     - +6.3 (miss)
     - 43.9
     - 42.0
     - -1.9
   * - scan out
     - func
     - hold
     - 54.2
     - 54.7
     - +0.5
     - 61.9
     - 62.5
     - +0.6
   * - scan out
     - shift
     - setup
     - 5350.5
     - 5356.7
     - +6.2 (miss)
     - 5369.0
     - 5367.1
     - -1.9
   * - scan out
     - shift
     - hold
     - 52.8
     - 53.4
     - +0.6
     - 61.5
     - 62.1
     - +0.6
   * - resets in
     - func
     - setup
     - 897.6
     - 1226.7
     - +329.1 (miss)
     - 865.4
     - 1177.5
     - +312.1 (miss)
   * - resets in
     - func
     - hold
     - not timed
     - -
     - -
     - not timed
     - -
     - -
   * - resets in
     - shift
     - setup
     - 9786.6
     - 10115.7
     - +329.1 (miss)
     - 9754.4
     - 10066.5
     - +312.1 (miss)
   * - resets in
     - shift
     - hold
     - not timed
     - -
     - -
     - not timed
     - -
     - -

Misses
------

The reset pins read 329.1 ps high in both modes of the base and 312.1 ps high in the ECO revision. The constraints bound
them only by ``set_max_delay`` of one period with ``-ignore_clock_latency``, so flat timing charges the data path alone
(``ring_rst_n`` to ``u_ring_reset.u_sync.stage[0][0]_reg/D``, 190.0 ps, and 23.5 ps of setup). The model carries the pin
as a setup check against ``core_clk`` whose arc has the register's clock arrival taken off, as every check arc of the
view script has, and a Liberty check cannot ignore clock latency::

   1111.0 1111.0   max_delay
    117.3 1228.3   library setup time
          1228.3   data required time

The model is right for a chip that times the reset synchronously to the clock at the pin, and 312 to 329 ps optimistic
against the block's own bound. The fix is for the view script to write the reset pins' arcs without the clock arrival
(data and setup only), which reads pessimistic by the insertion when timed synchronously. It was not made here.

In the ECO revision the scan inputs read 42.9 ps high, and flat timing finds a setup miss there: -27.3 ps at SS in
mode ``func_eco`` at ``u_stream3/pkt_data[179]_reg/SI``, where the model reads +15.6 ps at ``scan_in[40]``. The revision
was built and signed off on the partition's earlier views, whose scan input checks read about 41 ps optimistic
(``runs/view_correlation.rst``), and the top's model is written through them, so it carries that error. The base,
built on the rewritten partition views, reads 0.3 ps low there. The ECO revision's sign-off figure of +18.8 ps at
``scan_in[40]`` rests on the same earlier views.

At SS the output groups read high in both modes: ``DP ready`` and ``ring out`` by 3.1 to 3.2 ps, within the limit, in
the base ``scan out`` by 6.2 to 6.3 ps, ``egress out`` by 8.7 to 8.8 ps and ``bulk ready out`` by 10.8 ps, and in the
ECO revision ``egress out`` by 3.1 to 3.2 ps and ``bulk ready out`` by 6.4 ps. The inputs read 0.3 to 3.7 ps low. The
output arcs at SS are ``write_timing_model``'s own, which the view script leaves as written. The worst egress path in
flat timing falls at ``egress_data[71]`` at 795.5 ps, the last 51.9 ps of it the port wire, and the model's worst is the
rise at 786.7 ps. Two causes are suspected and neither was measured: the clock pin's transition, which the view script
sets to 10 ps where the harness and flat timing drive ``core_clk`` with a ``BUFx4_ASAP7_75t_R``, and the output load,
which the model applies at the block's pin instead of at the end of the port wire. ``bulk ready out`` also reads 7.5 ps
(base) and 4.4 ps (ECO) low for hold at FF, inside the limit.

Failure on a bad input
----------------------

The script was run with ``MODES=func`` on a view folder holding a copy of the base's slow model without the check arcs
of ``credit_return`` (and with the scalar arcs of ``write_timing_model``, and the output references of the first
harness), and no fast model. It ended with exit code 1::

   FAIL  views func SS: credit in reads 'none' 1 ports
   FAIL  views func FF: no line for DP ingress in (log build/h_handoff/bad_input/views_func_FF.log)
   ...
   FAIL  views func FF: the session failed (log build/h_handoff/bad_input/views_func_FF.log): ERROR build/h_handoff/try/bad/txs_top_FF.lib is missing
   FAIL  txs_top view correlation: 23 misses (view at most 5.0 ps above flat, 10.0 ps below)

An earlier run failed on the script's own fault: the flat session read the reference's arrival before any timing had
been searched and found none (``ERROR no early and late arrival at the reference of core_clk``), which failed every
group of that session (46 misses). The session now times the design first.

Not run or not checked
----------------------

- ``make handoff`` and ``make handoff-correlation`` were run only with ``-f flow/handoff.mk`` on copies, not from the
  Makefile, and not within ``make signoff``.
- No typical model is written, and neither model is written in mode ``shift``. Shift is correlated with the functional
  models, as the top reads the partition's.
- The LEF was not compared with the GDS by a tool, and the pin order file was not compared with
  ``flow/pins/txs_top.pins`` and ``flow/pins/txs_top_eco.pins``. The GDS, netlists and extractions are copies of the
  builds' files and were not checked again here.
- The handed-off constraints source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``,
  which the chip's tools will not have.
- The ECO revision was built on an older base and partition than the base revision handed off here, so the two folders
  do not yet hold one matched pair. Neither layout has the scan pins where the integration notes put them. The base has
  stream 2's scan pins (bits 24 to 32) in the west channel and stream 3's on the north edge, with stream 1's still on
  the south edge, and the ECO revision has all 85 scan pins on the south edge. Both must be written again from the
  layouts of one ``make signoff``.

The run of make signoff at f092265, and the reset arcs
------------------------------------------------------

``make signoff`` at commit f092265 (``runs/make_signoff.rst``) wrote both revisions' views from its own base top and
ECO revision and correlated them: 8 misses in the base and 6 in the revision, all setup at SS::

   FAIL  bulk ready out  func      setup      364.4     354.3    10.1
   FAIL  egress out      func      setup      324.0     315.2     8.8
   FAIL  scan out        func      setup      200.2     194.7     5.5
   FAIL  resets in       func      setup     1239.5     921.6   317.9

(each also in mode ``shift``; the revision misses ``bulk ready out`` by 10.1 ps, ``scan out`` by 5.5 ps and the reset
pins by 317.9 ps in both of its modes, and its egress outputs now pass).

``flow/views.tcl`` then kept the register's clock arrival on a path that ends under a maximum delay
(``is_path_delay``), so that a reset pin's arc is its data path and setup, as the constraints bound it. The base's
views were written again with that script from the same run's top and partition (``make handoff-correlation`` in a
scratch clone, ``HANDOFF_BASE_DIR`` and ``HANDOFF_PARTITION_DIR`` pointing at that run's build, ``HANDOFF_REVISIONS =
txs_top``, three cores)::

   PASS  resets in       func      setup      921.5     921.6    -0.1
   PASS  resets in       shift     setup     9810.5    9810.6    -0.1
   FAIL  txs_top view correlation: 6 misses (view at most 5.0 ps above flat, 10.0 ps below)

Every other row came out as before, to the tenth of a picosecond. The partition's views have no path under a maximum
delay from a port, since its reset inputs carry input delays, so the change leaves them as they were; that was
reasoned from the constraints, not checked by writing them again. The ECO revision's views were not written again.

The output rows stay open. They read 3.1 to 3.3 ps optimistic at ``DP ready`` and ``ring out``, 5.4 ps at the scan
outputs, 8.8 ps at the egress outputs and 10.1 ps at ``bulk_ready``, while every input group reads 0 to 2.3 ps
pessimistic; the two causes suspected earlier (the 10 ps clock transition and the output load at the pin instead of
at the end of the port wire) were not measured.

Cause of the output rows, and port buffers beside their pins (commit 1ab3c70)
------------------------------------------------------------------------------

The worst output of the run at f092265, ``bulk_ready[2]`` in mode ``func`` at SS, was taken apart from that run's path
reports (``build/own_checks/handoff_correlation/txs_top/*_func_SS.paths``). Both sides have the same required time
(1100.6 ps: the same reference register, ``u_stream2/u_append.rotated_data[225]_reg``, at its late arrival of 467.6
ps). The arrivals differ: flat timing reads 746.3 ps, and the model 736.2 ps::

   flat    460.1 ^ bulk_ready[2]_reg/CLK
           526.7 v bulk_ready[2]_reg/QN (SDFHx1_ASAP7_75t_L)
           602.9 ^ _23317_/Y (INVx1_ASAP7_75t_R)
           698.9 ^ output901/Y (BUFx4_ASAP7_75t_R)
           746.3 ^ bulk_ready[2] (out)
   model     5.3 ^ u_top/core_clk (txs_top)
           736.2 ^ u_top/bulk_ready[2] (txs_top)

The port buffer ``output901`` drives the pin through 47.3 ps of wire: placement had left the port buffers where their
loads pulled them, and 199 of the 330 outputs' buffers stood more than 10 um from their pins, ``bulk_ready[1]``'s
147.7 um. The model's arc is a table over the load at the pin (``total_output_net_capacitance``), with the pin's wire
written as the pin's capacitance (14.26 fF at ``bulk_ready[2]``): the harness read the table at 19.26 fF (5 fF of
load and the pin's 14.26) to 696.0 ps, which the late derate makes 730.8 ps. A lumped capacitance has no resistance,
so the model leaves out the resistive delay of the long wire that flat timing reads. The rows followed the wire: 10.1
ps at ``bulk_ready``, whose buffers stood farthest, 8.8 at the egress outputs, 3.1 to 3.3 at ``dp_ready`` and the ring
outputs.

The top's tree stage (``flow/cts_top.tcl``) now moves each output's port buffer into the core row or column beside its
pin before the scan feed-throughs are laid, as the ECO revision already did for its moved pins; the inputs' buffers
stay where placement put them, since their rows were within tolerance. In the test build of the top described in
``runs/view_correlation.rst`` (the scripts of commit 1ab3c70 from the tree stage on, on the placed top and partition
of the run at f092265), all 330 output buffers stood within 8.9 um of their pins, and ``make handoff-correlation``
(base only, in a scratch folder, one core) passed every row::

   PASS  DP ready out    func      setup      507.5     504.4     3.1
   PASS  bulk ready out  func      setup      359.4     355.8     3.6
   PASS  egress out      func      setup      288.9     285.8     3.1
   PASS  ring out        func      setup     5504.6    5501.5     3.1
   PASS  scan out        func      setup      227.7     222.9     4.8
   PASS  resets in       func      setup      922.6     922.7    -0.1
   PASS  txs_top view correlation: every group within 5.0 ps above and 10.0 ps below flat timing

The outputs still read 3.1 to 4.8 ps optimistic, the scan outputs 0.2 ps under the limit; that remainder was not
taken apart. The ECO revision was not built in the test.

The run of make signoff at commit 3f93c13
-----------------------------------------

``make signoff`` at commit 3f93c13 (``runs/make_signoff.rst``) built both revisions from an empty build folder, with
the output port buffers beside their pins, wrote their views and correlated them (``PASS  handoff-correlation`` in
the run's summary). The tables of that run (``build/own_checks/handoff_correlation/*/table.txt``), in full.

Base revision::

         group           mode      check       view      flat    diff
   PASS  DP ingress in   func      setup      444.1     445.0    -0.9
   PASS  DP ingress in   func      hold        11.2      11.1     0.1
   PASS  DP ingress in   shift     setup     5730.2    5731.1    -0.9
   PASS  DP ingress in   shift     hold        11.9      11.9     0.0
   PASS  DP ready out    func      setup      507.5     504.4     3.1
   PASS  DP ready out    func      hold        49.4      48.9     0.5
   PASS  DP ready out    shift     setup     5779.4    5776.3     3.1
   PASS  DP ready out    shift     hold        48.7      48.1     0.6
   PASS  bulk in         func      setup      218.3     221.9    -3.6
   PASS  bulk in         func      hold        16.3      16.0     0.3
   PASS  bulk in         shift     setup     5559.4    5563.0    -3.6
   PASS  bulk in         shift     hold        17.0      16.8     0.2
   PASS  bulk ready out  func      setup      359.4     355.8     3.6
   PASS  bulk ready out  func      hold       113.6     113.2     0.4
   PASS  bulk ready out  shift     setup     5686.3    5682.8     3.5
   PASS  bulk ready out  shift     hold       112.8     112.4     0.4
   PASS  egress out      func      setup      288.9     285.8     3.1
   PASS  egress out      func      hold        62.3      61.7     0.6
   PASS  egress out      shift     setup     5615.8    5612.7     3.1
   PASS  egress out      shift     hold        61.5      60.9     0.6
   PASS  credit in       func      setup      375.8     376.7    -0.9
   PASS  credit in       func      hold        30.2      30.1     0.1
   PASS  credit in       shift     setup     5716.9    5717.8    -0.9
   PASS  credit in       shift     hold        31.0      30.9     0.1
   PASS  ring in         func      setup     5533.4    5534.3    -0.9
   PASS  ring in         func      hold        37.0      37.0     0.0
   PASS  ring in         shift     setup     5533.4    5534.3    -0.9
   PASS  ring in         shift     hold        37.0      37.0     0.0
   PASS  ring out        func      setup     5504.6    5501.5     3.1
   PASS  ring out        func      hold       152.3     151.8     0.5
   PASS  ring out        shift     setup     5504.6    5501.5     3.1
   PASS  ring out        shift     hold       152.3     151.8     0.5
   PASS  scan in         func      setup      148.0     148.1    -0.1
   PASS  scan in         func      hold         5.6       5.5     0.1
   PASS  scan in         shift     setup     5489.1    5489.2    -0.1
   PASS  scan in         shift     hold         6.3       6.3     0.0
   PASS  scan out        func      setup      227.7     222.9     4.8
   PASS  scan out        func      hold        81.5      80.9     0.6
   PASS  scan out        shift     setup     5554.6    5549.8     4.8
   PASS  scan out        shift     hold        80.8      80.2     0.6
   PASS  resets in       func      setup      922.6     922.7    -0.1
         resets in       func      hold           -         - not timed
   PASS  resets in       shift     setup     9811.6    9811.7    -0.1
         resets in       shift     hold           -         - not timed

ECO revision::

         group           mode      check       view      flat    diff
   PASS  DP ingress in   func_eco  setup      444.4     445.3    -0.9
   PASS  DP ingress in   func_eco  hold        11.8      11.8     0.0
   PASS  DP ingress in   shift_eco setup     5730.2    5731.1    -0.9
   PASS  DP ingress in   shift_eco hold        11.0      10.9     0.1
   PASS  DP ready out    func_eco  setup      507.2     504.1     3.1
   PASS  DP ready out    func_eco  hold        48.8      48.3     0.5
   PASS  DP ready out    shift_eco setup     5779.4    5776.3     3.1
   PASS  DP ready out    shift_eco hold        49.7      49.1     0.6
   PASS  bulk in         func_eco  setup      108.6     112.2    -3.6
   PASS  bulk in         func_eco  hold        16.1      15.8     0.3
   PASS  bulk in         shift_eco setup     5559.4    5563.0    -3.6
   PASS  bulk in         shift_eco hold        15.2      15.0     0.2
   PASS  bulk ready out  func_eco  setup      359.0     355.5     3.5
   PASS  bulk ready out  func_eco  hold       112.9     112.6     0.3
   PASS  bulk ready out  shift_eco setup     5686.3    5682.8     3.5
   PASS  bulk ready out  shift_eco hold       113.8     113.4     0.4
   PASS  egress out      func_eco  setup       85.0      81.9     3.1
   PASS  egress out      func_eco  hold        70.6      70.0     0.6
   PASS  egress out      shift_eco setup     5578.3    5575.1     3.2
   PASS  egress out      shift_eco hold        71.5      70.9     0.6
   PASS  credit in       func_eco  setup      101.3     102.2    -0.9
   PASS  credit in       func_eco  hold       134.5     134.4     0.1
   PASS  credit in       shift_eco setup     5552.1    5552.9    -0.8
   PASS  credit in       shift_eco hold       133.6     133.6     0.0
   PASS  ring in         func_eco  setup     5533.6    5534.5    -0.9
   PASS  ring in         func_eco  hold        37.0      37.0     0.0
   PASS  ring in         shift_eco setup     5533.6    5534.5    -0.9
   PASS  ring in         shift_eco hold        37.0      37.0     0.0
   PASS  ring out        func_eco  setup     5504.6    5501.5     3.1
   PASS  ring out        func_eco  hold       152.3     151.8     0.5
   PASS  ring out        shift_eco setup     5504.6    5501.5     3.1
   PASS  ring out        shift_eco hold       152.3     151.8     0.5
   PASS  scan in         func_eco  setup      148.3     148.5    -0.2
   PASS  scan in         func_eco  hold        14.0      13.9     0.1
   PASS  scan in         shift_eco setup     5489.1    5489.2    -0.1
   PASS  scan in         shift_eco hold        13.1      13.1     0.0
   PASS  scan out        func_eco  setup      227.4     222.6     4.8
   PASS  scan out        func_eco  hold        80.9      80.3     0.6
   PASS  scan out        shift_eco setup     5554.6    5549.8     4.8
   PASS  scan out        shift_eco hold        81.7      81.2     0.5
   PASS  resets in       func_eco  setup      922.6     922.7    -0.1
         resets in       func_eco  hold           -         - not timed
   PASS  resets in       shift_eco setup     9811.6    9811.7    -0.1
         resets in       shift_eco hold           -         - not timed

Every row of both revisions lies within 4.8 ps above and 3.6 ps below flat timing; the outputs read 3.1 to 4.8 ps
optimistic at SS, and the reset pins -0.1 ps.

Stand-alone constraints and the clock pins' transition
------------------------------------------------------

The runs below used the base top and the partition of the 1.0 build in the shared build folder (``build/txs_top``,
``build/txs_stream``), with ``HANDOFF_DIR`` pointed at a scratch folder and three cores.

Constraints
~~~~~~~~~~~

The handed-off constraints used to source the sign-off command's helper for ``at_mean_arrival``, which the chip's
tools do not have. ``flow/handoff_sdc.tcl`` now writes one file for each mode and corner (``txs_top_SS.func.sdc``,
``txs_top_FF.func.sdc`` and so on, ``func_eco`` and ``shift_eco`` for the ECO revision). It reads the revision's routed
database and extraction with the partition's views of the corner, as the sign-off command times the revision, reads the
sign-off constraints with the helper, and writes a copy without the helper in which every port delay counts from
figures: the late arrival at the register that ``at_mean_arrival`` picks for the ``-max`` delays, the early one for the
``-min`` delays, added at inputs and subtracted at outputs::

   # late and early arrival of core_clk at SS at stream_dp_ctrl[61]_reg/CLK, the register nearest the mean
   # arrival (433.9 ps over 5356 registers) that the port budgets count from
   set core_clk_late 463.17
   set core_clk_early 404.71

   set_input_delay -clock core_clk -max [expr {390 + $core_clk_late}] [get_ports {dp*_valid dp*_data* dp*_ctrl*}]
   set_output_delay -clock core_clk -max [expr {390 - $core_clk_late}] [get_ports dp*_ready]

The script then reads the written file in a session of its own and fails unless the setup and hold slack at each of
the 1,237 signal ports is within 0.01 ps of the session with the helper. The figures of the base, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - reference register
     - late
     - early
     - mean over the registers
   * - SS
     - ``core_clk``
     - ``stream_dp_ctrl[61]_reg``
     - 463.17
     - 404.71
     - 433.9 (5,356)
   * - SS
     - ``ring_clk``
     - ``u_top_regs.ring_quantum[62]_reg``
     - 369.62
     - 319.07
     - 344.4 (249)
   * - FF
     - ``core_clk``
     - ``u_egress.side_data[485]_reg``
     - 293.63
     - 254.66
     - 274.1 (5,356)
   * - FF
     - ``ring_clk``
     - ``u_top_regs.u_crossing.hold_config[9]_reg``
     - 242.49
     - 209.97
     - 225.9 (249)

Modes ``func`` and ``shift`` resolve to the same registers and figures. The 1.0 ECO revision resolved to 464.63 and
403.40 ps at SS (``bulk_read_valid_reg``) and 293.43 and 254.93 ps at FF (``head_length[31]_reg``), with the base's
``ring_clk`` figures.

Flat timing of both levels (``scripts/flat_design.tcl``) resolves ``at_mean_arrival`` over the partitions' registers
too (35,146 of ``core_clk``, mean 436.6 ps at SS) and picks ``u_stream1/u_staging.g_word[1].word[23]_reg`` at 472.6
and 400.7 ps. That is 9.4 ps later for setup than sign-off counts from. The generated files carry sign-off's figures,
and ``scripts/handoff_correlation.tcl`` now reads them as delivered on both sides: flat timing reads them in place of
the sign-off constraints, and the harness reads them unchanged. At the harness the commands that name cells inside the block find nothing, and
OpenSTA drops them with 13 warnings (349, 471 and 473). Any other warning fails the session, and so does a file that
sources another file or names the helper.

Cause of the output rows
~~~~~~~~~~~~~~~~~~~~~~~~

The worst egress output of the base, ``egress_data[5]`` in mode ``func`` at SS, was taken apart stage by stage. Flat
timing reads the port at 812.99 ps and the model 809.83 ps, 3.16 ps early, against the same required time. The model's
arc counts from the clock pin at the transition that ``flow/views.tcl`` sets there, 10 ps, which suits a partition fed
by the top's taps. The constraints drive ``core_clk`` with a ``BUFx4_ASAP7_75t_R``, which gives 19.3 ps across the
pin's 2.46 fF, and the first tree buffer is slower for it::

   flat, driving cell     19.28  22.85 ^ clock_core_root/Y (BUFx16f_ASAP7_75t_L)   (slew in, delay underated)
   model session          10.00  20.40 ^ clock_core_root/Y (BUFx16f_ASAP7_75t_L)

.. list-table::
   :header-rows: 1

   * - ``egress_data[5]``, setup at SS
     - flat timing
     - model before
     - model after
   * - clock pin transition
     - 19.3
     - 10.0
     - 19.3
   * - driving cell at ``core_clk`` (derated)
     - 5.53
     - 5.30
     - 5.30
   * - pin to port, underated (model: table at 5.155 fF)
     - 769.02
     - 766.22
     - 769.05
   * - pin to port with the 5% late derate
     - 807.46
     - 804.53
     - 807.50
   * - arrival at the port
     - 812.99
     - 809.83
     - 812.80
   * - view less flat timing (slack)
     -
     - +3.16
     - +0.19

Of the 3.16 ps, 2.97 ps is the clock pin's transition. The rest is the driving cell at the clock pin, which the harness
reads against the model pin's lumped 2.46 fF (5.30 ps) and flat timing against the pin's extracted wire (5.53 ps). The
output stage agrees to 0.03 ps: the model's arc is the port buffer's own table read at the 5 fF load and the pin's
0.16 fF, and flat timing reads the buffer at the wire's effective capacitance plus 0.56 ps of wire. The output load,
the port buffer's arc and the pin's wire are therefore not the cause.

The same term made every input read too low. The check arcs count the capture clock from the same 10 ps edge, where
flat timing has 17.2 ps on the early side, which made every input's setup arc 2.1 ps too long and hid 1.2 ps of
optimism. That remainder is the driving cell at the clock pin. Flat timing reads it at 3.8 ps on the capture clock and
5.5 ps on the launch clock, against the pin's extracted wire, and the harness at 4.8 and 5.3 ps, against the model
pin's lumped 2.46 fF. A Liberty pin has a capacitance only, so the 1.0 ps on the capture clock stays in the model.

Fix
~~~

``flow/handoff_views.tcl``, the top's own view script, now writes the hand-off models; ``flow/views.tcl`` stays the
partition's. It is the partition's script without the abstract and the placed views, and it sets each clock pin to the
transition that the constraints' driving cell gives there: 19.28 ps rising and 19.25 ps falling (17.19 and 17.67 ps
early) at SS, and 9.86 and 9.42 ps (8.86 and 8.52 ps early) at FF for ``core_clk``, ``ring_clk`` alike to 0.03 ps.
OpenSTA cannot take a driving cell off again, so the transition is read in a short session of its own, which the
script starts. The two base models took 17 minutes (SS) and about 23 minutes (FF) on two threads of a shared core set.

Base revision, ``make handoff-correlation`` with the delivered constraints on both sides, view less flat timing in ps
(setup at SS, hold at FF; modes ``func`` and ``shift`` alike to 0.1 ps, resets only setup)::

   group            setup before  setup after  hold before  hold after
   DP ingress in        -0.9          1.2          0.0          0.0
   DP ready out          3.1          0.1          0.6          0.3
   bulk in              -4.2         -2.1          1.7          1.7
   bulk ready out        3.5          0.5          0.4          0.2
   egress out            3.1          0.2          0.6          0.4
   credit in            -0.9          1.2          0.1          0.1
   ring in              -0.9          1.2          0.1          0.1
   ring out              3.2          0.2          0.5          0.3
   scan in              -0.2          1.9          0.1          0.1
   scan out              4.7          1.8          0.5          0.3
   resets in            -0.1         -0.1            -            -

Both runs passed. The scan outputs keep 1.8 ps and the scan inputs 1.9 ps because their paths cross a partition, whose
own view the top's model is written through. In a session of the top with the partitions by their views the scan
outputs read 212.40 ps against 210.77 ps flat, 1.63 ps of it. The run after the change, in full, is in
``table.txt`` of the run's folder.

A failing run
~~~~~~~~~~~~~

With a copy of the new slow model whose ``dp*_ready`` arcs were made 10 ps short, ``MODES=func``, the correlation
ended with exit code 1::

   FAIL  DP ready out    func      setup      508.4     497.8    10.6
   FAIL  txs_top view correlation: 1 misses (view at most 5.0 ps above flat, 10.0 ps below)

A copy of ``flow/handoff_sdc.tcl`` that added the arrival to the output delays instead of subtracting it stopped with
``330 ports timed otherwise with flipped.sdc`` and wrote no file.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The ECO revision's models were not written with the new script and not correlated. Its folder in the shared build
  was rebuilt on the fixed base while the run was under way, and the slow model was stopped.
- ``make handoff`` ran for the base alone (``HANDOFF_REVISIONS=txs_top``), and the correlation through the make file's
  ``handoff_correlation`` in a scratch folder, not within ``make signoff``.
- No typical constraints or model are written. The generated files keep the sign-off constraints' Tcl (``lmap`` for
  the scan ports, ``expr`` for the budgets). They were read by OpenSTA and OpenROAD only, not by another vendor's
  timer.
- The correlation no longer compares the figures with the sign-off constraints, since both sides read the delivered
  files. That comparison is made by the generator on every file it writes, at every port.
