.PHONY: signoff flat-timing clock-tree targets ir-shares feed-points feed-points-write view-correlation

OWN_CHECKS = build/own_checks
STA = taskset -c $(SIGNOFF_CORES) sta -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF_OPENROAD = taskset -c $(SIGNOFF_CORES) openroad -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=
PENDING ?= signoff/pending

# an open item, one that the pending list names, still fails make signoff; OPEN_PASSES = 1 lets
# it pass, as the command's OPEN verdict does
OPEN_PASSES ?= 0

# revisions of the top, each with its folder and modes; txs_stream stands for the partition alone
REVISIONS = txs_top txs_top_eco
revision_dir_txs_stream = $(PARTITION_DIR)
revision_dir_txs_top = $(BASE_DIR)
revision_dir_txs_top_eco = $(ECO_DIR)
revision_modes_txs_stream = func shift
revision_modes_txs_top = func shift
revision_modes_txs_top_eco = func_eco shift_eco
folders_txs_stream = $(PARTITION_DIR)
folders_txs_top = $(BASE_DIR) on $(PARTITION_DIR)
folders_txs_top_eco = $(ECO_DIR) on $(PARTITION_DIR)

# kit and SRAM views of one corner, for sessions that hold both levels
flat_libs = $(call cell_libs,$(1)) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x256.lib

# one sta session: script, revision, corner and mode
define flat_session
( log=$(OWN_CHECKS)/$(1)_$(2)_$(3)_$(4).log; \
  env REVISION=$(2) CORNER=$(3) CORNER_LIBS="$(call flat_libs,$(3))" \
    SCOPE=$(if $(filter txs_stream,$(2)),partition,hierarchy) PARTITION_BUILD=$(PARTITION_DIR) \
    TOP_BUILD=$(revision_dir_$(2)) MODE_SDC=$(CONSTRAINTS_DIR)/$(if $(filter txs_stream,$(2)),txs_stream,txs_top).$(4).sdc \
    REPORT=$(OWN_CHECKS)/$(1)_$(2)_$(3)_$(4).rpt $(STA) scripts/$(1).tcl > $$log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|INFO) ' $$log; \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL' $$log; then tail -5 $$log; fi; \
  [ $$code -eq 0 ] )
endef

# setup at the slow corner and hold at the fast one in the revision's modes, both netlists with
# each copy's parasitics
flat_timing = mkdir -p $(OWN_CHECKS); status=0; \
  $(foreach corner,SS FF,$(foreach mode,$(revision_modes_$(1)), \
    $(call flat_session,flat_timing,$(1),$(corner),$(mode)) || status=1;)) \
  [ $$status -eq 0 ]

# the settle time of each configuration crossing's core_take at SS, the partition alone and the base
# top with its partitions
settle_time = mkdir -p $(OWN_CHECKS); status=0; \
  $(foreach revision,txs_stream txs_top,$(call flat_session,settle_time,$(revision),SS,func) || status=1;) \
  [ $$status -eq 0 ]

.PHONY: settle-time
settle-time:
	@$(call settle_time)

# insertion, skew and slew of the clock trees through the hierarchy of a revision, or of the
# partition alone
clock_tree = mkdir -p $(OWN_CHECKS); status=0; \
  $(foreach corner,SS FF,$(foreach mode,$(revision_modes_$(1)), \
    $(call flat_session,clock_tree,$(1),$(corner),$(mode)) || status=1;)) \
  [ $$status -eq 0 ]

# utilization, outlines, gaps, SLVT share and cells of a revision with its partition
targets = mkdir -p $(OWN_CHECKS); log=$(OWN_CHECKS)/targets_$(1).log; \
  env REVISION=$(1) PARTITION_ODB=$(PARTITION_DIR)/final.odb TOP_ODB=$(revision_dir_$(1))/final.odb \
    $(OPENROAD) scripts/targets.tcl > $$log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|INFO) ' $$log; \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL' $$log; then tail -5 $$log; fi; \
  [ $$code -eq 0 ]

