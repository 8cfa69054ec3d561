Partition views against flat timing
===================================

The top's sign-off reads each partition through its Liberty view, and flat timing reads the same paths through the
partition's own netlist and parasitics. On the routed partition and top that the README's figures come from, the two
disagreed by 40.9 ps on the worst scan input of stream 3 in mode ``func`` at SS. The sign-off command read::

                       0.0585    0.0178    1.3385 v u_stream3/scan_in[7] (txs_stream)
                       0.0122    0.0008    1.2825 ^ u_stream3/core_clk (txs_stream)
                                -0.0330    1.2495   clock uncertainty
                                 0.0830    1.3325   library setup time
                                          -0.0060   slack (VIOLATED)

and flat timing, on the same input into the first register of the chain::

      1    0.7   12.8   62.6 1385.3 v u_stream3/hold5222/Y (BUFx2_ASAP7_75t_R)
                27.8    2.2 1509.0 v u_stream3/pkt_data[228]_reg/SI (SDFHx1_ASAP7_75t_L)
                      403.7 1514.7   clock network delay (propagated)
                      -18.1 1463.6   library setup time
                              -45.4   slack (VIOLATED)

Cause
-----

The "library setup time" of 83.0 ps that the top applied is the view's arc exactly (``fall_constraint`` of
``scan_in[7]``, -82.95091 ps), so the top derates no check of a view. ``write_timing_model`` measures each check with
the derates, port delays and clock insertion of the constraints set aside, and with an ideal transition at the input
and the clock pin. The arc was taken apart in the partition alone, at SS, one term at a time:

.. list-table::
   :header-rows: 1

   * - setup arc of ``scan_in[7]`` (input falling)
     - ps
     - change
   * - as written: no derate, ideal transitions
     - -83.0
     -
   * - with the 5% derates on the partition's data and clock paths
     - -63.8
     - +19.2
   * - and the 58.5 ps transition that the top delivers at the pin
     - -43.2
     - +20.6
   * - and the 12.2 ps transition at the clock pin
     - -46.6
     - -3.4
   * - flat timing's own arc (168.5 - 232.2 + 18.1)
     - -45.6
     -

The remaining 2 ps of the slack difference is the reference of the input delay: flat timing takes the mean clock
arrival over the partitions' registers too (472.6 ps against 470.6 ps).

The other candidates were ruled out. Without ``set_clock_latency -source 0`` and the derates of 1.0 in the old script,
the view came out byte for byte the same, because ``write_timing_model`` sets both aside by itself. The view was
written with the SS libraries alone, and the sign-off read the SS view at SS. The view's clock tree path delay (294.7
ps to the latest register, rise) is not used by the timer: the capture clock stops at ``u_stream3/core_clk`` and the
check follows. It guides only the top's clock tree.

The correlation table below showed two faults in the clock-to-output arcs. At FF every output read 8 to 16 ps of hold
slack too much, because ``write_timing_model`` gives each such arc the latest arrival at every corner. At ``dp_ready``
the FF view held 281.1 ps where the earliest arrival is 268.3 ps. At SS every output read 6 to 8 ps of setup slack too
little in mode ``func``. The constraints' 5 fF output load was kept in the copy that the views are written from, and
without it the arc of ``dp_ready`` at SS is 11.1 ps shorter (482.4 against 493.4 ps at 2.88 fF, both at a 10 ps clock
transition), so the load was counted into the arc as well as at the top.

Fix
---

``flow/views.tcl`` now writes each view as follows.

- Every setup and hold arc is measured again with the derates of the partition's constraints, as ``write_timing_model``
  measures it (data less clock latency plus the check, or the reverse for hold), and written as a table over the
  transition at the input pin (5 to 400 ps). The top's transitions at the partition inputs run from 20 ps (DP data) to
  350 ps (resets) at SS.
- The clock pins get a 10 ps transition. The top's taps deliver 12.2 to 12.4 ps at SS and 7.9 to 8.1 ps at FF.
- In the FF view the clock-to-output arcs are moved to the earliest arrival, underated, since the top derates them.
- The copy of the constraints loses its output loads and port delays as well as the driving cells.
- Placed views, which CI writes, stop after ``write_timing_model`` and the abstract and keep scalar arcs, because
  the measurement makes about 2,000 path searches a corner (427 s of CPU for the slow view, 14 to 21 minutes elapsed
  here on a core shared with other runs, against under a minute before). A placed view was written once this way
  (88 s).

