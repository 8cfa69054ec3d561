Stages keyed on content
=======================

Every stage rule depended on the dates of its scripts, RTL, constraints, pins and upstream database. A build folder
copied beside a fresh clone gets dates in copy order, so make reran whatever happened to be older than one of its
inputs. In an unpatched clone with a partition build copied in and nothing edited::

   $ make -q LEVEL=txs_stream timing views; echo $?
   1
   $ make -n LEVEL=txs_stream timing views | grep "^echo"
   echo "txs_stream: synth"
   echo "txs_stream: floorplan"
   ... (every stage through finish, the four timing runs and the three views)

and the top's ``build/txs_stream/%: FORCE`` rule sent it into the same partition make.

Fix
---

Each stage has a key: the SHA-256 of its script and every flow file that the script sources, every environment
variable those files read with its value, the stage's settings, the content of every checkout file that a setting
names (RTL, constraints, pin files) and the keys of the stages that it starts from. ``flow/stage_key.sh`` computes it
while make reads the Makefile. A stage runs only when its key differs from ``STAGE.key`` in the build folder or an
output is missing, so make never compares dates. The key file is removed when a stage starts and written when it has
passed, after the key is computed once more; a difference fails the stage. At the top, a partition file named in a
setting (LEF, Liberty, GDS) is keyed by the key of the partition stage that makes it, and the partition's make is
asked for it only when that stage is stale. ``flow/sim.mk`` keys its bench builds on the content of every file that
goes into them, the netlists included.

The same change keeps one copy of code that both levels used: the stitch procedures and the chain reorder by clock
leaf (``flow/scan_chains.tcl``, sourced by both stitch scripts and both tree scripts) and the GDS writer
(``flow/gds.py``, which merges the partition's layout when ``PARTITION`` is set).

Checks
------

All in clones of the repository with copied build folders, on one core, with ``make -q``, ``make -n`` and real runs
of the fast stages:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - copied build, new dates, partition (``checks place views``)
     - ``make -q`` returns 0; a real make prints "Nothing to be done" for each
   * - copied build, top through stitch
     - the same, and no partition make is started
   * - every script, RTL, constraint and pin file touched, content unchanged
     - ``make -q`` returns 0 at both levels
   * - one byte of ``flow/scan_stitch.tcl``
     - stitch, checks, place and the three views run; the stages before stay current
   * - the same byte, asked at the top
     - the partition's stitch, place and slow view, then the top from floorplan to stitch
   * - one byte of ``flow/scan_stitch_top.tcl``
     - the top's stitch alone
   * - ``PLACE_DENSITY=0.63`` on the command line
     - global_place and every stage after it

Each bad input stops make before any stage runs::

   stage key of stitch: flow/scan_chain.tcl is missing (sourced by flow/scan_stitch.tcl)
   Makefile:205: *** key of stitch failed.  Stop.
   stage key of floorplan: flow/pins/txs_streem.pins is missing (named by PIN_ORDER)
   stage key of floorplan: LEFS names build/txs_stream/abstract.lef, which no stage of the partition makes

A script edited while its stage runs fails that stage and leaves it stale::

   stage key of floorplan: inputs changed while the stage ran; run make again

A first version of the key step kept only the last sourced file's variable names; reading ``floorplan.key`` showed
it, and it was fixed before any of the checks above.

The shared code changes no result. The stitch stage, old and new scripts on the same ``global_place.odb``, gave
byte-identical databases and identical chains, Verilog and DEF at both levels (partition 8 chains of 930 to 931
flip-flops and one of 210; top 6 core chains of 892). The chain reorder, old and new code on the partition's placed
database and on a top's tree-stage database, wrote identical netlists (117 and 764 steps between leaves). The old and
new GDS writers on the same DEFs gave layouts that KLayout's ``LayoutDiff`` finds identical.

Not run with the new Makefile: the stages from the tree onwards, ``make ci`` and ``make signoff``. The command line of
a recipe is not part of a key, and kit files are keyed by path, not content. Build folders made before the change
have no key files and are rebuilt once in full. With ``make -j``, two partition files asked for at once still start
two partition makes.

Keys in make signoff, and a setting inherited from the partition
----------------------------------------------------------------

``make signoff`` at commits 1c6d907 and f092265 (``runs/make_signoff.rst``) ran with the keyed Makefile. In the second
run, in a fresh clone whose ``build/`` held hard links to the first run's level folders, every stage of both levels
was up to date (``Nothing to be done for 'gds'``, ``'timing'``, ``'views'``).

The same top folder was stale when the top was made on its own, from its tree stage on. ``make -s LEVEL=txs_top
stage-table`` in that clone listed ``stale:build/txs_top/cts.odb`` and every stage after it, and the tree stage's key
items, compared with its recorded key inside make, differed in one line::

   setting CTS_WORD_LEVELS 
   	setting CTS_WORD_LEVELS 2

``make signoff`` runs at the partition's level, whose file exports ``CTS_WORD_LEVELS = 2``, and the top's make, started
from it, found the value in its environment and keyed it (the top's level file leaves it unset; the top's scripts do
not read it). Run from the same parent make, the stage table listed only never-built outputs as stale. Commit 7fd9630
empties every stage setting whose origin is the environment. Checked with a make that printed the setting's origin and
value: ``CTS_WORD_LEVELS=2 make LEVEL=txs_top`` gave ``file []``, and ``LEVEL=txs_stream`` gave ``file [2]``. With that
change, a top built under ``make signoff`` before it keys differently and is made again once; a fresh build folder is
not affected. No full build was made with the change.

The ECO revision's stage and the hand-off views are still made by rules that go by file dates: the second run made
the ECO revision again (1,450 s), because the fresh clone's scripts were newer than the linked database.

A default that the emptying cleared, and content keys for the ECO revision and the hand-off
-------------------------------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS="--record --release"`` at commit 1ab3c70, from an empty build folder, stopped in the
partition's repair ECO, at its first use of a margin::

   [WARNING RSZ-0067] -slew_margin must be  between 0 and 100 percent.
   Error: eco.tcl, 165 TypeError in method 'repair_design_cmd', argument 2 of type 'double'

The Makefile gave the repair ECO's margins with ``export ECO_HOLD_MARGIN ?= 5`` and ``export ECO_SLEW_MARGIN ?= 10``.
The make that ``make signoff`` starts for each level inherits them from its parent's environment, so their origin
there is the environment, and the rule of commit 7fd9630 emptied them as it empties the partition's settings at the
top. Commit 3f93c13 sets both with ``=``: a value from the level's own files has the origin ``file`` and is kept, and
one on make's command line still wins. A two-level make (a parent running the Makefile and starting a child for each
level, which printed the values) read, before and after the change::

   before  txs_stream: ECO_SLEW_MARGIN=[] ECO_HOLD_MARGIN=[] CTS_WORD_LEVELS=[2]
           txs_top: ECO_SLEW_MARGIN=[] ECO_HOLD_MARGIN=[] CTS_WORD_LEVELS=[]
   after   txs_stream: ECO_SLEW_MARGIN=[10] ECO_HOLD_MARGIN=[5] CTS_WORD_LEVELS=[2]
           txs_top: ECO_SLEW_MARGIN=[10] ECO_HOLD_MARGIN=[5] CTS_WORD_LEVELS=[]