# each rail's drop of a revision and of the partition, from their sign-off reports, which must have
# judged the databases now in their folders
ir_shares = $(PYTHON_EXE) scripts/ir_shares.py txs_stream=$(SIGNOFF_OUT)/txs_stream/report.json \
  $(1)=$(SIGNOFF_OUT)/$(1)/report.json --build txs_stream=$(PARTITION_DIR) --build $(1)=$(revision_dir_$(1))

# every revision in turn, failing at the end if one failed
each_revision = status=0; $(foreach revision,$(2),( $(call $(1),$(revision)) ) || status=1;) [ $$status -eq 0 ]

# spare cells of the partition or of a revision against the plan, the ECO revision's also against its
# base's, each with its level's settings; SPARES_DB checks another database in their place
spares_level_txs_stream = txs_stream
spares_level_txs_top = txs_top
spares_level_txs_top_eco = txs_top
spares_folders_txs_stream = $(PARTITION_DIR)
spares_folders_txs_top = $(BASE_DIR)
spares_folders_txs_top_eco = $(ECO_DIR) against $(BASE_DIR)
SPARES_DB ?=

.PHONY: spares-check $(addprefix spares-,txs_stream $(REVISIONS))
$(addprefix spares-,txs_stream $(REVISIONS)): spares-%:
	@$(MAKE) --no-print-directory LEVEL=$(spares_level_$*) SPARES_REVISION=$* spares-check

spares-check:
	@mkdir -p $(OWN_CHECKS); log=$(OWN_CHECKS)/spares_$(SPARES_REVISION).log; \
	env REVISION=$(SPARES_REVISION) DB=$(or $(SPARES_DB),$(revision_dir_$(SPARES_REVISION))/final.odb) \
	  $(if $(filter txs_top_eco,$(SPARES_REVISION)),BASE_DB=$(BASE_DIR)/final.odb) \
	  $(OPENROAD) scripts/spares.tcl > $$log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|INFO) ' $$log; \
	if [ $$code -ne 0 ] && ! grep -q '^FAIL' $$log; then tail -5 $$log; fi; \
	[ $$code -eq 0 ]

# the top's feed points in its sign-off configuration, below a marker line, drawn from its power grid
FEED_POINTS_TOML = signoff/txs_top.toml
FEED_POINTS_DB ?= $(BASE_DIR)/final.odb
FEED_POINTS_MARKER = ^\# feed points:
feed_points_new = mkdir -p $(OWN_CHECKS); \
  env DB=$(FEED_POINTS_DB) FEED_LAYER=M7 FEED_PITCH=10.8 OUTPUT=$(OWN_CHECKS)/feed_points.toml \
    $(OPENROAD) scripts/feed_points.tcl > $(OWN_CHECKS)/feed_points.log 2>&1 || { tail -5 $(OWN_CHECKS)/feed_points.log; exit 1; }
feed_points = $(feed_points_new); \
  sed -n '/$(FEED_POINTS_MARKER)/,$$p' $(FEED_POINTS_TOML) | tail -n +2 > $(OWN_CHECKS)/feed_points.committed; \
  if [ ! -s $(OWN_CHECKS)/feed_points.committed ]; then echo "FAIL  no feed points in $(FEED_POINTS_TOML)"; exit 1; fi; \
  if cmp -s $(OWN_CHECKS)/feed_points.toml $(OWN_CHECKS)/feed_points.committed; then \
    echo "PASS  feed points in $(FEED_POINTS_TOML) match the power grid of $(FEED_POINTS_DB)"; \
  else echo "FAIL  feed points in $(FEED_POINTS_TOML) differ from the power grid of $(FEED_POINTS_DB) (make feed-points-write)"; exit 1; fi

feed-points:
	@$(feed_points)

