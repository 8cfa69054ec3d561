LEVEL ?= txs_stream

# settings that only a level with partitions has, cleared so that a partition run started
# from the top does not take them from the environment
PARTITION =
PARTITION_MACROS =
PARTITION_LEFS =
PARTITION_LIBS_SLOW =
PARTITION_LIBS_FAST =
BLACKBOX_PARAMETERS =
FLOORPLAN_SETTINGS =
PDN_M7_PITCH =
include flow/$(LEVEL).mk

# stage scripts that a level may replace with its own
STITCH_SCRIPT ?= flow/scan_stitch.tcl
CTS_SCRIPT ?= flow/cts.tcl
GDS_SCRIPT ?= flow/gds.py

export LEVEL PARTITION BLACKBOX_PARAMETERS RTL_FILES
export BUILD_DIR = build/$(LEVEL)
export SDC = constraints/$(LEVEL).func.sdc
export SHIFT_SDC = constraints/$(LEVEL).shift.sdc

# kit
export PLATFORM = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM)/lib/NLDM
LEF_DIR = $(PLATFORM)/lef
export SITE = asap7sc7p5t
export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
VTS = R L SL
cell_libs = $(foreach vt,$(VTS),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group)))
export CELL_LIBS = $(call cell_libs,SS)
export MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export BLACKBOX_LIBS = $(foreach macro,$(PARTITION_MACROS),$(LIB_DIR)/$(macro).lib)
export LIBS_SLOW = $(CELL_LIBS) $(MACRO_LIBS) $(PARTITION_LIBS_SLOW)
export LIBS_TYPICAL = $(call cell_libs,TT) $(MACRO_LIBS)
export LIBS_FAST = $(call cell_libs,FF) $(MACRO_LIBS) $(PARTITION_LIBS_FAST)
export LEFS = $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef) $(PARTITION_LEFS)

# cells
export FLOP_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_$(FLOP_VT)_SS_nldm_220123.lib
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TIE_HIGH = TIEHIx1_ASAP7_75t_R H
export TIE_LOW = TIELOx1_ASAP7_75t_R L
export CLOCK_PERIOD = 1111
export TAP_DISTANCE = 25
export PORT_BUFFER = BUFx4_ASAP7_75t_R

# eight threads on pinned cores, since the machine is shared
THREADS ?= 8
CORES ?= 0-7
YOSYS = TMPDIR=/tmp taskset -c $(CORES) yosys
PYTHON_EXE ?= python3
OPENROAD = taskset -c $(CORES) openroad -no_init -no_splash -exit -threads $(THREADS)

# a stage logs to its own file and adds its run time to times.txt
define run
@mkdir -p $(BUILD_DIR)
@echo "$(LEVEL): $(1)"
@start=$$(date +%s); $(2) > $(BUILD_DIR)/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(($$(date +%s) - start)) s" >> $(BUILD_DIR)/times.txt; \
  if [ $$status -ne 0 ]; then tail -30 $(BUILD_DIR)/$(1).log; exit $$status; fi
endef

.PHONY: flow-ci flow-place size-append2 synth floorplan pdn scan global_place stitch checks place congestion views FORCE

# CI: the partition through global placement, failing on the stage checks
flow-ci:
	$(MAKE) LEVEL=txs_stream checks

# both levels through placement, the partition's views in between
flow-place:
	$(MAKE) LEVEL=txs_stream place congestion views runs/txs_stream_placed.png VIEW_SOURCE=place
	$(MAKE) LEVEL=txs_top place congestion runs/txs_top_placed.png

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb
global_place: $(BUILD_DIR)/global_place.odb
stitch: $(BUILD_DIR)/stitch.odb
checks: $(BUILD_DIR)/checks.ok
place: $(BUILD_DIR)/place.odb
congestion: $(BUILD_DIR)/route_estimate.rpt
views: $(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN)_SS.lib $(BUILD_DIR)/$(DESIGN)_TT.lib $(BUILD_DIR)/$(DESIGN)_FF.lib

# a stage runs again when one of its settings changes
synth_SETTINGS = RTL_FILES SYNTH_PARAMETERS SYNTH_BLACKBOXES BLACKBOX_PARAMETERS MACROS FLOP_VT DONT_USE CLOCK_PERIOD
floorplan_SETTINGS = CORE_MARGIN SRAM SRAM_CHANNEL MACRO_HALO PIN_LAYER_SIDES PIN_LAYER_ENDS TAP_DISTANCE SDC \
  $(FLOORPLAN_SETTINGS)
