LEVEL ?= txs_stream

# settings that only a level with partitions has, cleared so that a partition run started
# from the top does not take them from the environment
PARTITION =
PARTITION_MACROS =
PARTITION_LEFS =
PARTITION_LIBS_SLOW =
PARTITION_LIBS_FAST =
PARTITION_GDS =
BLACKBOX_PARAMETERS =
FLOORPLAN_SETTINGS =
PDN_M7_PITCH =
# ps by which the ECO lowers each port delay's -min for its hold repair (flow/eco_steps.tcl, port_hold_sdc);
# a top sets it, a partition repairs to its constraints as they stand
export ECO_PORT_HOLD_ALLOWANCE = 0
include flow/$(LEVEL).mk

# stage scripts that a level may replace with its own
STITCH_SCRIPT ?= flow/scan_stitch.tcl
CTS_SCRIPT ?= flow/cts.tcl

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

# threads and pinned cores, since the machine is shared, and the folders of the own checks
include flow/setup.mk
YOSYS = TMPDIR=/tmp taskset -c $(CORES) yosys
PYTHON_EXE ?= python3
OPENROAD = taskset -c $(CORES) openroad -no_init -no_splash -exit -threads $(THREADS)


# kit files and cells that the later stages name
export CELL_GDS = $(foreach vt,$(VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FILL_CELLS = $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY = fakeram.*

# the views come from the routed partition with its extracted wires; CI, which stops at placement,
# writes them from the placed one (VIEW_SOURCE = place)
export VIEW_SOURCE ?= final

# hold repair on the extracted routed database, the new buffers' nets routed again
export ECO_HOLD_MARGIN = 5
export HOLD_CELLS = HB1xp67_ASAP7_75t_R
export ECO_SLEW_MARGIN = 10
# after its own session, the ECO runs up to this many slew rounds, each in a new session on a new
# extraction (flow/eco_slew.tcl), and one more that reports what is left
export ECO_SLEW_ROUNDS = 2

# slew repair margins of the earlier stages, in percent of the constraints' transition limit, since the
# placement estimates and the global route read long nets faster than the extraction does
export PLACE_SLEW_MARGIN = 5
export ROUTE_SLEW_MARGIN = 10

# the ECO's slew rounds, and the one that reports what they left
eco_slew_rounds = $(shell seq 1 $$(( $(ECO_SLEW_ROUNDS) + 1 )))
define newline


endef

# a stage logs to its own file and adds its run time to times.txt
define run
@mkdir -p $(BUILD_DIR)
@echo "$(LEVEL): $(1)"
@start=$$(date +%s); $(2) > $(BUILD_DIR)/$(1).log 2>&1; status=$$?; \
  echo "$(1) $$(($$(date +%s) - start)) s" >> $(BUILD_DIR)/times.txt; \
  if [ $$status -ne 0 ]; then tail -30 $(BUILD_DIR)/$(1).log; exit $$status; fi
endef

# stages: what each writes, the scripts it runs, other files it reads and the stages it starts from
STAGES = synth floorplan pdn scan global_place spares stitch checks place route_estimate picture cts route eco finish \
  gds timing routed_picture views_SS views_TT views_FF

synth_OUTPUTS = $(BUILD_DIR)/synth.v $(BUILD_DIR)/synchronizers.txt
synth_SCRIPTS = flow/synth.tcl

floorplan_OUTPUTS = $(BUILD_DIR)/floorplan.odb
floorplan_SCRIPTS = $(FLOORPLAN_SCRIPT)
floorplan_AFTER = synth

pdn_OUTPUTS = $(BUILD_DIR)/pdn.odb
pdn_SCRIPTS = flow/pdn.tcl
pdn_AFTER = floorplan

scan_OUTPUTS = $(BUILD_DIR)/scan.odb
scan_SCRIPTS = flow/scan_swap.tcl
scan_AFTER = pdn

global_place_OUTPUTS = $(BUILD_DIR)/global_place.odb
global_place_SCRIPTS = flow/global_place.tcl
global_place_AFTER = scan

spares_OUTPUTS = $(BUILD_DIR)/spares.odb
spares_SCRIPTS = flow/spares.tcl
spares_AFTER = global_place

stitch_OUTPUTS = $(BUILD_DIR)/stitch.odb
stitch_SCRIPTS = $(STITCH_SCRIPT)
stitch_AFTER = spares

checks_OUTPUTS = $(BUILD_DIR)/checks.ok
checks_SCRIPTS = flow/checks.tcl
checks_FILES = $(SDC) $(SHIFT_SDC)
checks_AFTER = stitch synth

place_OUTPUTS = $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.def
place_SCRIPTS = flow/detail_place.tcl
place_AFTER = stitch

route_estimate_OUTPUTS = $(BUILD_DIR)/route_estimate.rpt
route_estimate_SCRIPTS = flow/route_estimate.tcl
route_estimate_AFTER = place

picture_OUTPUTS = runs/$(DESIGN)_placed.png
picture_SCRIPTS = flow/picture.py
picture_AFTER = place

cts_OUTPUTS = $(BUILD_DIR)/cts.odb
cts_SCRIPTS = $(CTS_SCRIPT)
cts_AFTER = place

route_OUTPUTS = $(BUILD_DIR)/route.odb
route_SCRIPTS = flow/route.tcl
route_AFTER = cts

eco_OUTPUTS = $(BUILD_DIR)/eco.odb
eco_SCRIPTS = flow/eco.tcl flow/eco_slew.tcl
eco_AFTER = route

finish_OUTPUTS = $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef
finish_SCRIPTS = flow/finish.tcl
finish_AFTER = eco

gds_OUTPUTS = $(BUILD_DIR)/final.gds
gds_SCRIPTS = flow/gds.py
gds_AFTER = finish

timing_OUTPUTS = $(BUILD_DIR)/timing.ok
timing_SCRIPTS = flow/timing.tcl
timing_FILES = $(SDC) $(SHIFT_SDC)
timing_AFTER = finish

routed_picture_OUTPUTS = $(BUILD_DIR)/routed.png
routed_picture_SCRIPTS = flow/routed_picture.py
routed_picture_AFTER = gds

views_SS_OUTPUTS = $(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN)_SS.lib
views_TT_OUTPUTS = $(BUILD_DIR)/$(DESIGN)_TT.lib
views_FF_OUTPUTS = $(BUILD_DIR)/$(DESIGN)_FF.lib
views_SS_SCRIPTS = flow/views.tcl
views_TT_SCRIPTS = flow/views.tcl
views_FF_SCRIPTS = flow/views.tcl
views_SS_AFTER = $(if $(filter final,$(VIEW_SOURCE)),finish,place)
views_TT_AFTER = $(views_SS_AFTER)
views_FF_AFTER = $(views_SS_AFTER)

# settings by stage; every other variable that a stage's scripts read joins its key as well
synth_SETTINGS = RTL_FILES SYNTH_PARAMETERS SYNTH_BLACKBOXES BLACKBOX_PARAMETERS MACROS FLOP_VT DONT_USE CLOCK_PERIOD
floorplan_SETTINGS = CORE_MARGIN SRAM SRAM_CHANNEL MACRO_HALO PIN_LAYER_SIDES PIN_LAYER_ENDS TAP_DISTANCE SDC \
  $(FLOORPLAN_SETTINGS)
pdn_SETTINGS = PDN_TOP_LAYER PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH
scan_SETTINGS = SCAN_CHAINS
global_place_SETTINGS = PLACE_DENSITY
spares_SETTINGS = SPARE_RADIUS SPARE_REACH SPARE_CELLS SPARE_REGISTERS SPARE_RING_REGISTERS TIE_LOW TIE_HIGH
stitch_SETTINGS = SCAN_CHAINS
place_SETTINGS = PLACE_DENSITY PLACE_SLEW_MARGIN
cts_SETTINGS = CLOCK_LAYERS CTS_LEAF_BUFFER CTS_BRANCH_BUFFER CTS_TRUNK_BUFFER CTS_DELAY_BUFFER CTS_LEAF_SIZES \
  CTS_BRANCH_SIZES CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BRANCH_SPANS CTS_CORE_LEVELS CTS_WORD_LEVELS \
  CTS_RING_LEVELS CTS_TOLERANCE CTS_SLEW_LIMIT CTS_REPEATER_DISTANCE SRAM_CLOCK_BUFFER SETUP_MARGIN \
  HOLD_MARGIN PLACE_SLEW_MARGIN HOLD_CELLS $(CTS_EXTRA_SETTINGS)
route_SETTINGS = ROUTING_ADJUSTMENT ROUTE_ITERATIONS SETUP_MARGIN HOLD_MARGIN ROUTE_SLEW_MARGIN HOLD_CELLS
eco_SETTINGS = ECO_HOLD_MARGIN ECO_PORT_HOLD_ALLOWANCE ECO_SLEW_MARGIN ROUTE_ITERATIONS HOLD_CELLS ECO_ROUTE ROUTING_ADJUSTMENT ECO_SLEW_ROUNDS
finish_SETTINGS = FILL_CELLS
views_TT_SETTINGS = LIBS_TYPICAL
views_FF_SETTINGS = LIBS_FAST

# a setting that the level leaves unset is empty, whatever the environment holds: make signoff runs at
# the partition's level and passes the partition's settings on to the top's make in the environment,
# where the top's tree stage keyed the partition's CTS_WORD_LEVELS and was stale when run on its own
$(foreach name,$(sort $(foreach stage,$(STAGES),$($(stage)_SETTINGS))),$(if \
  $(filter environment,$(origin $(name))),$(eval $(name) :=)))

# A stage runs when its key differs from the one that its last good run recorded in
# BUILD_DIR/STAGE.key, or when an output is missing; file dates are not looked at. A key holds the
# content of the stage's scripts and files, its settings, and the keys of the stages it starts from,
# so a change reruns every stage after it. The top keys a partition file by the partition's key
# for the stage that makes it.
STAGE_KEY = sh flow/stage_key.sh
quote = '$(subst ','\'',$(1))'
key_items = $(foreach script,$($(1)_SCRIPTS),script:$(script)) $(foreach file,$($(1)_FILES),file:$(file)) \
  $(foreach name,$($(1)_SETTINGS),$(call quote,set:$(name)=$($(name)))) \
  $(foreach stage,$($(1)_AFTER),stage:$(stage)=$($(stage)_KEY)) $(partition_keys)

ifneq ($(PARTITION),)
partition_table := $(shell $(MAKE) --no-print-directory -s LEVEL=$(PARTITION) BUILD_DIR=build/$(PARTITION) \
  VIEW_SOURCE=$(VIEW_SOURCE) stage-table)
ifneq ($(.SHELLSTATUS),0)
$(error keys of $(PARTITION) failed)
endif
partition_keys := $(filter made:%,$(partition_table))
endif

$(foreach stage,$(STAGES),$(eval $(stage)_STATE := $$(shell $$(STAGE_KEY) $(stage) $$(BUILD_DIR)/$(stage).key check \
  $$($(stage)_OUTPUTS) -- $$(call key_items,$(stage))))$(if $($(stage)_STATE),,$(error key of $(stage) failed)) \
  $(eval $(stage)_KEY := $(word 1,$($(stage)_STATE))))

# a stage that must run is given the outputs of the stages it starts from, and the partition's files
# that it reads
stage_inputs = $(if $(filter stale,$(word 2,$($(1)_STATE))),FORCE $(foreach stage,$($(1)_AFTER),$($(stage)_OUTPUTS)) \
  $(wordlist 3,$(words $($(1)_STATE)),$($(1)_STATE)))

# the key is removed while the stage runs and recorded once it has run, with the stage's settings
# in STAGE.settings for the floorplan check
define start
@mkdir -p $(BUILD_DIR)
@echo "$(LEVEL): $(1) runs, $$($(STAGE_KEY) $(1) $(BUILD_DIR)/$(1).key changes -- $(call key_items,$(1)))"
@rm -f $(BUILD_DIR)/$(1).key $(BUILD_DIR)/$(1).settings
endef
define record
@$(STAGE_KEY) $(1) $(BUILD_DIR)/$(1).key record $($(1)_KEY) -- $(call key_items,$(1))
$(if $($(1)_SETTINGS),@printf '%s\n' $(foreach name,$($(1)_SETTINGS),$(call quote,$(name) = $($(name)))) \
  > $(BUILD_DIR)/$(1).settings)
endef

.PHONY: flow-ci flow-place size-append2 synth floorplan pdn scan global_place spares stitch checks place congestion views FORCE

# CI: the partition through global placement, failing on the stage checks
flow-ci:
	$(MAKE) LEVEL=txs_stream checks

# both levels through placement, the partition's views in between
flow-place:
	$(MAKE) LEVEL=txs_stream place congestion views runs/txs_stream_placed.png VIEW_SOURCE=place
	$(MAKE) LEVEL=txs_top place congestion runs/txs_top_placed.png VIEW_SOURCE=place

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb
global_place: $(BUILD_DIR)/global_place.odb
spares: $(BUILD_DIR)/spares.odb
stitch: $(BUILD_DIR)/stitch.odb
checks: $(BUILD_DIR)/checks.ok
place: $(BUILD_DIR)/place.odb
congestion: $(BUILD_DIR)/route_estimate.rpt
views: $(views_SS_OUTPUTS) $(views_TT_OUTPUTS) $(views_FF_OUTPUTS)

$(synth_OUTPUTS) &: $(call stage_inputs,synth)
	$(call start,synth)
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)
	@grep -E "^ +[0-9]+ .*cells$$" $(BUILD_DIR)/synth_stat.txt
	$(call record,synth)