feed-points-write:
	@$(feed_points_new); \
	sed -n '1,/$(FEED_POINTS_MARKER)/p' $(FEED_POINTS_TOML) > $(OWN_CHECKS)/feed_points.head; \
	cat $(OWN_CHECKS)/feed_points.head $(OWN_CHECKS)/feed_points.toml > $(FEED_POINTS_TOML)

# the partition's views against flat timing of the base top, port group by port group, at both
# corners in both modes
view_correlation = mkdir -p $(OWN_CHECKS); env PARTITION_BUILD=$(PARTITION_DIR) TOP_BUILD=$(BASE_DIR) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) \
  SS_LIBS="$(call flat_libs,SS)" FF_LIBS="$(call flat_libs,FF)" OUT=$(OWN_CHECKS)/view_correlation \
  $(STA) scripts/view_correlation.tcl

view-correlation:
	@$(view_correlation)

# The register that a level's port delays count from at SS and FF in each mode, and the registers that
# the pick could land among. Another build is named by PORT_REFERENCE_DIR and the commit of its
# constraints by PORT_REFERENCE_COMMIT; PORT_REFERENCE_BEFORE names the label of an earlier run to
# compare with. Reports only: a session fails only when it cannot run.
.PHONY: port-reference
PORT_REFERENCE_LEVEL ?= txs_stream
PORT_REFERENCE_DIR ?= $(if $(filter txs_top,$(PORT_REFERENCE_LEVEL)),$(BASE_DIR),$(PARTITION_DIR))
PORT_REFERENCE_PARTITION ?= $(PARTITION_DIR)
PORT_REFERENCE_MODES ?= func shift
PORT_REFERENCE_COMMIT ?=
PORT_REFERENCE_LABEL ?= now
PORT_REFERENCE_BEFORE ?=
port_reference_out = $(OWN_CHECKS)/port_reference/$(1)

define port_reference_session
  name=$(call port_reference_out,$(PORT_REFERENCE_LABEL))/$(PORT_REFERENCE_LEVEL)_$(1)_$(2); \
  env LABEL=$(PORT_REFERENCE_LABEL) ODB=$(PORT_REFERENCE_DIR)/final.odb SPEF=$(PORT_REFERENCE_DIR)/final.spef CORNER=$(1) \
    MODE_SDC=$(if $(PORT_REFERENCE_COMMIT),$(call port_reference_out,$(PORT_REFERENCE_LABEL)),$(CONSTRAINTS_DIR))/$(PORT_REFERENCE_LEVEL).$(2).sdc \
    CORNER_LIBS="$(call flat_libs,$(1)) $(if $(filter txs_top,$(PORT_REFERENCE_LEVEL)),$(PORT_REFERENCE_PARTITION)/txs_stream_$(1).lib)" \
    REGISTERS=$$name.tsv $(if $(PORT_REFERENCE_BEFORE),BEFORE=$(call port_reference_out,$(PORT_REFERENCE_BEFORE))/$(PORT_REFERENCE_LEVEL)_$(1)_$(2).tsv) \
    $(SIGNOFF_OPENROAD) scripts/port_reference.tcl > $$name.log 2>&1; code=$$?; \
  grep -E '^(INFO|FAIL) ' $$name.log; \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL' $$name.log; then tail -5 $$name.log; fi; \
  [ $$code -eq 0 ] || status=1;
endef

port-reference:
	@mkdir -p $(call port_reference_out,$(PORT_REFERENCE_LABEL)); status=0; \
	$(if $(PORT_REFERENCE_COMMIT),$(foreach mode,$(PORT_REFERENCE_MODES),git show \
	  $(PORT_REFERENCE_COMMIT):constraints/$(PORT_REFERENCE_LEVEL).$(mode).sdc \
	  > $(call port_reference_out,$(PORT_REFERENCE_LABEL))/$(PORT_REFERENCE_LEVEL).$(mode).sdc || exit 1;)) \
	$(foreach corner,SS FF,$(foreach mode,$(PORT_REFERENCE_MODES),$(call port_reference_session,$(corner),$(mode)))) \
	exit $$status