pdn_SETTINGS = PDN_TOP_LAYER PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH
scan_SETTINGS = SCAN_CHAINS
place_SETTINGS = PLACE_DENSITY

$(BUILD_DIR)/%.settings: FORCE
	@mkdir -p $(BUILD_DIR)
	@printf '%s\n' $(foreach name,$($*_SETTINGS),'$(name) = $($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl $(BUILD_DIR)/synth.settings
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)
	@grep -E "^ +[0-9]+ .*cells$$" $(BUILD_DIR)/synth_stat.txt

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(FLOORPLAN_SCRIPT) flow/open.tcl flow/pin_order.tcl $(PIN_ORDER) \
  $(SDC) $(PARTITION_LEFS) $(BUILD_DIR)/floorplan.settings
	$(call run,floorplan,$(OPENROAD) $(FLOORPLAN_SCRIPT))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(BUILD_DIR)/pdn.settings
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/pdn.odb flow/scan_swap.tcl
	$(call run,scan,$(OPENROAD) flow/scan_swap.tcl)

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/scan.odb flow/global_place.tcl $(BUILD_DIR)/place.settings
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/global_place.odb $(STITCH_SCRIPT) $(BUILD_DIR)/scan.settings
	$(call run,stitch,$(OPENROAD) $(STITCH_SCRIPT))

$(BUILD_DIR)/checks.ok: $(BUILD_DIR)/stitch.odb flow/checks.tcl $(SHIFT_SDC)
	@rm -f $@
	$(call run,checks_func,env CHECK_STAGE=stitch MODE_SDC=$(SDC) $(OPENROAD) flow/checks.tcl)
	$(call run,checks_shift,env CHECK_STAGE=stitch MODE_SDC=$(SHIFT_SDC) $(OPENROAD) flow/checks.tcl)
	@touch $@

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/stitch.odb flow/detail_place.tcl $(BUILD_DIR)/place.settings
	$(call run,place,$(OPENROAD) flow/detail_place.tcl)

$(BUILD_DIR)/route_estimate.rpt: $(BUILD_DIR)/place.odb flow/route_estimate.tcl
	$(call run,route_estimate,$(OPENROAD) flow/route_estimate.tcl)

# the views come from the routed partition with its extracted wires; CI, which stops at placement,
# writes them from the placed one (VIEW_SOURCE = place)
export VIEW_SOURCE ?= final
view_inputs = $(BUILD_DIR)/$(VIEW_SOURCE).odb $(if $(filter final,$(VIEW_SOURCE)),$(BUILD_DIR)/final.spef) flow/views.tcl

$(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN)_SS.lib &: $(view_inputs)
	$(call run,views_SS,env CORNER=SS CORNER_LIBS="$(LIBS_SLOW)" $(OPENROAD) flow/views.tcl)

$(BUILD_DIR)/$(DESIGN)_TT.lib: $(view_inputs)
	$(call run,views_TT,env CORNER=TT CORNER_LIBS="$(LIBS_TYPICAL)" $(OPENROAD) flow/views.tcl)

$(BUILD_DIR)/$(DESIGN)_FF.lib: $(view_inputs)
	$(call run,views_FF,env CORNER=FF CORNER_LIBS="$(LIBS_FAST)" $(OPENROAD) flow/views.tcl)

# trial size of the partition at two-byte append granularity
size-append2:
	$(MAKE) LEVEL=txs_stream BUILD_DIR=build/txs_stream/append2 SYNTH_PARAMETERS=APPEND_BYTES=2 \
	  build/txs_stream/append2/synth.v

runs/$(DESIGN)_placed.png: $(BUILD_DIR)/place.odb flow/picture.py
	$(call run,picture,$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/place.def $@)

# the partition's files, when the top asks for them
ifneq ($(LEVEL),txs_stream)
build/txs_stream/%: FORCE
	$(MAKE) LEVEL=txs_stream $@
endif

