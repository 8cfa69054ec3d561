ECO revision transition miss
============================

In release 1.2's third ``make signoff`` run (commit c5b893d) the ECO revision failed the sign-off command's electrical
check on one pin in both of its modes::

   FAIL  electrical   slew/func_eco/SS: 178.3 ps at output1057/A, limit 160

``output1057`` is the port buffer of ``egress_data[231]``, which the revision moves to the north edge. Its input net
comes from ``place10554``, a ``BUFx2_ASAP7_75t_L`` of the base about 100 um away (32 um across, 68 um up), which the
revision did not touch. The revision repaired its moved nets on placement estimates only, and the estimate read that
net within the repair's target of 144 ps (160 less the 10% margin).

The fix repairs again on the extraction once the moved nets are routed (design review G12). A first version did that
in the same session, reading the new extraction and repeating the repair for as long as it changed cells. Its run
repaired ``output1057`` but ended with a new repeater's input over the limit::

   After the ECO: 3 pins over 144.0 ps of transition
     wire18400/A                               176.6 ps

The repeater was placed by the first repair round, and that session read its input net on the placement estimate
after each extraction (76.7 ps), while a new session on the same database and extraction reads 176.6 ps. Estimating
every net before each read of the extraction gave the same result. The stage now runs as four sessions, and every
repair after the first one opens the saved database and reads its extraction afresh:

.. list-table::
   :header-rows: 1

   * - session
     - work
     - time (s)
   * - ``eco_revision``
     - pins and port buffers moved, repair on estimates, route, database and extraction saved (``eco_round_0``)
     - 1,059
   * - ``eco_round_1``
     - 6 pins over the target on the extraction, 6 buffers put on 4 nets, 9 nets routed again
     - 832
   * - ``eco_round_2``
     - 2 pins over the target, one on a spare's net, which the revision keeps; no cell changed
     - 67
   * - ``eco_finish``
     - cells touched against the base, fill, final files and extraction
     - 80

The runs were on cores 7 to 14 with 8 threads, beside other work. The pins over the target, each on the extraction:

.. list-table::
   :header-rows: 1

   * - pin
     - before the first round (ps)
     - after the finish (ps)
   * - ``output1057/A``
     - 178.3
     - under 144
   * - ``egress_data[20]_reg/SI``
     - 160.0
     - under 144
   * - ``output1031/A``
     - 156.7
     - under 144
   * - ``_21074_/A``
     - 156.5
     - under 144
   * - ``egress_data[207]_reg/SI`` (spare's net)
     - 153.9
     - 153.9
   * - ``scan_feed_42/A``
     - 144.2
     - 144.2

The revision now touches 726 cells of the base (397 added, 69 resized, 260 moved; ceiling 2,500), against 720 in the
third run. Its worst port slack at SS reads +49.4 ps at the egress ports on the extraction, as before.
``scan_feed_42/A`` stays 0.2 ps over the target, and the second round's repair did not act on it.

The revision's routed layout, drawn with ``flow/routed_picture.py`` from ``build/txs_top_eco/final.gds`` of this run
(egress and credit pins on the north edge's east half):

.. image:: txs_top_eco_1_2_routed.png