# each check for every revision, or for one (flat-timing-txs_top_eco); the clock trees also for
# the partition alone (clock-tree-txs_stream)
.PHONY: $(foreach check,flat-timing targets ir-shares,$(addprefix $(check)-,$(REVISIONS))) \
  $(addprefix clock-tree-,txs_stream $(REVISIONS))

flat-timing:
	@$(call each_revision,flat_timing,$(REVISIONS))

clock-tree:
	@$(call each_revision,clock_tree,txs_stream $(REVISIONS))

targets:
	@$(call each_revision,targets,$(REVISIONS))

ir-shares:
	@$(call each_revision,ir_shares,$(REVISIONS))

$(addprefix flat-timing-,$(REVISIONS)): flat-timing-%:
	@$(call flat_timing,$*)

$(addprefix clock-tree-,txs_stream $(REVISIONS)): clock-tree-%:
	@$(call clock_tree,$*)

$(addprefix targets-,$(REVISIONS)): targets-%:
	@$(call targets,$*)

$(addprefix ir-shares-,$(REVISIONS)): ir-shares-%:
	@$(call ir_shares,$*)

# make signoff: each step leaves its verdict in a file of its own under $(RESULTS), and a step waits only
# for the steps whose results it reads, so that make -j runs independent steps side by side: the
# partition's sign-off beside the top's build, the base top's sign-off and checks beside the ECO
# revision's build, the proofs and simulations beside them all. A step runs whatever failed before it;
# the summary decides at the end. Builds keep the cores $(CORES), sign-off runs and the timing checks
# take $(SIGNOFF_CORES), proofs and simulations their own.
RESULTS = $(OWN_CHECKS)/results
SUMMARY = $(OWN_CHECKS)/signoff.txt

define step
@echo "make signoff: $(1)"; if ( $(2) ); then echo "PASS  $(1)" > $@; else echo "FAIL  $(1)" > $@; fi; \
  echo "make signoff: $$(cat $@)"
endef

# an own check that fails is open while the pending list names its step; the verdict names the
# folders that the check read
define own_step
@echo "make signoff: $(1)"; if ( $(2) ); then result=PASS; else result=FAIL; fi; \
  listed=$$(grep -s -c -E '^$(1)[[:space:]]' $(PENDING)); \
  if [ $$result = FAIL ] && [ "$${listed:-0}" -gt 0 ]; then result=OPEN; fi; \
  if [ $$result = PASS ] && [ "$${listed:-0}" -gt 0 ]; then result=FAIL; echo "$(PENDING) lists $(1), which passed"; fi; \
  echo "$$result  $(1)$(if $(3),  $(3))" > $@; echo "make signoff: $$(cat $@)"
endef

define signoff_level
@echo "make signoff: signoff $(1)"; \
  taskset -c $(SIGNOFF_CORES) $(SIGNOFF) $(SIGNOFF_FLAGS) signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) \
    > $(OWN_CHECKS)/signoff_$(1).log 2>&1; \
  grep -E '^(FAIL|ERROR|SIGNOFF) |^ +(fail|error) ' $(OWN_CHECKS)/signoff_$(1).log; \
  verdict=$$(grep -s -o -E '"verdict": *"[A-Z]+"' $(SIGNOFF_OUT)/$(1)/report.json | grep -o -E '[A-Z]+"$$' | tr -d '"'); \
  case "$$verdict" in PASS|OPEN) ;; *) verdict=FAIL ;; esac; \
  echo "$$verdict  signoff $(1)" > $@; echo "make signoff: $$verdict  signoff $(1)"
endef