$(floorplan_OUTPUTS) &: $(call stage_inputs,floorplan)
	$(call start,floorplan)
	$(call run,floorplan,$(OPENROAD) $(FLOORPLAN_SCRIPT))
	$(call record,floorplan)

$(pdn_OUTPUTS) &: $(call stage_inputs,pdn)
	$(call start,pdn)
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)
	$(call record,pdn)

$(scan_OUTPUTS) &: $(call stage_inputs,scan)
	$(call start,scan)
	$(call run,scan,$(OPENROAD) flow/scan_swap.tcl)
	$(call record,scan)

$(global_place_OUTPUTS) &: $(call stage_inputs,global_place)
	$(call start,global_place)
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)
	$(call record,global_place)

$(spares_OUTPUTS) &: $(call stage_inputs,spares)
	$(call start,spares)
	$(call run,spares,$(OPENROAD) flow/spares.tcl)
	$(call record,spares)

$(stitch_OUTPUTS) &: $(call stage_inputs,stitch)
	$(call start,stitch)
	$(call run,stitch,$(OPENROAD) $(STITCH_SCRIPT))
	$(call record,stitch)

$(checks_OUTPUTS) &: $(call stage_inputs,checks)
	$(call start,checks)
	@rm -f $@
	$(call run,checks_func,env CHECK_STAGE=stitch MODE_SDC=$(SDC) $(OPENROAD) flow/checks.tcl)
	$(call run,checks_shift,env CHECK_STAGE=stitch MODE_SDC=$(SHIFT_SDC) $(OPENROAD) flow/checks.tcl)
	@touch $@
	$(call record,checks)

