.PHONY: eco-sources fix-partition fix-top fix-touched fix-frozen

# patched copies of the RTL, the constraints and the bench, made afresh beside the old ones and swapped in
FIX_DIR = build/fix
FIX_PATCHES = eco/rtl.patch eco/constraints.patch eco/tb.patch
eco_sources = rm -rf $(FIX_DIR)/new && mkdir -p $(FIX_DIR)/new && cp -r rtl constraints tb $(FIX_DIR)/new/ && \
  for patch in $(FIX_PATCHES); do \
    (cd $(FIX_DIR)/new && patch -p1 -s -N --no-backup-if-mismatch -r - < $(CURDIR)/$$patch) || \
      { echo "$$patch does not apply to rtl/, constraints/ and tb/"; exit 1; }; \
  done && \
  rm -rf $(FIX_DIR)/rtl $(FIX_DIR)/constraints $(FIX_DIR)/tb && \
  mv $(FIX_DIR)/new/rtl $(FIX_DIR)/new/constraints $(FIX_DIR)/new/tb $(FIX_DIR)/ && rmdir $(FIX_DIR)/new

eco-sources:
	@$(eco_sources)
	@echo "eco-sources: $(FIX_PATCHES) applied to copies in $(FIX_DIR)"

# The fix of one level, a stage on its signed-off routed database: the patched RTL synthesized by the
# frozen synthesis script, the registers that the patch adds placed on the clock leaves and chains of
# their neighbours, the listed registers' fan-in cones copied from that netlist into the database, the
# changed nets routed, then GDS, and the views of the partition. A stage is made again when its key
# changes: its scripts, the patches, its settings and the content of the databases it starts from.
FIX_PARTITION_DIR = build/txs_stream_fix
FIX_PARTITION_BASE = build/txs_stream
FIX_TOP_DIR = build/txs_top_fix
FIX_TOP_BASE = build/txs_top
FIX_CELL_LIMIT = 500
export FIX_SETUP_MARGIN ?= 10
export FIX_RESET_BUFFER ?= BUFx4_ASAP7_75t_R
export FIX_RESET_TRANSITION ?= 100
FIX_RTL_FILES = $(patsubst %,$(FIX_DIR)/%,$(RTL_FILES))
fix_sdc = $(FIX_DIR)/constraints/$(1).func.sdc

fix_partition_OUTPUTS = $(addprefix $(FIX_PARTITION_DIR)/,synth.v cones.txt final.odb final.def final.v final.spef \
  eco_cells.txt final.gds txs_stream.lef txs_stream_SS.lib txs_stream_TT.lib txs_stream_FF.lib)
fix_top_OUTPUTS = $(addprefix $(FIX_TOP_DIR)/,synth.v cones.txt final.odb final.def final.v final.spef eco_cells.txt \
  final.gds)
$(fix_partition_OUTPUTS): private BUILD_DIR = $(FIX_PARTITION_DIR)
$(fix_top_OUTPUTS): private BUILD_DIR = $(FIX_TOP_DIR)

# the top reads the fixed partition's views and GDS
ifeq ($(LEVEL),txs_top)
ifneq ($(filter fix-top $(FIX_TOP_DIR)/%,$(MAKECMDGOALS)),)
PARTITION_LEFS = $(FIX_PARTITION_DIR)/txs_stream.lef
PARTITION_LIBS_SLOW = $(FIX_PARTITION_DIR)/txs_stream_SS.lib
PARTITION_LIBS_FAST = $(FIX_PARTITION_DIR)/txs_stream_FF.lib
PARTITION_GDS = $(FIX_PARTITION_DIR)/final.gds
endif
endif

fix_SETTINGS = FIX_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ROUTE_ITERATIONS ROUTING_ADJUSTMENT PORT_BUFFER \
  TIE_HIGH TIE_LOW FILL_CELLS DONT_USE FIX_RESET_BUFFER FIX_RESET_TRANSITION
fix_items = script:flow/synth.tcl script:eco/cone_extract.tcl script:eco/cone_apply.tcl script:eco/registers.tcl \
  script:eco/fix.tcl script:flow/gds.py file:eco/rtl.patch file:eco/constraints.patch file:eco/$(1)_fix.registers \
  file:eco/$(1)_fix.new $(call quote,set:FIX_CELL_LIMIT=$(FIX_CELL_LIMIT)) \
  $(foreach name,$(fix_SETTINGS),$(call quote,set:$(name)=$($(name)))) input:$(2)/final.odb input:$(2)/final.spef
fix_partition_ITEMS = $(call fix_items,txs_stream,$(FIX_PARTITION_BASE)) script:flow/views.tcl
fix_top_ITEMS = $(call fix_items,txs_top,$(FIX_TOP_BASE)) script:eco/reset_buffers.tcl \
  $(filter made:$(FIX_PARTITION_DIR)/%,$(partition_keys))

