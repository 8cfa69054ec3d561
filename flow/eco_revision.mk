.PHONY: eco-revision eco-touched eco-frozen eco-feed-points eco-feed-points-write

# ECO revision of the top, a stage on the base top's signed-off routed database; its own targets
# run with LEVEL=txs_top, which sets the top's libraries, cells and partition views. It is written
# to ECO_DIR (flow/setup.mk).
ECO_BASE_DIR ?= build/txs_top
# the constraints of the base
ECO_CONSTRAINTS ?= $(CONSTRAINTS_DIR)
ECO_CELL_LIMIT = 2500
export ECO_SETUP_MARGIN ?= 20
# the revision's rounds route the nets that they touch (flow/eco_route.tcl)
ECO_REVISION_ROUTE = nets

# The partition views come from the level's own partition build unless ECO_PARTITION_DIR names
# another folder, such as the partition's functional ECO. Such a folder has no stage keys, so the
# revision is keyed by the content of its views.
ECO_PARTITION_DIR ?= build/txs_stream
eco_partition = $(subst build/txs_stream/,$(ECO_PARTITION_DIR)/,$(1))
eco_partition_env = LEFS="$(call eco_partition,$(LEFS))" LIBS_SLOW="$(call eco_partition,$(LIBS_SLOW))" \
  LIBS_FAST="$(call eco_partition,$(LIBS_FAST))" PARTITION_GDS=$(call eco_partition,$(PARTITION_GDS))
eco_partition_views = $(addprefix $(ECO_PARTITION_DIR)/,txs_stream.lef txs_stream_SS.lib txs_stream_FF.lib final.gds)
ifneq ($(ECO_PARTITION_DIR),build/txs_stream)
eco_partition_items = $(foreach view,$(eco_partition_views),made:$(view)=$(firstword $(shell sha256sum $(view) 2>/dev/null))) \
  $(foreach name,LEFS LIBS_SLOW LIBS_FAST PARTITION_GDS,$(call quote,set:$(name)=$(call eco_partition,$($(name)))))
endif

# the stage and the GDS log to the revision's own folder, never to the base's
eco_revision_OUTPUTS = $(addprefix $(ECO_DIR)/,final.odb final.def final.v final.spef eco_cells.txt final.gds)
$(eco_revision_OUTPUTS): private BUILD_DIR = $(ECO_DIR)

# The revision is made again when its key changes, as a stage of a level is: the content of its
# scripts, pin order and constraints, its settings, and the content of the base's routed database
# and extraction (file dates are not looked at). The key is worked out only for a goal that needs it,
# since it reads the base's database.
eco_revision_SETTINGS = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_REVISION_ROUTE ROUTE_ITERATIONS PORT_BUFFER PIN_LAYER_SIDES \
  PIN_LAYER_ENDS FILL_CELLS DONT_USE HOLD_CELLS
eco_revision_ITEMS = script:eco/txs_top_eco.tcl script:eco/txs_top_eco_round.tcl script:eco/txs_top_eco_finish.tcl \
  script:flow/gds.py input:$(ECO_CONSTRAINTS)/txs_top.func_eco.sdc \
  $(call quote,set:ECO_PINS=flow/pins/txs_top_eco.pins) \
  $(foreach name,$(eco_revision_SETTINGS),$(call quote,set:$(name)=$($(name)))) \
  input:$(ECO_BASE_DIR)/final.odb input:$(ECO_BASE_DIR)/final.spef $(partition_keys) $(eco_partition_items)
ifneq ($(filter eco-revision $(ECO_DIR)/%,$(MAKECMDGOALS)),)
eco_revision_STATE := $(shell $(STAGE_KEY) eco_revision $(ECO_DIR)/eco_revision.key check $(eco_revision_OUTPUTS) -- \
  $(eco_revision_ITEMS))
$(if $(eco_revision_STATE),,$(error key of the ECO revision failed))
endif

eco-revision: $(eco_revision_OUTPUTS)

# the first round moves the pins and repairs on estimates, up to two more repair on the extraction,
# each in a session of its own, and the last writes the final files
eco_revision_env = BUILD_DIR=$(ECO_DIR) ECO_SDC=$(ECO_CONSTRAINTS)/txs_top.func_eco.sdc ECO_PINS=flow/pins/txs_top_eco.pins \
  ECO_ROUTE=$(ECO_REVISION_ROUTE) $(eco_partition_env)