$(place_OUTPUTS) &: $(call stage_inputs,place)
	$(call start,place)
	$(call run,place,$(OPENROAD) flow/detail_place.tcl)
	$(call record,place)

$(route_estimate_OUTPUTS) &: $(call stage_inputs,route_estimate)
	$(call start,route_estimate)
	$(call run,route_estimate,$(OPENROAD) flow/route_estimate.tcl)
	$(call record,route_estimate)

$(views_SS_OUTPUTS) &: $(call stage_inputs,views_SS)
	$(call start,views_SS)
	$(call run,views_SS,env CORNER=SS CORNER_LIBS="$(LIBS_SLOW)" $(OPENROAD) flow/views.tcl)
	$(call record,views_SS)

$(views_TT_OUTPUTS) &: $(call stage_inputs,views_TT)
	$(call start,views_TT)
	$(call run,views_TT,env CORNER=TT CORNER_LIBS="$(LIBS_TYPICAL)" $(OPENROAD) flow/views.tcl)
	$(call record,views_TT)

$(views_FF_OUTPUTS) &: $(call stage_inputs,views_FF)
	$(call start,views_FF)
	$(call run,views_FF,env CORNER=FF CORNER_LIBS="$(LIBS_FAST)" $(OPENROAD) flow/views.tcl)
	$(call record,views_FF)

