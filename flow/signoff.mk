.PHONY: signoff flat-timing clock-tree targets ir-shares feed-points feed-points-write view-correlation

OWN_CHECKS = build/own_checks
STA = taskset -c $(CORES) sta -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=
PENDING ?= signoff/pending

# an open item, one that the pending list names, still fails make signoff; OPEN_PASSES = 1 lets
# it pass, as the command's OPEN verdict does
OPEN_PASSES ?= 0

# kit and SRAM views of one corner, for sessions that hold both levels
flat_libs = $(call cell_libs,$(1)) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x256.lib

# one sta session: script, corner, mode, and the hierarchy or the partition alone
define flat_session
( log=$(OWN_CHECKS)/$(1)_$(4)_$(2)_$(3).log; \
  env CORNER=$(2) CORNER_LIBS="$(call flat_libs,$(2))" SCOPE=$(4) \
    MODE_SDC=constraints/$(if $(filter hierarchy,$(4)),txs_top,txs_stream).$(3).sdc \
    REPORT=$(OWN_CHECKS)/$(1)_$(4)_$(2)_$(3).rpt $(STA) scripts/$(1).tcl > $$log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|INFO) ' $$log; \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL' $$log; then tail -5 $$log; fi; \
  [ $$code -eq 0 ] )
endef

# setup at the slow corner and hold at the fast one, both netlists with each copy's parasitics
flat_timing = mkdir -p $(OWN_CHECKS); status=0; \
  $(foreach corner,SS FF,$(foreach mode,func shift,$(call flat_session,flat_timing,$(corner),$(mode),hierarchy) || status=1;)) \
  [ $$status -eq 0 ]

# insertion, skew and slew of the clock trees through the hierarchy, and of the partition alone
CLOCK_SCOPES ?= hierarchy partition
clock_tree = mkdir -p $(OWN_CHECKS); status=0; \
  $(foreach scope,$(CLOCK_SCOPES),$(foreach corner,SS FF,$(foreach mode,func shift, \
    $(call flat_session,clock_tree,$(corner),$(mode),$(scope)) || status=1;))) \
  [ $$status -eq 0 ]

targets = mkdir -p $(OWN_CHECKS); $(OPENROAD) scripts/targets.tcl > $(OWN_CHECKS)/targets.log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|INFO) ' $(OWN_CHECKS)/targets.log; \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL' $(OWN_CHECKS)/targets.log; then tail -5 $(OWN_CHECKS)/targets.log; fi; \
  [ $$code -eq 0 ]

ir_shares = $(PYTHON_EXE) scripts/ir_shares.py $(foreach level,txs_stream txs_top,$(level)=$(SIGNOFF_OUT)/$(level)/report.json)

# the top's feed points in its sign-off configuration, below a marker line, drawn from its power grid
FEED_POINTS_TOML = signoff/txs_top.toml
FEED_POINTS_DB ?= build/txs_top/final.odb
FEED_POINTS_MARKER = ^\# feed points:
feed_points_new = mkdir -p $(OWN_CHECKS); \
  env DB=$(FEED_POINTS_DB) FEED_LAYER=M7 FEED_PITCH=10.8 OUTPUT=$(OWN_CHECKS)/feed_points.toml \
    $(OPENROAD) scripts/feed_points.tcl > $(OWN_CHECKS)/feed_points.log 2>&1 || { tail -5 $(OWN_CHECKS)/feed_points.log; exit 1; }
feed_points = $(feed_points_new); \
  sed -n '/$(FEED_POINTS_MARKER)/,$$p' $(FEED_POINTS_TOML) | tail -n +2 > $(OWN_CHECKS)/feed_points.committed; \
  if [ ! -s $(OWN_CHECKS)/feed_points.committed ]; then echo "FAIL  no feed points in $(FEED_POINTS_TOML)"; exit 1; fi; \
  if cmp -s $(OWN_CHECKS)/feed_points.toml $(OWN_CHECKS)/feed_points.committed; then \
    echo "PASS  feed points in $(FEED_POINTS_TOML) match the power grid"; \
  else echo "FAIL  feed points in $(FEED_POINTS_TOML) differ from the power grid (make feed-points-write)"; exit 1; fi

feed-points:
	@$(feed_points)

feed-points-write:
	@$(feed_points_new); \
	sed -n '1,/$(FEED_POINTS_MARKER)/p' $(FEED_POINTS_TOML) > $(OWN_CHECKS)/feed_points.head; \
	cat $(OWN_CHECKS)/feed_points.head $(OWN_CHECKS)/feed_points.toml > $(FEED_POINTS_TOML)

flat-timing:
	@$(flat_timing)

# the partition's views against flat timing, port group by port group, at both corners in both modes
view_correlation = mkdir -p $(OWN_CHECKS); env SS_LIBS="$(call flat_libs,SS)" FF_LIBS="$(call flat_libs,FF)" \
  OUT=$(OWN_CHECKS)/view_correlation $(STA) scripts/view_correlation.tcl

view-correlation:
	@$(view_correlation)

clock-tree:
	@$(clock_tree)

targets:
	@$(targets)

ir-shares:
	@$(ir_shares)