The slow view was written again by the final script and came out byte for byte the same as the one in the table. The
fast and typical views were written before the comments and the early stop for placed views were added, which leave
a routed view unchanged.

Correlation
-----------

``scripts/view_correlation.tcl`` runs eight sta sessions on the top's netlist and parasitics (modes ``func`` and
``shift``, setup at SS and hold at FF, views and flat) and compares the worst slack through each port group of the
four partitions. Flat timing is ``scripts/flat_design.tcl``, both netlists with each level's parasitics. A group that
has no path, or a figure that does not parse, fails the script. The limits are those of the specification (Balancing
across levels): at most 5 ps above flat timing and at most 10 ps below. The partition folder given to it held the
rewritten views with the partition's final netlist and SPEF, and the top folder the top's final netlist and SPEF. A
run took 932 s on one core and at most 2.2 GB, and ended with exit code 1 on the one miss below.

.. list-table::
   :header-rows: 1

   * - group
     - mode
     - check
     - flat (ps)
     - views before
     - difference before
     - views after
     - difference after
   * - DP ingress in
     - func
     - setup
     - 696.0
     - 727.3
     - +31.3 (miss)
     - 696.7
     - +0.7
   * - DP ingress in
     - func
     - hold
     - 31.8
     - 42.0
     - +10.2 (miss)
     - 31.9
     - +0.1
   * - DP ingress in
     - shift
     - setup
     - 9585.0
     - 9616.3
     - +31.3 (miss)
     - 9585.7
     - +0.7
   * - DP ingress in
     - shift
     - hold
     - 31.8
     - 42.0
     - +10.2 (miss)
     - 31.9
     - +0.1
   * - DP ingress out
     - func
     - setup
     - 572.9
     - 565.9
     - -7.0
     - 574.5
     - +1.6
   * - DP ingress out
     - func
     - hold
     - 93.1
     - 108.8
     - +15.7 (miss)
     - 94.1
     - +1.0
   * - DP ingress out
     - shift
     - setup
     - 9461.9
     - 9454.9
     - -7.0
     - 9463.5
     - +1.6
   * - DP ingress out
     - shift
     - hold
     - 93.1
     - 108.8
     - +15.7 (miss)
     - 94.1
     - +1.0
   * - slot in
     - func
     - setup
     - 633.4
     - 666.6
     - +33.2 (miss)
     - 634.1
     - +0.7
   * - slot in
     - func
     - hold
     - 65.4
     - 77.2
     - +11.8 (miss)
     - 65.5
     - +0.1
   * - slot in
     - shift
     - setup
     - 9522.4
     - 9555.6
     - +33.2 (miss)
     - 9523.1
     - +0.7
   * - slot in
     - shift
     - hold
     - 65.4
     - 77.2
     - +11.8 (miss)
     - 65.5
     - +0.1
   * - slot out
     - func
     - setup
     - 708.5
     - 702.7
     - -5.8
     - 712.1
     - +3.6
   * - slot out
     - func
     - hold
     - 22.8
     - 34.1
     - +11.3 (miss)
     - 23.8
     - +1.0
   * - slot out
     - shift
     - setup
     - 9597.5
     - 9591.7
     - -5.8
     - 9601.1
     - +3.6
   * - slot out
     - shift
     - hold
     - 22.8
     - 34.1
     - +11.3 (miss)
     - 23.8
     - +1.0
   * - packet out
     - func
     - setup
     - 658.5
     - 651.1
     - -7.4
     - 659.6
     - +1.1
   * - packet out
     - func
     - hold
     - 4.3
     - 15.6
     - +11.3 (miss)
     - 5.4
     - +1.1
   * - packet out
     - shift
     - setup
     - 9547.5
     - 9540.1
     - -7.4
     - 9548.6
     - +1.1
   * - packet out
     - shift
     - hold
     - 4.3
     - 15.6
     - +11.3 (miss)
     - 5.4
     - +1.1
   * - ring in
     - func
     - setup
     - 9485.3
     - 9533.2
     - +47.9 (miss)
     - 9488.8
     - +3.5
   * - ring in
     - func
     - hold
     - 41.3
     - 44.9
     - +3.6
     - 41.5
     - +0.2
   * - ring in
     - shift
     - setup
     - 9485.3
     - 9533.2
     - +47.9 (miss)
     - 9488.8
     - +3.5
   * - ring in
     - shift
     - hold
     - 41.3
     - 44.9
     - +3.6
     - 41.5
     - +0.2
   * - ring out
     - func
     - setup
     - 9473.3
     - 9465.6
     - -7.7
     - 9473.9
     - +0.6
   * - ring out
     - func
     - hold
     - 40.8
     - 50.3
     - +9.5 (miss)
     - 41.9
     - +1.1
   * - ring out
     - shift
     - setup
     - 9473.3
     - 9465.6
     - -7.7
     - 9473.9
     - +0.6
   * - ring out
     - shift
     - hold
     - 40.8
     - 50.3
     - +9.5 (miss)
     - 41.9
     - +1.1
   * - scan in
     - func
     - setup
     - -46.7
     - -5.8
     - +40.9 (miss)
     - -43.1
     - +3.6
   * - scan in
     - func
     - hold
     - 95.4
     - 100.4
     - +5.0
     - 98.7
     - +3.3
   * - scan in
     - shift
     - setup
     - 5297.0
     - 5328.2
     - +31.2 (miss)
     - 5290.9
     - -6.1
   * - scan in
     - shift
     - hold
     - 96.3
     - 100.4
     - +4.1
     - 98.7
     - +2.4
   * - scan out
     - func
     - setup
     - 44.6
     - 37.3
     - -7.3
     - 44.7
     - +0.1
   * - scan out
     - func
     - hold
     - 89.2
     - 96.9
     - +7.7 (miss)
     - 89.5
     - +0.3
   * - scan out
     - shift
     - setup
     - 5368.9
     - 5371.3
     - +2.4
     - 5378.7
     - +9.8 (miss)
   * - scan out
     - shift
     - hold
     - 89.2
     - 96.9
     - +7.7 (miss)
     - 89.5
     - +0.3
   * - resets in
     - func
     - setup
     - 490.5
     - 574.4
     - +83.9 (miss)
     - 490.9
     - +0.4
   * - resets in
     - func
     - hold
     - 108.7
     - 103.9
     - -4.8
     - 108.1
     - -0.6
   * - resets in
     - shift
     - setup
     - 9379.5
     - 9463.4
     - +83.9 (miss)
     - 9379.9
     - +0.4
   * - resets in
     - shift
     - hold
     - 108.7
     - 103.9
     - -4.8
     - 108.1
     - -0.6