# trial size of the partition at two-byte append granularity
size-append2:
	$(MAKE) LEVEL=txs_stream BUILD_DIR=build/txs_stream/append2 SYNTH_PARAMETERS=APPEND_BYTES=2 \
	  build/txs_stream/append2/synth.v

$(picture_OUTPUTS) &: $(call stage_inputs,picture)
	$(call start,picture)
	$(call run,picture,$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/place.def $@)
	$(call record,picture)

# the partition's files, which the top asks for only when one of its stages must run; each is made
# again only when the partition's own keys say so
ifneq ($(PARTITION),)
partition_files = $(patsubst made:%,%,$(foreach entry,$(partition_keys),$(firstword $(subst =, ,$(entry)))))
partition_stale = $(patsubst stale:%,%,$(filter stale:%,$(partition_table)))
$(foreach file,$(filter $(partition_stale),$(partition_files)),$(eval $(file): FORCE))
$(partition_files):
	+$(MAKE) LEVEL=$(PARTITION) BUILD_DIR=build/$(PARTITION) VIEW_SOURCE=$(VIEW_SOURCE) $@
endif

# the keys of this level's files, for the top
.PHONY: stage-table
stage-table: ;
ifeq ($(MAKECMDGOALS),stage-table)
$(foreach stage,$(STAGES),$(foreach output,$($(stage)_OUTPUTS),$(info made:$(output)=$($(stage)_KEY)) \
  $(if $(filter stale,$(word 2,$($(stage)_STATE))),$(info stale:$(output)))))