# make signoff: each step leaves its verdict in a file of its own under $(RESULTS), and a step waits only
# for the steps whose results it reads, so that make -j runs independent steps side by side: the
# partition's sign-off beside the top's build, the top's beside the ECO revision's, the proofs and
# simulations beside both. A step runs whatever failed before it; the summary decides at the end.
# Builds keep the cores $(CORES), sign-off runs $(SIGNOFF_CORES), proofs and simulations their own.
RESULTS = $(OWN_CHECKS)/results
SUMMARY = $(OWN_CHECKS)/signoff.txt
SIGNOFF_JOBS ?= 3
SIGNOFF_CORES ?= 8-11

define step
@echo "make signoff: $(1)"; if ( $(2) ); then echo "PASS  $(1)" > $@; else echo "FAIL  $(1)" > $@; fi; \
  echo "make signoff: $$(cat $@)"
endef

# an own check that fails is open while the pending list names its target
define own_step
@echo "make signoff: $(1)"; if ( $(2) ); then result=PASS; else result=FAIL; fi; \
  listed=$$(grep -s -c -E '^$(1)[[:space:]]' $(PENDING)); \
  if [ $$result = FAIL ] && [ "$${listed:-0}" -gt 0 ]; then result=OPEN; fi; \
  if [ $$result = PASS ] && [ "$${listed:-0}" -gt 0 ]; then result=FAIL; echo "$(PENDING) lists $(1), which passed"; fi; \
  echo "$$result  $(1)" > $@; echo "make signoff: $$result  $(1)"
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
SIGNOFF_STEPS = build-txs_stream build-txs_top build-txs_top_eco handoff \
  signoff-txs_stream signoff-txs_top signoff-txs_top_eco \
  scan-flush four-state formal flat-timing view-correlation handoff-correlation clock-tree targets \
  ir-shares feed-points eco-touched eco-frozen eco-feed-points
SIGNOFF_RESULTS = $(addprefix $(RESULTS)/,$(SIGNOFF_STEPS))

# builds run one stage at a time (-j1): each stage takes the cores $(CORES)
$(RESULTS)/build-txs_stream:
	$(call step,build txs_stream,$(MAKE) -j1 LEVEL=txs_stream gds timing views)
$(RESULTS)/build-txs_top: $(RESULTS)/build-txs_stream
	$(call step,build txs_top,$(MAKE) -j1 LEVEL=txs_top gds timing)
$(RESULTS)/build-txs_top_eco: $(RESULTS)/build-txs_top
	$(call step,build txs_top_eco,$(MAKE) -j1 LEVEL=txs_top eco-revision)
$(RESULTS)/handoff: $(RESULTS)/build-txs_top_eco
	$(call step,handoff,$(MAKE) -j1 handoff)

# the top's and the ECO revision's `levels` read the partition's report
$(RESULTS)/signoff-txs_stream: $(RESULTS)/build-txs_stream
	$(call signoff_level,txs_stream)
$(RESULTS)/signoff-txs_top: $(RESULTS)/build-txs_top $(RESULTS)/signoff-txs_stream
	$(call signoff_level,txs_top)
$(RESULTS)/signoff-txs_top_eco: $(RESULTS)/build-txs_top_eco $(RESULTS)/signoff-txs_stream
	$(call signoff_level,txs_top_eco)

$(RESULTS)/scan-flush: $(RESULTS)/build-txs_top
	$(call own_step,scan-flush,$(MAKE) -j1 scan-flush)
$(RESULTS)/four-state: $(RESULTS)/build-txs_top
	$(call own_step,four-state,$(MAKE) -j1 four-state)
$(RESULTS)/formal:
	$(call own_step,formal,$(MAKE) -j1 formal)
$(RESULTS)/flat-timing: $(RESULTS)/build-txs_top
	$(call own_step,flat-timing,$(flat_timing))
$(RESULTS)/view-correlation: $(RESULTS)/build-txs_top
	$(call own_step,view-correlation,$(view_correlation))
$(RESULTS)/handoff-correlation: $(RESULTS)/handoff
	$(call own_step,handoff-correlation,$(handoff_correlation))
$(RESULTS)/clock-tree: $(RESULTS)/build-txs_top
	$(call own_step,clock-tree,$(clock_tree))
$(RESULTS)/targets: $(RESULTS)/build-txs_top
	$(call own_step,targets,$(targets))
$(RESULTS)/ir-shares: $(RESULTS)/signoff-txs_stream $(RESULTS)/signoff-txs_top
	$(call own_step,ir-shares,$(ir_shares))
$(RESULTS)/feed-points: $(RESULTS)/build-txs_top
	$(call own_step,feed-points,$(feed_points))
$(RESULTS)/eco-touched: $(RESULTS)/build-txs_top_eco
	$(call own_step,eco-touched,$(eco_touched))
$(RESULTS)/eco-frozen: $(RESULTS)/build-txs_top_eco
	$(call own_step,eco-frozen,$(eco_frozen))
$(RESULTS)/eco-feed-points: $(RESULTS)/build-txs_top_eco
	$(call own_step,eco-feed-points,$(MAKE) -j1 --no-print-directory eco-feed-points)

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
