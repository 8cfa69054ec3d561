# on its own (make -f flow/sweep.mk) it reads the folders and cores of the Makefile's setup
ifeq ($(origin MACHINE_CORES),undefined)
include flow/setup.mk
endif

# power-up from a random start, with the configuration written before the core leaves reset, then a second reset
# (core, ring or both) at each offset into the first handshake; one run for each level, kind and offset
SWEEP_RTL ?= rtl
SWEEP_DIR ?= build/sweep/$(notdir $(SWEEP_RTL))
SWEEP_THREADS ?= 2
SWEEP_LEVELS = txs_stream txs_top
SWEEP_KINDS = core ring both
SWEEP_OFFSETS = $(shell seq 0 24)

# the short form keeps every offset at which an earlier release failed (release 1.0: core 7 to 15) and a few
# others of each kind
SWEEP_SHORT_core = 0 3 7 8 9 10 11 12 13 14 15 20 24
SWEEP_SHORT_ring = 0 1 2 4 12 24
SWEEP_SHORT_both = 0 6 11 16 24

# plusargs of the bench check's random-start runs
sweep_args_txs_stream = +seed=11
sweep_args_txs_top = +seed=10
sweep_top_txs_stream = txs_stream_tb
sweep_top_txs_top = txs_top_tb
sweep_json_txs_stream = designs/txs_stream.json
sweep_json_txs_top = design.json
sweep_rtl = $(patsubst rtl/%,$(SWEEP_RTL)/%,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1)))
sweep_models_txs_stream = tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v
sweep_models_txs_top = $(sweep_models_txs_stream)
sweep_bench_files_txs_stream = tb/txs_stream_tb.sv
sweep_bench_files_txs_top = tb/txs_top_tb.sv tb/txs_top_tasks.svh tb/txs_top_drr.svh

# CI runs the benches that its bench check has just built (SWEEP_FROM=build/ci), the binary of the bench check's
# own command lines, so that the short form costs no second build
ifdef SWEEP_FROM
sweep_bench = $(SWEEP_FROM)/$(1)/bench/obj/bench
else
sweep_bench = $(SWEEP_DIR)/$(1)/bench
endif

# a run is named LEVEL/KIND_OFFSET
sweep_runs = $(foreach level,$(SWEEP_LEVELS),$(foreach kind,$(SWEEP_KINDS),$(foreach offset,$(1), \
  $(level)/$(kind)_$(offset))))
sweep_short_runs = $(foreach level,$(SWEEP_LEVELS),$(foreach kind,$(SWEEP_KINDS), \
  $(foreach offset,$(SWEEP_SHORT_$(kind)),$(level)/$(kind)_$(offset))))

.PHONY: sweep sweep-short sweep-benches

sweep: $(foreach run,$(call sweep_runs,$(SWEEP_OFFSETS)),$(SWEEP_DIR)/$(run).log)
	@sh flow/sweep_summary.sh $(SWEEP_DIR) $(call sweep_runs,$(SWEEP_OFFSETS))

sweep-short: $(foreach run,$(sweep_short_runs),$(SWEEP_DIR)/$(run).log)
	@sh flow/sweep_summary.sh $(SWEEP_DIR) $(sweep_short_runs)

sweep-benches: $(foreach level,$(SWEEP_LEVELS),$(SWEEP_DIR)/$(level)/bench)

.SECONDEXPANSION:

# the bench is built as the bench check builds it, from the RTL under SWEEP_RTL
$(SWEEP_DIR)/%/bench: $$(call sweep_rtl,$$(sweep_json_$$*)) $$(sweep_models_$$*) $$(sweep_bench_files_$$*) flow/sweep.mk
	@rm -rf $(@D)/obj
	@mkdir -p $(@D)
	@echo "$*: building the RTL bench from $(SWEEP_RTL)"
	@taskset -c $(SIM_CORES) verilator --binary --timing -j $(SWEEP_THREADS) --build-jobs $(SWEEP_THREADS) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module $(sweep_top_$*) -Itb -Mdir $(@D)/obj -o $(abspath $@) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(sweep_models_$*) $(call sweep_rtl,$(sweep_json_$*)) tb/$(sweep_top_$*).sv > $(@D)/build.log 2>&1 \
	  || (tail -20 $(@D)/build.log; exit 1)

# a run that fails keeps its log and its status line; the summary judges every run
$(SWEEP_DIR)/%.log: $$(call sweep_bench,$$(firstword $$(subst /, ,$$*)))
	@mkdir -p $(@D); \
	name=$(notdir $*); \
	kind=$${name%_*}; \
	offset=$${name##*_}; \
	taskset -c $(SIM_CORES) $< +verilator+seed+1 +test=handshake $(sweep_args_$(firstword $(subst /, ,$*))) \
	  +verilator+rand+reset+2 +first_reset=$$kind +first_offset=$$offset +period_ns=1.111 > $@.run 2>&1; \
	echo "exit $$?" >> $@.run; \
	mv $@.run $@