# the partition's stage-table gives the top the fixed partition's files with their key as well
ifneq ($(filter fix-partition $(FIX_PARTITION_DIR)/%,$(MAKECMDGOALS))$(filter txs_stream:stage-table,$(LEVEL):$(MAKECMDGOALS)),)
fix_partition_STATE := $(shell $(STAGE_KEY) fix_partition $(FIX_PARTITION_DIR)/fix.key check \
  $(fix_partition_OUTPUTS) -- $(fix_partition_ITEMS))
$(if $(fix_partition_STATE),,$(error key of the partition's fix failed))
endif
ifeq ($(LEVEL):$(MAKECMDGOALS),txs_stream:stage-table)
$(foreach output,$(fix_partition_OUTPUTS),$(info made:$(output)=$(word 1,$(fix_partition_STATE))) \
  $(if $(filter stale,$(word 2,$(fix_partition_STATE))),$(info stale:$(output))))
endif
ifneq ($(filter fix-top $(FIX_TOP_DIR)/%,$(MAKECMDGOALS)),)
fix_top_STATE := $(shell $(STAGE_KEY) fix_top $(FIX_TOP_DIR)/fix.key check $(fix_top_OUTPUTS) -- $(fix_top_ITEMS))
$(if $(fix_top_STATE),,$(error key of the top's fix failed))
endif

# the stage's steps: level, folder, start folder, extra script
define fix_stage
@[ "$(LEVEL)" = $(1) ] || { echo "the fix of $(1) runs with LEVEL=$(1)"; exit 1; }
@[ -f $(3)/final.odb ] && [ -f $(3)/final.spef ] || \
  { echo "the routed database of $(1) is missing in $(3): make LEVEL=$(1) finish"; exit 1; }
@mkdir -p $(2)
@echo "$(1): fix runs, $$($(STAGE_KEY) fix_$(4) $(2)/fix.key changes -- $(fix_$(4)_ITEMS))"
@rm -f $(2)/fix.key
@$(eco_sources)
$(call run,synth,env BUILD_DIR=$(2) RTL_FILES="$(FIX_RTL_FILES)" $(YOSYS) -c flow/synth.tcl)
$(call run,cones,env CONE_NETLIST=$(2)/synth.v CONE_REGISTERS=eco/$(1)_fix.registers \
  CONE_OUTPUT=$(2)/cones.txt $(OPENROAD) eco/cone_extract.tcl)
$(call run,fix,env BUILD_DIR=$(2) SDC=$(call fix_sdc,$(1)) FIX_BASE_DB=$(3)/final.odb \
  FIX_BASE_SPEF=$(3)/final.spef FIX_CONES=$(2)/cones.txt FIX_NEW_REGISTERS=eco/$(1)_fix.new FIX_PREFIX=fix_ \
  FIX_CELL_LIMIT=$(FIX_CELL_LIMIT) FIX_EXTRA=$(5) $(OPENROAD) eco/fix.tcl)
@grep -E "Register .* added|Cones|Fix cells|ECO route:|worst slack|registers: D|Clock arrival|New register|worst .* limit" \
  $(2)/fix.log
$(call run,gds,$(PYTHON_EXE) flow/gds.py $(2)/final.def $(2)/final.gds)
endef

# at the top, the partition's make makes these files
fix-partition: $(fix_partition_OUTPUTS)

ifeq ($(LEVEL),txs_stream)
$(fix_partition_OUTPUTS) &: $(if $(filter stale,$(word 2,$(fix_partition_STATE))),FORCE)
	$(call fix_stage,txs_stream,$(FIX_PARTITION_DIR),$(FIX_PARTITION_BASE),partition,)
	$(call run,views_SS,env BUILD_DIR=$(FIX_PARTITION_DIR) SDC=$(call fix_sdc,txs_stream) CORNER=SS \
	  CORNER_LIBS="$(LIBS_SLOW)" VIEW_SOURCE=final $(OPENROAD) flow/views.tcl)
	$(call run,views_TT,env BUILD_DIR=$(FIX_PARTITION_DIR) SDC=$(call fix_sdc,txs_stream) CORNER=TT \
	  CORNER_LIBS="$(LIBS_TYPICAL)" VIEW_SOURCE=final $(OPENROAD) flow/views.tcl)
	$(call run,views_FF,env BUILD_DIR=$(FIX_PARTITION_DIR) SDC=$(call fix_sdc,txs_stream) CORNER=FF \
	  CORNER_LIBS="$(LIBS_FAST)" VIEW_SOURCE=final $(OPENROAD) flow/views.tcl)
	@$(STAGE_KEY) fix_partition $(FIX_PARTITION_DIR)/fix.key record $(word 1,$(fix_partition_STATE)) -- \
	  $(fix_partition_ITEMS)
endif

# the partition's outline and pins are frozen, so its new abstract must equal the one the top was built with
fix-top: $(fix_top_OUTPUTS)

$(fix_top_OUTPUTS) &: $(if $(filter stale,$(word 2,$(fix_top_STATE))),FORCE)
	@cmp -s $(FIX_PARTITION_BASE)/txs_stream.lef $(FIX_PARTITION_DIR)/txs_stream.lef || \
	  { echo "the fixed partition's abstract differs from the one of $(FIX_PARTITION_BASE)"; exit 1; }
	$(call fix_stage,txs_top,$(FIX_TOP_DIR),$(FIX_TOP_BASE),top,eco/reset_buffers.tcl)
	@$(STAGE_KEY) fix_top $(FIX_TOP_DIR)/fix.key record $(word 1,$(fix_top_STATE)) -- $(fix_top_ITEMS)

# cells added, resized, moved or removed against the start, and the clock tree and every cell that
# the stage does not list; arguments: name, start folder, fix folder
define fix_touched
  env BASE_DB=$(2)/final.odb ECO_DB=$(3)/final.odb CELL_LIMIT=$(FIX_CELL_LIMIT) \
    REPORT=$(OWN_CHECKS)/fix_touched_$(1).tsv $(OPENROAD) scripts/eco_touched.tcl > $(OWN_CHECKS)/fix_touched_$(1).log 2>&1; \
  code=$$?; grep -E '^(PASS|FAIL|INFO) ' $(OWN_CHECKS)/fix_touched_$(1).log | sed 's/^/$(1): /'; \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL' $(OWN_CHECKS)/fix_touched_$(1).log; then \
    tail -5 $(OWN_CHECKS)/fix_touched_$(1).log; fi; \
  [ $$code -eq 0 ] || status=1;
endef
define fix_frozen
  env BASE_DB=$(2)/final.odb ECO_DB=$(3)/final.odb ECO_CELLS=$(3)/eco_cells.txt CLOCK_PORTS="core_clk ring_clk" \
    ADDED_REGISTERS=eco/$(1)_fix.new $(OPENROAD) scripts/eco_frozen.tcl > $(OWN_CHECKS)/fix_frozen_$(1).log 2>&1; \
  code=$$?; grep -E '^(PASS|FAIL|INFO) ' $(OWN_CHECKS)/fix_frozen_$(1).log | sed 's/^/$(1): /'; \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL' $(OWN_CHECKS)/fix_frozen_$(1).log; then \
    tail -5 $(OWN_CHECKS)/fix_frozen_$(1).log; fi; \
  [ $$code -eq 0 ] || status=1;
endef

fix-touched:
	@mkdir -p $(OWN_CHECKS); status=0; \
	$(call fix_touched,txs_stream,$(FIX_PARTITION_BASE),$(FIX_PARTITION_DIR)) \
	$(call fix_touched,txs_top,$(FIX_TOP_BASE),$(FIX_TOP_DIR)) \
	exit $$status

fix-frozen:
	@mkdir -p $(OWN_CHECKS); status=0; \
	$(call fix_frozen,txs_stream,$(FIX_PARTITION_BASE),$(FIX_PARTITION_DIR)) \
	$(call fix_frozen,txs_top,$(FIX_TOP_BASE),$(FIX_TOP_DIR)) \
	exit $$status

# worst slack of each port group before and after each fix stage, setup at SS and hold at FF in mode
# func, each database with its own constraints; the top reads the partition views it was built with
define fix_ports
  env DESIGN=$(1) LABEL=$(5) NETLIST=$(2)/final.v SPEF=$(2)/final.spef MODE_SDC=$(3)/$(1).func.sdc CORNER=$(6) \
    CORNER_LIBS="$(call flat_libs,$(6)) $(if $(filter txs_top,$(1)),$(4)/txs_stream_$(6).lib)" \
    $(STA) scripts/port_groups.tcl > $(OWN_CHECKS)/fix_ports_$(5)_$(6).log 2>&1 || status=1; \
  grep -E '^(INFO|FAIL) ' $(OWN_CHECKS)/fix_ports_$(5)_$(6).log;
endef

.PHONY: fix-ports
fix-ports:
	@mkdir -p $(OWN_CHECKS); status=0; \
	$(foreach corner,SS FF,$(call fix_ports,txs_stream,$(FIX_PARTITION_BASE),constraints,,partition_1.0,$(corner)) \
	  $(call fix_ports,txs_stream,$(FIX_PARTITION_DIR),$(FIX_DIR)/constraints,,partition_1.1,$(corner)) \
	  $(call fix_ports,txs_top,$(FIX_TOP_BASE),constraints,$(FIX_PARTITION_BASE),top_1.0,$(corner)) \
	  $(call fix_ports,txs_top,$(FIX_TOP_DIR),$(FIX_DIR)/constraints,$(FIX_PARTITION_DIR),top_1.1,$(corner))) \
	exit $$status