endif

.PHONY: flow-route cts route eco finish gds timing

# the partition from placement to GDS, with its timing at both corners in both modes
flow-route:
	$(MAKE) LEVEL=txs_stream gds timing $(BUILD_DIR)/routed.png

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
timing: $(BUILD_DIR)/timing.ok

$(cts_OUTPUTS) &: $(call stage_inputs,cts)
	$(call start,cts)
	$(call run,cts,$(OPENROAD) $(CTS_SCRIPT))
	$(call record,cts)

$(route_OUTPUTS) &: $(call stage_inputs,route)
	$(call start,route)
	$(call run,route,$(OPENROAD) flow/route.tcl)
	$(call record,route)

$(eco_OUTPUTS) &: $(call stage_inputs,eco)
	$(call start,eco)
	@rm -f $(BUILD_DIR)/eco_slew_*.status
	$(call run,eco,$(OPENROAD) flow/eco.tcl)
	$(foreach round,$(eco_slew_rounds),$(call run,eco_slew_$(round),env ECO_SLEW_ROUND=$(round) $(OPENROAD) \
	  flow/eco_slew.tcl)$(newline))
	$(call record,eco)

$(finish_OUTPUTS) &: $(call stage_inputs,finish)
	$(call start,finish)
	$(call run,finish,$(OPENROAD) flow/finish.tcl)
	$(call record,finish)

$(gds_OUTPUTS) &: $(call stage_inputs,gds)
	$(call start,gds)
	$(call run,gds,$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $@)
	$(call record,gds)

$(timing_OUTPUTS) &: $(call stage_inputs,timing)
	$(call start,timing)
	@rm -f $@
	$(call run,timing_func_SS,env CORNER=SS CORNER_LIBS="$(LIBS_SLOW)" MODE_SDC=$(SDC) $(OPENROAD) flow/timing.tcl)
	$(call run,timing_func_FF,env CORNER=FF CORNER_LIBS="$(LIBS_FAST)" MODE_SDC=$(SDC) $(OPENROAD) flow/timing.tcl)
	$(call run,timing_shift_SS,env CORNER=SS CORNER_LIBS="$(LIBS_SLOW)" MODE_SDC=$(SHIFT_SDC) $(OPENROAD) flow/timing.tcl)
	$(call run,timing_shift_FF,env CORNER=FF CORNER_LIBS="$(LIBS_FAST)" MODE_SDC=$(SHIFT_SDC) $(OPENROAD) flow/timing.tcl)
	@touch $@
	$(call record,timing)

$(routed_picture_OUTPUTS) &: $(call stage_inputs,routed_picture)
	$(call start,routed_picture)
	$(call run,routed_picture,$(PYTHON_EXE) flow/routed_picture.py $(BUILD_DIR)/final.gds $@)
	$(call record,routed_picture)

# continuous integration: model, benches with mutants and coverage, the short power-up sweep, partition through
# global placement, early sign-off of both levels and the floorplan check
SIGNOFF = signoff run -j 4
CI_OUT = build/ci

.PHONY: ci test-model bench-ci sweep-ci early-ci floorplan-check

ci: test-model bench-ci sweep-ci formal-ci flow-ci early-ci floorplan-check

test-model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests

bench-ci:
	$(SIGNOFF) signoff/txs_stream.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/txs_stream
	$(SIGNOFF) signoff/txs_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/txs_top

sweep-ci: bench-ci
	$(MAKE) sweep-short SWEEP_FROM=$(CI_OUT) SWEEP_DIR=$(CI_OUT)/sweep

early-ci:
	$(MAKE) LEVEL=txs_stream place views VIEW_SOURCE=place
	$(MAKE) LEVEL=txs_top synth
	$(SIGNOFF) signoff/txs_stream.toml --early build/txs_stream/place.odb --out $(CI_OUT)/txs_stream.early
	$(SIGNOFF) signoff/txs_top.toml --early build/txs_top/synth.v --out $(CI_OUT)/txs_top.early

floorplan-check:
	ODB=build/txs_stream/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# the project's own checks, and make signoff
include flow/sim.mk
include flow/sweep.mk
include flow/formal.mk
include flow/signoff.mk
include flow/eco_revision.mk
include flow/handoff.mk
