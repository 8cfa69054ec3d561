Partition routed to GDS and signed off
======================================

The partition was taken from its placed database through the clock tree, routing, a hold and slew ECO on the routed
database, fill and GDS by ``make LEVEL=txs_stream flow-route views``, and the sign-off command was run on it in full
(``signoff run signoff/txs_stream.toml``). Three routed runs decided the flow.

.. image:: txs_stream_routed.png
   :width: 100%

The picture is replaced by each recorded final run; it now shows the partition of release 1.2's third ``make signoff``
run (:doc:`make_signoff`), not the runs of this record.

First routed run
----------------

The committed clock tree and route scripts of commit 0dc8ad0 routed the partition with no violation left
(25 minutes, 11,542 violations after the first pass, 0 after the eighth). Filler placement then stopped::

   [ERROR DPL-0050] No fillers found for LVTN.

The fill list held only RVT fillers, and rows of LVT cells need their own. The list now holds the fillers of all three
threshold voltages. The finished database met setup at SS by 59.5 ps and missed hold at FF by 1.0 ps on two scan shift
paths between staging words, which the sign-off command read too::

   FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.000986 ns (at least 0), u_staging.g_word[5].word[104]_reg/QN to u_staging.g_word[12].word[76]_reg/SI; 2 of 15610 endpoints miss

All other checks passed. The project's clock tree script read 99.2 ps of clock slew at SS on the inputs of the branch
buffers behind the staging clock gates (``clock_wordN_branch2_M/A``), 34 pins over the 60 ps limit, and 43.4 ps of
skew against the partition's 40 ps budget. The sign-off command reads clock slew only at register pins, where it was
under the limit. Each word's top buffer beside the clock gates drove three branch buffers up to 120 um away on one
net, so the wire's resistance set the slew.

An ECO stage was added (``flow/eco.tcl``). It repairs the extracted routed database with the routed cells locked and
routes again. With only the new buffers' nets cleared, the detailed router took the whole design as unrouted over the
old wires and stopped::

   Error: checkConnectivity break, net dp_ctrl[0]
   Segmentation fault

The stage therefore clears every signal wire and routes again along the kept guides.

Second routed run: clock repeaters
----------------------------------

A clock load farther than 60 um from its buffer now gets a repeater halfway (41 in the partition). At the tree step the
skew fell from 33.3 to 27.4 ps, with insertion from 278.5 to 305.9 ps at SS. The route again ended with no violation,
hold was met after routing (+4.1 ps at FF), and the ECO added four hold buffers for its 5 ps margin.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - router violations
   * - clock tree, placement parasitics
     - +22.5
     - +9.7
     -
     -
   * - global route, after repair
     - +13.2
     - +10.0
     - 0
     -
   * - detailed route, extracted
     - +76.6
     - +4.1
     -
     - 0
   * - after the ECO and fill, extracted, SS and FF
     - +76.8
     - +3.7
     -
     - 0

The sign-off run on it passed 27 checks. It failed ``electrical`` on one net over the kit's 320 ps slew limit at SS,
and ``record``, since no figures were recorded yet::

   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst place2192/A 0.3223 ns (at most 0.32)

The project's clock tree script, on the partition alone without derates, read at SS 254.5 to 305.9 ps of insertion,
51.3 ps of skew (``beat_data[20]_reg`` against a staging word) and one repeater input at 61.1 ps of slew; at FF all
three are within the budgets (181.9 ps, 33.3 ps, 57.2 ps). The extracted skew is larger than the tree step's estimate,
because the gated staging words arrive latest and the free-running registers beside the DP pins earliest, and the
balancing runs on placement parasitics. These are misses of the partition's own budgets (300 ps and 40 ps in the
specification), not of the limits through the hierarchy (600 ps and 100 ps).

Third routed run: slew in the ECO
---------------------------------

The ECO stage now repairs slew with a 10% margin before hold. On the same routed database it inserted one buffer for
the slew and four hold buffers.
The finished database met setup at SS by 68.8 ps and hold at FF by 5.0 ps in both modes. The ECO's session ended with
a script error after it had saved the database, because the stage script had been edited while the session ran;
``eco.odb`` was checked by the stages after it and by sign-off, and a clean build reruns the stage with the committed
script.

The full sign-off run on it, with ``--record``, passed::

   SIGNOFF PASS txs_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=26954 die_area_um2=15437 core_area_um2=14165 cell_area_um2=4886.2
     wire_length_um=2.1685e+05 power_mw=28.724 period_ns=1.111 setup_slack_ns=0.068758 hold_slack_ns=0.00497

Notes of that run: the deck ran on 36 of the die's 168 windows, and the markers in the 12 rules that stock blocks
break too are not judged; the SRAMs are black boxes in DRC and LVS, and their typical-only views make the slack of
paths through them an estimate; the IR drop was fed over the partition's 15 M6 pin shapes of each rail, where the top
connects. The static drop was 0.215% on VDD and 0.197% on VSS (limit 1.5%), as the project's IR
shares script reads them from that run's report. The recorded figures are in ``runs/signoff.csv``.

The project's clock script on this database, partition alone without derates:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (budget 300 ps)
     - skew (budget 40 ps)
     - worst clock slew (limit 60 ps)
   * - SS
     - 254.5 to 309.4 ps
     - 55.0 ps
     - 60.3 ps at ``clock_word15_top_repeat15/A``
   * - FF
     - 147.7 to 184.3 ps
     - 36.6 ps
     - 56.2 ps

The misses at SS stand in ``signoff/pending`` as the row ``clock-tree``. Die 232.4 x 66.4 um, core 14,165 um2,
utilization 54.7% (cells, taps and SRAMs over the core, fill left out).