Every group now meets the limits but one. The scan outputs in mode ``shift`` read 9.8 ps high, and 7.5 ps of it is not
the view's. The output delay of ``scan_out[38]`` counts from the mean clock arrival of the registers, which the top's
own constraints find at 470.4 ps (``u_bulk_buffer.bank_bit[405]_reg/CLK``), and flat timing, which counts the
partitions' registers too, at 462.9 ps (``u_egress.merge_data[152]_reg/CLK``). In ``shift`` the test enables of the
clock gates are held at 1 while the constraints are read, and OpenSTA then passes no edge through a gate, so the
registers behind the gates are most likely left out of the mean. That was not checked register by register. The same
reference accounts for 2.0 ps of the scan inputs' +3.6 ps in ``func`` and for their -6.1 ps in ``shift``. The view's
own share of the scan output difference is 2.4 ps (arrival at ``scan_out[38]`` 1058.6 ps through the view, 1061.0 ps
flat).

Failure on a bad input
----------------------

A copy of an earlier slow view without the check arcs of its scan inputs was given to the script with only mode
``func`` (``MODES=func``). It stopped with exit code 1::

   FAIL  views func SS: scan in reads 'none' 36 pins
   ...
   FAIL  view correlation: 11 misses (views at most 5.0 ps above flat, 10.0 ps below)