# the steps in the summary's order
revision_checks = scan-flush four-state flat-timing clock-tree targets spares ir-shares
SIGNOFF_STEPS = build-txs_stream build-txs_top build-txs_top_eco handoff \
  signoff-txs_stream signoff-txs_top signoff-txs_top_eco formal \
  scan-flush-txs_stream four-state-txs_stream clock-tree-txs_stream spares-txs_stream \
  $(addsuffix -txs_top,$(revision_checks)) view-correlation feed-points settle-time \
  $(addsuffix -txs_top_eco,$(revision_checks)) eco-touched eco-frozen eco-feed-points handoff-correlation
SIGNOFF_RESULTS = $(addprefix $(RESULTS)/,$(SIGNOFF_STEPS))

# Builds run one stage at a time (-j1), each stage on the cores $(CORES): the partition, the top on the
# partition's views, and the ECO revision on the base top.
$(RESULTS)/build-txs_stream:
	$(call step,build txs_stream,$(MAKE) -j1 LEVEL=txs_stream gds timing views)
$(RESULTS)/build-txs_top: $(RESULTS)/build-txs_stream
	$(call step,build txs_top,$(MAKE) -j1 LEVEL=txs_top gds timing)
$(RESULTS)/build-txs_top_eco: $(RESULTS)/build-txs_top
	$(call step,build txs_top_eco,$(MAKE) -j1 LEVEL=txs_top eco-revision ECO_BASE_DIR=$(BASE_DIR) \
	  ECO_PARTITION_DIR=$(PARTITION_DIR) ECO_CONSTRAINTS=$(CONSTRAINTS_DIR))
$(RESULTS)/handoff: $(RESULTS)/build-txs_top_eco
	$(call step,handoff,$(MAKE) -j1 handoff)

# the tops' `levels` read the partition's report
$(RESULTS)/signoff-txs_stream: $(RESULTS)/build-txs_stream
	$(call signoff_level,txs_stream)
$(RESULTS)/signoff-txs_top: $(RESULTS)/build-txs_top $(RESULTS)/signoff-txs_stream
	$(call signoff_level,txs_top)
$(RESULTS)/signoff-txs_top_eco: $(RESULTS)/build-txs_top_eco $(RESULTS)/signoff-txs_stream
	$(call signoff_level,txs_top_eco)

# each check waits for the build of what it reads
$(addprefix $(RESULTS)/,scan-flush-txs_stream four-state-txs_stream clock-tree-txs_stream spares-txs_stream): \
  $(RESULTS)/build-txs_stream
$(addprefix $(RESULTS)/,$(addsuffix -txs_top,$(filter-out ir-shares,$(revision_checks))) view-correlation \
  feed-points settle-time): $(RESULTS)/build-txs_top
$(addprefix $(RESULTS)/,$(addsuffix -txs_top_eco,$(filter-out ir-shares,$(revision_checks))) eco-touched eco-frozen \
  eco-feed-points): $(RESULTS)/build-txs_top_eco
$(RESULTS)/ir-shares-txs_top: $(RESULTS)/signoff-txs_stream $(RESULTS)/signoff-txs_top
$(RESULTS)/ir-shares-txs_top_eco: $(RESULTS)/signoff-txs_stream $(RESULTS)/signoff-txs_top_eco
$(RESULTS)/handoff-correlation: $(RESULTS)/handoff

$(addprefix $(RESULTS)/scan-flush-,txs_stream $(REVISIONS)): $(RESULTS)/scan-flush-%:
	$(call own_step,scan-flush-$*,$(MAKE) -j1 --no-print-directory -f flow/sim.mk scan-flush-$*,$(folders_$*))
$(addprefix $(RESULTS)/four-state-,txs_stream $(REVISIONS)): $(RESULTS)/four-state-%:
	$(call own_step,four-state-$*,$(MAKE) -j1 --no-print-directory -f flow/sim.mk four-state-$*,$(folders_$*))
$(addprefix $(RESULTS)/flat-timing-,$(REVISIONS)): $(RESULTS)/flat-timing-%:
	$(call own_step,flat-timing-$*,$(call flat_timing,$*),$(folders_$*))