$(eco_revision_OUTPUTS) &: $(if $(filter stale,$(word 2,$(eco_revision_STATE))),FORCE)
	@[ -f $(ECO_BASE_DIR)/final.odb ] && [ -f $(ECO_BASE_DIR)/final.spef ] || \
	  { echo "the base top's routed database is missing in $(ECO_BASE_DIR): make LEVEL=txs_top finish"; exit 1; }
	@for view in $(eco_partition_views); do \
	  [ -f $$view ] || { echo "the partition's view $$view is missing"; exit 1; }; \
	done
	@mkdir -p $(ECO_DIR)
	@echo "txs_top_eco: ECO revision runs, $$($(STAGE_KEY) eco_revision $(ECO_DIR)/eco_revision.key changes -- \
	  $(eco_revision_ITEMS))"
	@rm -f $(ECO_DIR)/eco_revision.key $(ECO_DIR)/eco_round_* $(ECO_DIR)/eco_base_cells.txt
	$(call run,eco_revision,env $(eco_revision_env) ECO_BASE=$(ECO_BASE_DIR)/final.odb \
	  ECO_BASE_SPEF=$(ECO_BASE_DIR)/final.spef $(OPENROAD) eco/txs_top_eco.tcl)
	$(call run,eco_round_1,env $(eco_revision_env) ECO_ROUND=1 $(OPENROAD) eco/txs_top_eco_round.tcl)
	$(call run,eco_round_2,env $(eco_revision_env) ECO_ROUND=2 $(OPENROAD) eco/txs_top_eco_round.tcl)
	$(call run,eco_finish,env $(eco_revision_env) $(OPENROAD) eco/txs_top_eco_finish.tcl)
	$(call run,gds,env $(eco_partition_env) $(PYTHON_EXE) flow/gds.py $(ECO_DIR)/final.def $(ECO_DIR)/final.gds)
	@$(STAGE_KEY) eco_revision $(ECO_DIR)/eco_revision.key record $(word 1,$(eco_revision_STATE)) -- $(eco_revision_ITEMS)
	@printf '%s\n' $(foreach name,$(eco_revision_SETTINGS),$(call quote,$(name) = $($(name)))) \
	  > $(ECO_DIR)/eco_revision.settings

# cells added, resized, moved or removed against the base, with their list
eco_touched = mkdir -p $(OWN_CHECKS); \
  env BASE_DB=$(ECO_BASE_DIR)/final.odb ECO_DB=$(ECO_DIR)/final.odb CELL_LIMIT=$(ECO_CELL_LIMIT) \
    REPORT=$(OWN_CHECKS)/eco_touched.tsv $(OPENROAD) scripts/eco_touched.tcl > $(OWN_CHECKS)/eco_touched.log 2>&1; \
  code=$$?; grep -E '^(PASS|FAIL|INFO) ' $(OWN_CHECKS)/eco_touched.log; \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL' $(OWN_CHECKS)/eco_touched.log; then tail -5 $(OWN_CHECKS)/eco_touched.log; fi; \
  [ $$code -eq 0 ]

# clock-tree cells and every cell that the stage does not list, against the base
eco_frozen = mkdir -p $(OWN_CHECKS); \
  env BASE_DB=$(ECO_BASE_DIR)/final.odb ECO_DB=$(ECO_DIR)/final.odb ECO_CELLS=$(ECO_DIR)/eco_cells.txt \
    CLOCK_PORTS="core_clk ring_clk" $(OPENROAD) scripts/eco_frozen.tcl > $(OWN_CHECKS)/eco_frozen.log 2>&1; \
  code=$$?; grep -E '^(PASS|FAIL|INFO) ' $(OWN_CHECKS)/eco_frozen.log; \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL' $(OWN_CHECKS)/eco_frozen.log; then tail -5 $(OWN_CHECKS)/eco_frozen.log; fi; \
  [ $$code -eq 0 ]

eco-touched:
	@$(eco_touched)

eco-frozen:
	@$(eco_frozen)

# feed points of the revision's sign-off configuration, drawn from its own power grid
eco-feed-points:
	@$(MAKE) --no-print-directory feed-points FEED_POINTS_TOML=signoff/txs_top_eco.toml FEED_POINTS_DB=$(ECO_DIR)/final.odb

eco-feed-points-write:
	@$(MAKE) --no-print-directory feed-points-write FEED_POINTS_TOML=signoff/txs_top_eco.toml \
	  FEED_POINTS_DB=$(ECO_DIR)/final.odb