The other ten misses are those of the earlier slow view and the old fast view that it was run with. A top folder with
no SPEF failed every session in the same way (``no line for DP ingress in`` and so on, 88 misses).

What was not checked
--------------------

- The views were written and correlated in ``build/h_views``. The partition's own views in ``build/txs_stream`` and
  the top's sign-off were not rebuilt. Once they are, the top's sign-off will read the scan inputs of stream 3 at about
  -43 ps in mode ``func`` at SS, as the views session of the script does (-43.1 ps at ``u_stream3/scan_in[3]``),
  instead of -6.0 ps. The views session reads -5.8 ps on the old views where the sign-off read -6.0 ps, because it
  reads the netlist in sta and the sign-off reads the database in OpenROAD.
- Hold at SS and setup at FF through the partition outputs were not compared. A Liberty arc has one delay, so the slow
  view's clock-to-output arcs are the latest arrivals, and hold at SS reads the spread between earliest and latest
  arrival too high (12.8 ps at ``dp_ready`` at FF, not measured at SS). The fast view reads setup too high by the same
  spread.
- The typical view was written (rc 0) but not correlated, since flat timing runs at SS and FF only.
- The views are written in mode ``func`` and read by the top in both modes. Mode ``shift`` meets the limits apart from
  the scan outputs above.
- The clock pins are written at one transition (10 ps). The top delivers 12.2 to 12.4 ps at SS and 7.9 to 8.1 ps at
  FF, about 0.6 ps of arc either way. No transition axis is written for the clock pin.
- The top drives the partitions' reset inputs at 233 to 350 ps and some ring inputs at up to 257 ps of transition at
  SS. The views now follow that, and the top's sign-off reads no transition limit at a view's pin. It was not pursued
  here.

The run of ``make signoff`` at commit 1c6d907
---------------------------------------------

``make signoff`` at commit 1c6d907 (``runs/make_signoff.rst``) ran ``scripts/view_correlation.tcl`` on its own
partition and top. Five rows of 40 miss, all setup at SS::

   FAIL  ring in         func   setup     9481.0    9463.2    17.8
   FAIL  ring in         shift  setup     9481.0    9463.2    17.8
   FAIL  ring out        func   setup     9481.0    9463.2    17.8
   FAIL  ring out        shift  setup     9481.0    9463.2    17.8
   FAIL  scan in         func   setup      171.9     165.3     6.6

The other 35 rows lie within 0.0 to 1.6 ps above flat timing and 3.7 ps below it. The worst paths were reported in
both sessions of mode ``func`` at SS (``report_checks -through`` the pin, full clock, in a copy of the script's
session; not committed).

Ring. ``ring in`` and ``ring out`` are the same path: the ring runs from partition to partition, and the worst
path goes from ``u_stream1/ring_out_data[9]_reg`` through ``u_stream1/ring_out_data[9]`` straight to
``u_stream2/ring_in_data[9]`` and ``u_stream2/u_stream_regs.input_data[9]_reg``, with no top cell between. Through the
views the pin-to-pin wire takes 85.0 ps and the receiving pin sees 276.5 ps of transition; flat timing, which drives
the whole net from ``u_stream1/output443`` (``BUFx4_ASAP7_75t_R``, 40.3 fF in both sessions) with both partitions'
wires in it, reads 104.3 ps to the first buffer inside stream 2 and 327.7 ps of transition there::

   views  40.3  133.0  275.1   533.0 v u_stream1/ring_out_data[9] (txs_stream)
                276.5   85.0   618.0 v u_stream2/ring_in_data[9] (txs_stream)
   flat   40.3  130.6   55.8   527.5 v u_stream1/output443/Y (BUFx4_ASAP7_75t_R)
                327.7  104.3   631.8 v u_stream2/hold5077/A (BUFx2_ASAP7_75t_R)

