Transition limit and reset distribution, trial build
====================================================

A trial of the transition limit (160 ps at SS on data and reset nets) and the reset distribution's repeaters built the
partition and the top to routing, extraction and the timing stage, on the scripts of commit 2517ab0 on cores 8 to 10.
It had neither the spare cells nor the top's new clock trunk, and ran no sign-off command. The timing stage's own
lines, mode ``func``::

   partition SS   worst slack max 74.9
   partition FF   worst slack min 2.9
   top SS         worst slack max 46.4
   top SS         Partition reset pins: worst 18.7 ps at SS, limit 100 ps
   top FF         worst slack min 5.7

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``make signoff`` at ed404f1)
     - trial
   * - top setup at SS, flow timing
     - +51.3 ps (sign-off)
     - +46.4 ps
   * - top hold at FF, flow timing
     - +5.8 ps (sign-off)
     - +5.7 ps
   * - worst partition reset pin at SS
     - 28.0 ps, far buffer inputs 249.3 ps
     - 18.7 ps

The top's routing took 4,099 s and its repair stage 4,239 s on three threads. The transition at each repeater input
and at every pin against 160 ps was not read from this trial, and the sign-off command's slew check was not run on it.
The record of the limit's derivation is in the specification (Transition limit).