No other stage setting was given with ``?=``. That run was stopped and ``make signoff`` started again at 3f93c13 from
an empty build folder.

The ECO revision (``flow/eco_revision.mk``) and each hand-off view and abstract (``flow/handoff.mk``) now have keys
of the same kind as a level's stages, from commit 1ab3c70: the content of the script and the flow files that it
sources, its settings and the checkout files that they name (the revision's constraints and pin order), the content
of the base's ``final.odb`` and ``final.spef`` (for a view, of the revision's, and of the partition's view of that
corner), and, for the ECO revision, the partition's stage keys that its libraries and abstracts come from. The keys
are worked out only when the goal needs them, since hashing the 400 MB database takes about a second. The copied
hand-off files (GDS, netlists, parasitics, constraints) are compared by content and copied only when they differ, and
``MANIFEST.txt`` is then written only when a file changed. Checked on a copy of the working tree whose build folder
linked to the top and partition of the run at f092265, with ``make handoff``: the first run wrote both revisions'
abstracts and the base's views and copies; after ``touch`` of the base's constraints and of ``flow/views.tcl``, a second
run (``HANDOFF_REVISIONS=txs_top``) did nothing in 4.6 s; after a comment was added to the base's functional
constraints, the third started the SS view again and kept the abstract. The ECO revision's rule was checked by
``make -n LEVEL=txs_top eco-revision``, which worked out the key (after a first version that left out the partition's
keys failed to, on ``LEFS names build/txs_stream/txs_stream.lef``); it was not run to the end outside ``make signoff``.