From the launching partition's clock pin to the first buffer of the receiving one, the views give 360.2 ps and flat
timing 374.0 ps; the receiving partition's input path, at the higher transition, accounts for the remaining 7 ps.
The net is a partition-to-partition wire with no repeater, driven by a view's arc over a lumped load: the error lies
in the wire, not in either view's arcs, and it falls with the wire's resistance. The top buffers no such net, because
no limit binds it (276.5 ps lies under the kit's transition limit). A repeater on each ring hop would bring both the
transition and the error down; it was not built here.

Scan in. The views session and flat timing count the input delay of ``scan_in[15]`` from different registers: the
``at_mean_arrival`` helper of the constraints takes the mean clock arrival over the port's registers, which through
the views are the top's registers alone (reference ``u_egress.merge_data[165]_reg/CLK`` at 461.5 ps) and in flat
timing include the partitions' (``u_stream2/u_append.rotated_data[225]_reg/CLK`` at 467.6 ps). The 6.1 ps between
the two references is 6.1 of the 6.6 ps; the view's own share is 0.5 ps. The script compares the sessions as the
top's sign-off and flat timing read them, so it counts the reference too.

Both misses stay in the pending list with these causes.

Repeaters on the ring hops, and one reference register (commit 1ab3c70)
-------------------------------------------------------------------------

Two changes follow from the causes above.

- The top's tree stage (``flow/cts_top.tcl``) puts a repeater (``BUFx4_ASAP7_75t_R``) every ``HOP_SPACING`` (50 um)
  on each net that runs from one partition to another with no other pin, along the same path as the scan
  feed-throughs (east of the column, then along the edge). The ring pins stand on the partitions' east edges, so the
  hops from stream 0 to 1 and from 2 to 3 are 18 to 25 um long and get none; the 17 nets from stream 1 to stream 2
  (132 to 139 um of pin-to-pin distance) get two each, 34 in all. They are kept from repair (``set_dont_touch``).
- ``scripts/view_correlation.tcl`` counts the port delays of flat timing from the register that the views' session
  chose for each clock: the views' session prints it (``REFERENCE``), the flat session's ``at_mean_arrival`` returns
  that register, and the script fails a mode and corner whose flat session counted from another register, or whose
  views' session gave none. The top's sign-off counts from the mean over the top's own registers, since the
  partitions are views there; the table compares the arcs, so both sides now count from that register.

The reference was checked on the build of ``make signoff`` at f092265, mode ``func`` (``MODES=func``): every row as
before except the scan inputs at SS, 171.9 ps through the views and 171.3 ps flat (0.6 ps, against 6.6 ps before), and
the ring rows, still 17.8 ps apart on that build. A flat session given a register that is not in the design
(``REFERENCE_PINS="core_clk nosuch_reg/CLK ..."``) stopped with exit code 1::

   FAIL  read                         read_sdc $::env(MODE_SDC): Error: txs_top.func.sdc, 28 the views' reference pin nosuch_reg/CLK of core_clk is not in the flat design

A test build of the top with both changes (the scripts of commit 1ab3c70 from the tree stage on, started from the
placed top of the run at f092265 on that run's partition, in a scratch folder; not a ``make`` build) read, in mode
``func``, every row within 2.2 ps above and 0.2 ps below flat timing. The ring rows read 9381.5 ps through the views and
9379.3 ps flat, 2.2 ps apart (17.8 ps before). The same build with the script of commit f092265 (references apart)
read the scan inputs 10.7 ps high in ``func``, all of it reference: 158.8 ps through the views against 148.1 ps flat,
and 158.0 ps flat from the views' register.

The run of make signoff at commit 3f93c13
-----------------------------------------

``make signoff`` at commit 3f93c13 (``runs/make_signoff.rst``) built the top with both changes from an empty build
folder and ran the script on it (``build/own_checks/view_correlation/table.txt`` of that run, in full)::

         group           mode   check      views      flat    diff
   PASS  DP ingress in   func   setup      696.0     695.4     0.6
   PASS  DP ingress in   func   hold        33.5      33.4     0.1
   PASS  DP ingress in   shift  setup     9585.0    9584.4     0.6
   PASS  DP ingress in   shift  hold        33.5      33.4     0.1
   PASS  DP ingress out  func   setup      600.3     598.8     1.5
   PASS  DP ingress out  func   hold        93.6      92.6     1.0
   PASS  DP ingress out  shift  setup     9489.3    9487.8     1.5
   PASS  DP ingress out  shift  hold        93.6      92.6     1.0
   PASS  slot in         func   setup      647.5     647.2     0.3
   PASS  slot in         func   hold        35.5      35.5     0.0
   PASS  slot in         shift  setup     9536.5    9536.2     0.3
   PASS  slot in         shift  hold        35.5      35.5     0.0
   PASS  slot out        func   setup      671.1     670.2     0.9
   PASS  slot out        func   hold        43.9      42.8     1.1
   PASS  slot out        shift  setup     9560.0    9559.2     0.8
   PASS  slot out        shift  hold        43.9      42.8     1.1
   PASS  packet out      func   setup      650.2     649.5     0.7
   PASS  packet out      func   hold        25.4      24.4     1.0
   PASS  packet out      shift  setup     9539.2    9538.5     0.7
   PASS  packet out      shift  hold        25.4      24.4     1.0
   PASS  ring in         func   setup     9381.5    9379.3     2.2
   PASS  ring in         func   hold        45.4      45.2     0.2
   PASS  ring in         shift  setup     9381.5    9379.3     2.2
   PASS  ring in         shift  hold        45.4      45.2     0.2
   PASS  ring out        func   setup     9381.5    9379.3     2.2
   PASS  ring out        func   hold        36.6      35.2     1.4
   PASS  ring out        shift  setup     9381.5    9379.3     2.2
   PASS  ring out        shift  hold        36.6      35.2     1.4
   PASS  scan in         func   setup      158.8     158.0     0.8
   PASS  scan in         func   hold        39.5      39.7    -0.2
   PASS  scan in         shift  setup     5492.8    5492.0     0.8
   PASS  scan in         shift  hold        39.5      39.7    -0.2
   PASS  scan out        func   setup      214.7     213.1     1.6
   PASS  scan out        func   hold        81.2      80.9     0.3
   PASS  scan out        shift  setup     5548.7    5547.1     1.6
   PASS  scan out        shift  hold        81.2      80.9     0.3
   PASS  resets in       func   setup      554.8     554.5     0.3
   PASS  resets in       func   hold        96.4      96.6    -0.2
   PASS  resets in       shift  setup     9428.5    9428.2     0.3
   PASS  resets in       shift  hold        96.4      96.6    -0.2

Every row lies within 2.2 ps above and 0.2 ps below flat timing, and the step passed (``PASS  view-correlation`` in
the run's summary).

Release 1.2: outputs far from their port buffers
------------------------------------------------

In release 1.2's third ``make signoff`` run (commit c5b893d) the step failed on two groups, at setup and in both
modes::

   FAIL  DP ingress out  func   setup      655.8     642.6    13.2
   FAIL  ring in         func   setup     9417.9    9412.1     5.8
   FAIL  ring out        func   setup     9417.9    9412.1     5.8

Both sessions were run again on the same databases with ``report_checks -format full_clock_expanded`` through
``u_stream3/dp_ready`` and ``u_stream2/ring_in_data[8]``. The top's clock paths agree within 0.3 ps. The difference is in the
first wire after the partition's output, at the top's first cell:

.. list-table::
   :header-rows: 1

   * - path
     - views: arrival at the top's first cell, transition
     - flat: arrival, transition
   * - ``dp3_ready``, ``place10761/A``
     - 664.3 ps, 73.5 ps
     - 671.5 ps, 127.3 ps
   * - ring data, ``partition_hop_16/A``
     - 581.6 ps, 65.4 ps
     - 583.4 ps, 75.3 ps

The slower transition then costs the top's first cell another 5.5 ps (``dp_ready``) and 3.7 ps (ring). In the
partition's routed database the port buffer of ``dp_ready`` (``output168``) stands at (49.4, 52.9) um, and its pin
at (0, 2.2) um, so about 100 um of wire lies inside the partition. The ring output's buffer stands about 19 um from its
pin, and the slot and packet outputs' buffers 5 to 7 um from theirs. A Liberty arc gives the output a driver and a
lumped pin capacitance, so the views carry that wire's capacitance but not its resistance, which flat timing reads
together with the top's wire. The top's flow places its own output port buffers beside their pins for the same
reason (design review G13). The partition's flow does not yet, and the fix needs a new layout of the partition and
the top; the miss is in ``signoff/pending``.