$(addprefix $(RESULTS)/clock-tree-,txs_stream $(REVISIONS)): $(RESULTS)/clock-tree-%:
	$(call own_step,clock-tree-$*,$(call clock_tree,$*),$(folders_$*))
$(addprefix $(RESULTS)/targets-,$(REVISIONS)): $(RESULTS)/targets-%:
	$(call own_step,targets-$*,$(call targets,$*),$(folders_$*))
$(addprefix $(RESULTS)/spares-,txs_stream $(REVISIONS)): $(RESULTS)/spares-%:
	$(call own_step,spares-$*,$(MAKE) -j1 --no-print-directory spares-$*,$(spares_folders_$*))
$(addprefix $(RESULTS)/ir-shares-,$(REVISIONS)): $(RESULTS)/ir-shares-%:
	$(call own_step,ir-shares-$*,$(call ir_shares,$*),$(SIGNOFF_OUT)/$* and $(SIGNOFF_OUT)/txs_stream)

$(RESULTS)/formal:
	$(call own_step,formal,$(MAKE) -j1 formal)
$(RESULTS)/view-correlation:
	$(call own_step,view-correlation,$(view_correlation),$(folders_txs_top))
$(RESULTS)/handoff-correlation:
	$(call own_step,handoff-correlation,$(handoff_correlation),$(HANDOFF_DIR))
$(RESULTS)/feed-points:
	$(call own_step,feed-points,$(feed_points),$(FEED_POINTS_DB))
$(RESULTS)/settle-time:
	$(call own_step,settle-time,$(settle_time),$(folders_txs_top))

# the revision's own checks against the base that it was made from
$(RESULTS)/eco-touched $(RESULTS)/eco-frozen: private ECO_BASE_DIR = $(BASE_DIR)
$(RESULTS)/eco-touched:
	$(call own_step,eco-touched,$(eco_touched),$(ECO_DIR) against $(BASE_DIR))
$(RESULTS)/eco-frozen:
	$(call own_step,eco-frozen,$(eco_frozen),$(ECO_DIR) against $(BASE_DIR))
$(RESULTS)/eco-feed-points:
	$(call own_step,eco-feed-points,$(MAKE) -j1 --no-print-directory eco-feed-points,$(ECO_DIR))

# a step's file missing after the run is a step that did not end, and fails
signoff:
	@rm -rf $(RESULTS) $(SUMMARY); mkdir -p $(RESULTS)
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_RESULTS); \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -s $(RESULTS)/$$step ]; then cat $(RESULTS)/$$step; else echo "FAIL  $$step (no result)"; fi; \
	done > $(SUMMARY)
	@echo "make signoff:"; cat $(SUMMARY); \
	if grep -q -v -E '^(PASS|OPEN) ' $(SUMMARY); then echo "make signoff: not signed off, misses above"; exit 1; fi; \
	if grep -q '^OPEN ' $(SUMMARY); then \
	  echo "make signoff: not signed off, every miss stands in $(PENDING)"; [ "$(OPEN_PASSES)" = 1 ]; \
	else echo "make signoff: signed off"; fi

# the base top's clock trees at the tree stage, on the wires that placement estimates, or after
# routing, on extracted wires before the repair ECO (make LEVEL=txs_top clock-tree-estimate
# TOP_STAGE=route): the clock tree script on that stage's netlist
TOP_STAGE ?= cts
.PHONY: clock-tree-estimate
clock-tree-estimate: OWN_CHECKS = build/own_checks/tree_$(TOP_STAGE)
clock-tree-estimate: export TOP_STAGE := $(TOP_STAGE)
clock-tree-estimate:
	@mkdir -p $(OWN_CHECKS); env BUILD_DIR=$(BASE_DIR) $(OPENROAD) scripts/tree_estimate.tcl > $(OWN_CHECKS)/tree_estimate.log 2>&1 \
	  || { tail -5 $(OWN_CHECKS)/tree_estimate.log; exit 1; }
	@$(call clock_tree,txs_top)