# kit, beside the other kit settings
export CELL_GDS = $(foreach vt,$(VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FILL_CELLS = $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY = fakeram.*

.PHONY: flow-route cts route eco finish gds timing

# the partition from placement to GDS, with its timing at both corners in both modes
flow-route:
	$(MAKE) LEVEL=txs_stream gds timing $(BUILD_DIR)/routed.png

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
timing: $(BUILD_DIR)/timing.ok

cts_SETTINGS = CLOCK_LAYERS CTS_LEAF_BUFFER CTS_BRANCH_BUFFER CTS_TRUNK_BUFFER CTS_DELAY_BUFFER CTS_LEAF_SIZES \
  CTS_BRANCH_SIZES CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BRANCH_SPANS CTS_CORE_LEVELS CTS_WORD_LEVELS \
  CTS_RING_LEVELS CTS_TOLERANCE CTS_SLEW_LIMIT CTS_REPEATER_DISTANCE SRAM_CLOCK_BUFFER SETUP_MARGIN \
  HOLD_MARGIN $(CTS_EXTRA_SETTINGS)
route_SETTINGS = ROUTING_ADJUSTMENT ROUTE_ITERATIONS SETUP_MARGIN HOLD_MARGIN
eco_SETTINGS = ECO_HOLD_MARGIN ECO_SLEW_MARGIN ROUTE_ITERATIONS
finish_SETTINGS = FILL_CELLS

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(CTS_SCRIPT) flow/clock_tree.tcl flow/corners.tcl $(SDC) \
  $(BUILD_DIR)/cts.settings
	$(call run,cts,$(OPENROAD) $(CTS_SCRIPT))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb flow/route.tcl $(BUILD_DIR)/route.settings
	$(call run,route,$(OPENROAD) flow/route.tcl)

# hold repair on the extracted routed database, the new buffers' nets routed again
export ECO_HOLD_MARGIN ?= 5
export ECO_SLEW_MARGIN ?= 10
eco: $(BUILD_DIR)/eco.odb
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb flow/eco.tcl $(BUILD_DIR)/eco.settings
	$(call run,eco,$(OPENROAD) flow/eco.tcl)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef &: $(BUILD_DIR)/eco.odb flow/finish.tcl \
  $(BUILD_DIR)/finish.settings
	$(call run,finish,$(OPENROAD) flow/finish.tcl)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(GDS_SCRIPT)
	$(call run,gds,$(PYTHON_EXE) $(GDS_SCRIPT) $(BUILD_DIR)/final.def $@)

$(BUILD_DIR)/timing.ok: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef flow/timing.tcl $(SDC) $(SHIFT_SDC)
	@rm -f $@
	$(call run,timing_func_SS,env CORNER=SS CORNER_LIBS="$(LIBS_SLOW)" MODE_SDC=$(SDC) $(OPENROAD) flow/timing.tcl)
	$(call run,timing_func_FF,env CORNER=FF CORNER_LIBS="$(LIBS_FAST)" MODE_SDC=$(SDC) $(OPENROAD) flow/timing.tcl)
	$(call run,timing_shift_SS,env CORNER=SS CORNER_LIBS="$(LIBS_SLOW)" MODE_SDC=$(SHIFT_SDC) $(OPENROAD) flow/timing.tcl)
	$(call run,timing_shift_FF,env CORNER=FF CORNER_LIBS="$(LIBS_FAST)" MODE_SDC=$(SHIFT_SDC) $(OPENROAD) flow/timing.tcl)
	@touch $@

$(BUILD_DIR)/routed.png: $(BUILD_DIR)/final.gds flow/routed_picture.py
	$(call run,routed_picture,$(PYTHON_EXE) flow/routed_picture.py $(BUILD_DIR)/final.gds $@)

# continuous integration: model, benches with mutants and coverage, partition through global
# placement, early sign-off of both levels and the floorplan check
SIGNOFF = signoff run -j 4
CI_OUT = build/ci

.PHONY: ci test-model bench-ci early-ci floorplan-check

ci: test-model bench-ci flow-ci early-ci floorplan-check

test-model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests

bench-ci:
	$(SIGNOFF) signoff/txs_stream.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/txs_stream
	$(SIGNOFF) signoff/txs_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/txs_top

early-ci:
	$(MAKE) LEVEL=txs_stream place views VIEW_SOURCE=place
	$(MAKE) LEVEL=txs_top synth
	$(SIGNOFF) signoff/txs_stream.toml --early build/txs_stream/place.odb --out $(CI_OUT)/txs_stream.early
	$(SIGNOFF) signoff/txs_top.toml --early build/txs_top/synth.v --out $(CI_OUT)/txs_top.early

floorplan-check:
	ODB=build/txs_stream/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# the project's own checks, and make signoff
include flow/sim.mk
include flow/signoff.mk
